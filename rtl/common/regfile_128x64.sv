// 128x64 register file, one read and one write port, with gated clocks
module regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic read_chip_enable;
  logic write_chip_enable;

  clock_gate read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  clock_gate write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // The gates are open through shift, so both enables must be held off there
  assign read_chip_enable = read_enable & ~scan_en;
  assign write_chip_enable = write_enable & ~scan_en;

  // Every write is of a whole word
  fakeregfile_128x64 macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_chip_enable),
    .wen_in    (write_chip_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
