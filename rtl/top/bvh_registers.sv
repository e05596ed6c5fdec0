// AXI4-Lite register block on ctrl_clk
//
// Writes are taken when address and data are both valid, with one ready pulse
// for the pair, and reads whenever no read answer is pending. Core-side values
// are read directly, because ctrl_clk is edge-aligned with core_clk and these
// paths are timed as synchronous, and core events arrive held for two core
// cycles so that each one is seen at exactly one ctrl_clk edge.
module bvh_registers (
  input  logic        ctrl_clk,
  input  logic        rst_n,

  // Write address and data
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,

  // Write response
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,

  // Read address and data
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Core side
  input  logic        batch_running,
  input  logic        core_in_reset,
  input  logic        unsorted_event,
  input  logic        oversize_event,
  input  logic        aborted_event,
  input  logic [31:0] batch_cycles,
  input  logic [15:0] batch_root,
  input  logic [11:0] batch_count,
  output logic        enable
);

  localparam logic [31:0] IDENTITY = 32'h4A42_0100;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_CYCLES = 10'h004;
  localparam logic [9:0] ADDR_ROOT = 10'h005;
  localparam logic [9:0] ADDR_COUNT = 10'h006;

  logic       write_ready;
  logic       write_ready_q;
  logic       bvalid_q;
  logic       arready_q;
  logic       rvalid_q;
  logic       write_fire;
  logic [9:0] write_word;
  logic       write_ctrl;
  logic       write_error;
  logic       read_fire;
  logic [9:0] read_word;
  logic [2:0] errors;
  logic [2:0] error_clear;
  logic [31:0] read_value;
  logic       read_mapped;

  // Readies and answers are gated by the synchronized reset, so they are
  // already low at the third ctrl_clk edge after ctrl_rst_n falls
  assign write_ready = write_ready_q && rst_n;
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bvalid = bvalid_q && rst_n;
  assign s_axil_arready = arready_q && rst_n;
  assign s_axil_rvalid = rvalid_q && rst_n;

  // Write channel
  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];
  assign write_ctrl = write_fire && write_word == ADDR_CTRL && s_axil_wstrb[0];
  assign write_error = write_fire && write_word == ADDR_ERROR && s_axil_wstrb[0];

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      write_ready_q <= !write_ready_q && !bvalid_q && s_axil_awvalid && s_axil_wvalid;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        s_axil_bresp <= (write_word <= ADDR_COUNT) ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // CTRL and ERROR
  assign error_clear = write_error ? s_axil_wdata[2:0] : 3'b000;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      errors <= '0;
    end else begin
      if (write_ctrl)
        enable <= s_axil_wdata[0];
      errors <= (errors & ~error_clear) | {aborted_event, oversize_event, unsorted_event};
    end
  end

  // Read channel
  assign read_fire = s_axil_arvalid && s_axil_arready;
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_mapped = 1'b1;
    case (read_word)
      ADDR_ID:     read_value = IDENTITY;
      ADDR_CTRL:   read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {30'd0, core_in_reset, batch_running};
      ADDR_ERROR:  read_value = {29'd0, errors};
      ADDR_CYCLES: read_value = batch_cycles;
      ADDR_ROOT:   read_value = {16'd0, batch_root};
      ADDR_COUNT:  read_value = {20'd0, batch_count};
      default: begin
        read_value = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else if (read_fire) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end else if (rvalid_q && s_axil_rready) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else if (!rvalid_q) begin
      arready_q <= 1'b1;
    end
  end

endmodule
