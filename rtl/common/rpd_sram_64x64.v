// ============================================================================
// rpd_sram_64x64.v  Wrapper for one 64 x 64 register file macro
// ============================================================================

module rpd_sram_64x64 (
  input         clock,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clock),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wclk      (clock),
    .wmask_in  ({64{1'b1}})
  );

endmodule
