// Self-checking top-level testbench of Jointer-BVH
module bvh_top_tb;

  import bvh_pkg::*;
  import bvh_bench_pkg::*;

  // Clocks, resets and strobes
  real period_ns = 1.25;
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  longint core_cycle = 0;
  longint ctrl_cycle = 0;
  event core_drive;
  event ctrl_drive;
  event core_sample;

  // Input stream
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;

  // Output stream
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;

  // Register port
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // Scan, in functional mode
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  bvh_top dut (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ctrl_clk toggles on every core_clk rising edge, so its rising edges are core rising edges
  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      core_cycle++;
      if (ctrl_clk) ctrl_cycle++;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Inputs change a quarter period after a core edge and outputs are read a
  // quarter period before the next one. All bench code runs at core_drive or
  // ctrl_drive, and only the monitor runs at core_sample.
  initial begin : strobes
    forever begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      ->core_drive;
      if (ctrl_clk) ->ctrl_drive;
      #(period_ns / 2.0);
      ->core_sample;
    end
  end

  // Run control
  string test_name = "";
  int seed = 1;
  longint watchdog_cycle = 60000;
  bit judging = 1'b0;
  int failures = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (test %s, core cycle %0d)", message, test_name, core_cycle);
    failures++;
    $finish;
  endfunction

  initial begin : watchdog
    forever begin
      @(core_drive);
      if (core_cycle > watchdog_cycle) begin
        $display("BENCH FAIL watchdog: test %s still running at core cycle %0d", test_name, core_cycle);
        $finish;
      end
    end
  end

  // Random numbers, one stream per agent
  bench_random test_random;
  bench_random source_random;
  bench_random sink_random;
  bench_random master_random;
  bench_random scan_random;

  // Packets and expected node sets

  localparam int PACKET_LIMIT = MAX_BATCH + 16;

  logic [31:0] packet_keys [PACKET_LIMIT];
  logic [31:0] packet_identifiers [PACKET_LIMIT];
  box_t packet_boxes [PACKET_LIMIT];
  int packet_length = 0;

  logic [31:0] model_keys [MAX_BATCH];
  box_t model_boxes [MAX_BATCH];

  // Set of the next batch, taken over by the monitor at its first beat
  beat_t next_nodes [MAX_BATCH];
  int next_count = 0;
  logic [15:0] next_root = '0;
  bit next_sorted = 1'b0;
  bit next_prepared = 1'b0;
  int next_crossings = 0;

  function automatic beat_t packet_beat(input int index);
    return bench_model::input_beat(packet_keys[index], packet_identifiers[index], packet_boxes[index]);
  endfunction

  function automatic void prepare_expected();
    string problem;
    next_count = (packet_length > MAX_BATCH) ? MAX_BATCH : packet_length;
    next_sorted = 1'b1;
    for (int index = 0; index < next_count; index++) begin
      model_keys[index] = packet_keys[index];
      model_boxes[index] = packet_boxes[index];
      if (index > 0 && packet_keys[index] < packet_keys[index - 1]) next_sorted = 1'b0;
    end
    bench_model::build_tree(next_count, model_keys, model_boxes, next_nodes, next_root, next_crossings, problem);
    if (problem != "") fail($sformatf("bench model: %s", problem));
    next_prepared = 1'b1;
  endfunction

  // Coordinates: mostly ordinary normals, some raw bit patterns, and special values on request
  logic [31:0] special_values [16] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001,
    32'h007F_FFFF, 32'h807F_FFFF, 32'h7FC0_0000, 32'hFFC0_0000,
    32'h7F80_0001, 32'h7FA5_A5A5, 32'hFFFF_FFFF, 32'h7F80_0000,
    32'hFF80_0000, 32'h7F7F_FFFF, 32'h0080_0000, 32'h0040_0000
  };

  function automatic logic [31:0] random_coordinate(input int special_percent);
    logic [31:0] value;
    if (test_random.chance(special_percent)) return special_values[test_random.below(16)];
    value = test_random.next();
    if (test_random.chance(10)) return value;
    value[30:23] = 8'(test_random.range(100, 150));
    return value;
  endfunction

  function automatic void fill_boxes(input int special_percent);
    for (int index = 0; index < packet_length; index++) begin
      for (int word = 0; word < 6; word++) begin
        packet_boxes[index][32 * word +: 32] = random_coordinate(special_percent);
      end
      packet_identifiers[index] = test_random.next();
    end
  endfunction

  // Uniform random keys, sorted
  function automatic void make_random_keys(input int length);
    logic [31:0] keys [$];
    packet_length = length;
    for (int index = 0; index < length; index++) keys.push_back(test_random.next());
    keys.sort();
    for (int index = 0; index < length; index++) packet_keys[index] = keys[index];
  endfunction

  function automatic void make_equal_keys(input int length);
    logic [31:0] key;
    key = test_random.next();
    packet_length = length;
    for (int index = 0; index < length; index++) packet_keys[index] = key;
  endfunction

  // Sorted keys drawn from a few values, so that runs of equal keys cross segment boundaries
  function automatic void make_duplicate_keys(input int length, input int values);
    logic [31:0] pool [$];
    int run;
    int index;
    packet_length = length;
    for (int value = 0; value < values; value++) pool.push_back(test_random.next());
    pool.sort();
    index = 0;
    for (int value = 0; value < values && index < length; value++) begin
      run = (value == values - 1) ? length - index : test_random.range(1, 2 * length / values);
      for (int step = 0; step < run && index < length; step++) begin
        packet_keys[index] = pool[value];
        index++;
      end
    end
    while (index < length) begin
      packet_keys[index] = pool[values - 1];
      index++;
    end
  endfunction

  // At every segment boundary b, d(b-1) = 12 and d(b) = 5, so leaf b climbs
  // to node b-1 in the segment before. Every segment starts a fresh 2^28 block
  // with bits 27 and 20 clear, which makes both deltas exact.
  function automatic void make_boundary_keys();
    logic [31:0] key;
    packet_length = MAX_BATCH;
    key = test_random.next() & 32'h000F_FFFF;
    for (int index = 0; index < MAX_BATCH; index++) begin
      int position;
      position = index % LEAVES;
      if (position == LEAVES - 1 && index + 1 < MAX_BATCH) begin
        key = (((key >> 28) + 32'd1) << 28) | (test_random.next() & 32'h07E0_0000) | (test_random.next() & 32'h000F_FFFF);
      end else if (position == 0 && index >= LEAVES) begin
        key = (key & 32'hFFE0_0000) | 32'h0010_0000 | (test_random.next() & 32'h000F_FFFF);
      end else if (position == 1 && index > LEAVES) begin
        key = (key & 32'hF000_0000) | 32'h0800_0000 | (test_random.next() & 32'h00FF_FFFF);
      end else if (index > 0) begin
        key = key + (test_random.next() & 32'h0001_FFFF);
      end
      packet_keys[index] = key;
    end
    for (int boundary = LEAVES; boundary < MAX_BATCH; boundary += LEAVES) begin
      int left_delta;
      int right_delta;
      left_delta = bench_model::delta(packet_keys[boundary - 1], packet_keys[boundary], boundary - 1);
      right_delta = bench_model::delta(packet_keys[boundary], packet_keys[boundary + 1], boundary);
      if (left_delta != 12 || right_delta != 5) begin
        fail($sformatf("bench keys: at boundary %0d d = %0d, %0d instead of 12, 5", boundary, left_delta, right_delta));
      end
    end
  endfunction

  // The project's deepest crossing chain case, one input beat a line. A
  // spare top bit marks lines that the file did not fill.
  logic [256:0] case_lines [MAX_BATCH];

  function automatic void load_case_file(input string path);
    for (int index = 0; index < MAX_BATCH; index++) case_lines[index] = {1'b1, 256'b0};
    $readmemh(path, case_lines);
    packet_length = MAX_BATCH;
    for (int index = 0; index < MAX_BATCH; index++) begin
      if (case_lines[index][256]) begin
        fail($sformatf("case file %s holds %0d beats, not %0d", path, index, MAX_BATCH));
        return;
      end
      packet_keys[index] = case_lines[index][31:0];
      packet_identifiers[index] = case_lines[index][63:32];
      packet_boxes[index] = case_lines[index][255:64];
    end
  endfunction

  // Monitor state

  // Input stream
  longint s_accept_count = 0;
  bit input_open = 1'b0;
  bit dropping = 1'b0;
  int input_index = 0;
  logic [31:0] previous_key = '0;

  // Batch in the engine
  bit batch_active = 1'b0;
  bit batch_aborted = 1'b0;
  bit batch_input_done = 1'b0;
  bit held_pending = 1'b0;
  bit output_cut = 1'b0;
  logic [2:0] batch_events = '0;
  bit batch_sorted = 1'b0;
  bit batch_full_rate = 1'b0;
  int batch_count = 0;
  int batch_beats_expected = 0;
  int batch_beats_seen = 0;
  logic [15:0] batch_root = '0;
  longint batch_first_cycle = 0;
  beat_t batch_nodes [MAX_BATCH];
  bit node_seen [MAX_BATCH];

  // Output stream
  longint m_accept_count = 0;
  bit output_open = 1'b0;
  bit previous_m_valid = 1'b0;
  bit previous_m_accept = 1'b0;
  beat_t previous_m_data = '0;
  bit previous_m_last = 1'b0;

  // Output beats of each partition over a window that opens with the sink
  localparam int SHARE_BEATS = 256;
  bit share_counting = 1'b0;
  longint share_first = 0;
  int partition_beats [SEGMENTS];
  string share_what = "";

  // Results
  int completed_batches = 0;
  int aborted_batches = 0;
  longint completed_cycles [$];
  longint last_batch_cycles = 0;
  logic [15:0] last_root = '0;
  int last_count = 0;
  bit results_cleared = 1'b1;
  string bound_failure = "";

  // Batch released after a stall, timed from the first cycle with
  // m_axis_tready high to its last beat, both included
  localparam int RELEASE_LEAVES = 512;
  localparam int RELEASE_CYCLE_BOUND = 730;
  bit release_timing = 1'b0;
  longint release_open_cycle = 0;
  longint release_cycles = 0;
  logic [2:0] expected_error = '0;
  logic [2:0] uncertain_error = '0;

  // Resets as the monitor saw them. A sample is taken just before a clock
  // edge, so the sample for edge k after a pin falls sees k-1 edges passed.
  localparam int CORE_READY_HELD_EDGE = 3;
  localparam int CORE_OUTPUT_HELD_EDGE = 8;
  localparam int CTRL_PORT_HELD_EDGE = 3;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int reset_input_beats = 0;
  int reset_output_beats = 0;
  bit source_stop = 1'b0;
  bit source_busy = 1'b0;

  // Both pins low together. Over 10 core cycles the two resets count as one,
  // under 8 each acts alone, and 8 to 10 can go either way. A joint reset
  // withdraws a held m_axis beat from edge 17 after the later pin falls.
  localparam int JOINT_OVERLAP = 10;
  localparam int EITHER_OVERLAP = 8;
  localparam int JOINT_WITHDRAW_EDGE = 17;
  int overlap_edges = 0;
  int later_fall_edges = 0;
  bit joint = 1'b0;
  bit either_allowed = 1'b0;
  bit either_watch = 1'b0;
  bit either_joint = 1'b0;
  bit streams_unknown = 1'b0;

  // A core reset that aborts a batch sets ERROR.aborted at ctrl edges up to
  // core edge 7 after core_rst_n rises. We settle the bit once that edge has
  // passed, and call it uncertain when a ctrl reset ended too close to it for
  // the register block to be surely out of reset in time.
  localparam int ABORT_EVENT_END_EDGE = 7;
  localparam int CTRL_RELEASE_MARGIN = 10;
  bit abort_window = 1'b0;
  longint ctrl_release_cycle = -1000;
  bit previous_ctrl_rst_n = 1'b1;

  // Output of an aborted batch
  beat_t held_beat = '0;
  int held_beats_taken = 0;
  int closing_beats_taken = 0;

  // Enable as written, for the rule that a disabled idle engine takes no beat
  bit enable_value = 1'b0;
  longint enable_changed_cycle = 0;

  // Readies that must rise within a bound after a reset
  bit s_ready_watch = 1'b0;
  longint s_ready_deadline = 0;
  bit ar_ready_watch = 1'b0;
  longint ar_ready_deadline = 0;

  // Register port
  longint aw_count = 0;
  longint b_count = 0;
  longint ar_count = 0;
  longint r_count = 0;
  longint aw_cycle = 0;
  longint ar_cycle = 0;
  logic [1:0] last_bresp = '0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit previous_b_valid = 1'b0;
  bit previous_b_ready = 1'b0;
  logic [1:0] previous_bresp = '0;
  bit previous_r_valid = 1'b0;
  bit previous_r_ready = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_rresp = '0;
  int ctrl_reset_edges = 0;

  function automatic void start_batch();
    if (batch_active) begin
      fail("s_axis took the first beat of a batch before the last output beat of the one before");
      return;
    end
    if (!next_prepared) begin
      fail("bench: a batch started with no expected set prepared");
      return;
    end
    next_prepared = 1'b0;
    batch_active = 1'b1;
    batch_aborted = 1'b0;
    batch_input_done = 1'b0;
    held_pending = 1'b0;
    output_cut = 1'b0;
    batch_events = '0;
    batch_sorted = next_sorted;
    batch_full_rate = 1'b1;
    batch_count = next_count;
    batch_beats_expected = (next_count > 1) ? next_count - 1 : 1;
    batch_beats_seen = 0;
    batch_root = next_root;
    batch_first_cycle = core_cycle;
    for (int index = 0; index < MAX_BATCH; index++) begin
      node_seen[index] = 1'b0;
      batch_nodes[index] = next_nodes[index];
    end
  endfunction

  function automatic void finish_batch();
    batch_active = 1'b0;
    if (batch_aborted) begin
      aborted_batches++;
      return;
    end
    if (!batch_input_done) fail("last output beat accepted before the batch's input was complete");
    if (dropping) fail("the cut batch finished before the beats after it were taken");
    last_batch_cycles = core_cycle - batch_first_cycle + 1;
    last_root = batch_root;
    last_count = batch_count;
    results_cleared = 1'b0;
    completed_batches++;
    completed_cycles.push_back(last_batch_cycles);
    if (release_timing) begin
      release_timing = 1'b0;
      release_cycles = core_cycle - release_open_cycle + 1;
      if (release_cycles > RELEASE_CYCLE_BOUND) begin
        fail($sformatf("a batch of %0d leaves released after a stall took %0d cycles from the sink opening, over %0d",
                       batch_count, release_cycles, RELEASE_CYCLE_BOUND));
      end
    end
    if (batch_count == MAX_BATCH && batch_sorted && batch_full_rate && last_batch_cycles > BATCH_CYCLE_BOUND &&
        bound_failure == "") begin
      bound_failure = $sformatf("a sorted batch of %0d leaves at full rate took %0d cycles, over %0d",
                                batch_count, last_batch_cycles, BATCH_CYCLE_BOUND);
    end
  endfunction

  function automatic void check_node_beat();
    int index;
    index = int'(m_axis_tdata[15:0]);
    if (index >= batch_beats_expected) begin
      fail($sformatf("node index %0d out of range for a batch of %0d leaves (%s)", index, batch_count,
                     bench_model::describe(m_axis_tdata)));
      return;
    end
    if (node_seen[index]) begin
      fail($sformatf("node %0d sent twice (%s)", index, bench_model::describe(m_axis_tdata)));
      return;
    end
    if (m_axis_tdata != batch_nodes[index]) begin
      fail($sformatf("wrong node in a batch of %0d leaves: expected %s, seen %s", batch_count,
                     bench_model::describe(batch_nodes[index]), bench_model::describe(m_axis_tdata)));
      return;
    end
    node_seen[index] = 1'b1;
    batch_beats_seen++;
    if (m_axis_tlast != (batch_beats_seen == batch_beats_expected)) begin
      fail($sformatf("TLAST %b on output beat %0d of %0d", m_axis_tlast, batch_beats_seen, batch_beats_expected));
    end
  endfunction

  // A core reset alone acts on the engine and the input first. Beats accepted
  // before then belong to the packet, so a running batch is aborted and an
  // open input packet dropped from here. ERROR events of the aborted batch may
  // be lost on the way to the register block.
  function automatic void core_reset_acts();
    if (batch_active) begin
      if (!batch_aborted) expected_error |= ERROR_ABORTED;
      uncertain_error |= batch_events;
      batch_aborted = 1'b1;
      abort_window = 1'b1;
    end
    if (input_open) dropping = 1'b1;
    results_cleared = 1'b1;
  endfunction

  // From here on m_axis offers no new beat, and a beat still offered is held until it is taken
  function automatic void core_reset_cuts_output();
    if (batch_active && batch_aborted) begin
      output_cut = 1'b1;
      held_pending = m_axis_tvalid && m_axis_tdata != CLOSING_BEAT;
      held_beat = m_axis_tdata;
    end
  endfunction

  // Once no ctrl edge can set ERROR.aborted any more. A ctrl reset still on
  // clears it, and one that ended well before leaves it set.
  function automatic void settle_aborted();
    abort_window = 1'b0;
    if (!ctrl_rst_n) begin
      expected_error &= ~ERROR_ABORTED;
      uncertain_error &= ~ERROR_ABORTED;
    end else begin
      expected_error |= ERROR_ABORTED;
      if (core_cycle - ctrl_release_cycle < CTRL_RELEASE_MARGIN) uncertain_error |= ERROR_ABORTED;
    end
  endfunction

  // Both resets: the block and its neighbours start again
  function automatic void joint_reset();
    batch_active = 1'b0;
    batch_aborted = 1'b0;
    held_pending = 1'b0;
    output_cut = 1'b0;
    abort_window = 1'b0;
    streams_unknown = 1'b0;
    input_open = 1'b0;
    output_open = 1'b0;
    dropping = 1'b0;
    source_stop = 1'b1;
    expected_error = '0;
    uncertain_error = '0;
    results_cleared = 1'b1;
    enable_value = 1'b0;
    enable_changed_cycle = core_cycle;
    s_ready_watch = 1'b0;
  endfunction

  function automatic void raise_error(input logic [2:0] event_bits);
    batch_events |= event_bits & ~expected_error;
    expected_error |= event_bits;
  endfunction

  function automatic void monitor_input();
    bit accept;
    accept = s_axis_tvalid && s_axis_tready;

    if (!core_rst_n && core_reset_edges >= CORE_READY_HELD_EDGE - 1 && s_axis_tready) begin
      fail($sformatf("s_axis_tready high at core edge %0d after core_rst_n fell, expected low from edge %0d (s_axis_tvalid %b)",
                     core_reset_edges + 1, CORE_READY_HELD_EDGE, s_axis_tvalid));
    end

    if (core_rst_n && batch_active && !batch_aborted && !dropping && input_open && !s_axis_tready) begin
      fail($sformatf("s_axis_tready low while the batch loads (after %0d beats)", input_index));
    end
    if (core_rst_n && batch_active && !batch_aborted && batch_input_done && !input_open && s_axis_tready) begin
      fail("s_axis_tready high after TLAST before the batch's last output beat");
    end
    if (core_rst_n && !batch_active && !input_open && !dropping && !enable_value &&
        core_cycle - enable_changed_cycle > 16 && s_axis_tready) begin
      fail("s_axis_tready high with CTRL.enable at 0 and no batch running");
    end

    if (batch_active && !batch_input_done && !s_axis_tvalid) batch_full_rate = 1'b0;

    if (s_ready_watch && s_axis_tready) s_ready_watch = 1'b0;
    if (s_ready_watch && core_cycle >= s_ready_deadline) begin
      fail("s_axis_tready did not rise within 8 core cycles of the reset release");
      s_ready_watch = 1'b0;
    end

    if (!accept) return;
    s_accept_count++;
    if (!core_rst_n) reset_input_beats++;

    if (dropping) begin
      if (s_axis_tlast) begin
        dropping = 1'b0;
        input_open = 1'b0;
      end
      return;
    end

    if (!input_open) begin
      start_batch();
      input_index = 1;
      previous_key = s_axis_tdata[31:0];
      if (s_axis_tlast) batch_input_done = 1'b1;
      else input_open = 1'b1;
    end else begin
      if (s_axis_tdata[31:0] < previous_key) raise_error(ERROR_UNSORTED);
      previous_key = s_axis_tdata[31:0];
      input_index++;
      if (s_axis_tlast) begin
        input_open = 1'b0;
        batch_input_done = 1'b1;
      end else if (input_index == MAX_BATCH) begin
        batch_input_done = 1'b1;
        dropping = 1'b1;
        raise_error(ERROR_OVERSIZE);
      end
    end

    if (batch_input_done && input_index != batch_count) begin
      fail($sformatf("bench: the batch closed after %0d beats, the model has %0d", input_index, batch_count));
    end
  endfunction

  // After a held full batch every partition has nodes waiting through the
  // window, so the weighted round-robin of the merge stops must give each an
  // equal share. We accept anything from half to twice that share.
  function automatic void count_share();
    int low;
    int high;
    string counts;
    partition_beats[int'(m_axis_tdata[15:0]) / LEAVES]++;
    if (m_accept_count - share_first < SHARE_BEATS) return;
    share_counting = 1'b0;
    low = SHARE_BEATS / SEGMENTS / 2;
    high = 2 * SHARE_BEATS / SEGMENTS;
    counts = "";
    foreach (partition_beats[segment]) counts = {counts, $sformatf(" %0d", partition_beats[segment])};
    foreach (partition_beats[segment]) begin
      if (partition_beats[segment] < low || partition_beats[segment] > high) begin
        fail($sformatf("%s: partition %0d sent %0d of the first %0d beats after the sink opened, not %0d to %0d (P0 to P7:%s)",
                       share_what, segment, partition_beats[segment], SHARE_BEATS, low, high, counts));
        return;
      end
    end
    $display("%s: first %0d beats by partition:%s", share_what, SHARE_BEATS, counts);
  endfunction

  function automatic void monitor_output();
    bit accept;
    bit stalled;
    accept = m_axis_tvalid && m_axis_tready;
    stalled = previous_m_valid && !previous_m_accept;

    if (stalled && (!m_axis_tvalid || m_axis_tdata != previous_m_data || m_axis_tlast != previous_m_last)) begin
      fail($sformatf("m_axis beat withdrawn or changed while stalled: was %s, now valid %b %s",
                     bench_model::describe(previous_m_data), m_axis_tvalid, bench_model::describe(m_axis_tdata)));
    end
    if (!core_rst_n && core_reset_edges >= CORE_OUTPUT_HELD_EDGE - 1 && m_axis_tvalid && !stalled) begin
      fail($sformatf("new m_axis beat offered at core edge %0d after core_rst_n fell, expected none from edge %0d (%s)",
                     core_reset_edges + 1, CORE_OUTPUT_HELD_EDGE, bench_model::describe(m_axis_tdata)));
    end

    if (batch_active && !m_axis_tready) batch_full_rate = 1'b0;
    if (release_timing && release_open_cycle == 0 && m_axis_tready) release_open_cycle = core_cycle;

    if (accept) begin
      m_accept_count++;
      if (!core_rst_n) reset_output_beats++;
      if (!batch_active) begin
        fail($sformatf("output beat with no batch running (%s)", bench_model::describe(m_axis_tdata)));
      end else if (output_cut) begin
        if (m_axis_tdata == CLOSING_BEAT) begin
          if (!output_open) fail("closing beat sent for an output packet that was not open");
          if (!m_axis_tlast) fail("closing beat without TLAST");
          closing_beats_taken++;
          finish_batch();
        end else if (held_pending) begin
          held_pending = 1'b0;
          held_beats_taken++;
          if (m_axis_tdata != held_beat) fail("the beat held across a core reset changed before it was taken");
          check_node_beat();
          if (m_axis_tlast) finish_batch();
        end else begin
          fail($sformatf("after a core reset, a beat that is neither the held beat nor the closing beat: %s",
                         bench_model::describe(m_axis_tdata)));
        end
      end else begin
        check_node_beat();
        if (share_counting) count_share();
        if (m_axis_tlast) finish_batch();
      end
      output_open = !m_axis_tlast;
    end

    // An aborted batch with nothing left to send is over
    if (batch_active && output_cut && !held_pending && !output_open) finish_batch();

    previous_m_valid = m_axis_tvalid;
    previous_m_accept = accept;
    previous_m_data = m_axis_tdata;
    previous_m_last = m_axis_tlast;
  endfunction

  function automatic void monitor_register_port();
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    aw_handshake = s_axil_awvalid && s_axil_awready;
    w_handshake = s_axil_wvalid && s_axil_wready;
    b_handshake = s_axil_bvalid && s_axil_bready;
    ar_handshake = s_axil_arvalid && s_axil_arready;
    r_handshake = s_axil_rvalid && s_axil_rready;

    // The master is reset by the same pin, so no transfer completes while ctrl_rst_n is low
    if (!ctrl_rst_n) begin
      if (judging && ctrl_reset_edges >= CTRL_PORT_HELD_EDGE - 1 &&
          (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
        fail({$sformatf("AXI4-Lite port active at ctrl edge %0d after ctrl_rst_n fell, expected low from edge %0d",
                        ctrl_reset_edges + 1, CTRL_PORT_HELD_EDGE),
              $sformatf(" (awready %b wready %b arready %b bvalid %b rvalid %b)", s_axil_awready, s_axil_wready,
                        s_axil_arready, s_axil_bvalid, s_axil_rvalid)});
      end
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      previous_b_valid = 1'b0;
      previous_r_valid = 1'b0;
      ctrl_reset_edges++;
      return;
    end
    ctrl_reset_edges = 0;

    if (!judging) return;

    if (aw_handshake != w_handshake) fail("write address and write data not taken together");
    if (previous_b_valid && !previous_b_ready && (!s_axil_bvalid || s_axil_bresp != previous_bresp)) begin
      fail("write response withdrawn or changed before it was taken");
    end
    if (previous_r_valid && !previous_r_ready &&
        (!s_axil_rvalid || s_axil_rdata != previous_rdata || s_axil_rresp != previous_rresp)) begin
      fail("read response withdrawn or changed before it was taken");
    end
    if (s_axil_bvalid && !write_outstanding) fail("write response with no write outstanding");
    if (s_axil_rvalid && !read_outstanding) fail("read response with no read outstanding");

    if (ar_ready_watch && s_axil_arready) ar_ready_watch = 1'b0;
    if (ar_ready_watch && ctrl_cycle >= ar_ready_deadline) begin
      fail("s_axil_arready did not rise within 4 ctrl cycles of the reset release");
      ar_ready_watch = 1'b0;
    end

    if (b_handshake) begin
      write_outstanding = 1'b0;
      last_bresp = s_axil_bresp;
      b_count++;
    end
    if (r_handshake) begin
      read_outstanding = 1'b0;
      last_rdata = s_axil_rdata;
      last_rresp = s_axil_rresp;
      r_count++;
    end
    if (aw_handshake && w_handshake) begin
      if (write_outstanding) fail("second write taken before the first was answered");
      write_outstanding = 1'b1;
      aw_count++;
      aw_cycle = core_cycle;
    end
    if (ar_handshake) begin
      if (read_outstanding) fail("second read taken before the first was answered");
      read_outstanding = 1'b1;
      ar_count++;
      ar_cycle = core_cycle;
    end

    previous_b_valid = s_axil_bvalid;
    previous_b_ready = s_axil_bready;
    previous_bresp = s_axil_bresp;
    previous_r_valid = s_axil_rvalid;
    previous_r_ready = s_axil_rready;
    previous_rdata = s_axil_rdata;
    previous_rresp = s_axil_rresp;
  endfunction

  // Both resets clear the output register, so a held beat may go, but the
  // port must still offer nothing new once the reset has reached it. The
  // joint rules hold until the withdraw edge, even if a pin has risen.
  function automatic void monitor_joint_reset(input bit together);
    bit stalled;
    stalled = previous_m_valid && !previous_m_accept && m_axis_tdata == previous_m_data &&
              m_axis_tlast == previous_m_last;
    if (core_reset_edges >= CORE_READY_HELD_EDGE - 1 && s_axis_tready) begin
      fail($sformatf("s_axis_tready high at core edge %0d after both resets fell, expected low from edge %0d",
                     core_reset_edges + 1, CORE_READY_HELD_EDGE));
    end
    if (core_reset_edges >= CORE_OUTPUT_HELD_EDGE - 1 && m_axis_tvalid && !stalled) begin
      fail($sformatf("new m_axis beat offered at core edge %0d after both resets fell, expected none from edge %0d (%s)",
                     core_reset_edges + 1, CORE_OUTPUT_HELD_EDGE, bench_model::describe(m_axis_tdata)));
    end
    if (later_fall_edges >= JOINT_WITHDRAW_EDGE - 1 && m_axis_tvalid) begin
      fail($sformatf("m_axis_tvalid high at core edge %0d after the later reset pin fell, expected low from edge %0d",
                     later_fall_edges + 1, JOINT_WITHDRAW_EDGE));
    end
    if (previous_m_valid && !previous_m_accept && !m_axis_tvalid) begin
      $display("note: held m_axis beat withdrawn from core edge %0d after the later reset pin fell", later_fall_edges + 1);
    end
    if (together) joint_reset();
    previous_m_valid = m_axis_tvalid;
    previous_m_accept = m_axis_tvalid && m_axis_tready;
    previous_m_data = m_axis_tdata;
    previous_m_last = m_axis_tlast;
  endfunction

  // An overlap of 8 to 10 cycles has just ended. The bench can follow it
  // only in a test that allows it and with a beat held to show the outcome.
  function automatic void start_either_watch();
    if (!either_allowed) begin
      fail($sformatf("bench: resets low together for %0d core cycles, where either outcome is allowed",
                     overlap_edges));
    end else if (!previous_m_valid || previous_m_accept) begin
      fail($sformatf("bench: no m_axis beat held across an overlap of %0d core cycles", overlap_edges));
    end else begin
      either_watch = 1'b1;
    end
  endfunction

  // Withdrawn at the joint edge: the overlap acted as together. The stream
  // neighbours were not reset with the block, so the bench no longer knows
  // the packets and the test must reset both to go on.
  function automatic void settle_either_watch();
    either_watch = 1'b0;
    if (!previous_m_valid || previous_m_accept) begin
      fail("bench: the beat held across an overlap in the band was taken before the joint edge");
    end else if (!m_axis_tvalid) begin
      $display("note: an overlap in the band acted as together, held beat withdrawn from core edge %0d",
               later_fall_edges + 1);
      joint_reset();
      streams_unknown = 1'b1;
      either_joint = 1'b1;
      previous_m_valid = 1'b0;
    end
  endfunction

  always @(core_sample) begin
    bit together;
    together = !core_rst_n && !ctrl_rst_n;
    if (together && overlap_edges == 0) later_fall_edges = 0;
    if (!previous_ctrl_rst_n && ctrl_rst_n) ctrl_release_cycle = core_cycle;

    if (judging) begin
      if (together && overlap_edges >= JOINT_OVERLAP) joint = 1'b1;
      if (joint && !together && later_fall_edges >= JOINT_WITHDRAW_EDGE - 1) begin
        joint = 1'b0;
        if (m_axis_tvalid) fail("m_axis beat still offered after both resets");
        previous_m_valid = 1'b0;
      end
      if (!together && overlap_edges >= EITHER_OVERLAP && overlap_edges <= JOINT_OVERLAP) start_either_watch();
      if (either_watch && later_fall_edges == JOINT_WITHDRAW_EDGE - 1) settle_either_watch();

      if (joint) begin
        monitor_joint_reset(together);
      end else begin
        if (!core_rst_n && core_reset_edges == CORE_READY_HELD_EDGE - 1) core_reset_acts();
        if (!core_rst_n && core_reset_edges == CORE_OUTPUT_HELD_EDGE - 1) core_reset_cuts_output();
        if (abort_window && core_release_edges == ABORT_EVENT_END_EDGE) settle_aborted();
        if (!streams_unknown) begin
          monitor_input();
          monitor_output();
        end
      end
    end
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    core_release_edges = core_rst_n ? core_release_edges + 1 : 0;
    overlap_edges = together ? overlap_edges + 1 : 0;
    later_fall_edges++;
    previous_ctrl_rst_n = ctrl_rst_n;

    // The next core edge is a ctrl edge
    if (!ctrl_clk) monitor_register_port();
  end

  // Stream agents

  // Offers the packet in packet_* at valid_percent. The source is the sort
  // unit, which a core reset alone does not touch, so it carries on through
  // one and stops only when both resets are asserted.
  task automatic send_packet(input int valid_percent, input bit start_now = 1'b0);
    longint base;
    int index;
    int offered;
    base = s_accept_count;
    offered = -1;
    source_stop = 1'b0;
    source_busy = 1'b1;
    if (start_now) begin
      s_axis_tdata = packet_beat(0);
      s_axis_tlast = packet_length == 1;
      s_axis_tvalid = 1'b1;
      offered = 0;
    end
    while (1) begin
      @(core_drive);
      index = int'(s_accept_count - base);
      if (source_stop || index >= packet_length) break;
      if (s_axis_tvalid && offered == index) continue;
      if (source_random.chance(valid_percent)) begin
        s_axis_tdata = packet_beat(index);
        s_axis_tlast = index == packet_length - 1;
        s_axis_tvalid = 1'b1;
        offered = index;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {8{source_random.next()}};
        s_axis_tlast = source_random.next() > 32'h8000_0000;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    source_busy = 1'b0;
  endtask

  int sink_ready_percent = 100;

  initial begin : sink
    forever begin
      @(core_drive);
      if (!core_rst_n && !ctrl_rst_n) m_axis_tready = 1'b0;
      else m_axis_tready = sink_random.chance(sink_ready_percent);
    end
  end

  // The func-mode constraints declare the paths from scan_in false, which
  // holds only while scan_en and test_mode are 0. Every run therefore drives
  // fresh random bits on every scan_in each cycle, and its checks against the
  // model show that they reach no result.
  initial begin : scan_source
    forever begin
      @(core_drive);
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = SCAN_CHAINS'({scan_random.next(), scan_random.next()});
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(core_drive);
  endtask

  task automatic wait_idle(input int timeout, input string what);
    longint deadline;
    deadline = core_cycle + timeout;
    while (batch_active || dropping || source_busy) begin
      @(core_drive);
      if (core_cycle > deadline) begin
        fail($sformatf("%s: still running after %0d cycles (%0d of %0d output beats, input done %b)",
                       what, timeout, batch_beats_seen, batch_beats_expected, batch_input_done));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input longint count, input int timeout, input string what);
    longint deadline;
    deadline = core_cycle + timeout;
    while (s_accept_count < count) begin
      @(core_drive);
      if (core_cycle > deadline) begin
        fail($sformatf("%s: s_axis took %0d beats, not %0d", what, s_accept_count, count));
        return;
      end
    end
  endtask

  task automatic send_batch(input int valid_percent);
    prepare_expected();
    send_packet(valid_percent);
  endtask

  // Register agent

  int response_ready_percent = 100;

  // One process serves reads and one serves writes, so that their bodies are
  // built once however many calls the tests make.
  int read_requests = 0;
  int reads_served = 0;
  logic [11:0] read_address = '0;
  bit read_now = 1'b0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit read_lost = 1'b0;
  bit read_check = 1'b0;
  logic [31:0] read_expected = '0;
  logic [31:0] read_mask = '0;
  logic [1:0] read_expected_response = '0;
  string read_what = "";

  int write_requests = 0;
  int writes_served = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_delay = 0;
  logic [1:0] write_response = '0;
  bit write_lost = 1'b0;

  initial begin : read_server
    longint ar_base;
    longint r_base;
    forever begin
      wait (read_requests != reads_served);
      ar_base = ar_count;
      r_base = r_count;
      read_data = '0;
      read_response = '0;
      read_lost = 1'b0;
      if (!read_now) @(ctrl_drive);
      if (!ctrl_rst_n) begin
        read_lost = 1'b1;
      end else begin
        s_axil_araddr = read_address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = master_random.chance(response_ready_percent);
        while (1) begin
          @(ctrl_drive);
          if (!ctrl_rst_n) begin
            s_axil_arvalid = 1'b0;
            s_axil_rready = 1'b0;
            read_lost = 1'b1;
            break;
          end
          if (ar_count != ar_base) begin
            s_axil_arvalid = 1'b0;
            s_axil_araddr = 12'(master_random.next());
          end
          if (r_count != r_base) begin
            read_data = last_rdata;
            read_response = last_rresp;
            s_axil_rready = 1'b0;
            break;
          end
          s_axil_rready = master_random.chance(response_ready_percent);
        end
      end
      if (read_check && read_lost) fail($sformatf("%s: read of %h lost", read_what, read_address));
      else if (read_check && ((read_data & read_mask) != (read_expected & read_mask) ||
                              read_response != read_expected_response)) begin
        fail($sformatf("%s: read of %h gave %h resp %b, expected %h resp %b (mask %h)", read_what, read_address,
                       read_data, read_response, read_expected, read_expected_response, read_mask));
      end
      read_check = 1'b0;
      reads_served++;
    end
  end

  // The write data can follow the address by write_delay ctrl cycles
  initial begin : write_server
    longint aw_base;
    longint b_base;
    int waited;
    forever begin
      wait (write_requests != writes_served);
      aw_base = aw_count;
      b_base = b_count;
      write_response = '0;
      write_lost = 1'b0;
      waited = 0;
      @(ctrl_drive);
      if (!ctrl_rst_n) begin
        write_lost = 1'b1;
      end else begin
        if (write_address[11:2] == CTRL_ADDRESS[11:2] && write_strobe[0] && write_data[0]) enable_value = 1'b1;
        s_axil_awaddr = write_address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
        s_axil_wvalid = write_delay == 0;
        s_axil_bready = master_random.chance(response_ready_percent);
        while (1) begin
          @(ctrl_drive);
          waited++;
          if (!ctrl_rst_n) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            s_axil_bready = 1'b0;
            write_lost = 1'b1;
            break;
          end
          if (aw_count != aw_base) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            s_axil_awaddr = 12'(master_random.next());
            s_axil_wdata = master_random.next();
          end else if (waited >= write_delay) begin
            s_axil_wvalid = 1'b1;
          end
          if (b_count != b_base) begin
            write_response = last_bresp;
            s_axil_bready = 1'b0;
            break;
          end
          s_axil_bready = master_random.chance(response_ready_percent);
        end
        if (!write_lost && write_address[11:2] == CTRL_ADDRESS[11:2] && write_strobe[0] && !write_data[0] &&
            write_response == OKAY) begin
          enable_value = 1'b0;
          enable_changed_cycle = core_cycle;
        end
        if (!write_lost && write_address[11:2] == ERROR_ADDRESS[11:2] && write_strobe[0] && write_response == OKAY) begin
          expected_error &= ~write_data[2:0];
          uncertain_error &= ~write_data[2:0];
          batch_events &= ~write_data[2:0];
        end
      end
      writes_served++;
    end
  end

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit lost, input bit start_now = 1'b0);
    read_address = address;
    read_now = start_now;
    read_requests++;
    wait (reads_served == read_requests);
    data = read_data;
    response = read_response;
    lost = read_lost;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, output bit lost, input int data_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delay = data_delay;
    write_requests++;
    wait (writes_served == write_requests);
    response = write_response;
    lost = write_lost;
  endtask

  task automatic expect_read_masked(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                    input logic [1:0] expected_response, input string what);
    read_address = address;
    read_now = 1'b0;
    read_check = 1'b1;
    read_expected = expected;
    read_mask = mask;
    read_expected_response = expected_response;
    read_what = what;
    read_requests++;
    wait (reads_served == read_requests);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input string what);
    expect_read_masked(address, expected, 32'hFFFF_FFFF, expected_response, what);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    bit lost;
    register_write(address, data, strobe, response, lost);
    if (lost) fail($sformatf("%s: write of %h lost", what, address));
    else if (response !== expected_response) begin
      fail($sformatf("%s: write of %h answered %b, expected %b", what, address, response, expected_response));
    end
  endtask

  task automatic set_enable(input bit value);
    expect_write(CTRL_ADDRESS, {31'b0, value}, 4'hF, OKAY, "CTRL write");
  endtask

  // CYCLES, ROOT and COUNT after the last batch
  task automatic expect_results(input string what);
    if (results_cleared) begin
      expect_read(CYCLES_ADDRESS, 32'd0, OKAY, {what, ", CYCLES"});
      expect_read(ROOT_ADDRESS, 32'd0, OKAY, {what, ", ROOT"});
      expect_read(COUNT_ADDRESS, 32'd0, OKAY, {what, ", COUNT"});
    end else begin
      expect_read(CYCLES_ADDRESS, 32'(last_batch_cycles), OKAY, {what, ", CYCLES"});
      expect_read(ROOT_ADDRESS, {16'b0, last_root}, OKAY, {what, ", ROOT"});
      expect_read(COUNT_ADDRESS, 32'(last_count), OKAY, {what, ", COUNT"});
    end
  endtask

  // Once the result has crossed to the register block
  task automatic check_results(input string what);
    wait_cycles(16);
    expect_results(what);
  endtask

  task automatic check_error(input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    wait_cycles(16);
    register_read(ERROR_ADDRESS, data, response, lost);
    if (lost || response != OKAY) fail($sformatf("%s: ERROR read lost or refused", what));
    else if (data[31:3] != 0 || (data[2:0] & ~uncertain_error) != (expected_error & ~uncertain_error)) begin
      fail($sformatf("%s: ERROR reads %h, expected %h", what, data, {29'b0, expected_error}));
    end else if (uncertain_error != 0) begin
      $display("note: %s: ERROR reads %h (bits %b may go either way)", what, data, uncertain_error);
    end
  endtask

  task automatic clear_error();
    expect_write(ERROR_ADDRESS, 32'h7, 4'hF, OKAY, "ERROR clear");
  endtask

  task automatic check_status(input logic [31:0] expected, input string what);
    if (expected == 0) wait_cycles(16);
    expect_read(STATUS_ADDRESS, expected, OKAY, what);
  endtask

  // Resets

  function automatic void master_reset();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endfunction

  // Waits for a drive point in the given phase of the ctrl period (0: a ctrl edge just passed)
  task automatic align_phase(input int phase);
    @(core_drive);
    while ((phase == 0) != (ctrl_clk == 1'b1)) @(core_drive);
  endtask

  // The stream neighbours share both resets, so they drop their side of the streams with the pins
  function automatic void reset_neighbours();
    source_stop = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
  endtask

  task automatic assert_ctrl_reset();
    ctrl_rst_n = 1'b0;
    master_reset();
    enable_value = 1'b0;
    enable_changed_cycle = core_cycle;
    expected_error = '0;
    uncertain_error = '0;
  endtask

  task automatic release_ctrl_reset();
    ctrl_rst_n = 1'b1;
  endtask

  // Both resets asserted together at their minimum lengths. The releases fall
  // in the given ctrl phases, and a positive skew holds the core reset two
  // cycles longer a step, a negative one the ctrl reset.
  task automatic reset_both(input int core_phase, input int ctrl_phase, input int skew);
    int core_release;
    int ctrl_release;
    int cycle;
    align_phase(0);
    assert_core_reset();
    assert_ctrl_reset();
    reset_neighbours();
    ctrl_release = 16 + ctrl_phase + ((skew < 0) ? -2 * skew : 0);
    core_release = 16 + core_phase + ((skew > 0) ? 2 * skew : 0);
    cycle = 0;
    while (!core_rst_n || !ctrl_rst_n) begin
      @(core_drive);
      cycle++;
      if (cycle == ctrl_release) release_ctrl_reset();
      if (cycle == core_release) release_core_reset();
    end
  endtask

  // Tests

  task automatic power_on_reset();
    int core_phase;
    int ctrl_phase;
    wait_cycles(test_random.below(8));
    core_phase = test_random.below(2);
    ctrl_phase = test_random.below(2);
    reset_both(core_phase, ctrl_phase, test_random.range(0, 1));
    judging = 1'b1;
    response_ready_percent = 100;
    expect_read(ID_ADDRESS, ID_VALUE, OKAY, "ID after reset");
  endtask

  task automatic test_workload();
    int first;
    watchdog_cycle = 10000;
    set_enable(1'b1);
    first = completed_batches;
    for (int batch = 0; batch < 2; batch++) begin
      make_random_keys(MAX_BATCH);
      fill_boxes(1);
      send_batch(100);
    end
    wait_idle(4000, "workload");
    $display("FIGURE batch_cycles %0d", completed_cycles[first]);
    $display("second batch: %0d cycles", completed_cycles[first + 1]);
    check_results("workload");
    check_error("workload");
  endtask

  task automatic test_deep();
    int first;
    watchdog_cycle = 6000;
    set_enable(1'b1);
    first = completed_batches;

    load_case_file("tests/cases/deep_chain.hex");
    prepare_expected();
    if (!next_sorted || next_crossings < 33) begin
      fail($sformatf("deep chain case: sorted %b, %0d crossing levels", next_sorted, next_crossings));
    end
    $display("deep chain case file: %0d crossing levels", next_crossings);
    send_packet(100);
    wait_idle(4000, "deep chain");
    $display("FIGURE deep_batch_cycles %0d", completed_cycles[first]);
    check_results("deep chain");
    check_error("deep chain");
  endtask

  task automatic test_keys();
    watchdog_cycle = 12000;
    set_enable(1'b1);

    make_equal_keys(MAX_BATCH);
    fill_boxes(2);
    send_batch(100);

    make_boundary_keys();
    fill_boxes(2);
    send_batch(100);

    wait_idle(4000, "segment-boundary keys");
    check_results("segment-boundary keys");

    sink_ready_percent = 70;
    make_duplicate_keys(700, 5);
    fill_boxes(40);
    send_batch(80);
    wait_idle(4000, "long runs of equal keys");
    sink_ready_percent = 100;
    check_results("long runs of equal keys");
    check_error("keys");
  endtask

  task automatic test_sizes();
    int sizes [7] = '{1, 2, 3, 4, 255, 256, 257};
    watchdog_cycle = 12000;
    set_enable(1'b1);

    foreach (sizes[position]) begin
      sink_ready_percent = (position % 2 == 0) ? 100 : 60;
      if (sizes[position] == 4) begin
        packet_length = 4;
        packet_keys[0] = 32'd1;
        packet_keys[1] = 32'd2;
        packet_keys[2] = 32'd4;
        packet_keys[3] = 32'd5;
      end else begin
        make_random_keys(sizes[position]);
      end
      fill_boxes(5);
      send_batch(100);
      wait_idle(6000, $sformatf("batch of %0d", sizes[position]));
      check_results($sformatf("batch of %0d", sizes[position]));
    end
    sink_ready_percent = 100;

    // One beat too many: the first 2,048 form a full batch, and the beat after the cut is taken and dropped
    make_random_keys(MAX_BATCH + 1);
    fill_boxes(1);
    send_batch(100);
    wait_idle(4000, "packet of 2049 beats");
    check_results("packet of 2049 beats");
    check_error("packet of 2049 beats");
    clear_error();
    check_error("after clearing oversize");

    make_random_keys(300);
    fill_boxes(5);
    send_batch(90);
    wait_idle(2000, "batch after the oversize packet");
    check_results("batch after the oversize packet");
    check_error("sizes");
  endtask

  bit stalls_running = 1'b0;
  bit stalls_stopped = 1'b0;

  // A full batch loads at one beat a cycle with m_axis_tready held low. The
  // engine can emit only a few nodes, so most leaves wait inside it until the
  // sink opens, and then all eight partitions catch up at once.
  task automatic held_batch(input string what, input int release_delay);
    sink_ready_percent = 0;
    send_batch(100);
    wait_cycles(release_delay);
    sink_ready_percent = 100;
    foreach (partition_beats[segment]) partition_beats[segment] = 0;
    share_first = m_accept_count;
    share_what = what;
    share_counting = packet_length >= MAX_BATCH;
    wait_idle(8000, what);
    $display("%s: %0d cycles, sink opened %0d cycles after TLAST", what, last_batch_cycles, release_delay);
    check_results(what);
  endtask

  // Keys come from their own seed, so that the cycle model can take the same
  // batch. Most leaves of P0 and P1 wait in the leaf stores while the output
  // is held, and all of them climb once the sink opens.
  task automatic released_batch(input int key_seed, input int release_delay);
    bench_random key_random;
    logic [31:0] keys [$];
    string what;
    key_random = new(64'(key_seed));
    packet_length = RELEASE_LEAVES;
    for (int index = 0; index < RELEASE_LEAVES; index++) keys.push_back(key_random.next());
    keys.sort();
    foreach (keys[index]) packet_keys[index] = keys[index];
    fill_boxes(2);
    what = $sformatf("%0d keys of seed %0d released %0d cycles after TLAST", RELEASE_LEAVES, key_seed, release_delay);

    sink_ready_percent = 0;
    send_batch(100);
    wait_cycles(release_delay);
    release_open_cycle = 0;
    release_timing = 1'b1;
    sink_ready_percent = 100;
    wait_idle(4000, what);
    $display("%s: %0d cycles from the sink opening", what, release_cycles);
    check_results(what);
  endtask

  task automatic test_stalls();
    int count;
    int total;
    watchdog_cycle = 30000;
    set_enable(1'b1);
    response_ready_percent = 60;
    stalls_running = 1'b1;

    // Bursts of back-pressure in the background
    fork
      begin
        int levels [6] = '{0, 10, 35, 60, 85, 100};
        while (stalls_running) begin
          sink_ready_percent = levels[sink_random.below(6)];
          wait_cycles(sink_random.range(5, 120));
        end
        sink_ready_percent = 100;
        stalls_stopped = 1'b1;
      end
    join_none

    total = 0;
    for (int batch = 0; batch < 10; batch++) begin
      case (test_random.below(6))
        0: count = test_random.range(1, 3);
        1, 2: count = test_random.range(4, 64);
        3, 4: count = test_random.range(65, 300);
        default: count = test_random.range(301, 700);
      endcase
      if (test_random.below(3) == 0) make_duplicate_keys(count, test_random.range(1, 12));
      else make_random_keys(count);
      fill_boxes(10);
      send_batch(test_random.range(30, 100));
      total += count;
      if (batch % 5 == 4) begin
        wait_idle(6000, "stalled batches");
        check_results($sformatf("stalled batch %0d", batch));
      end
    end
    wait_idle(6000, "stalled batches");
    stalls_running = 1'b0;
    check_results("stalled batches");
    check_error("stalled batches");
    $display("stalls: %0d batches, %0d leaves", completed_batches, total);

    // Full batches with the output held through the load. Even seeds take
    // segment-boundary keys for the second batch and odd seeds random keys,
    // which keeps the two stalls runs inside the bench time budget.
    wait (stalls_stopped);
    make_equal_keys(MAX_BATCH);
    fill_boxes(2);
    held_batch("equal keys with the output held", test_random.range(0, 200));

    if (seed % 2 == 0) begin
      make_boundary_keys();
      fill_boxes(2);
      held_batch("segment-boundary keys with the output held", test_random.range(0, 200));
    end else begin
      make_random_keys(MAX_BATCH);
      fill_boxes(2);
      held_batch("random keys with the output held", test_random.range(0, 200));
    end

    // Released batches of 512 leaves against their time bound
    for (int batch = 0; batch < 3; batch++) released_batch(3 * seed + batch, test_random.range(0, 200));
    check_error("held batches");
  endtask

  // Released batches over a range of key seeds, to compare with the cycle model
  task automatic test_release();
    int first_seed;
    int cases;
    first_seed = 1;
    cases = 8;
    void'($value$plusargs("first=%d", first_seed));
    void'($value$plusargs("cases=%d", cases));
    watchdog_cycle = 64'(cases) * 2000 + 2000;
    set_enable(1'b1);
    for (int key_seed = first_seed; key_seed < first_seed + cases; key_seed++) begin
      released_batch(key_seed, test_random.range(0, 200));
    end
    check_error("released batches");
  endtask

  task automatic test_registers();
    logic [1:0] response;
    logic [31:0] data;
    bit lost;
    bit same_cycle_lost;
    logic [1:0] same_cycle_response;
    longint taken;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h800, 12'hFFC};
    watchdog_cycle = 10000;
    response_ready_percent = 50;

    // Reset values and address decoding
    expect_read(ID_ADDRESS, ID_VALUE, OKAY, "ID");
    expect_read(12'h003, ID_VALUE, OKAY, "ID through address bits 1:0");
    expect_read(CTRL_ADDRESS, 32'd0, OKAY, "CTRL after reset");
    expect_read(STATUS_ADDRESS, 32'd0, OKAY, "STATUS after reset");
    expect_read(ERROR_ADDRESS, 32'd0, OKAY, "ERROR after reset");
    expect_read(CYCLES_ADDRESS, 32'd0, OKAY, "CYCLES after reset");
    expect_read(ROOT_ADDRESS, 32'd0, OKAY, "ROOT after reset");
    expect_read(COUNT_ADDRESS, 32'd0, OKAY, "COUNT after reset");
    foreach (unmapped[index]) expect_read(unmapped[index], 32'd0, SLVERR, "unmapped read");

    // CTRL and its byte strobes
    expect_write(CTRL_ADDRESS, 32'hFFFF_FFFF, 4'b1110, OKAY, "CTRL upper lanes");
    expect_read(CTRL_ADDRESS, 32'd0, OKAY, "CTRL after a write without lane 0");
    expect_write(CTRL_ADDRESS, 32'hFFFF_FFFF, 4'b0001, OKAY, "CTRL lane 0");
    expect_read(CTRL_ADDRESS, 32'd1, OKAY, "CTRL after enable");
    foreach (unmapped[index]) expect_write(unmapped[index], 32'h0, 4'hF, SLVERR, "unmapped write");
    expect_read(CTRL_ADDRESS, 32'd1, OKAY, "CTRL after unmapped writes");
    expect_write(12'h006, 32'h0, 4'hF, OKAY, "CTRL through address bits 1:0");
    expect_read(CTRL_ADDRESS, 32'd0, OKAY, "CTRL after clearing enable");

    // Read-only registers ignore writes
    expect_write(ID_ADDRESS, 32'h0, 4'hF, OKAY, "ID write");
    expect_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    expect_write(CYCLES_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "CYCLES write");
    expect_write(ROOT_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "ROOT write");
    expect_write(COUNT_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "COUNT write");
    expect_read(ID_ADDRESS, ID_VALUE, OKAY, "ID after a write");
    expect_read(STATUS_ADDRESS, 32'd0, OKAY, "STATUS after a write");
    expect_read(CYCLES_ADDRESS, 32'd0, OKAY, "CYCLES after a write");
    expect_read(ROOT_ADDRESS, 32'd0, OKAY, "ROOT after a write");
    expect_read(COUNT_ADDRESS, 32'd0, OKAY, "COUNT after a write");

    // Write data late: the address must wait for it
    register_write(CTRL_ADDRESS, 32'd1, 4'hF, response, lost, 3);
    if (lost || response != OKAY) fail("CTRL write with late data");
    expect_read(CTRL_ADDRESS, 32'd1, OKAY, "CTRL after a write with late data");
    set_enable(1'b0);

    // A disabled engine takes no batch
    make_random_keys(400);
    fill_boxes(5);
    prepare_expected();
    taken = s_accept_count;
    fork
      send_packet(100);
    join_none
    wait_cycles(100);
    if (s_accept_count != taken) fail("a batch started with CTRL.enable at 0");
    check_status(32'd0, "STATUS with no batch");

    // Enable, then clear it in mid-batch: the batch still takes every beat
    set_enable(1'b1);
    wait_accepted(taken + 100, 300, "enabled batch");
    check_status(32'd1, "STATUS while the batch loads");
    set_enable(1'b0);
    wait_idle(4000, "batch with enable cleared");
    check_status(32'd0, "STATUS after the batch");
    check_results("batch with enable cleared");

    make_random_keys(200);
    fill_boxes(5);
    prepare_expected();
    taken = s_accept_count;
    fork
      send_packet(100);
    join_none
    wait_cycles(100);
    if (s_accept_count != taken) fail("a batch started after CTRL.enable was cleared");
    set_enable(1'b1);
    wait_idle(4000, "batch after enable was set again");
    check_results("batch after enable was set again");
    check_error("sorted batches");

    // A write and a read of CTRL in one cycle: a read taken no later than the write sees the old value
    @(ctrl_drive);
    fork
      register_write(CTRL_ADDRESS, 32'd0, 4'hF, response, lost);
      register_read(CTRL_ADDRESS, data, same_cycle_response, same_cycle_lost);
    join
    if (lost || same_cycle_lost) fail("same-cycle write and read lost");
    if (ar_cycle <= aw_cycle && data != 32'd1) fail($sformatf("read in the cycle of a write gave %h, not the old 1", data));
    if (ar_cycle > aw_cycle && data != 32'd0) fail($sformatf("read after a write gave %h, not the new 0", data));
    $display("write and read of CTRL: taken %0s", (ar_cycle == aw_cycle) ? "in one cycle" : "in different cycles");
    set_enable(1'b1);

    // Unsorted input
    make_random_keys(250);
    packet_keys[123] = packet_keys[122] - 32'd1;
    packet_keys[124] = packet_keys[122];
    fill_boxes(5);
    send_batch(100);
    wait_idle(3000, "unsorted batch");
    check_results("unsorted batch");
    check_error("unsorted batch");

    // Write-1-to-clear, lane by lane
    expect_write(ERROR_ADDRESS, 32'hFFFF_FFFF, 4'b1110, OKAY, "ERROR clear on the upper lanes");
    check_error("ERROR after a clear on the upper lanes");
    expect_write(ERROR_ADDRESS, 32'h0000_0006, 4'hF, OKAY, "ERROR clear of other bits");
    check_error("ERROR after a clear of other bits");
    expect_write(ERROR_ADDRESS, 32'h0000_0001, 4'b0001, OKAY, "ERROR clear of unsorted");
    check_error("ERROR after clearing unsorted");

    // Special box values
    make_random_keys(400);
    fill_boxes(60);
    send_batch(100);
    wait_idle(3000, "special box values");
    check_results("special box values");
    check_error("registers");
  endtask

  // Holds m_axis_tready low until a beat is offered, then resets the core with
  // the beat held. ready_during sets the sink while the reset is on.
  task automatic core_reset_with_held_beat(input int cycles, input int ready_during, input bit read_status);
    sink_ready_percent = 0;
    wait_cycles(2);
    while (!m_axis_tvalid && batch_active) @(core_drive);
    @(core_drive);
    assert_core_reset();
    sink_ready_percent = ready_during;
    if (read_status) begin
      wait_cycles(12);
      expect_read_masked(STATUS_ADDRESS, 32'h2, 32'hFFFF_FFFE, OKAY, "STATUS during a core reset");
    end
    while (cycles > 0) begin
      @(core_drive);
      cycles--;
    end
    release_core_reset();
    wait_cycles(test_random.range(0, 6));
    sink_ready_percent = 100;
  endtask

  task automatic test_core_reset();
    int point;
    longint taken;
    watchdog_cycle = 12000;
    set_enable(1'b1);

    // In mid-input, with the output packet open and a beat held
    make_random_keys(test_random.range(700, 1200));
    fill_boxes(2);
    prepare_expected();
    taken = s_accept_count;
    fork
      send_packet(100);
    join_none
    point = test_random.range(200, 600);
    wait_accepted(taken + point, 3000, "batch before a core reset");
    core_reset_with_held_beat(16 + test_random.below(3), 0, 1'b1);
    wait_idle(3000, "batch aborted in mid-input");
    check_error("core reset in mid-input");
    check_results("core reset in mid-input");
    check_status(32'd0, "STATUS after the aborted batch");
    clear_error();

    make_random_keys(test_random.range(100, 400));
    fill_boxes(5);
    send_batch(100);
    wait_idle(3000, "batch after a core reset in mid-input");
    check_results("batch after a core reset in mid-input");
    check_error("batch after a core reset in mid-input");

    // In mid-output, the input complete
    make_random_keys(test_random.range(300, 600));
    fill_boxes(2);
    send_batch(100);
    wait_cycles(test_random.range(1, 60));
    core_reset_with_held_beat(16, 0, 1'b0);
    wait_idle(3000, "batch aborted in mid-output");
    check_error("core reset in mid-output");
    clear_error();

    // The held beat may be taken while the core is in reset
    make_random_keys(test_random.range(300, 600));
    fill_boxes(2);
    prepare_expected();
    taken = s_accept_count;
    fork
      send_packet(100);
    join_none
    wait_accepted(taken + test_random.range(100, 290), 3000, "batch before a core reset");
    core_reset_with_held_beat(16 + test_random.below(8), 50, 1'b0);
    wait_idle(3000, "batch aborted with the sink ready");
    check_error("core reset with the sink ready");
    clear_error();

    // The last beat held: the packet closes with it and needs no closing beat
    packet_length = 2;
    packet_keys[0] = test_random.next() >> 1;
    packet_keys[1] = packet_keys[0] + 32'd7;
    fill_boxes(5);
    sink_ready_percent = 0;
    send_batch(100);
    core_reset_with_held_beat(16, 0, 1'b0);
    wait_idle(1000, "batch of two aborted on its last beat");
    check_error("core reset on the last beat");
    clear_error();

    // TLAST taken at edge 1 or 2 after the pin falls. It closes the input
    // packet before the reset acts, so the next packet must not be dropped.
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      make_random_keys(test_random.range(20, 200));
      fill_boxes(5);
      prepare_expected();
      taken = s_accept_count;
      fork
        send_packet(100);
      join_none
      wait_accepted(taken + packet_length - edge_number, 1000, "batch before a core reset on its TLAST");
      assert_core_reset();
      wait_cycles(16);
      release_core_reset();
      wait_idle(3000, "batch aborted on its TLAST");
      check_error($sformatf("core reset with TLAST at edge %0d", edge_number));
      clear_error();
      small_batch(2, 60, $sformatf("batch after a core reset with TLAST at edge %0d", edge_number));
    end

    // The first beat of a batch taken at edge 1 or 2. The batch has started,
    // so it is aborted and the rest of its packet is dropped.
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      make_random_keys(test_random.range(20, 200));
      fill_boxes(5);
      prepare_expected();
      @(core_drive);
      assert_core_reset();
      wait_cycles(edge_number - 1);
      fork
        send_packet(100, 1'b1);
      join_none
      wait_cycles(17 - edge_number);
      release_core_reset();
      wait_idle(3000, "batch aborted on its first beat");
      check_error($sformatf("core reset with the first beat at edge %0d", edge_number));
      clear_error();
      small_batch(2, 60, $sformatf("batch after a core reset with the first beat at edge %0d", edge_number));
    end
    check_error("core resets on the packet edges");

    // No batch running: nothing to abort, the results clear, and a beat
    // offered in the first cycle after the release waits for its ready
    make_random_keys(test_random.range(20, 200));
    fill_boxes(5);
    send_batch(100);
    wait_idle(2000, "batch before an idle core reset");
    check_results("batch before an idle core reset");
    make_random_keys(test_random.range(2, 200));
    fill_boxes(5);
    prepare_expected();
    @(core_drive);
    assert_core_reset();
    wait_cycles(16 + test_random.below(2));
    release_core_reset();
    s_ready_watch = 1'b1;
    s_ready_deadline = core_cycle + 8;
    send_packet(100, 1'b1);
    wait_idle(3000, "batch offered in the first cycle after a core reset");
    check_results("batch offered in the first cycle after a core reset");
    check_error("idle core reset");
    expect_read(CTRL_ADDRESS, 32'd1, OKAY, "CTRL across a core reset");
  endtask

  task automatic test_ctrl_reset();
    longint taken;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    watchdog_cycle = 10000;
    set_enable(1'b1);

    // An idle ctrl reset keeps the last batch's results
    make_random_keys(100);
    fill_boxes(5);
    send_batch(100);
    wait_idle(2000, "batch before an idle ctrl reset");
    check_results("batch before an idle ctrl reset");
    if (results_cleared || last_count != 100) fail("bench: the 100-leaf batch left no result");
    align_phase(test_random.below(2));
    assert_ctrl_reset();
    wait_cycles(16);
    release_ctrl_reset();
    expect_read(CTRL_ADDRESS, 32'd0, OKAY, "CTRL after an idle ctrl reset");
    expect_read(ERROR_ADDRESS, 32'd0, OKAY, "ERROR after an idle ctrl reset");
    expect_read(CYCLES_ADDRESS, 32'(last_batch_cycles), OKAY, "CYCLES after an idle ctrl reset");
    expect_read(ROOT_ADDRESS, {16'b0, last_root}, OKAY, "ROOT after an idle ctrl reset");
    expect_read(COUNT_ADDRESS, 32'd100, OKAY, "COUNT after an idle ctrl reset");
    set_enable(1'b1);

    for (int round = 0; round < 2; round++) begin
      make_random_keys(1000);
      fill_boxes(2);
      prepare_expected();
      taken = s_accept_count;
      fork
        send_packet(100);
      join_none
      wait_accepted(taken + ((round == 0) ? 200 : 1000), 3000, "batch before a ctrl reset");
      if (round == 1) wait_cycles(test_random.range(10, 100));

      // A read taken but not answered when the reset lands is lost with the master
      response_ready_percent = 0;
      fork
        register_read(STATUS_ADDRESS, data, response, lost);
        begin
          while (!read_outstanding) @(ctrl_drive);
          @(core_drive);
          assert_ctrl_reset();
        end
      join
      response_ready_percent = 100;
      if (!lost) fail("a read answered across a ctrl reset");

      wait_cycles(16 + test_random.below(4));
      while ((round == 0) != (ctrl_clk == 1'b1)) @(core_drive);
      release_ctrl_reset();
      ar_ready_watch = 1'b1;
      ar_ready_deadline = ctrl_cycle + 4;
      register_read(ID_ADDRESS, data, response, lost, 1'b1);
      if (lost || data != ID_VALUE || response != OKAY) fail($sformatf("first read after a ctrl reset gave %h", data));

      expect_read(CTRL_ADDRESS, 32'd0, OKAY, "CTRL after a ctrl reset");
      expect_read(ERROR_ADDRESS, 32'd0, OKAY, "ERROR after a ctrl reset");
      if (round == 0) begin
        check_status(32'd1, "STATUS during the batch after a ctrl reset");
        expect_results("during the batch after a ctrl reset");
      end
      wait_idle(4000, "batch across a ctrl reset");
      check_results("batch across a ctrl reset");

      // No new batch until enable is set again
      make_random_keys(test_random.range(50, 300));
      fill_boxes(5);
      prepare_expected();
      taken = s_accept_count;
      fork
        send_packet(100);
      join_none
      wait_cycles(100);
      if (s_accept_count != taken) fail("a batch started after a ctrl reset with CTRL.enable at 0");
      set_enable(1'b1);
      wait_idle(3000, "batch after a ctrl reset");
      check_results("batch after a ctrl reset");
      check_error("ctrl reset");
    end

    // A write taken but not answered is lost too
    response_ready_percent = 0;
    fork
      begin
        logic [1:0] write_response;
        register_write(CTRL_ADDRESS, 32'd0, 4'hF, write_response, lost);
      end
      begin
        while (!write_outstanding) @(ctrl_drive);
        @(core_drive);
        assert_ctrl_reset();
      end
    join
    response_ready_percent = 100;
    if (!lost) fail("a write answered across a ctrl reset");
    wait_cycles(16);
    align_phase(1);
    release_ctrl_reset();
    expect_read(CTRL_ADDRESS, 32'd0, OKAY, "CTRL after a lost write");
    check_results("after a lost write");
  endtask

  task automatic small_batch(input int low, input int high, input string what);
    make_random_keys(test_random.range(low, high));
    fill_boxes(10);
    send_batch(test_random.range(60, 100));
    wait_idle(3000, what);
    check_results(what);
  endtask

  // Called in the cycle the later pin rises. ERROR is read at once, and a
  // batch offered at once must wait for CTRL.enable.
  task automatic restart_after_both(input string what);
    longint taken;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    taken = s_accept_count;
    wait_idle(100, "source after both resets");
    sink_ready_percent = 100;
    if (batch_active || input_open || dropping) fail("bench: stream state left after both resets");

    ar_ready_watch = 1'b1;
    ar_ready_deadline = ctrl_cycle + 4;
    fork
      begin
        register_read(ERROR_ADDRESS, data, response, lost, 1'b1);
        if (lost || data != 32'd0 || response != OKAY) begin
          fail($sformatf("%s: first read after both resets gave ERROR %h", what, data));
        end
      end
      begin
        make_random_keys(test_random.range(2, 100));
        fill_boxes(5);
        prepare_expected();
        send_packet(100, 1'b1);
      end
      begin
        wait_cycles(40);
        if (s_accept_count != taken) fail($sformatf("%s: a batch started with CTRL.enable at 0", what));
        set_enable(1'b1);
      end
    join
    wait_idle(3000, {"batch after ", what});
    check_results({"batch after ", what});
    check_error(what);
  endtask

  // Both resets at their minimum lengths, one pin falling lead cycles before
  // the other, while a long packet loads and a node beat is held. The ctrl
  // pin falls in the given phase of align_phase.
  task automatic staggered_reset(input bit ctrl_first, input int lead, input int phase);
    string what;
    longint base;
    longint loaded;
    int overlap;
    what = $sformatf("both resets, %0s pin first by %0d, ctrl fall in phase %0d", ctrl_first ? "ctrl" : "core", lead,
                     phase);
    overlap = 16 - lead;
    set_enable(1'b1);
    sink_ready_percent = 0;
    make_random_keys(test_random.range(700, 1000));
    fill_boxes(2);
    prepare_expected();
    base = s_accept_count;
    fork
      send_packet(100);
    join_none

    // Several hundred beats in
    wait_accepted(base + test_random.range(300, 450), 1000, what);
    while (!m_axis_tvalid) begin
      @(core_drive);
      if (s_accept_count - base >= packet_length - 1) begin
        fail($sformatf("%s: no node beat offered after %0d input beats", what, s_accept_count - base));
        return;
      end
    end

    // An overlap of exactly 10 is in the band, and the held beat shows the outcome
    either_allowed = overlap <= JOINT_OVERLAP;
    either_joint = 1'b0;
    align_phase(ctrl_first ? phase : phase ^ (lead % 2));
    loaded = s_accept_count - base;
    if (ctrl_first) begin
      assert_ctrl_reset();
      reset_neighbours();
      wait_cycles(lead);
      assert_core_reset();
      wait_cycles(overlap);
      release_ctrl_reset();
      wait_cycles(lead);
      release_core_reset();
    end else begin
      assert_core_reset();
      reset_neighbours();
      wait_cycles(lead);
      assert_ctrl_reset();
      wait_cycles(overlap);
      release_core_reset();
      wait_cycles(lead);
      release_ctrl_reset();
    end

    // The neighbours went down with the pins, so after the band acted as
    // together the bench still knows both streams
    while (either_watch) @(core_drive);
    either_allowed = 1'b0;
    if (overlap <= JOINT_OVERLAP) begin
      if (either_joint) begin
        streams_unknown = 1'b0;
      end else begin
        $display("note: %s: acted as two resets alone, both resets again", what);
        reset_both(0, 0, 0);
      end
    end
    $display("%s: %0d input beats taken before the first pin fell", what, loaded);
    restart_after_both(what);
  endtask

  task automatic test_resets();
    longint taken;
    longint finished;
    watchdog_cycle = 30000;

    // Both resets at their minimum lengths, released in every pair of phases
    for (int round = 0; round < 8; round++) begin
      int core_phase;
      int ctrl_phase;
      int skew;
      core_phase = round % 2;
      ctrl_phase = (round / 2) % 2;
      skew = (round / 4 == 0) ? 0 : test_random.range(-2, 2);

      set_enable(1'b1);
      make_random_keys(test_random.range(30, 250));
      fill_boxes(5);
      prepare_expected();
      sink_ready_percent = test_random.range(30, 100);
      fork
        send_packet(90);
      join_none
      wait_cycles(test_random.range(1, 200));
      reset_both(core_phase, ctrl_phase, skew);
      restart_after_both($sformatf("both resets, releases in phases %0d and %0d, skew %0d", core_phase, ctrl_phase,
                                   skew));
    end

    // Both resets with the falls apart, ctrl first by 0 to 5 cycles and core
    // first by 1 to 6, the ctrl fall in each phase
    for (int round = 0; round < 24; round++) begin
      bit ctrl_first;
      ctrl_first = round < 12;
      staggered_reset(ctrl_first, ctrl_first ? round % 6 : round % 6 + 1, (round / 6) % 2);
    end

    // A core reset in each cycle after the last output beat: the batch is
    // over, so nothing is aborted, and the results are cleared
    for (int offset = 0; offset < 6; offset++) begin
      make_random_keys(test_random.range(2, 40));
      fill_boxes(5);
      finished = completed_batches;
      send_batch(100);
      while (completed_batches == finished) @(core_drive);
      wait_cycles(offset);
      assert_core_reset();
      wait_cycles(16);
      release_core_reset();
      check_results($sformatf("core reset %0d cycles after the last beat", offset));
      check_error($sformatf("core reset %0d cycles after the last beat", offset));
    end

    // A core reset in each cycle after CTRL.enable is written: the engine must see it afterwards
    for (int offset = 0; offset < 8; offset++) begin
      longint writes;
      set_enable(1'b0);
      wait_cycles(16);
      writes = aw_count;
      fork
        set_enable(1'b1);
        begin
          while (aw_count == writes) @(core_drive);
          wait_cycles(offset);
          assert_core_reset();
        end
      join
      wait_cycles(16);
      release_core_reset();
      s_ready_watch = 1'b1;
      s_ready_deadline = core_cycle + 8;
      wait_cycles(10);
      if (s_ready_watch) fail("bench: s_axis_tready watch still open");
    end

    // A core reset in each cycle while an unsorted key's ERROR bit crosses to the register block
    for (int offset = 0; offset < 8; offset++) begin
      make_random_keys(100);
      packet_keys[20] = packet_keys[19] - 32'd1;
      fill_boxes(5);
      prepare_expected();
      taken = s_accept_count;
      fork
        send_packet(100);
      join_none
      wait_accepted(taken + 21, 500, "unsorted batch");
      wait_cycles(offset);
      assert_core_reset();
      wait_cycles(16);
      release_core_reset();
      wait_idle(3000, "unsorted batch aborted");
      check_error($sformatf("core reset %0d cycles after an unsorted key", offset));
      clear_error();
      check_error("ERROR cleared after the event");
      small_batch(2, 40, "batch after an aborted unsorted batch");
      check_error("after an aborted unsorted batch");
    end
  endtask

  // One reset catches the tail of the other, with a node beat held and the
  // sort unit and the sink left running. An overlap of 8 may also act as
  // together, and the round then ends with a joint reset, because the bench
  // no longer knows the packets.
  task automatic overlap_round(input bit ctrl_first, input int overlap);
    string what;
    int lead;
    longint base;
    longint output_base;
    longint fall_cycle;
    longint loaded;
    int aborted_base;
    int completed_base;
    int held_base;
    int closing_base;
    logic [2:0] aborted_expected;

    what = $sformatf("%0s reset first, %0d-cycle overlap", ctrl_first ? "ctrl" : "core", overlap);
    lead = 16 - overlap;
    set_enable(1'b1);
    sink_ready_percent = 0;
    make_random_keys(1000);
    fill_boxes(2);
    prepare_expected();
    base = s_accept_count;
    output_base = m_accept_count;
    aborted_base = aborted_batches;
    completed_base = completed_batches;
    held_base = held_beats_taken;
    closing_base = closing_beats_taken;
    fork
      send_packet(100);
    join_none

    // About 400 beats in, with a node beat offered
    wait_accepted(base + 400 - (ctrl_first ? lead : 0), 1000, what);
    while (!m_axis_tvalid) begin
      @(core_drive);
      if (s_accept_count - base > 700) begin
        fail($sformatf("%s: no node beat offered after %0d input beats", what, s_accept_count - base));
        return;
      end
    end

    // Resets, the core one 16 cycles and the ctrl one 8 ctrl cycles
    either_allowed = overlap >= EITHER_OVERLAP;
    either_joint = 1'b0;
    @(core_drive);
    if (ctrl_first) begin
      assert_ctrl_reset();
      wait_cycles(lead);
      assert_core_reset();
      fall_cycle = core_cycle;
      loaded = s_accept_count - base;
      wait_cycles(overlap);
      release_ctrl_reset();
      wait_cycles(lead);
      release_core_reset();
    end else begin
      assert_core_reset();
      fall_cycle = core_cycle;
      loaded = s_accept_count - base;
      wait_cycles(lead);
      assert_ctrl_reset();
      wait_cycles(overlap);
      release_core_reset();
      wait_cycles(lead);
      release_ctrl_reset();
    end
    while (either_watch) @(core_drive);
    either_allowed = 1'b0;
    if (either_joint) begin
      $display("note: %s: acted as together, both resets again", what);
      reset_both(0, 0, 0);
      return;
    end
    if (!held_pending) fail($sformatf("%s: no node beat held when the core reset cut the output", what));
    set_enable(1'b1);

    // Sink opens at core edge 80 after core_rst_n fell
    if (core_cycle >= fall_cycle + 79) fail($sformatf("bench: %s: sink opened late", what));
    while (core_cycle < fall_cycle + 79) @(core_drive);
    sink_ready_percent = 100;
    m_axis_tready = 1'b1;

    // A ctrl reset after the core reset acts clears ERROR.aborted for good,
    // while one before it leaves the bit to be set again
    aborted_expected = ctrl_first ? ERROR_ABORTED : 3'b000;
    if ((uncertain_error & ERROR_ABORTED) != 0 || (expected_error & ERROR_ABORTED) != aborted_expected) begin
      fail($sformatf("bench: %s: ERROR.aborted expected %b, uncertain %b", what, expected_error[2],
                     uncertain_error[2]));
    end
    check_error(what);
    clear_error();

    // Held beat, closing beat and the input dropped to its TLAST
    wait_idle(3000, what);
    if (s_accept_count - base != 1000) begin
      fail($sformatf("%s: s_axis took %0d beats of the 1000-beat packet", what, s_accept_count - base));
    end
    if (held_beats_taken != held_base + 1 || closing_beats_taken != closing_base + 1 ||
        m_accept_count != output_base + 2) begin
      fail($sformatf("%s: m_axis gave %0d beats, %0d held and %0d closing, expected the held beat and one closing beat",
                     what, m_accept_count - output_base, held_beats_taken - held_base,
                     closing_beats_taken - closing_base));
    end
    if (aborted_batches != aborted_base + 1 || completed_batches != completed_base) begin
      fail($sformatf("%s: %0d batches aborted and %0d completed, expected one aborted", what,
                     aborted_batches - aborted_base, completed_batches - completed_base));
    end
    $display("%s: %0d input beats before core_rst_n fell, ERROR.aborted %b", what, loaded, aborted_expected[2]);

    // The next packet
    make_random_keys(50);
    fill_boxes(5);
    send_batch(100);
    wait_idle(2000, $sformatf("50-beat batch after %s", what));
    if (completed_batches != completed_base + 1) fail($sformatf("%s: the 50-beat packet formed no batch", what));
    check_results(what);
    check_error(what);
  endtask

  task automatic test_reset_overlap();
    watchdog_cycle = core_cycle + 30000;
    for (int round = 0; round < 16; round++) overlap_round(round >= 8, round % 8 + 1);
  endtask

  // Model self-check on the worked example: keys 1, 2, 4, 5 give nodes 0 and 2 under root 1

  task automatic check_model();
    logic [15:0] root;
    int crossings;
    string problem;
    for (int index = 0; index < 4; index++) begin
      model_keys[index] = (index < 2) ? 32'(index + 1) : 32'(index + 2);
      model_boxes[index] = '0;
    end
    bench_model::build_tree(4, model_keys, model_boxes, next_nodes, root, crossings, problem);
    if (problem != "" || root != 16'd1 ||
        next_nodes[0][48:0] != {1'b0, 16'h8001, 16'h8000, 16'd0} ||
        next_nodes[2][48:0] != {1'b0, 16'h8003, 16'h8002, 16'd2} ||
        next_nodes[1][48:0] != {1'b1, 16'd2, 16'd0, 16'd1} ||
        bench_model::delta(32'd1, 32'd2, 0) != 31 || bench_model::delta(32'd2, 32'd4, 1) != 30 ||
        bench_model::delta(32'd4, 32'd5, 2) != 32) begin
      fail("bench model disagrees with the worked example");
    end
    if (bench_model::minimum_number(32'h8000_0000, 32'h0000_0000) != 32'h8000_0000 ||
        bench_model::maximum_number(32'h8000_0000, 32'h0000_0000) != 32'h0000_0000 ||
        bench_model::minimum_number(32'h7F80_0001, 32'hFFC0_0000) != QUIET_NAN ||
        bench_model::minimum_number(32'h7FC0_0000, 32'h3F80_0000) != 32'h3F80_0000 ||
        bench_model::maximum_number(32'h0000_0001, 32'h8000_0001) != 32'h0000_0001 ||
        bench_model::minimum_number(32'hBF80_0000, 32'h3F80_0000) != 32'hBF80_0000) begin
      fail("bench model: minimumNumber or maximumNumber wrong");
    end
  endtask

  initial begin : main
    logic [63:0] base;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    base = 64'(seed) * 64'h0000_0001_0000_0001;
    test_random = new(base ^ 64'h1111);
    source_random = new(base ^ 64'h2222);
    sink_random = new(base ^ 64'h3333);
    master_random = new(base ^ 64'h4444);
    scan_random = new(base ^ 64'h5555);

    check_model();
    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "deep": test_deep();
      "keys": test_keys();
      "sizes": test_sizes();
      "stalls": test_stalls();
      "release": test_release();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      "resets": begin
        test_resets();
        test_reset_overlap();
      end
      "reset_overlap": test_reset_overlap();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_cycles(20);
    $display("completed %0d batches, aborted %0d, %0d core cycles", completed_batches, aborted_batches, core_cycle);
    $display("beats taken with core_rst_n low: %0d input, %0d output", reset_input_beats, reset_output_beats);
    if (bound_failure != "") fail(bound_failure);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
