// ============================================================================
// rpd_sram_64x64.v  Wrapper for one 64 x 64 register file macro
// ============================================================================

// Each clock pin of the macro has a clock gate of its own: the read clock is
// opened by the read enable and the write clock by the write enable, so that
// the macro's clock pins switch only in the cycles that read or write. The
// macro reads and writes only at an edge with its enable high, so the
// function is that of the ungated clock. Scan enable opens both gates, so in
// shift mode the macro sees the clock as the flops do.

module rpd_sram_64x64 (
  input         clock,
  input         scan_enable,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
);

  wire read_clock;
  wire write_clock;

  rpd_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .scan_enable (scan_enable),
    .gated_clock (read_clock)
  );

  rpd_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .scan_enable (scan_enable),
    .gated_clock (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clock),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wclk      (write_clock),
    .wmask_in  ({64{1'b1}})
  );

endmodule
