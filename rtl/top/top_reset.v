// ============================================================================
// top_reset.v  Reset synchronizers and core reset pipeline
// ============================================================================

module top_reset (
  input            core_clk,
  input            fab_clk,
  input            core_rst_n,
  input            fab_rst_n,
  input            scan_mode,
  output           core_reset_n,
  output reg       allocator_reset_n,
  output reg       crossbar_reset_n,
  output reg       registers_reset_n,
  output reg [7:0] lane_reset_n,
  output           fabric_reset_n,
  output           core_reset_fabric_n,
  output           fabric_reset_core_n
);

  // Synchronizers, one for each reset and clock
  rpd_reset_sync u_core_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  rpd_reset_sync u_fabric_sync (
    .clock       (fab_clk),
    .reset_in_n  (fab_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fabric_reset_n)
  );

  rpd_reset_sync u_core_fabric_sync (
    .clock       (fab_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_fabric_n)
  );

  rpd_reset_sync u_fabric_core_sync (
    .clock       (core_clk),
    .reset_in_n  (fab_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fabric_reset_core_n)
  );

  // Core reset pipeline
  // Each unit and each lane gets its own copy so that the released reset
  // drives a small load. The copies are equal by design, so synthesis must
  // be told to keep them. Every lane reset passes one register here and the
  // lane's own input flop, so all lanes leave reset in the same cycle.
  always @(posedge core_clk) begin
    allocator_reset_n <= core_reset_n;
    crossbar_reset_n  <= core_reset_n;
    registers_reset_n <= core_reset_n;
    lane_reset_n      <= {8{core_reset_n}};
  end

endmodule
