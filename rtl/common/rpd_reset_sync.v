// ============================================================================
// rpd_reset_sync.v  Reset synchronizer with scan mode bypass
// ============================================================================

module rpd_reset_sync (
  input  clock,
  input  reset_in_n,
  input  scan_mode,
  output reset_out_n
);

  reg stage1_n;
  reg stage2_n;

  // Asynchronous assertion, synchronous release
  always @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // In test the reset comes straight from the pin, so the tester controls it
  assign reset_out_n = scan_mode ? reset_in_n : stage2_n;

endmodule
