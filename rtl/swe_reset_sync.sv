// Reset synchronizer on clk, bypassed in test mode.
module swe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Both edges of rst_n pass through the two stages, so the internal reset asserts and
  // releases just after a rising edge of clk.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign reset_n = test_mode ? rst_n : second_stage;

endmodule
