// ============================================================================
// rpd_sync_bit.v  Two-flop synchronizer for one bit
// ============================================================================

module rpd_sync_bit (
  input  clock,
  input  data_in,
  output data_out
);

  reg stage1;
  reg stage2;

  always @(posedge clock) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
