// ==========================================================================
// four_state_tb.sv  Control outputs known after reset, under traffic
// ==========================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam int TRAFFIC_CYCLES = 400;
  localparam int DRAIN_CYCLES   = 100;
  localparam int PERIOD_PS      = 1205;

  // ========================================================================
  // Clocks
  // ========================================================================

  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  always #0.6025 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // ========================================================================
  // Ports
  // ========================================================================

  logic         core_rst_n = 1'b0;
  logic         fab_rst_n  = 1'b0;
  logic [63:0]  time_now   = 64'd1_000_000;

  logic [3:0]   ing_valid = '0;
  wire  [3:0]   ing_ready;
  logic [255:0] ing_data [4];
  logic [3:0]   ing_sop = '0;
  logic [3:0]   ing_eop = '0;
  logic [4:0]   ing_empty [4];
  logic [2:0]   ing_flags [4];
  logic [4:0]   ing_ifc [4];
  logic [63:0]  ing_time [4];

  wire  [7:0]   egr_valid;
  wire  [255:0] egr_data [8];
  wire  [3:0]   egr_sop [8];
  wire  [3:0]   egr_eop [8];
  wire  [11:0]  egr_empty [8];
  wire  [3:0]   egr_error [8];

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          ahb_irq;
  wire  [39:0]  scan_out;

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      ing_data[stream]  = '0;
      ing_empty[stream] = '0;
      ing_flags[stream] = '0;
      ing_ifc[stream]   = '0;
      ing_time[stream]  = '0;
    end
  end

  // ========================================================================
  // Design
  // ========================================================================

  replay_top u_dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .ing0_valid    (ing_valid[0]),
    .ing0_ready    (ing_ready[0]),
    .ing0_data     (ing_data[0]),
    .ing0_sop      (ing_sop[0]),
    .ing0_eop      (ing_eop[0]),
    .ing0_empty    (ing_empty[0]),
    .ing0_flags    (ing_flags[0]),
    .ing0_ifc      (ing_ifc[0]),
    .ing0_time     (ing_time[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_ready    (ing_ready[1]),
    .ing1_data     (ing_data[1]),
    .ing1_sop      (ing_sop[1]),
    .ing1_eop      (ing_eop[1]),
    .ing1_empty    (ing_empty[1]),
    .ing1_flags    (ing_flags[1]),
    .ing1_ifc      (ing_ifc[1]),
    .ing1_time     (ing_time[1]),
    .ing2_valid    (ing_valid[2]),
    .ing2_ready    (ing_ready[2]),
    .ing2_data     (ing_data[2]),
    .ing2_sop      (ing_sop[2]),
    .ing2_eop      (ing_eop[2]),
    .ing2_empty    (ing_empty[2]),
    .ing2_flags    (ing_flags[2]),
    .ing2_ifc      (ing_ifc[2]),
    .ing2_time     (ing_time[2]),
    .ing3_valid    (ing_valid[3]),
    .ing3_ready    (ing_ready[3]),
    .ing3_data     (ing_data[3]),
    .ing3_sop      (ing_sop[3]),
    .ing3_eop      (ing_eop[3]),
    .ing3_empty    (ing_empty[3]),
    .ing3_flags    (ing_flags[3]),
    .ing3_ifc      (ing_ifc[3]),
    .ing3_time     (ing_time[3]),
    .egr0_valid    (egr_valid[0]),
    .egr0_data     (egr_data[0]),
    .egr0_sop      (egr_sop[0]),
    .egr0_eop      (egr_eop[0]),
    .egr0_empty    (egr_empty[0]),
    .egr0_error    (egr_error[0]),
    .egr1_valid    (egr_valid[1]),
    .egr1_data     (egr_data[1]),
    .egr1_sop      (egr_sop[1]),
    .egr1_eop      (egr_eop[1]),
    .egr1_empty    (egr_empty[1]),
    .egr1_error    (egr_error[1]),
    .egr2_valid    (egr_valid[2]),
    .egr2_data     (egr_data[2]),
    .egr2_sop      (egr_sop[2]),
    .egr2_eop      (egr_eop[2]),
    .egr2_empty    (egr_empty[2]),
    .egr2_error    (egr_error[2]),
    .egr3_valid    (egr_valid[3]),
    .egr3_data     (egr_data[3]),
    .egr3_sop      (egr_sop[3]),
    .egr3_eop      (egr_eop[3]),
    .egr3_empty    (egr_empty[3]),
    .egr3_error    (egr_error[3]),
    .egr4_valid    (egr_valid[4]),
    .egr4_data     (egr_data[4]),
    .egr4_sop      (egr_sop[4]),
    .egr4_eop      (egr_eop[4]),
    .egr4_empty    (egr_empty[4]),
    .egr4_error    (egr_error[4]),
    .egr5_valid    (egr_valid[5]),
    .egr5_data     (egr_data[5]),
    .egr5_sop      (egr_sop[5]),
    .egr5_eop      (egr_eop[5]),
    .egr5_empty    (egr_empty[5]),
    .egr5_error    (egr_error[5]),
    .egr6_valid    (egr_valid[6]),
    .egr6_data     (egr_data[6]),
    .egr6_sop      (egr_sop[6]),
    .egr6_eop      (egr_eop[6]),
    .egr6_empty    (egr_empty[6]),
    .egr6_error    (egr_error[6]),
    .egr7_valid    (egr_valid[7]),
    .egr7_data     (egr_data[7]),
    .egr7_sop      (egr_sop[7]),
    .egr7_eop      (egr_eop[7]),
    .egr7_empty    (egr_empty[7]),
    .egr7_error    (egr_error[7]),
    .time_now      (time_now),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  always @(posedge core_clk)
    time_now <= time_now + PERIOD_PS;

  // ========================================================================
  // Unknown control outputs
  // ========================================================================

  logic checking = 1'b0;
  int   unknown_samples = 0;
  int   core_samples = 0;
  int   egress_beats = 0;
  int   reported [string];

  task automatic check_known(input string name, input logic [11:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $display("four_state_tb: %s unknown at %0t ps", name, $time);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      for (int stream = 0; stream < 4; stream++)
        check_known($sformatf("ing%0d_ready", stream), ing_ready[stream]);
      for (int port = 0; port < 8; port++) begin
        check_known($sformatf("egr%0d_valid", port), egr_valid[port]);
        check_known($sformatf("egr%0d_sop", port), egr_sop[port]);
        check_known($sformatf("egr%0d_eop", port), egr_eop[port]);
        check_known($sformatf("egr%0d_empty", port), egr_empty[port]);
        check_known($sformatf("egr%0d_error", port), egr_error[port]);
        if (egr_valid[port] === 1'b1)
          egress_beats++;
      end
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
      check_known("ahb_irq", ahb_irq);
    end
  end

  // ========================================================================
  // Register writes
  // ========================================================================

  localparam int AHB_WAIT_LIMIT = 64;

  int ahb_timeouts = 0;

  task automatic wait_ready();
    int waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge fab_clk);
      waited++;
    end
    if (waited == AHB_WAIT_LIMIT)
      ahb_timeouts++;
  endtask

  // The address phase is taken at the rising edge after a falling edge at
  // which hreadyout is 1, and the data phase ends the same way. A bus that
  // never becomes ready is given up after a bounded wait, so a run with an
  // unknown hreadyout still ends.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = address;
    wait_ready();
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    wait_ready();
  endtask

  // ========================================================================
  // Ingress traffic
  // ========================================================================

  // Frames of one to four beats to interfaces 0 to 8. Interface 8 has no
  // map entry, and about a third of the frames are immediate.
  logic traffic = 1'b0;
  int   frames_in = 0;

  for (genvar stream = 0; stream < 4; stream++) begin : source
    int   beats_left = 0;
    logic ready_seen = 1'b0;

    always @(negedge core_clk) begin
      if (ing_valid[stream] && ready_seen) begin
        ing_valid[stream] = 1'b0;
        if (ing_eop[stream])
          frames_in++;
      end
      if (!ing_valid[stream] && (traffic || beats_left != 0)) begin
        if (beats_left == 0) begin
          beats_left = 1 + $urandom_range(3);
          ing_sop[stream]   = 1'b1;
          ing_ifc[stream]   = 5'($urandom_range(8));
          ing_flags[stream] = {1'($urandom_range(2) == 0), 1'($urandom), 1'($urandom_range(9) == 0)};
          ing_time[stream]  = time_now + 64'(PERIOD_PS * $urandom_range(60)) - 64'(PERIOD_PS * 20);
        end else begin
          ing_sop[stream] = 1'b0;
        end
        beats_left--;
        ing_eop[stream]   = beats_left == 0;
        ing_empty[stream] = beats_left == 0 ? 5'($urandom_range(31)) : 5'd0;
        for (int word = 0; word < 8; word++)
          ing_data[stream][32 * word +: 32] = $urandom;
        ing_valid[stream] = 1'b1;
      end
      ready_seen = ing_ready[stream];
    end
  end

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    // Both resets at their minimum length and more, released off the edges
    repeat (20) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    checking   = 1'b1;

    repeat (20) @(posedge core_clk);
    for (int ifc = 0; ifc < 8; ifc++)
      ahb_write(12'h100 + 12'(4 * ifc), 32'h8 | ifc);
    ahb_write(12'h008, 32'h7);

    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    traffic = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    $display("four_state_tb: %0d core cycles checked, %0d frames in, %0d egress beats, %0d unknown samples",
             core_samples, frames_in, egress_beats, unknown_samples);
    if (unknown_samples != 0)
      $error("four_state_tb: %0d control outputs unknown after reset", reported.num());
    else if (ahb_timeouts != 0)
      $error("four_state_tb: %0d register accesses never became ready", ahb_timeouts);
    else if (egress_beats == 0)
      $error("four_state_tb: no egress beat, so the traffic checked nothing");
    else
      $display("four_state_tb: every control output known after reset");
    $finish;
  end

endmodule
