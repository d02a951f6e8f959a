// ============================================================================
// rpd_clock_gate.v  Integrated clock gate, opened by scan enable
// ============================================================================

module rpd_clock_gate (
  input  clock,
  input  enable,
  input  scan_enable,
  output gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (scan_enable),
    .CLK  (clock)
  );

endmodule
