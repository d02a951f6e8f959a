// ============================================================================
// fakeregfile_64x64.v  Simulation model of the 64 x 64 register file
// ============================================================================

// Pins follow the macro's LEF and Liberty views. Read data changes only on a
// clock edge with ren_in high and holds otherwise. A read of the word being
// written at the same edge returns X, so that a collision shows up in tests.

module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [63:0] wdata_in,
  input      [5:0]  waddr_in,
  input             wen_in,
  input             wclk,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
