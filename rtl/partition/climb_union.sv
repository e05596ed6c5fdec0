// C3 of the climb pipeline and the C4 register: union box, merged range and
// the next parent. The parked child and the climber become the left and right
// children by the climber's side. A merged climber whose outer deltas are
// both 0 is the root and retires after its record.
module climb_union
  import bvh_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic [2:0]            segment_id,
  input  logic                  c3_valid,
  input  logic                  c3_single,
  input  logic [INDEX_BITS-1:0] c3_node,
  input  logic                  c3_right_child,
  input  logic [28:0]           c3_own,
  input  logic [28:0]           c3_parked,
  input  logic [BOX_BITS-1:0]   c3_box,
  input  logic [BOX_BITS-1:0]   c3_stored_box,
  output logic                  record_valid,
  output logic [228:0]          record,
  output logic                  recirculation_valid,
  output logic [PKT_BITS-1:0]   recirculation_climber,
  output logic                  recirculation_local
);

  localparam int LANES = BOX_BITS / 32;

  // Children by side
  logic [28:0]           left_slot;
  logic [28:0]           right_slot;
  logic [INDEX_BITS-1:0] merged_left_end;
  logic [INDEX_BITS-1:0] merged_right_end;
  logic [DELTA_BITS-1:0] merged_delta_left;
  logic [DELTA_BITS-1:0] merged_delta_right;
  logic [11:0]           left_reference;
  logic [11:0]           right_reference;

  assign left_slot = c3_right_child ? c3_parked : c3_own;
  assign right_slot = c3_right_child ? c3_own : c3_parked;
  assign merged_left_end = left_slot[10:0];
  assign merged_delta_left = left_slot[16:11];
  assign left_reference = left_slot[28:17];
  assign merged_right_end = right_slot[10:0];
  assign merged_delta_right = right_slot[16:11];
  assign right_reference = right_slot[28:17];

  // Next parent
  logic [INDEX_BITS-1:0] next_parent;
  logic                  next_right_child;
  logic                  next_local;
  logic                  merged_root;

  parent_select next (
    .left_end     (merged_left_end),
    .right_end    (merged_right_end),
    .delta_left   (merged_delta_left),
    .delta_right  (merged_delta_right),
    .segment_id   (segment_id),
    .parent       (next_parent),
    .right_child  (next_right_child),
    .local_parent (next_local),
    .root         (merged_root)
  );

  // Union box, minima in the low three lanes and maxima in the high three
  logic [BOX_BITS-1:0] union_box;

  for (genvar k = 0; k < LANES; k++) begin : lanes
    float_min_max #(
      .MAXIMUM (k >= LANES / 2)
    ) unit (
      .a      (c3_box[32 * k +: 32]),
      .b      (c3_stored_box[32 * k +: 32]),
      .result (union_box[32 * k +: 32])
    );
  end

  // A batch of one carries its own box
  logic [BOX_BITS-1:0] record_box;
  logic                record_root;

  assign record_box = c3_single ? c3_box : union_box;
  assign record_root = c3_single | merged_root;

  // C4 register
  logic                  c4_recirculate;
  logic [INDEX_BITS-1:0] c4_node;
  logic [BOX_BITS-1:0]   c4_box;
  logic [INDEX_BITS-1:0] c4_left_end;
  logic [INDEX_BITS-1:0] c4_right_end;
  logic [DELTA_BITS-1:0] c4_delta_left;
  logic [DELTA_BITS-1:0] c4_delta_right;
  logic [INDEX_BITS-1:0] c4_parent;
  logic                  c4_right_child;
  logic [36:0]           c4_record_fields;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      c4_recirculate <= 1'b0;
    end else begin
      record_valid <= c3_valid;
      c4_recirculate <= c3_valid & ~record_root;
    end
  end

  gated_register #(
    .WIDTH (37 + BOX_BITS + 3 * INDEX_BITS + 2 * DELTA_BITS + 2)
  ) c4 (
    .clk       (clk),
    .enable    (c3_valid),
    .test_mode (test_mode),
    .d         ({record_root, c3_single, right_reference, left_reference, c3_node, record_box,
                 merged_left_end, merged_right_end, merged_delta_left, merged_delta_right,
                 next_parent, next_right_child, next_local}),
    .q         ({c4_record_fields, c4_box,
                 c4_left_end, c4_right_end, c4_delta_left, c4_delta_right,
                 c4_parent, c4_right_child, recirculation_local})
  );

  // Record: box, node, left, right, null right, root from bit 0 up
  assign record = {c4_record_fields, c4_box};
  assign c4_node = c4_record_fields[INDEX_BITS-1:0];

  // Merged climber back to C0
  assign recirculation_valid = c4_recirculate;
  assign recirculation_climber[PKT_BOX_LSB +: BOX_BITS] = c4_box;
  assign recirculation_climber[PKT_REF_LSB +: 12] = {1'b0, c4_node};
  assign recirculation_climber[PKT_L_LSB +: INDEX_BITS] = c4_left_end;
  assign recirculation_climber[PKT_R_LSB +: INDEX_BITS] = c4_right_end;
  assign recirculation_climber[PKT_DL_LSB +: DELTA_BITS] = c4_delta_left;
  assign recirculation_climber[PKT_DR_LSB +: DELTA_BITS] = c4_delta_right;
  assign recirculation_climber[PKT_P_LSB +: INDEX_BITS] = c4_parent;
  assign recirculation_climber[PKT_SIDE_BIT] = c4_right_child;

endmodule
