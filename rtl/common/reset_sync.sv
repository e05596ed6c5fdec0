// Two-flop reset synchronizer
//
// Assertion is synchronous as well as release, so a reset takes two clock
// edges to reach the output. Every flop behind it uses a synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_first_n;
  logic stage_second_n;

  always_ff @(posedge clk) begin
    stage_first_n <= rst_in_n;
    stage_second_n <= stage_first_n;
  end

  assign rst_out_n = stage_second_n;

endmodule
