// Input stage: s_axis register, batch framing, delta unit and deal head
//
// Every beat is registered straight off the port. Framing numbers the beats
// of a batch, ends it at TLAST or at beat 2,047, and throws away the beats of
// a packet that is open with no batch loading (after the oversize cut or a
// core reset) up to and including its TLAST. A batch beat waits in the held
// register until the next key or the end of the batch is known, then passes
// through the two delta stages onto the deal bus, one leaf a cycle.
module bvh_input
  import bvh_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  both_rst_n,
  input  logic                  rst_fast_n,
  input  logic                  test_mode,

  // Control
  input  logic                  enable,
  input  logic                  batch_idle_next,
  output logic                  new_batch,
  output logic                  input_open,

  // Input stream
  input  logic [255:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tlast,

  // Batch framing towards the status logic
  output logic                  batch_first,
  output logic                  batch_end,
  output logic [INDEX_BITS-1:0] batch_end_index,
  output logic                  unsorted_event,
  output logic                  oversize_event,

  // Deal bus head
  output logic                  leaf_valid,
  output logic                  leaf_last,
  output logic [INDEX_BITS-1:0] leaf_index,
  output logic [DELTA_BITS-1:0] leaf_delta_prev,
  output logic [DELTA_BITS-1:0] leaf_delta_next,
  output logic [BOX_BITS-1:0]   leaf_box
);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(MAX_BATCH - 1);

  logic                  rst_q_n;
  logic                  both_q_n;
  logic                  accept;
  logic                  batch_beat;
  logic                  end_beat;
  logic [INDEX_BITS-1:0] beat_index;
  logic                  input_open_next;
  logic                  loading;
  logic [INDEX_BITS-1:0] next_index;
  logic                  cut;
  logic                  ready_q;

  logic                  beat_valid;
  logic                  beat_first;
  logic                  beat_end;
  logic [INDEX_BITS-1:0] beat_number;
  logic [31:0]           beat_key;
  logic [BOX_BITS-1:0]   beat_box;

  logic                  held_valid;
  logic                  held_end;
  logic [INDEX_BITS-1:0] held_index;
  logic [31:0]           held_key;
  logic [BOX_BITS-1:0]   held_box;
  logic                  held_clk;
  logic                  step;

  logic                  step_valid;
  logic                  step_last;
  logic [INDEX_BITS-1:0] step_index;
  logic [BOX_BITS-1:0]   step_box;

  logic                  unsorted_pulse;
  logic                  unsorted_hold;
  logic                  oversize_pulse;
  logic                  oversize_hold;

  always_ff @(posedge core_clk) begin
    rst_q_n <= rst_n;
    both_q_n <= both_rst_n;
  end

  // Framing at the port
  assign accept = s_axis_tvalid && s_axis_tready;
  assign new_batch = accept && !input_open;
  assign batch_beat = accept && (!input_open || loading);
  assign beat_index = input_open ? next_index : '0;
  assign end_beat = s_axis_tlast || beat_index == LAST_INDEX;
  assign cut = batch_beat && beat_index == LAST_INDEX && !s_axis_tlast;
  assign input_open_next = accept ? !s_axis_tlast : input_open;

  always_ff @(posedge core_clk) begin
    if (!both_q_n)
      input_open <= 1'b0;
    else
      input_open <= input_open_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      loading <= 1'b0;
      next_index <= '0;
    end else if (batch_beat) begin
      loading <= !end_beat;
      next_index <= beat_index + 1'b1;
    end
  end

  // Ready is gated by the synchronizer output, so it is low at the third edge
  // after core_rst_n falls. It rises with the first cycle out of reset,
  // because rst_n is one stage ahead of rst_q_n.
  always_ff @(posedge core_clk) begin
    ready_q <= rst_n && (input_open_next || (batch_idle_next && !new_batch && enable));
  end

  assign s_axis_tready = ready_q && rst_fast_n;

  // Beat register
  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      beat_valid <= 1'b0;
      unsorted_pulse <= 1'b0;
      oversize_pulse <= 1'b0;
    end else begin
      beat_valid <= batch_beat;
      unsorted_pulse <= held_valid && beat_valid && !held_end && beat_key < held_key;
      oversize_pulse <= cut;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_first <= new_batch;
    beat_end <= end_beat;
    beat_number <= beat_index;
    beat_key <= s_axis_tdata[IN_KEY_LSB +: 32];
    beat_box <= s_axis_tdata[IN_BOX_LSB +: BOX_BITS];
  end

  assign batch_first = beat_valid && beat_first;
  assign batch_end = beat_valid && beat_end;
  assign batch_end_index = beat_number;

  // Held leaf, waiting for the next key
  assign step = held_valid && (beat_valid || held_end);

  always_ff @(posedge core_clk) begin
    if (!rst_q_n)
      held_valid <= 1'b0;
    else
      held_valid <= beat_valid || (held_valid && !held_end);
  end

  clock_gate u_held_gate (
    .clk      (core_clk),
    .enable   (beat_valid),
    .test_mode(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_end <= beat_end;
    held_index <= beat_number;
    held_key <= beat_key;
    held_box <= beat_box;
  end

  // Delta unit
  bvh_delta u_delta (
    .clk        (core_clk),
    .rst_n      (rst_q_n),
    .step       (step),
    .first      (held_index == '0),
    .batch_edge (held_end),
    .key_current({held_key, held_index}),
    .key_next   ({beat_key, beat_number}),
    .delta_prev (leaf_delta_prev),
    .delta_next (leaf_delta_next)
  );

  // Leaf alongside the delta stages
  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      step_valid <= 1'b0;
      leaf_valid <= 1'b0;
    end else begin
      step_valid <= step;
      leaf_valid <= step_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    step_last <= held_end;
    step_index <= held_index;
    step_box <= held_box;
    leaf_last <= step_last;
    leaf_index <= step_index;
    leaf_box <= step_box;
  end

  // Events held two core cycles, so the control clock sees each exactly once
  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      unsorted_hold <= 1'b0;
      oversize_hold <= 1'b0;
    end else begin
      unsorted_hold <= unsorted_pulse;
      oversize_hold <= oversize_pulse;
    end
  end

  assign unsorted_event = unsorted_pulse || unsorted_hold;
  assign oversize_event = oversize_pulse || oversize_hold;

endmodule
