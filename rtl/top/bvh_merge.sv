// Output merge stop of one spine column
//
// Node records from the column's two partitions wait in one buffer each, and
// the stream from the west waits in a two-entry skid buffer. A turn counter
// runs over 2 + 2*COLUMN turns (north, south, then the west stream), so each
// partition behind the west stream gets the same share as a local one, and
// an idle turn goes to the first waiting input in the order west, north,
// south. The stage also carries the batch status back towards the west.
module bvh_merge
  import bvh_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   both_rst_n,
  input  logic                   test_mode,

  // North partition
  input  logic                   north_valid,
  input  logic [255:0]           north_data,
  output logic                   north_credit,

  // South partition
  input  logic                   south_valid,
  input  logic [255:0]           south_data,
  output logic                   south_credit,

  // Stream from the west
  input  logic                   west_valid,
  input  logic [BOX_BITS+OUT_ROOT_BIT:0] west_record,
  output logic                   west_ready,

  // Stream to the east
  output logic                   east_valid,
  output logic [BOX_BITS+OUT_ROOT_BIT:0] east_record,
  input  logic                   east_ready,

  // Batch status from the east
  input  logic                   status_in_done,
  input  logic                   status_in_closed,
  input  logic [15:0]            status_in_root,
  output logic                   status_out_done,
  output logic                   status_out_closed,
  output logic [15:0]            status_out_root
);

  localparam int RECORD_BITS = BOX_BITS + OUT_ROOT_BIT + 1;
  localparam int TURNS = 2 + 2 * COLUMN;
  localparam int TURN_BITS = $clog2(TURNS);
  localparam int COUNT_BITS = $clog2(NODE_CREDITS) + 1;

  logic                    rst_q_n;
  logic                    both_q_n;
  logic [RECORD_BITS-1:0]  north_head;
  logic [RECORD_BITS-1:0]  south_head;
  logic [RECORD_BITS-1:0]  west_head;
  logic [COUNT_BITS-1:0]   north_count;
  logic [COUNT_BITS-1:0]   south_count;
  logic                    north_request;
  logic                    south_request;
  logic                    west_request;
  logic                    pick_north;
  logic                    pick_south;
  logic                    pick_west;
  logic                    can_load;
  logic                    grant;
  logic [TURN_BITS-1:0]    turn;
  logic                    output_clk;

  always_ff @(posedge core_clk) begin
    rst_q_n <= rst_n;
    both_q_n <= both_rst_n;
  end

  // Partition records
  // Node indices and left references never use bits 14:11, so the partition
  // ties them low. Its timing view has no arc to a tied output, so we rebuild
  // those bits as zeros here instead of storing unclocked data.
  logic [RECORD_BITS-1:0] north_record;
  logic [RECORD_BITS-1:0] south_record;

  assign north_record = {north_data[255:OUT_BOX_LSB], north_data[OUT_ROOT_BIT:OUT_RIGHT_LSB], north_data[31], 4'b0, north_data[26:16], 5'b0, north_data[10:0]};
  assign south_record = {south_data[255:OUT_BOX_LSB], south_data[OUT_ROOT_BIT:OUT_RIGHT_LSB], south_data[31], 4'b0, south_data[26:16], 5'b0, south_data[10:0]};

  // Partition buffers
  bvh_fifo #(
    .WIDTH(RECORD_BITS),
    .DEPTH(NODE_CREDITS)
  ) u_north_buffer (
    .clk      (core_clk),
    .rst_n    (rst_q_n),
    .test_mode(test_mode),
    .push     (north_valid),
    .push_data(north_record),
    .pop      (pick_north && can_load),
    .head     (north_head),
    .count    (north_count)
  );

  bvh_fifo #(
    .WIDTH(RECORD_BITS),
    .DEPTH(NODE_CREDITS)
  ) u_south_buffer (
    .clk      (core_clk),
    .rst_n    (rst_q_n),
    .test_mode(test_mode),
    .push     (south_valid),
    .push_data(south_record),
    .pop      (pick_south && can_load),
    .head     (south_head),
    .count    (south_count)
  );

  assign north_request = north_count != '0;
  assign south_request = south_count != '0;

  // Skid buffer for the west stream
  if (COLUMN == 0) begin : g_no_west
    assign west_request = 1'b0;
    assign west_head = '0;
    assign west_ready = 1'b0;
  end else begin : g_west
    logic [1:0] west_count;
    logic [1:0] west_count_next;
    logic       west_push;
    logic       west_pop;

    assign west_push = west_valid && west_ready;
    assign west_pop = pick_west && can_load;
    assign west_count_next = west_count + 2'(west_push) - 2'(west_pop);

    bvh_fifo #(
      .WIDTH(RECORD_BITS),
      .DEPTH(2)
    ) u_west_buffer (
      .clk      (core_clk),
      .rst_n    (rst_q_n),
      .test_mode(test_mode),
      .push     (west_push),
      .push_data(west_record),
      .pop      (west_pop),
      .head     (west_head),
      .count    (west_count)
    );

    // Ready is registered, so it promises room for one more beat
    always_ff @(posedge core_clk) begin
      if (!rst_q_n)
        west_ready <= 1'b0;
      else
        west_ready <= west_count_next != 2'd2;
    end

    assign west_request = west_count != '0;
  end

  // Weighted round-robin
  always_comb begin
    pick_north = 1'b0;
    pick_south = 1'b0;
    pick_west = 1'b0;
    if (turn == '0 && north_request)
      pick_north = 1'b1;
    else if (turn == TURN_BITS'(1) && south_request)
      pick_south = 1'b1;
    else if (int'(turn) >= 2 && west_request)
      pick_west = 1'b1;
    else if (west_request)
      pick_west = 1'b1;
    else if (north_request)
      pick_north = 1'b1;
    else if (south_request)
      pick_south = 1'b1;
  end

  assign can_load = !east_valid || east_ready;
  assign grant = can_load && (pick_north || pick_south || pick_west);

  always_ff @(posedge core_clk) begin
    if (!rst_q_n)
      turn <= '0;
    else if (grant)
      turn <= (turn == TURN_BITS'(TURNS - 1)) ? '0 : turn + 1'b1;
  end

  // Node credits
  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      north_credit <= 1'b0;
      south_credit <= 1'b0;
    end else begin
      north_credit <= pick_north && can_load;
      south_credit <= pick_south && can_load;
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (!rst_q_n)
      east_valid <= 1'b0;
    else
      east_valid <= grant || (east_valid && !east_ready);
  end

  clock_gate u_output_gate (
    .clk      (core_clk),
    .enable   (grant),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    east_record <= ({RECORD_BITS{pick_north}} & north_head)
                 | ({RECORD_BITS{pick_south}} & south_head)
                 | ({RECORD_BITS{pick_west}} & west_head);
  end

  // Batch status towards the west
  always_ff @(posedge core_clk) begin
    if (!both_q_n) begin
      status_out_done <= 1'b0;
      status_out_closed <= 1'b0;
      status_out_root <= '0;
    end else begin
      status_out_done <= status_in_done;
      status_out_closed <= status_in_closed;
      status_out_root <= status_in_root;
    end
  end

endmodule
