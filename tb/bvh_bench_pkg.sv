// Testbench register map, random streams and model of the tree
package bvh_bench_pkg;

  import bvh_pkg::*;

  typedef logic [255:0] beat_t;
  typedef logic [191:0] box_t;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_ADDRESS = 12'h00C;
  localparam logic [11:0] CYCLES_ADDRESS = 12'h010;
  localparam logic [11:0] ROOT_ADDRESS = 12'h014;
  localparam logic [11:0] COUNT_ADDRESS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4A42_0100;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [2:0] ERROR_UNSORTED = 3'b001;
  localparam logic [2:0] ERROR_OVERSIZE = 3'b010;
  localparam logic [2:0] ERROR_ABORTED = 3'b100;

  localparam int BATCH_CYCLE_BOUND = 3000;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Beat that closes an output packet after a core reset
  localparam beat_t CLOSING_BEAT = {192'b0, 14'b0, 1'b1, 1'b0, NULL_REF, NULL_REF, NULL_REF};

  // Random numbers (splitmix64), one object per agent so that the agents do not disturb each other
  class bench_random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed;
    endfunction

    function logic [31:0] next();
      logic [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction

    function int below(input int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      if (percent >= 100) return 1'b1;
      if (percent <= 0) return 1'b0;
      return below(100) < percent;
    endfunction
  endclass

  // Model of the tree, the deltas and the box union. We keep these as static
  // methods, which Verilator compiles once. Module functions are copied into
  // every call site, and the no_inline_task pragma that stops this breaks the
  // C++ build once the output is split into several files.
  class bench_model;

    // Binary32 ordering
    static function bit is_nan(input logic [31:0] value);
      return value[30:23] == 8'hFF && value[22:0] != 23'd0;
    endfunction

    // Maps binary32 onto an unsigned scale in which -0 sorts just below +0
    static function logic [31:0] order_key(input logic [31:0] value);
      return value[31] ? ~value : (value | 32'h8000_0000);
    endfunction

    static function logic [31:0] minimum_number(input logic [31:0] a, input logic [31:0] b);
      if (is_nan(a) && is_nan(b)) return QUIET_NAN;
      if (is_nan(a)) return b;
      if (is_nan(b)) return a;
      return (order_key(a) <= order_key(b)) ? a : b;
    endfunction

    static function logic [31:0] maximum_number(input logic [31:0] a, input logic [31:0] b);
      if (is_nan(a) && is_nan(b)) return QUIET_NAN;
      if (is_nan(a)) return b;
      if (is_nan(b)) return a;
      return (order_key(a) >= order_key(b)) ? a : b;
    endfunction

    static function box_t box_union(input box_t a, input box_t b);
      box_t result;
      for (int axis = 0; axis < 3; axis++) begin
        result[32 * axis +: 32] = minimum_number(a[32 * axis +: 32], b[32 * axis +: 32]);
        result[96 + 32 * axis +: 32] = maximum_number(a[96 + 32 * axis +: 32], b[96 + 32 * axis +: 32]);
      end
      return result;
    endfunction

    // Delta between leaf i and leaf i+1 of the augmented keys
    static function int delta(input logic [31:0] left_key, input logic [31:0] right_key, input int left_index);
      logic [10:0] left_position;
      logic [10:0] right_position;
      logic [42:0] difference;
      left_position = 11'(left_index);
      right_position = 11'(left_index + 1);
      difference = {left_key, left_position} ^ {right_key, right_position};
      for (int bit_index = 42; bit_index >= 0; bit_index--) begin
        if (difference[bit_index]) return 43 - bit_index;
      end
      return 44;
    endfunction

    static function int owner(input int index);
      return index / LEAVES;
    endfunction

    static function beat_t input_beat(input logic [31:0] key, input logic [31:0] identifier, input box_t box);
      return {box, identifier, key};
    endfunction

    static function beat_t node_beat(input int index, input logic [15:0] left, input logic [15:0] right,
                                     input bit root, input box_t box);
      return {box, 14'b0, 1'b0, root, right, left, 16'(index)};
    endfunction

    static function string describe(input beat_t beat);
      return $sformatf("node %h left %h right %h root %b aborted %b zero %h box %h",
                       beat[15:0], beat[31:16], beat[47:32], beat[48], beat[49], beat[63:50], beat[255:64]);
    endfunction

    // Builds the node set of a batch by climbing every leaf in turn. Each node
    // lands at nodes[p], so the set does not depend on the order of the climb.
    // crossings counts the most segment changes on a path from a leaf to the root.
    static function void build_tree(
      input int count,
      ref logic [31:0] keys [MAX_BATCH],
      ref box_t boxes [MAX_BATCH],
      ref beat_t nodes [MAX_BATCH],
      output logic [15:0] root_reference,
      output int crossings,
      output string problem
    );
      int deltas [MAX_BATCH + 1];
      bit parked [MAX_BATCH];
      bit parked_from_left [MAX_BATCH];
      logic [15:0] parked_reference [MAX_BATCH];
      box_t parked_box [MAX_BATCH];
      int parked_far_end [MAX_BATCH];
      int parked_crossings [MAX_BATCH];
      bit emitted [MAX_BATCH];
      int roots;

      problem = "";
      crossings = 0;
      root_reference = NULL_REF;
      roots = 0;

      if (count < 1 || count > MAX_BATCH) begin
        problem = $sformatf("batch of %0d leaves", count);
        return;
      end

      if (count == 1) begin
        nodes[0] = node_beat(0, LEAF_FLAG, NULL_REF, 1'b1, boxes[0]);
        root_reference = LEAF_FLAG;
        return;
      end

      for (int index = 0; index < count - 1; index++) begin
        deltas[index] = delta(keys[index], keys[index + 1], index);
        parked[index] = 1'b0;
        emitted[index] = 1'b0;
      end

      for (int leaf = 0; leaf < count; leaf++) begin
        int left_end;
        int right_end;
        int position;
        int climbed;
        logic [15:0] reference;
        box_t box;

        left_end = leaf;
        right_end = leaf;
        position = leaf;
        climbed = 0;
        reference = LEAF_FLAG | 16'(leaf);
        box = boxes[leaf];

        while (1) begin
          int outer_left;
          int outer_right;
          int parent;
          int step;
          bit from_left;
          int new_left;
          int new_right;
          logic [15:0] left_reference;
          logic [15:0] right_reference;
          bit root;

          outer_left = ((left_end > 0) ? deltas[left_end - 1] : 0);
          outer_right = ((right_end < count - 1) ? deltas[right_end] : 0);
          if (outer_left == 0 && outer_right == 0) begin
            root_reference = reference;
            crossings = climbed;
            roots++;
            break;
          end

          // A tie goes to l-1
          from_left = outer_right > outer_left;
          parent = from_left ? right_end : left_end - 1;
          step = climbed + ((owner(position) != owner(parent)) ? 1 : 0);

          if (!parked[parent]) begin
            if (emitted[parent]) problem = $sformatf("node %0d reached a third time", parent);
            parked[parent] = 1'b1;
            parked_from_left[parent] = from_left;
            parked_reference[parent] = reference;
            parked_box[parent] = box;
            parked_far_end[parent] = from_left ? left_end : right_end;
            parked_crossings[parent] = step;
            break;
          end

          if (parked_from_left[parent] == from_left) begin
            problem = $sformatf("node %0d got two children from one side", parent);
            return;
          end

          if (from_left) begin
            left_reference = reference;
            right_reference = parked_reference[parent];
            new_left = left_end;
            new_right = parked_far_end[parent];
          end else begin
            left_reference = parked_reference[parent];
            right_reference = reference;
            new_left = parked_far_end[parent];
            new_right = right_end;
          end

          box = box_union(from_left ? box : parked_box[parent], from_left ? parked_box[parent] : box);
          root = new_left == 0 && new_right == count - 1;
          nodes[parent] = node_beat(parent, left_reference, right_reference, root, box);
          parked[parent] = 1'b0;
          emitted[parent] = 1'b1;

          climbed = (step > parked_crossings[parent]) ? step : parked_crossings[parent];
          position = parent;
          reference = 16'(parent);
          left_end = new_left;
          right_end = new_right;
        end
      end

      for (int index = 0; index < count - 1; index++) begin
        if (!emitted[index] && problem == "") problem = $sformatf("node %0d never completed", index);
      end
      if (roots != 1 && problem == "") problem = $sformatf("%0d roots", roots);
    endfunction

  endclass

endpackage
