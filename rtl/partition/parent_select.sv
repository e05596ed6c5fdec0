// Parent of a climber [l, r]: node r if d(r) > d(l-1), else node l-1
module parent_select
  import bvh_pkg::*;
(
  input  logic [INDEX_BITS-1:0] left_end,
  input  logic [INDEX_BITS-1:0] right_end,
  input  logic [DELTA_BITS-1:0] delta_left,
  input  logic [DELTA_BITS-1:0] delta_right,
  input  logic [2:0]            segment_id,
  output logic [INDEX_BITS-1:0] parent,
  output logic                  right_child,
  output logic                  local_parent,
  output logic                  root
);

  localparam int NODE_BITS = $clog2(LEAVES);

  logic toward_right;

  assign toward_right = delta_right > delta_left;
  assign parent = toward_right ? right_end : left_end - 1'b1;
  assign right_child = ~toward_right;
  assign local_parent = parent[INDEX_BITS-1:NODE_BITS] == segment_id;
  assign root = delta_left == '0 && delta_right == '0;

endmodule
