`timescale 1ns/1ps

// Power-up of bvh_top from unknown registers, with minimum resets and idle inputs
module four_state_tb;

  import bvh_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int CORE_LATENCY = 8;
  localparam int CTRL_LATENCY = 4;
  localparam int RESET_HOLD_EDGE = 3;
  localparam int CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  // Inputs idle
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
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

  // Clocks, rising together every second core_clk edge
  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.625;
    forever begin
      ctrl_clk = 1'b1;
      #1.25;
      ctrl_clk = 1'b0;
      #1.25;
    end
  end

  // Edge counts since power-up, the first rising edge being edge 1
  int core_edges = 0;
  int ctrl_edges = 0;
  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge ctrl_clk) ctrl_edges <= ctrl_edges + 1;

  // Resets, released between edges
  initial begin
    wait (core_edges == CORE_RESET_CYCLES);
    #0.3 core_rst_n = 1'b1;
  end

  initial begin
    wait (ctrl_edges == CTRL_RESET_CYCLES);
    #0.3 ctrl_rst_n = 1'b1;
  end

  // Bad input for the check itself: bvalid is held unknown until the register
  // block leaves reset, as if that register had no reset
  initial begin
    if ($test$plusargs("unreset_bvalid")) begin
      force dut.u_registers.bvalid_q = 1'bx;
      wait (dut.u_registers.rst_n === 1'b1);
      release dut.u_registers.bvalid_q;
      $display("bad input: bvalid_q left out of reset");
    end
  end

  // Checks at each falling core_clk edge, away from every rising edge
  int errors = 0;
  int checked = 0;
  int core_ready_edge = 0;
  int ctrl_ready_edge = 0;

  task automatic expect_known(string name, logic [SCAN_CHAINS-1:0] value, int bits);
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        string label;
        label = name;
        if (bits > 1)
          label = $sformatf("%s[%0d]", name, bit_index);
        errors++;
        if (errors <= 20)
          $display("X: %s at core edge %0d (%0.3f ns)", label, core_edges, $realtime);
      end
    end
    checked++;
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      errors++;
      if (errors <= 20)
        $display("not low in reset: %s = %b at core edge %0d (%0.3f ns)", name, value, core_edges, $realtime);
    end
    checked++;
  endtask

  always @(negedge core_clk) begin
    // Levels held while each reset is asserted
    if (!core_rst_n && core_edges >= RESET_HOLD_EDGE)
      expect_low("s_axis_tready", s_axis_tready);
    if (!ctrl_rst_n && ctrl_edges >= RESET_HOLD_EDGE) begin
      expect_low("s_axil_awready", s_axil_awready);
      expect_low("s_axil_wready", s_axil_wready);
      expect_low("s_axil_arready", s_axil_arready);
      expect_low("s_axil_bvalid", s_axil_bvalid);
      expect_low("s_axil_rvalid", s_axil_rvalid);
    end

    // Known values once each reset and its latency are over
    if (core_rst_n && core_ready_edge == 0)
      core_ready_edge = core_edges + CORE_LATENCY;
    if (ctrl_rst_n && ctrl_ready_edge == 0)
      ctrl_ready_edge = ctrl_edges + CTRL_LATENCY;
    if (core_ready_edge != 0 && core_edges >= core_ready_edge) begin
      expect_known("s_axis_tready", s_axis_tready, 1);
      expect_known("m_axis_tvalid", m_axis_tvalid, 1);
      expect_known("m_axis_tlast", m_axis_tlast, 1);
      expect_known("scan_out", scan_out, SCAN_CHAINS);
    end
    if (ctrl_ready_edge != 0 && ctrl_edges >= ctrl_ready_edge) begin
      expect_known("s_axil_awready", s_axil_awready, 1);
      expect_known("s_axil_wready", s_axil_wready, 1);
      expect_known("s_axil_arready", s_axil_arready, 1);
      expect_known("s_axil_bvalid", s_axil_bvalid, 1);
      expect_known("s_axil_rvalid", s_axil_rvalid, 1);
      if (s_axil_bvalid === 1'b1)
        expect_known("s_axil_bresp", s_axil_bresp, 2);
      if (s_axil_rvalid === 1'b1)
        expect_known("s_axil_rresp", s_axil_rresp, 2);
    end
  end

  initial begin
    wait (core_ready_edge != 0 && ctrl_ready_edge != 0);
    wait (core_edges >= core_ready_edge + CHECK_CYCLES && ctrl_edges >= ctrl_ready_edge + CHECK_CYCLES / 2);
    @(negedge core_clk);
    $display("resets released after core edge %0d and ctrl edge %0d", CORE_RESET_CYCLES, CTRL_RESET_CYCLES);
    $display("checked from core edge %0d and ctrl edge %0d to core edge %0d",
             core_ready_edge, ctrl_ready_edge, core_edges);
    if (errors == 0)
      $display("four state: PASS %0d checks over %0d core cycles", checked, core_edges);
    else
      $display("four state: FAIL %0d unknown or wrong values", errors);
    $finish;
  end

endmodule
