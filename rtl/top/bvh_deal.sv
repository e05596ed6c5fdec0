// Deal register stage of one spine column
//
// Each column registers the leaf bus once on its way east and decodes the
// valids of its own two partitions. The reset lines ride the same spine, one
// stage per column, and are padded here so that every partition port and every
// unit in the column sees them at the same depth as column 3 does.
module bvh_deal
  import bvh_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  core_clk,

  // Reset spine
  input  logic                  rst_in_n,
  input  logic                  both_rst_in_n,
  output logic                  rst_out_n,
  output logic                  both_rst_out_n,
  output logic                  column_rst_n,
  output logic                  column_both_rst_n,

  // Leaf bus from the west
  input  logic                  leaf_in_valid,
  input  logic                  leaf_in_last,
  input  logic [INDEX_BITS-1:0] leaf_in_index,
  input  logic [DELTA_BITS-1:0] leaf_in_delta_prev,
  input  logic [DELTA_BITS-1:0] leaf_in_delta_next,
  input  logic [BOX_BITS-1:0]   leaf_in_box,

  // Leaf bus to the east and to both partitions
  output logic                  leaf_out_valid,
  output logic                  leaf_out_last,
  output logic [INDEX_BITS-1:0] leaf_out_index,
  output logic [DELTA_BITS-1:0] leaf_out_delta_prev,
  output logic [DELTA_BITS-1:0] leaf_out_delta_next,
  output logic [BOX_BITS-1:0]   leaf_out_box,
  output logic                  leaf_valid_north,
  output logic                  leaf_valid_south
);

  localparam int PADS = 3 - COLUMN;
  localparam logic [2:0] NORTH = 3'(COLUMN);
  localparam logic [2:0] SOUTH = 3'(SEGMENTS - 1 - COLUMN);

  logic rst_q_n;

  // Reset spine stage
  always_ff @(posedge core_clk) begin
    rst_out_n <= rst_in_n;
    both_rst_out_n <= both_rst_in_n;
  end

  // Pads to the common depth
  wire [PADS:0] pad_n;
  wire [PADS:0] both_pad_n;

  assign pad_n[0] = rst_out_n;
  assign both_pad_n[0] = both_rst_out_n;

  for (genvar s = 1; s <= PADS; s++) begin : g_pad
    logic stage_n;
    logic both_stage_n;

    always_ff @(posedge core_clk) begin
      stage_n <= pad_n[s-1];
      both_stage_n <= both_pad_n[s-1];
    end

    assign pad_n[s] = stage_n;
    assign both_pad_n[s] = both_stage_n;
  end

  assign column_rst_n = pad_n[PADS];
  assign column_both_rst_n = both_pad_n[PADS];

  // Local reset
  always_ff @(posedge core_clk) begin
    rst_q_n <= column_rst_n;
  end

  // Leaf valids
  always_ff @(posedge core_clk) begin
    if (!rst_q_n) begin
      leaf_out_valid <= 1'b0;
      leaf_valid_north <= 1'b0;
      leaf_valid_south <= 1'b0;
    end else begin
      leaf_out_valid <= leaf_in_valid;
      leaf_valid_north <= leaf_in_valid && leaf_in_index[INDEX_BITS-1 -: 3] == NORTH;
      leaf_valid_south <= leaf_in_valid && leaf_in_index[INDEX_BITS-1 -: 3] == SOUTH;
    end
  end

  // Leaf data
  always_ff @(posedge core_clk) begin
    leaf_out_last <= leaf_in_last;
    leaf_out_index <= leaf_in_index;
    leaf_out_delta_prev <= leaf_in_delta_prev;
    leaf_out_delta_next <= leaf_in_delta_next;
    leaf_out_box <= leaf_in_box;
  end

endmodule
