// ============================================================================
// top_ingress.v  Ingress stream buffer, map lookup and time check
// ============================================================================

module top_ingress (
  input          core_clk,
  input          reset_n,
  input          scan_en,
  input          ing_valid,
  output         ing_ready,
  input  [255:0] ing_data,
  input          ing_sop,
  input          ing_eop,
  input  [4:0]   ing_empty,
  input  [2:0]   ing_flags,
  input  [4:0]   ing_ifc,
  input  [63:0]  ing_time,
  input  [127:0] map,
  input  [511:0] port_time,
  input  [17:0]  lead,
  input          pop,
  output         head_valid,
  output [7:0]   head_lane,
  output         head_eop,
  output [329:0] head_beat,
  output reg     unmapped_event,
  output reg     truncated_event
);

  localparam [6:0]  LAST_COUNT = 7'd127;

  // ==========================================================================
  // Pin side
  // ==========================================================================

  reg        ready;
  reg  [2:0] write_slot;
  reg  [2:0] read_slot;
  reg  [1:0] occupancy;

  reg        frame_drop;
  reg        frame_cut;
  reg  [2:0] frame_port;
  reg  [2:0] frame_flags;
  reg  [6:0] beat_count;

  wire       accept    = ing_valid & ready;
  wire [3:0] map_entry = map[4*ing_ifc +: 4];
  wire       map_valid = map_entry[3];
  wire [2:0] map_port  = map_entry[2:0];

  // Beat classification
  wire [2:0] beat_port  = ing_sop ? map_port : frame_port;
  wire [2:0] beat_flags = ing_sop ? ing_flags : frame_flags;
  wire       last_beat  = ~ing_sop & (beat_count == LAST_COUNT);
  wire       cut_beat   = last_beat & ~ing_eop & ~frame_drop & ~frame_cut;
  wire       discard    = ing_sop ? ~map_valid : (frame_drop | frame_cut);
  wire       keep       = accept & ~discard;

  wire [7:0] beat_lane  = 8'd1 << beat_port;
  wire [7:0] map_lane   = 8'd1 << map_port;

  // Frame state
  always @(posedge core_clk) begin
    if (!reset_n) begin
      frame_drop <= 1'b0;
      frame_cut  <= 1'b0;
      beat_count <= 7'd0;
    end else if (accept) begin
      if (ing_sop) begin
        frame_drop <= ~map_valid;
      end
      frame_cut  <= ~ing_eop & (cut_beat | (~ing_sop & frame_cut));
      beat_count <= ing_sop ? 7'd1 : beat_count + {6'd0, beat_count != LAST_COUNT};
    end
  end

  always @(posedge core_clk) begin
    if (accept & ing_sop) begin
      frame_port  <= map_port;
      frame_flags <= ing_flags;
    end
  end

  // Events
  always @(posedge core_clk) begin
    if (!reset_n) begin
      unmapped_event  <= 1'b0;
      truncated_event <= 1'b0;
    end else begin
      unmapped_event  <= accept & ing_sop & ~map_valid;
      truncated_event <= accept & cut_beat;
    end
  end

  // ==========================================================================
  // Three-slot buffer
  // ==========================================================================

  // A start of frame waits one cycle in its slot for the time check, so the
  // buffer holds two beats in steady flow and the third slot keeps the ready
  // output registered without a bubble.

  wire [2:0]   slot_valid;
  wire [2:0]   slot_eligible;
  wire [2:0]   slot_sop;
  wire [2:0]   slot_eop;
  wire [2:0]   slot_immediate;
  wire [23:0]  slot_lane;
  wire [191:0] slot_time;
  wire [989:0] slot_beat;

  reg          check_valid;
  reg  [2:0]   check_slot;
  reg  [63:0]  check_time;
  reg  [7:0]   check_lane;
  reg          check_immediate;
  wire         check_hold;
  wire         check_late;
  wire [63:0]  check_port_time;

  reg          late_valid;
  reg  [2:0]   late_slot;
  reg  [63:0]  late_time;

  wire [1:0]   occupancy_next = occupancy + {1'b0, keep} - {1'b0, pop};

  // Pointers and ready
  always @(posedge core_clk) begin
    if (!reset_n) begin
      write_slot <= 3'b001;
      read_slot  <= 3'b001;
      occupancy  <= 2'd0;
      ready      <= 1'b0;
    end else begin
      if (keep) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (pop) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      occupancy <= occupancy_next;
      ready     <= occupancy_next != 2'd3;
    end
  end

  // Ready drops at the reset's assertion, since the ready flop only clears
  // at the next edge and a beat taken at that edge would be lost.
  assign ing_ready = ready & reset_n;

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : slot_store
      reg         valid;
      reg         eligible;
      reg         sop;
      reg         eop;
      reg [255:0] data;
      reg [63:0]  capture_time;
      reg [4:0]   empty;
      reg [2:0]   flags;
      reg [7:0]   lane;

      wire keep_here    = keep & write_slot[slot];
      wire pop_here     = pop & read_slot[slot];
      wire check_here   = check_valid & check_slot[slot];
      wire late_here    = late_valid & late_slot[slot];
      wire rewrite_here = (check_here & check_immediate) | late_here;

      // The free slot at the write pointer follows the pins every cycle and
      // holds once a beat is kept, so no pin signal reaches the enables.
      wire follow_pins = write_slot[slot] & ~valid;
      wire beat_clock;
      wire time_clock;

      rpd_clock_gate u_beat_gate (
        .clock       (core_clk),
        .enable      (follow_pins),
        .scan_enable (scan_en),
        .gated_clock (beat_clock)
      );

      rpd_clock_gate u_time_gate (
        .clock       (core_clk),
        .enable      (follow_pins | rewrite_here),
        .scan_enable (scan_en),
        .gated_clock (time_clock)
      );

      // Beat fields
      always @(posedge beat_clock) begin
        sop   <= ing_sop;
        eop   <= ing_eop | cut_beat;
        data  <= ing_data;
        empty <= cut_beat ? 5'd0 : ing_empty;
        flags <= {beat_flags[2:1], beat_flags[0] | cut_beat};
        lane  <= beat_lane;
      end

      // Capture time, rewritten by the time check
      always @(posedge time_clock) begin
        if (!valid) begin
          capture_time <= ing_time;
        end else if (late_here) begin
          capture_time <= late_time;
        end else begin
          capture_time <= check_port_time;
        end
      end

      // Slot state
      always @(posedge core_clk) begin
        if (!reset_n) begin
          valid    <= 1'b0;
          eligible <= 1'b0;
        end else begin
          if (keep_here) begin
            valid <= 1'b1;
          end else if (pop_here) begin
            valid <= 1'b0;
          end
          if (keep_here) begin
            eligible <= ~ing_sop;
          end else if (check_here) begin
            eligible <= ~check_hold & ~check_late;
          end else if (late_here) begin
            eligible <= 1'b1;
          end
        end
      end

      assign slot_valid[slot]           = valid;
      assign slot_eligible[slot]        = eligible;
      assign slot_sop[slot]             = sop;
      assign slot_eop[slot]             = eop;
      assign slot_immediate[slot]       = flags[2];
      assign slot_lane[8*slot +: 8]     = lane;
      assign slot_time[64*slot +: 64]   = capture_time;
      assign slot_beat[330*slot +: 330] = {data, capture_time, sop, eop, empty, flags};
    end
  endgenerate

  // ==========================================================================
  // Head of stream
  // ==========================================================================

  assign head_valid = |(read_slot & slot_valid & slot_eligible);
  assign head_eop   = |(read_slot & slot_eop);

  assign head_lane = ({8{read_slot[0]}} & slot_lane[7:0])
                   | ({8{read_slot[1]}} & slot_lane[15:8])
                   | ({8{read_slot[2]}} & slot_lane[23:16]);

  assign head_beat = ({330{read_slot[0]}} & slot_beat[329:0])
                   | ({330{read_slot[1]}} & slot_beat[659:330])
                   | ({330{read_slot[2]}} & slot_beat[989:660]);

  // ==========================================================================
  // Time check
  // ==========================================================================

  // The check takes the oldest start of frame that has not passed, so a
  // held head is checked again in every cycle and a start behind it waits
  // until it passes. The next slot is chosen from registered state alone,
  // and the hold result only decides whether the checked slot stays, to
  // keep the subtractor off the choice.
  wire [2:0] slot_other = slot_valid & slot_sop & ~slot_eligible
                        & ~({3{check_valid}} & check_slot)
                        & ~({3{late_valid}} & late_slot);

  wire [2:0] order_first  = read_slot;
  wire [2:0] order_second = {read_slot[1:0], read_slot[2]};
  wire [2:0] order_third  = {read_slot[0], read_slot[2:1]};

  wire       other_first  = |(order_first & slot_other);
  wire       other_second = |(order_second & slot_other);
  wire       other_third  = |(order_third & slot_other);
  wire       start_other  = other_first | other_second | other_third;
  wire [2:0] other_slot   = other_first ? order_first : other_second ? order_second : order_third;

  wire       start_new    = keep & ing_sop;
  wire       check_again  = check_valid & check_hold;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= check_again | start_other | start_new;
    end
  end

  always @(posedge core_clk) begin
    if (!check_again) begin
      if (start_other) begin
        check_slot      <= other_slot;
        check_lane      <= ({8{other_slot[0]}} & slot_lane[7:0])
                         | ({8{other_slot[1]}} & slot_lane[15:8])
                         | ({8{other_slot[2]}} & slot_lane[23:16]);
        check_immediate <= |(other_slot & slot_immediate);
        check_time      <= ({64{other_slot[0]}} & slot_time[63:0])
                         | ({64{other_slot[1]}} & slot_time[127:64])
                         | ({64{other_slot[2]}} & slot_time[191:128]);
      end else if (start_new) begin
        check_slot      <= write_slot;
        check_lane      <= map_lane;
        check_immediate <= ing_flags[2];
        check_time      <= ing_time;
      end
    end
  end

  // Port time of the destination
  wire [511:0] port_time_masked;

  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : port_select
      assign port_time_masked[64*port +: 64] = {64{check_lane[port]}} & port_time[64*port +: 64];
    end
  endgenerate

  assign check_port_time = port_time_masked[63:0]
                         | port_time_masked[127:64]
                         | port_time_masked[191:128]
                         | port_time_masked[255:192]
                         | port_time_masked[319:256]
                         | port_time_masked[383:320]
                         | port_time_masked[447:384]
                         | port_time_masked[511:448];

  // Signed difference D = C - Q against the lead and late limits
  wire [63:0] difference = check_time - check_port_time;
  wire        ahead      = ~difference[63] & (difference[62:0] > {45'd0, lead});
  wire        behind     = difference[63] & ~(&difference[62:46]);

  assign check_hold = ~check_immediate & ahead;
  assign check_late = ~check_immediate & behind;

  // A late frame is rewritten one cycle later to keep the subtractor off
  // the slot write path.
  always @(posedge core_clk) begin
    if (!reset_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= check_valid & check_late;
    end
  end

  always @(posedge core_clk) begin
    late_slot <= check_slot;
    late_time <= {check_port_time[63:46] - 18'd1, check_port_time[45:0]};
  end

endmodule
