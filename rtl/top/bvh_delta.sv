// Delta unit: d(i) = 1 + clz43(A(i) xor A(i+1)) in two stages
//
// The first stage registers the xor of the two augmented keys, the second
// counts its leading zeros. A leaf at a batch edge gets 0 instead. The unit
// also keeps the delta of the leaf before, so that each leaf leaves with
// both d(i-1) and d(i).
module bvh_delta
  import bvh_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step,
  input  logic                  first,
  input  logic                  batch_edge,
  input  logic [31+INDEX_BITS:0] key_current,
  input  logic [31+INDEX_BITS:0] key_next,
  output logic [DELTA_BITS-1:0] delta_prev,
  output logic [DELTA_BITS-1:0] delta_next
);

  localparam int KEY_BITS = 32 + INDEX_BITS;

  logic                  valid_a;
  logic                  first_a;
  logic                  edge_a;
  logic [KEY_BITS-1:0]   difference_a;
  logic [KEY_BITS-1:0]   at_or_above;
  logic [KEY_BITS-1:0]   leading;
  logic [DELTA_BITS-1:0] delta;
  logic [DELTA_BITS-1:0] delta_last;

  // Xor stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_a <= 1'b0;
    else
      valid_a <= step;
  end

  always_ff @(posedge clk) begin
    first_a <= first;
    edge_a <= batch_edge;
    difference_a <= key_current ^ key_next;
  end

  // Leading one as a one-hot word, from a log-depth suffix OR
  always_comb begin
    at_or_above = difference_a;
    for (int level = 0; level < $clog2(KEY_BITS); level++) begin
      at_or_above = at_or_above | (at_or_above >> (1 << level));
    end
    leading = at_or_above & ~(at_or_above >> 1);
  end

  // Bit b leading gives d = KEY_BITS - b
  always_comb begin
    delta = '0;
    for (int b = 0; b < KEY_BITS; b++) begin
      delta = delta | ({DELTA_BITS{leading[b]}} & DELTA_BITS'(KEY_BITS - b));
    end
    if (edge_a)
      delta = '0;
  end

  // Count stage
  always_ff @(posedge clk) begin
    delta_next <= delta;
    delta_prev <= first_a ? '0 : delta_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      delta_last <= '0;
    else if (valid_a)
      delta_last <= delta;
  end

endmodule
