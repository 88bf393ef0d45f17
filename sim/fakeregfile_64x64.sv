// ============================================================================
// fakeregfile_64x64.sv : simulation model of the 64x64 macro
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];

  // Write with mask
  // An unknown enable, or an unknown address while enabled, corrupts the
  // whole array, so that a bad write port cannot pass unnoticed.
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read
  // A read of the word written at the same edge returns the inverse of the
  // old word. The real macro gives no defined value there, and the inverse
  // makes a missing forward fail every check that reads the word.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      if (wclk === 1'b1 && wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
