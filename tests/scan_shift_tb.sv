// ==========================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 256;

  // Starting high puts a falling edge first, so the sample at falling edge
  // k sees the state after exactly k shifts.
  logic              clock = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  // ========================================================================
  // Design in shift mode
  // ========================================================================

`ifdef TOP_LEVEL
  replay_top u_dut (
    .core_clk      (clock),
    .fab_clk       (clock),
    .core_rst_n    (1'b1),
    .fab_rst_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing0_valid    (1'b0),
    .ing0_data     ('0),
    .ing0_sop      (1'b0),
    .ing0_eop      (1'b0),
    .ing0_empty    ('0),
    .ing0_flags    ('0),
    .ing0_ifc      ('0),
    .ing0_time     ('0),
    .ing1_valid    (1'b0),
    .ing1_data     ('0),
    .ing1_sop      (1'b0),
    .ing1_eop      (1'b0),
    .ing1_empty    ('0),
    .ing1_flags    ('0),
    .ing1_ifc      ('0),
    .ing1_time     ('0),
    .ing2_valid    (1'b0),
    .ing2_data     ('0),
    .ing2_sop      (1'b0),
    .ing2_eop      (1'b0),
    .ing2_empty    ('0),
    .ing2_flags    ('0),
    .ing2_ifc      ('0),
    .ing2_time     ('0),
    .ing3_valid    (1'b0),
    .ing3_data     ('0),
    .ing3_sop      (1'b0),
    .ing3_eop      (1'b0),
    .ing3_empty    ('0),
    .ing3_flags    ('0),
    .ing3_ifc      ('0),
    .ing3_time     ('0),
    .time_now      ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1)
  );
`else
  replay_lane u_dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .beat_valid    (1'b0),
    .beat_data     ('0),
    .beat_time     ('0),
    .beat_sop      (1'b0),
    .beat_eop      (1'b0),
    .beat_empty    ('0),
    .beat_flags    ('0),
    .port_time     ('0),
    .reg_read      (1'b0),
    .reg_addr      ('0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ========================================================================
  // Shift and compare
  // ========================================================================

  int   length [CHAINS];
  int   first_known [CHAINS];
  int   wrong [CHAINS];
  logic driven [CHAINS][];
  int   longest;
  int   cycles;
  int   broken;
  logic expected;

  initial begin
    longest = 0;
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan_shift_tb: no +length%0d given", chain);
      if (length[chain] > longest)
        longest = length[chain];
      first_known[chain] = -1;
      wrong[chain] = 0;
    end
    cycles = longest + PATTERN;
    foreach (driven[chain])
      driven[chain] = new[cycles + 1];

    // Every flop starts unknown, so a chain's output turns known after
    // exactly as many shifts as it has flops. Each SDFH stage inverts.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          expected = driven[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected)
            wrong[chain]++;
        end
        driven[chain][cycle] = 1'($urandom);
        scan_in[chain] = driven[chain][cycle];
      end
    end

    // Results
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || first_known[chain] != length[chain]) begin
        broken++;
        $display("chain %0d: FAIL, %0d flops expected, output known after %0d shifts, %0d of %0d bits wrong",
                 chain, length[chain], first_known[chain], wrong[chain], cycles - length[chain] + 1);
      end else begin
        $display("chain %0d: ok, %0d flops, %0d bits shifted through", chain, length[chain],
                 cycles - length[chain] + 1);
      end
    end
    if (broken != 0)
      $error("scan_shift_tb: %0d of %0d chains broken or of the wrong length", broken, CHAINS);
    else
      $display("scan_shift_tb: %0d of %0d chains shift correctly", CHAINS, CHAINS);
    $finish;
  end

endmodule
