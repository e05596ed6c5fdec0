// Jointer-BVH top level
//
// The input stage in the west column frames each batch and deals one leaf a
// cycle east along the spine, where each of the four columns registers the
// leaf bus once for its north partition P_c and south partition P_(7-c).
// Climbers that cross segments travel a slotted ring that visits P7, P6, ...,
// P0 and back to P7, one stop per partition. Node records flow east through
// one merge stop per column into the output stage, which owns m_axis.
module bvh_top
  import bvh_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   ctrl_clk,
  input  logic                   core_rst_n,
  input  logic                   ctrl_rst_n,

  // Input stream
  input  logic [255:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,

  // Output stream
  output logic [255:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // Register access
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = SEGMENTS / 2;
  localparam int RECORD_BITS = BOX_BITS + OUT_ROOT_BIT + 1;

  // Resets
  logic ctrl_rst_sync_n;
  logic core_rst_fast_n;
  logic spine_rst_n;
  logic spine_both_rst_n;
  logic west_rst_n;
  logic west_both_rst_n;
  logic [COLUMNS-1:0] spine_rst_n_column;
  logic [COLUMNS-1:0] spine_both_rst_n_column;
  logic [COLUMNS-1:0] column_rst_n;
  logic [COLUMNS-1:0] column_both_rst_n;

  // Batch control
  logic enable;
  logic new_batch;
  logic input_open;
  logic batch_idle_next;
  logic batch_first;
  logic batch_end;
  logic [INDEX_BITS-1:0] batch_end_index;
  logic batch_running;
  logic core_in_reset;
  logic unsorted_event;
  logic oversize_event;
  logic aborted_event;
  logic [31:0] batch_cycles;
  logic [15:0] batch_root;
  logic [11:0] batch_count;

  // Deal bus
  logic input_leaf_valid;
  logic input_leaf_last;
  logic [INDEX_BITS-1:0] input_leaf_index;
  logic [DELTA_BITS-1:0] input_leaf_delta_prev;
  logic [DELTA_BITS-1:0] input_leaf_delta_next;
  logic [BOX_BITS-1:0] input_leaf_box;
  logic deal_valid [COLUMNS];
  logic deal_last [COLUMNS];
  logic [INDEX_BITS-1:0] deal_index [COLUMNS];
  logic [DELTA_BITS-1:0] deal_delta_prev [COLUMNS];
  logic [DELTA_BITS-1:0] deal_delta_next [COLUMNS];
  logic [BOX_BITS-1:0] deal_box [COLUMNS];
  logic [COLUMNS-1:0] leaf_valid_north;
  logic [COLUMNS-1:0] leaf_valid_south;

  // Ring
  logic [SEGMENTS-1:0] slot_valid;
  logic [SEGMENTS-1:0] slot_eject;
  logic [PKT_BITS-1:0] slot_packet [SEGMENTS];
  logic [SEGMENTS-1:0] ring_in_credit;
  logic [SEGMENTS-1:0] ring_out_valid;
  logic [PKT_BITS-1:0] ring_out_packet [SEGMENTS];
  logic [SEGMENTS-1:0] ring_out_credit;

  // Node records and merge chain
  logic [SEGMENTS-1:0] node_valid;
  logic [255:0] node_data [SEGMENTS];
  logic [SEGMENTS-1:0] node_credit;
  logic [COLUMNS-1:0] merge_valid;
  logic [RECORD_BITS-1:0] merge_record [COLUMNS];
  logic [COLUMNS-1:0] merge_ready;
  logic [COLUMNS-1:0] status_done;
  logic [COLUMNS-1:0] status_closed;
  logic [15:0] status_root [COLUMNS];
  logic output_done;
  logic output_closed;
  logic [15:0] output_root;

  // Reset and stream flags
  bvh_reset u_reset (
    .core_clk        (core_clk),
    .ctrl_clk        (ctrl_clk),
    .core_rst_n      (core_rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .test_mode       (test_mode),
    .ctrl_rst_sync_n (ctrl_rst_sync_n),
    .core_rst_fast_n (core_rst_fast_n),
    .spine_rst_n     (spine_rst_n),
    .spine_both_rst_n(spine_both_rst_n),
    .west_rst_n      (west_rst_n),
    .west_both_rst_n (west_both_rst_n),
    .new_batch       (new_batch),
    .batch_first     (batch_first),
    .batch_end       (batch_end),
    .batch_end_index (batch_end_index),
    .input_open      (input_open),
    .batch_idle_next (batch_idle_next),
    .status_done     (status_done[0]),
    .status_closed   (status_closed[0]),
    .status_root     (status_root[0]),
    .batch_running   (batch_running),
    .core_in_reset   (core_in_reset),
    .aborted_event   (aborted_event),
    .batch_cycles    (batch_cycles),
    .batch_root      (batch_root),
    .batch_count     (batch_count)
  );

  // Register block
  bvh_registers u_registers (
    .ctrl_clk      (ctrl_clk),
    .rst_n         (ctrl_rst_sync_n),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .batch_running (batch_running),
    .core_in_reset (core_in_reset),
    .unsorted_event(unsorted_event),
    .oversize_event(oversize_event),
    .aborted_event (aborted_event),
    .batch_cycles  (batch_cycles),
    .batch_root    (batch_root),
    .batch_count   (batch_count),
    .enable        (enable)
  );

  // Input stage
  bvh_input u_input (
    .core_clk       (core_clk),
    .rst_n          (west_rst_n),
    .both_rst_n     (west_both_rst_n),
    .rst_fast_n     (core_rst_fast_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .batch_idle_next(batch_idle_next),
    .new_batch      (new_batch),
    .input_open     (input_open),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .batch_first    (batch_first),
    .batch_end      (batch_end),
    .batch_end_index(batch_end_index),
    .unsorted_event (unsorted_event),
    .oversize_event (oversize_event),
    .leaf_valid     (input_leaf_valid),
    .leaf_last      (input_leaf_last),
    .leaf_index     (input_leaf_index),
    .leaf_delta_prev(input_leaf_delta_prev),
    .leaf_delta_next(input_leaf_delta_next),
    .leaf_box       (input_leaf_box)
  );

  // Deal register stages, west to east
  bvh_deal #(
    .COLUMN(0)
  ) u_deal_0 (
    .core_clk           (core_clk),
    .rst_in_n           (spine_rst_n),
    .both_rst_in_n      (spine_both_rst_n),
    .rst_out_n          (spine_rst_n_column[0]),
    .both_rst_out_n     (spine_both_rst_n_column[0]),
    .column_rst_n       (column_rst_n[0]),
    .column_both_rst_n  (column_both_rst_n[0]),
    .leaf_in_valid      (input_leaf_valid),
    .leaf_in_last       (input_leaf_last),
    .leaf_in_index      (input_leaf_index),
    .leaf_in_delta_prev (input_leaf_delta_prev),
    .leaf_in_delta_next (input_leaf_delta_next),
    .leaf_in_box        (input_leaf_box),
    .leaf_out_valid     (deal_valid[0]),
    .leaf_out_last      (deal_last[0]),
    .leaf_out_index     (deal_index[0]),
    .leaf_out_delta_prev(deal_delta_prev[0]),
    .leaf_out_delta_next(deal_delta_next[0]),
    .leaf_out_box       (deal_box[0]),
    .leaf_valid_north   (leaf_valid_north[0]),
    .leaf_valid_south   (leaf_valid_south[0])
  );

  bvh_deal #(
    .COLUMN(1)
  ) u_deal_1 (
    .core_clk           (core_clk),
    .rst_in_n           (spine_rst_n_column[0]),
    .both_rst_in_n      (spine_both_rst_n_column[0]),
    .rst_out_n          (spine_rst_n_column[1]),
    .both_rst_out_n     (spine_both_rst_n_column[1]),
    .column_rst_n       (column_rst_n[1]),
    .column_both_rst_n  (column_both_rst_n[1]),
    .leaf_in_valid      (deal_valid[0]),
    .leaf_in_last       (deal_last[0]),
    .leaf_in_index      (deal_index[0]),
    .leaf_in_delta_prev (deal_delta_prev[0]),
    .leaf_in_delta_next (deal_delta_next[0]),
    .leaf_in_box        (deal_box[0]),
    .leaf_out_valid     (deal_valid[1]),
    .leaf_out_last      (deal_last[1]),
    .leaf_out_index     (deal_index[1]),
    .leaf_out_delta_prev(deal_delta_prev[1]),
    .leaf_out_delta_next(deal_delta_next[1]),
    .leaf_out_box       (deal_box[1]),
    .leaf_valid_north   (leaf_valid_north[1]),
    .leaf_valid_south   (leaf_valid_south[1])
  );

  bvh_deal #(
    .COLUMN(2)
  ) u_deal_2 (
    .core_clk           (core_clk),
    .rst_in_n           (spine_rst_n_column[1]),
    .both_rst_in_n      (spine_both_rst_n_column[1]),
    .rst_out_n          (spine_rst_n_column[2]),
    .both_rst_out_n     (spine_both_rst_n_column[2]),
    .column_rst_n       (column_rst_n[2]),
    .column_both_rst_n  (column_both_rst_n[2]),
    .leaf_in_valid      (deal_valid[1]),
    .leaf_in_last       (deal_last[1]),
    .leaf_in_index      (deal_index[1]),
    .leaf_in_delta_prev (deal_delta_prev[1]),
    .leaf_in_delta_next (deal_delta_next[1]),
    .leaf_in_box        (deal_box[1]),
    .leaf_out_valid     (deal_valid[2]),
    .leaf_out_last      (deal_last[2]),
    .leaf_out_index     (deal_index[2]),
    .leaf_out_delta_prev(deal_delta_prev[2]),
    .leaf_out_delta_next(deal_delta_next[2]),
    .leaf_out_box       (deal_box[2]),
    .leaf_valid_north   (leaf_valid_north[2]),
    .leaf_valid_south   (leaf_valid_south[2])
  );

  bvh_deal #(
    .COLUMN(3)
  ) u_deal_3 (
    .core_clk           (core_clk),
    .rst_in_n           (spine_rst_n_column[2]),
    .both_rst_in_n      (spine_both_rst_n_column[2]),
    .rst_out_n          (spine_rst_n_column[3]),
    .both_rst_out_n     (spine_both_rst_n_column[3]),
    .column_rst_n       (column_rst_n[3]),
    .column_both_rst_n  (column_both_rst_n[3]),
    .leaf_in_valid      (deal_valid[2]),
    .leaf_in_last       (deal_last[2]),
    .leaf_in_index      (deal_index[2]),
    .leaf_in_delta_prev (deal_delta_prev[2]),
    .leaf_in_delta_next (deal_delta_next[2]),
    .leaf_in_box        (deal_box[2]),
    .leaf_out_valid     (deal_valid[3]),
    .leaf_out_last      (deal_last[3]),
    .leaf_out_index     (deal_index[3]),
    .leaf_out_delta_prev(deal_delta_prev[3]),
    .leaf_out_delta_next(deal_delta_next[3]),
    .leaf_out_box       (deal_box[3]),
    .leaf_valid_north   (leaf_valid_north[3]),
    .leaf_valid_south   (leaf_valid_south[3])
  );
  // Partitions
  bvh_partition u_partition_0 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[0]),
    .segment_id     (3'd0),
    .leaf_valid     (leaf_valid_north[0]),
    .leaf_index     (deal_index[0]),
    .leaf_delta_prev(deal_delta_prev[0]),
    .leaf_delta_next(deal_delta_next[0]),
    .leaf_box       (deal_box[0]),
    .ring_in_valid  (slot_eject[1]),
    .ring_in_packet (slot_packet[1]),
    .ring_in_credit (ring_in_credit[0]),
    .ring_out_valid (ring_out_valid[0]),
    .ring_out_packet(ring_out_packet[0]),
    .ring_out_credit(ring_out_credit[0]),
    .node_valid     (node_valid[0]),
    .node_data      (node_data[0]),
    .node_credit    (node_credit[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  bvh_partition u_partition_1 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[1]),
    .segment_id     (3'd1),
    .leaf_valid     (leaf_valid_north[1]),
    .leaf_index     (deal_index[1]),
    .leaf_delta_prev(deal_delta_prev[1]),
    .leaf_delta_next(deal_delta_next[1]),
    .leaf_box       (deal_box[1]),
    .ring_in_valid  (slot_eject[2]),
    .ring_in_packet (slot_packet[2]),
    .ring_in_credit (ring_in_credit[1]),
    .ring_out_valid (ring_out_valid[1]),
    .ring_out_packet(ring_out_packet[1]),
    .ring_out_credit(ring_out_credit[1]),
    .node_valid     (node_valid[1]),
    .node_data      (node_data[1]),
    .node_credit    (node_credit[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  bvh_partition u_partition_2 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[2]),
    .segment_id     (3'd2),
    .leaf_valid     (leaf_valid_north[2]),
    .leaf_index     (deal_index[2]),
    .leaf_delta_prev(deal_delta_prev[2]),
    .leaf_delta_next(deal_delta_next[2]),
    .leaf_box       (deal_box[2]),
    .ring_in_valid  (slot_eject[3]),
    .ring_in_packet (slot_packet[3]),
    .ring_in_credit (ring_in_credit[2]),
    .ring_out_valid (ring_out_valid[2]),
    .ring_out_packet(ring_out_packet[2]),
    .ring_out_credit(ring_out_credit[2]),
    .node_valid     (node_valid[2]),
    .node_data      (node_data[2]),
    .node_credit    (node_credit[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  bvh_partition u_partition_3 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[3]),
    .segment_id     (3'd3),
    .leaf_valid     (leaf_valid_north[3]),
    .leaf_index     (deal_index[3]),
    .leaf_delta_prev(deal_delta_prev[3]),
    .leaf_delta_next(deal_delta_next[3]),
    .leaf_box       (deal_box[3]),
    .ring_in_valid  (slot_eject[4]),
    .ring_in_packet (slot_packet[4]),
    .ring_in_credit (ring_in_credit[3]),
    .ring_out_valid (ring_out_valid[3]),
    .ring_out_packet(ring_out_packet[3]),
    .ring_out_credit(ring_out_credit[3]),
    .node_valid     (node_valid[3]),
    .node_data      (node_data[3]),
    .node_credit    (node_credit[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  bvh_partition u_partition_4 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[3]),
    .segment_id     (3'd4),
    .leaf_valid     (leaf_valid_south[3]),
    .leaf_index     (deal_index[3]),
    .leaf_delta_prev(deal_delta_prev[3]),
    .leaf_delta_next(deal_delta_next[3]),
    .leaf_box       (deal_box[3]),
    .ring_in_valid  (slot_eject[5]),
    .ring_in_packet (slot_packet[5]),
    .ring_in_credit (ring_in_credit[4]),
    .ring_out_valid (ring_out_valid[4]),
    .ring_out_packet(ring_out_packet[4]),
    .ring_out_credit(ring_out_credit[4]),
    .node_valid     (node_valid[4]),
    .node_data      (node_data[4]),
    .node_credit    (node_credit[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  bvh_partition u_partition_5 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[2]),
    .segment_id     (3'd5),
    .leaf_valid     (leaf_valid_south[2]),
    .leaf_index     (deal_index[2]),
    .leaf_delta_prev(deal_delta_prev[2]),
    .leaf_delta_next(deal_delta_next[2]),
    .leaf_box       (deal_box[2]),
    .ring_in_valid  (slot_eject[6]),
    .ring_in_packet (slot_packet[6]),
    .ring_in_credit (ring_in_credit[5]),
    .ring_out_valid (ring_out_valid[5]),
    .ring_out_packet(ring_out_packet[5]),
    .ring_out_credit(ring_out_credit[5]),
    .node_valid     (node_valid[5]),
    .node_data      (node_data[5]),
    .node_credit    (node_credit[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  bvh_partition u_partition_6 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[1]),
    .segment_id     (3'd6),
    .leaf_valid     (leaf_valid_south[1]),
    .leaf_index     (deal_index[1]),
    .leaf_delta_prev(deal_delta_prev[1]),
    .leaf_delta_next(deal_delta_next[1]),
    .leaf_box       (deal_box[1]),
    .ring_in_valid  (slot_eject[7]),
    .ring_in_packet (slot_packet[7]),
    .ring_in_credit (ring_in_credit[6]),
    .ring_out_valid (ring_out_valid[6]),
    .ring_out_packet(ring_out_packet[6]),
    .ring_out_credit(ring_out_credit[6]),
    .node_valid     (node_valid[6]),
    .node_data      (node_data[6]),
    .node_credit    (node_credit[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  bvh_partition u_partition_7 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[0]),
    .segment_id     (3'd7),
    .leaf_valid     (leaf_valid_south[0]),
    .leaf_index     (deal_index[0]),
    .leaf_delta_prev(deal_delta_prev[0]),
    .leaf_delta_next(deal_delta_next[0]),
    .leaf_box       (deal_box[0]),
    .ring_in_valid  (slot_eject[0]),
    .ring_in_packet (slot_packet[0]),
    .ring_in_credit (ring_in_credit[7]),
    .ring_out_valid (ring_out_valid[7]),
    .ring_out_packet(ring_out_packet[7]),
    .ring_out_credit(ring_out_credit[7]),
    .node_valid     (node_valid[7]),
    .node_data      (node_data[7]),
    .node_credit    (node_credit[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );
  // Ring stops
  bvh_ring_stop #(
    .DOWNSTREAM(3'd7)
  ) u_ring_stop_0 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[0]),
    .test_mode      (test_mode),
    .slot_in_valid  (slot_valid[1]),
    .slot_in_eject  (slot_eject[1]),
    .slot_in_packet (slot_packet[1]),
    .slot_valid     (slot_valid[0]),
    .slot_eject     (slot_eject[0]),
    .slot_packet    (slot_packet[0]),
    .ring_out_valid (ring_out_valid[0]),
    .ring_out_packet(ring_out_packet[0]),
    .ring_out_credit(ring_out_credit[0]),
    .ring_in_credit (ring_in_credit[7])
  );

  bvh_ring_stop #(
    .DOWNSTREAM(3'd0)
  ) u_ring_stop_1 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[1]),
    .test_mode      (test_mode),
    .slot_in_valid  (slot_valid[2]),
    .slot_in_eject  (slot_eject[2]),
    .slot_in_packet (slot_packet[2]),
    .slot_valid     (slot_valid[1]),
    .slot_eject     (slot_eject[1]),
    .slot_packet    (slot_packet[1]),
    .ring_out_valid (ring_out_valid[1]),
    .ring_out_packet(ring_out_packet[1]),
    .ring_out_credit(ring_out_credit[1]),
    .ring_in_credit (ring_in_credit[0])
  );

  bvh_ring_stop #(
    .DOWNSTREAM(3'd1)
  ) u_ring_stop_2 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[2]),
    .test_mode      (test_mode),
    .slot_in_valid  (slot_valid[3]),
    .slot_in_eject  (slot_eject[3]),
    .slot_in_packet (slot_packet[3]),
    .slot_valid     (slot_valid[2]),
    .slot_eject     (slot_eject[2]),
    .slot_packet    (slot_packet[2]),
    .ring_out_valid (ring_out_valid[2]),
    .ring_out_packet(ring_out_packet[2]),
    .ring_out_credit(ring_out_credit[2]),
    .ring_in_credit (ring_in_credit[1])
  );

  bvh_ring_stop #(
    .DOWNSTREAM(3'd2)
  ) u_ring_stop_3 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[3]),
    .test_mode      (test_mode),
    .slot_in_valid  (slot_valid[4]),
    .slot_in_eject  (slot_eject[4]),
    .slot_in_packet (slot_packet[4]),
    .slot_valid     (slot_valid[3]),
    .slot_eject     (slot_eject[3]),
    .slot_packet    (slot_packet[3]),
    .ring_out_valid (ring_out_valid[3]),
    .ring_out_packet(ring_out_packet[3]),
    .ring_out_credit(ring_out_credit[3]),
    .ring_in_credit (ring_in_credit[2])
  );

  bvh_ring_stop #(
    .DOWNSTREAM(3'd3)
  ) u_ring_stop_4 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[3]),
    .test_mode      (test_mode),
    .slot_in_valid  (slot_valid[5]),
    .slot_in_eject  (slot_eject[5]),
    .slot_in_packet (slot_packet[5]),
    .slot_valid     (slot_valid[4]),
    .slot_eject     (slot_eject[4]),
    .slot_packet    (slot_packet[4]),
    .ring_out_valid (ring_out_valid[4]),
    .ring_out_packet(ring_out_packet[4]),
    .ring_out_credit(ring_out_credit[4]),
    .ring_in_credit (ring_in_credit[3])
  );

  bvh_ring_stop #(
    .DOWNSTREAM(3'd4)
  ) u_ring_stop_5 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[2]),
    .test_mode      (test_mode),
    .slot_in_valid  (slot_valid[6]),
    .slot_in_eject  (slot_eject[6]),
    .slot_in_packet (slot_packet[6]),
    .slot_valid     (slot_valid[5]),
    .slot_eject     (slot_eject[5]),
    .slot_packet    (slot_packet[5]),
    .ring_out_valid (ring_out_valid[5]),
    .ring_out_packet(ring_out_packet[5]),
    .ring_out_credit(ring_out_credit[5]),
    .ring_in_credit (ring_in_credit[4])
  );

  bvh_ring_stop #(
    .DOWNSTREAM(3'd5)
  ) u_ring_stop_6 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[1]),
    .test_mode      (test_mode),
    .slot_in_valid  (slot_valid[7]),
    .slot_in_eject  (slot_eject[7]),
    .slot_in_packet (slot_packet[7]),
    .slot_valid     (slot_valid[6]),
    .slot_eject     (slot_eject[6]),
    .slot_packet    (slot_packet[6]),
    .ring_out_valid (ring_out_valid[6]),
    .ring_out_packet(ring_out_packet[6]),
    .ring_out_credit(ring_out_credit[6]),
    .ring_in_credit (ring_in_credit[5])
  );

  bvh_ring_stop #(
    .DOWNSTREAM(3'd6)
  ) u_ring_stop_7 (
    .core_clk       (core_clk),
    .rst_n          (column_rst_n[0]),
    .test_mode      (test_mode),
    .slot_in_valid  (slot_valid[0]),
    .slot_in_eject  (slot_eject[0]),
    .slot_in_packet (slot_packet[0]),
    .slot_valid     (slot_valid[7]),
    .slot_eject     (slot_eject[7]),
    .slot_packet    (slot_packet[7]),
    .ring_out_valid (ring_out_valid[7]),
    .ring_out_packet(ring_out_packet[7]),
    .ring_out_credit(ring_out_credit[7]),
    .ring_in_credit (ring_in_credit[6])
  );
  // Merge stops, west to east
  bvh_merge #(
    .COLUMN(0)
  ) u_merge_0 (
    .core_clk         (core_clk),
    .rst_n            (column_rst_n[0]),
    .both_rst_n       (column_both_rst_n[0]),
    .test_mode        (test_mode),
    .north_valid      (node_valid[0]),
    .north_data       (node_data[0]),
    .north_credit     (node_credit[0]),
    .south_valid      (node_valid[7]),
    .south_data       (node_data[7]),
    .south_credit     (node_credit[7]),
    .west_valid       (1'b0),
    .west_record      ('0),
    .west_ready       (),
    .east_valid       (merge_valid[0]),
    .east_record      (merge_record[0]),
    .east_ready       (merge_ready[0]),
    .status_in_done   (status_done[1]),
    .status_in_closed (status_closed[1]),
    .status_in_root   (status_root[1]),
    .status_out_done  (status_done[0]),
    .status_out_closed(status_closed[0]),
    .status_out_root  (status_root[0])
  );

  bvh_merge #(
    .COLUMN(1)
  ) u_merge_1 (
    .core_clk         (core_clk),
    .rst_n            (column_rst_n[1]),
    .both_rst_n       (column_both_rst_n[1]),
    .test_mode        (test_mode),
    .north_valid      (node_valid[1]),
    .north_data       (node_data[1]),
    .north_credit     (node_credit[1]),
    .south_valid      (node_valid[6]),
    .south_data       (node_data[6]),
    .south_credit     (node_credit[6]),
    .west_valid       (merge_valid[0]),
    .west_record      (merge_record[0]),
    .west_ready       (merge_ready[0]),
    .east_valid       (merge_valid[1]),
    .east_record      (merge_record[1]),
    .east_ready       (merge_ready[1]),
    .status_in_done   (status_done[2]),
    .status_in_closed (status_closed[2]),
    .status_in_root   (status_root[2]),
    .status_out_done  (status_done[1]),
    .status_out_closed(status_closed[1]),
    .status_out_root  (status_root[1])
  );

  bvh_merge #(
    .COLUMN(2)
  ) u_merge_2 (
    .core_clk         (core_clk),
    .rst_n            (column_rst_n[2]),
    .both_rst_n       (column_both_rst_n[2]),
    .test_mode        (test_mode),
    .north_valid      (node_valid[2]),
    .north_data       (node_data[2]),
    .north_credit     (node_credit[2]),
    .south_valid      (node_valid[5]),
    .south_data       (node_data[5]),
    .south_credit     (node_credit[5]),
    .west_valid       (merge_valid[1]),
    .west_record      (merge_record[1]),
    .west_ready       (merge_ready[1]),
    .east_valid       (merge_valid[2]),
    .east_record      (merge_record[2]),
    .east_ready       (merge_ready[2]),
    .status_in_done   (status_done[3]),
    .status_in_closed (status_closed[3]),
    .status_in_root   (status_root[3]),
    .status_out_done  (status_done[2]),
    .status_out_closed(status_closed[2]),
    .status_out_root  (status_root[2])
  );

  bvh_merge #(
    .COLUMN(3)
  ) u_merge_3 (
    .core_clk         (core_clk),
    .rst_n            (column_rst_n[3]),
    .both_rst_n       (column_both_rst_n[3]),
    .test_mode        (test_mode),
    .north_valid      (node_valid[3]),
    .north_data       (node_data[3]),
    .north_credit     (node_credit[3]),
    .south_valid      (node_valid[4]),
    .south_data       (node_data[4]),
    .south_credit     (node_credit[4]),
    .west_valid       (merge_valid[2]),
    .west_record      (merge_record[2]),
    .west_ready       (merge_ready[2]),
    .east_valid       (merge_valid[3]),
    .east_record      (merge_record[3]),
    .east_ready       (merge_ready[3]),
    .status_in_done   (output_done),
    .status_in_closed (output_closed),
    .status_in_root   (output_root),
    .status_out_done  (status_done[3]),
    .status_out_closed(status_closed[3]),
    .status_out_root  (status_root[3])
  );
  // Output stage
  bvh_output u_output (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n_column[COLUMNS-1]),
    .both_rst_n   (spine_both_rst_n_column[COLUMNS-1]),
    .test_mode    (test_mode),
    .stream_valid (merge_valid[COLUMNS-1]),
    .stream_record(merge_record[COLUMNS-1]),
    .stream_ready (merge_ready[COLUMNS-1]),
    .leaf_valid   (deal_valid[COLUMNS-1]),
    .leaf_last    (deal_last[COLUMNS-1]),
    .leaf_index   (deal_index[COLUMNS-1]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .status_done  (output_done),
    .status_closed(output_closed),
    .status_root  (output_root)
  );

  // Top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:SEGMENTS*PARTITION_CHAINS] = '0;

endmodule
