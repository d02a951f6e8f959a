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

  // In test the reset comes straight from the pin, so the tester controls it.
  // The bypass is built from library cells, so that synthesis cannot merge
  // it into the logic that the reset drives: merged, it kept a redundant
  // term through which the raw pin still reached that logic with scan_mode
  // held at 0. As cells, the pin reaches only the two stages in function.
  wire scan_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_in_n),
    .B1 (scan_mode_n),
    .B2 (stage2_n),
    .Y  (reset_out_n)
  );

endmodule
