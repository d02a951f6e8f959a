// ==========================================================================
// enable_rates_probe.sv  Register file enable counts in the bench
// ==========================================================================

`timescale 1ns / 1ps

module enable_rates_probe;

  localparam int LANES = 8;
  localparam int FILES = 10;

  replay_tb bench ();

  // ========================================================================
  // Enables of every register file
  // ========================================================================

  wire [FILES-1:0] read_enable  [LANES];
  wire [FILES-1:0] write_enable [LANES];

`define PROBE_FILE(index, lane, file, name) \
  assign read_enable[index][file]  = bench.dut.lane.name.u_macro.ren_in; \
  assign write_enable[index][file] = bench.dut.lane.name.u_macro.wen_in;

`define PROBE_LANE(index, lane) \
  `PROBE_FILE(index, lane, 0, u_fifo_b0_s0) \
  `PROBE_FILE(index, lane, 1, u_fifo_b0_s1) \
  `PROBE_FILE(index, lane, 2, u_fifo_b0_s2) \
  `PROBE_FILE(index, lane, 3, u_fifo_b0_s3) \
  `PROBE_FILE(index, lane, 4, u_fifo_b1_s0) \
  `PROBE_FILE(index, lane, 5, u_fifo_b1_s1) \
  `PROBE_FILE(index, lane, 6, u_fifo_b1_s2) \
  `PROBE_FILE(index, lane, 7, u_fifo_b1_s3) \
  `PROBE_FILE(index, lane, 8, u_desc_b0) \
  `PROBE_FILE(index, lane, 9, u_desc_b1)

  `PROBE_LANE(0, u_lane0)
  `PROBE_LANE(1, u_lane1)
  `PROBE_LANE(2, u_lane2)
  `PROBE_LANE(3, u_lane3)
  `PROBE_LANE(4, u_lane4)
  `PROBE_LANE(5, u_lane5)
  `PROBE_LANE(6, u_lane6)
  `PROBE_LANE(7, u_lane7)

`undef PROBE_LANE
`undef PROBE_FILE

  localparam string NAMES [FILES] = '{
    "u_fifo_b0_s0", "u_fifo_b0_s1", "u_fifo_b0_s2", "u_fifo_b0_s3",
    "u_fifo_b1_s0", "u_fifo_b1_s1", "u_fifo_b1_s2", "u_fifo_b1_s3",
    "u_desc_b0", "u_desc_b1"
  };

  // ========================================================================
  // Counts
  // ========================================================================

  // The enables are sampled at the rising edge, as the macro samples them.
  longint cycles = 0;
  longint reads   [LANES][FILES];
  longint writes  [LANES][FILES];
  longint unknown [LANES][FILES];
  bit     released = 0;

  initial
    for (int lane = 0; lane < LANES; lane++)
      for (int file = 0; file < FILES; file++) begin
        reads[lane][file]   = 0;
        writes[lane][file]  = 0;
        unknown[lane][file] = 0;
      end

  always @(posedge bench.core_clk) begin
    if (bench.core_rst_n === 1'b1)
      released = 1;
    if (released) begin
      cycles++;
      for (int lane = 0; lane < LANES; lane++)
        for (int file = 0; file < FILES; file++) begin
          if (read_enable[lane][file] === 1'b1)
            reads[lane][file]++;
          if (write_enable[lane][file] === 1'b1)
            writes[lane][file]++;
          if ($isunknown({read_enable[lane][file], write_enable[lane][file]}))
            unknown[lane][file]++;
        end
    end
  end

  // ========================================================================
  // Report
  // ========================================================================

  final begin
    $display("ENABLE_RATES cycles %0d period_ns %0.3f", cycles, bench.core_period_ns);
    for (int lane = 0; lane < LANES; lane++)
      for (int file = 0; file < FILES; file++)
        $display("ENABLE_RATES u_lane%0d %s reads %0d writes %0d unknown %0d",
                 lane, NAMES[file], reads[lane][file], writes[lane][file], unknown[lane][file]);
  end

endmodule
