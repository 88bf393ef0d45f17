// ============================================================================
// hdmc_sync.sv : two-flop bit synchronizer
// ============================================================================

module hdmc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The stages carry no reset, so only the foreign bit reaches the first one.
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], data_in};
  end

  assign data_out = sync_stage[1];

endmodule
