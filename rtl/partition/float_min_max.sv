// IEEE 754-2019 minimumNumber or maximumNumber of two binary32 values
module float_min_max #(
  parameter bit MAXIMUM = 1'b0
) (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic a_nan;
  logic b_nan;
  logic magnitude_less;
  logic a_below;
  logic take_a;

  assign a_nan = (&a[30:23]) & (|a[22:0]);
  assign b_nan = (&b[30:23]) & (|b[22:0]);

  // Sign and magnitude order, which puts -0 below +0 and keeps subnormals
  assign magnitude_less = a[30:0] < b[30:0];
  assign a_below = (a[31] != b[31]) ? a[31] : (a[31] ^ magnitude_less);
  assign take_a = MAXIMUM ? ~a_below : a_below;

  always_comb begin
    if (a_nan && b_nan) begin
      result = QUIET_NAN;
    end else if (a_nan) begin
      result = b;
    end else if (b_nan) begin
      result = a;
    end else if (take_a) begin
      result = a;
    end else begin
      result = b;
    end
  end

endmodule
