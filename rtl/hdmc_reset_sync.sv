// ============================================================================
// hdmc_reset_sync.sv : reset pin synchronizer with test bypass
// ============================================================================

module hdmc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], reset_n};
  end

  // Test mode hands the reset to the tester
  assign reset = test_mode ? !reset_n : !sync_stage[1];

endmodule
