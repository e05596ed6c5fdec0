// Reset synchronizers, west reset pads, batch-running flag and batch record
//
// Each reset is synchronized in its own domain, and ctrl_rst_n is also
// synchronized into the core domain to form the both-resets line, which alone
// clears the stream flags, and only once both resets have been low together
// for nine cycles. Core lines leave here at depth 2 for the spine and at
// depth 6 for the west units, and every unit registers them once more, so
// every core flop comes out of reset at depth 7. The batch-running flag is
// set by the first input beat and cleared by the done pulse from the output
// stage, or, after a core reset caught a batch, once both packets are closed.
module bvh_reset
  import bvh_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ctrl_clk,
  input  logic                  core_rst_n,
  input  logic                  ctrl_rst_n,
  input  logic                  test_mode,

  // Reset lines
  output logic                  ctrl_rst_sync_n,
  output logic                  core_rst_fast_n,
  output logic                  spine_rst_n,
  output logic                  spine_both_rst_n,
  output logic                  west_rst_n,
  output logic                  west_both_rst_n,

  // Input stage
  input  logic                  new_batch,
  input  logic                  batch_first,
  input  logic                  batch_end,
  input  logic [INDEX_BITS-1:0] batch_end_index,
  input  logic                  input_open,
  output logic                  batch_idle_next,

  // Batch status from the output stage
  input  logic                  status_done,
  input  logic                  status_closed,
  input  logic [15:0]           status_root,

  // Register block
  output logic                  batch_running,
  output logic                  core_in_reset,
  output logic                  aborted_event,
  output logic [31:0]           batch_cycles,
  output logic [15:0]           batch_root,
  output logic [11:0]           batch_count
);

  // The done pulse reaches us through the four merge stops one cycle after
  // the output stage registers it, and the first beat is seen one cycle late.
  localparam logic [31:0] CYCLE_START = 32'(2 - 4);
  localparam int WEST_PADS = 4;
  localparam int TOGETHER_CYCLES = 8;

  logic                      core_sync_n;
  logic                      ctrl_core_sync_n;
  logic                      both_low;
  logic [TOGETHER_CYCLES-1:0] both_history;
  logic                      rst_q_n;
  logic                      both_q_n;
  logic [2:0]                reset_age;
  logic                      abort_ready;
  logic                      aborted;
  logic                      output_closed;
  logic                      finish;
  logic                      cleanup_done;
  logic [31:0]               cycle_count;
  logic [11:0]               batch_size;
  logic                      record_clk;

  // Synchronizers
  reset_sync u_core_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_sync_n)
  );

  reset_sync u_ctrl_sync (
    .clk      (ctrl_clk),
    .rst_in_n (ctrl_rst_n),
    .rst_out_n(ctrl_rst_sync_n)
  );

  reset_sync u_ctrl_core_sync (
    .clk      (core_clk),
    .rst_in_n (ctrl_rst_n),
    .rst_out_n(ctrl_core_sync_n)
  );

  assign core_rst_fast_n = core_sync_n;
  assign spine_rst_n = core_sync_n;

  // Both resets count as together only from the ninth consecutive cycle in
  // which both synchronized lines are low. A shorter overlap, such as one
  // reset caught at the tail of the other, must act as two resets alone and
  // keep the stream flags and the m_axis register. A shift register rather
  // than a counter, so that four-state simulation leaves no X after reset.
  assign both_low = !core_sync_n && !ctrl_core_sync_n;

  always_ff @(posedge core_clk) begin
    both_history <= {both_history[TOGETHER_CYCLES-2:0], both_low};
  end

  assign spine_both_rst_n = !(both_low && &both_history);

  // West pads
  wire [WEST_PADS:0] pad_n;
  wire [WEST_PADS:0] both_pad_n;

  assign pad_n[0] = spine_rst_n;
  assign both_pad_n[0] = spine_both_rst_n;

  for (genvar s = 1; s <= WEST_PADS; s++) begin : g_pad
    logic stage_n;
    logic both_stage_n;

    always_ff @(posedge core_clk) begin
      stage_n <= pad_n[s-1];
      both_stage_n <= both_pad_n[s-1];
    end

    assign pad_n[s] = stage_n;
    assign both_pad_n[s] = both_stage_n;
  end

  assign west_rst_n = pad_n[WEST_PADS];
  assign west_both_rst_n = both_pad_n[WEST_PADS];

  always_ff @(posedge core_clk) begin
    rst_q_n <= west_rst_n;
    both_q_n <= west_both_rst_n;
  end

  assign core_in_reset = !core_sync_n || !rst_q_n;

  // Age of a core reset. A done pulse already on its way west when the reset
  // arrives still lands within five cycles, so the abort decision waits for
  // seven. The both-resets line stops it straight from the spine, because
  // through the pads it arrives after the decision when the ctrl reset
  // fell first, and a joint reset must leave ERROR.aborted clear.
  always_ff @(posedge core_clk) begin
    if (!both_q_n || !spine_both_rst_n || rst_q_n)
      reset_age <= '0;
    else if (reset_age != 3'd7)
      reset_age <= reset_age + 1'b1;
  end

  assign abort_ready = !rst_q_n && reset_age == 3'd7;
  assign aborted_event = abort_ready && batch_running;

  // Batch-running flag
  assign finish = status_done && batch_running && !aborted;
  assign cleanup_done = rst_q_n && aborted && output_closed && !input_open;
  assign batch_idle_next = !batch_running || finish || cleanup_done;

  always_ff @(posedge core_clk) begin
    if (!both_q_n)
      batch_running <= 1'b0;
    else if (new_batch)
      batch_running <= 1'b1;
    else if (finish || cleanup_done)
      batch_running <= 1'b0;
  end

  // Abort and its cleanup
  always_ff @(posedge core_clk) begin
    if (!both_q_n)
      aborted <= 1'b0;
    else if (aborted_event)
      aborted <= 1'b1;
    else if (cleanup_done)
      aborted <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!both_q_n || !rst_q_n)
      output_closed <= 1'b0;
    else if (status_closed && aborted)
      output_closed <= 1'b1;
    else if (cleanup_done)
      output_closed <= 1'b0;
  end

  // Batch record
  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      cycle_count <= '0;
      batch_size <= '0;
    end else begin
      cycle_count <= batch_first ? CYCLE_START : cycle_count + 1'b1;
      if (batch_end)
        batch_size <= 12'(batch_end_index) + 1'b1;
    end
  end

  clock_gate u_record_gate (
    .clk      (core_clk),
    .enable   (finish || !rst_q_n),
    .test_mode(test_mode),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_q_n) begin
      batch_cycles <= '0;
      batch_root <= '0;
      batch_count <= '0;
    end else begin
      batch_cycles <= cycle_count;
      batch_root <= (batch_size == 12'd1) ? LEAF_FLAG : status_root;
      batch_count <= batch_size;
    end
  end

endmodule
