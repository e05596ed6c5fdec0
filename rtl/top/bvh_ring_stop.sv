// Climber ring stop
//
// The stop owns the slot register for the hop to the next stop. That slot is
// also the ring_in port of the next partition, so the stop decides here, with
// that partition's ring_in credits, whether the packet will be ejected there,
// and a refused packet goes round again. Its own partition's packets are
// injected only into a free slot, from the buffer or straight from the
// ring_out port when the buffer is empty, so the ring never blocks.
module bvh_ring_stop
  import bvh_pkg::*;
#(
  parameter logic [2:0] DOWNSTREAM = 3'd0
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Slot from the upstream stop
  input  logic                slot_in_valid,
  input  logic                slot_in_eject,
  input  logic [PKT_BITS-1:0] slot_in_packet,

  // Slot to the downstream stop and partition
  output logic                slot_valid,
  output logic                slot_eject,
  output logic [PKT_BITS-1:0] slot_packet,

  // Own partition
  input  logic                ring_out_valid,
  input  logic [PKT_BITS-1:0] ring_out_packet,
  output logic                ring_out_credit,

  // Downstream partition
  input  logic                ring_in_credit
);

  localparam int OWNER_MSB = PKT_P_LSB + INDEX_BITS - 1;
  localparam int COUNT_BITS = $clog2(RING_OUT_DEPTH) + 1;
  localparam int CREDIT_BITS = $clog2(RING_IN_DEPTH) + 1;

  logic                   rst_q_n;
  logic                   slot_free;
  logic                   pass;
  logic                   take_buffer;
  logic                   take_port;
  logic                   next_valid;
  logic                   next_eject;
  logic [PKT_BITS-1:0]    next_packet;
  logic [2:0]             next_owner;
  logic [PKT_BITS-1:0]    buffer_head;
  logic [COUNT_BITS-1:0]  buffer_count;
  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge core_clk) begin
    rst_q_n <= rst_n;
  end

  // Injection buffer
  bvh_fifo #(
    .WIDTH(PKT_BITS),
    .DEPTH(RING_OUT_DEPTH)
  ) u_buffer (
    .clk      (core_clk),
    .rst_n    (rst_q_n),
    .test_mode(test_mode),
    .push     (ring_out_valid && !take_port),
    .push_data(ring_out_packet),
    .pop      (take_buffer),
    .head     (buffer_head),
    .count    (buffer_count)
  );

  // Slot choice
  assign slot_free = !slot_in_valid || slot_in_eject;
  assign pass = !slot_free;
  assign take_buffer = slot_free && buffer_count != '0;
  assign take_port = slot_free && buffer_count == '0 && ring_out_valid;

  assign next_valid = pass || take_buffer || take_port;
  assign next_packet = ({PKT_BITS{pass}} & slot_in_packet)
                     | ({PKT_BITS{take_buffer}} & buffer_head)
                     | ({PKT_BITS{take_port}} & ring_out_packet);

  // Ejection at the next stop
  assign next_owner = next_packet[OWNER_MSB -: 3];
  assign next_eject = next_valid && next_owner == DOWNSTREAM && credits != '0;

  // Slot register
  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      slot_valid <= 1'b0;
      slot_eject <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      slot_eject <= next_eject;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_packet <= next_packet;
  end

  // Credits
  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      credits <= CREDIT_BITS'(RING_IN_DEPTH);
      ring_out_credit <= 1'b0;
    end else begin
      credits <= credits - CREDIT_BITS'(next_eject) + CREDIT_BITS'(ring_in_credit);
      ring_out_credit <= take_buffer || take_port;
    end
  end

endmodule
