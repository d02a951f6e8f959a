// ==========================================================================
// replay_model.sv  Reference model of the replay distributor
// ==========================================================================

`timescale 1ns / 1ps

package replay_model_pkg;

  // ========================================================================
  // Block constants
  // ========================================================================

  localparam longint    PERIOD_PS       = 1205;
  localparam longint    PATH_LATENCY_PS = 10845;
  localparam longint    LEAD_RESET_PS   = 180750;
  localparam longint    LEAD_LIMIT_PS   = 262143;
  localparam longint    LATE_LIMIT_PS   = 64'sh0000_4000_0000_0000;
  localparam longint    FAR_AHEAD_PS    = 64'sd1 <<< 18;
  localparam int        WINDOW_DEPTH    = 16;
  localparam int        FIFO_BEATS      = 128;
  localparam int        PORTS           = 8;
  localparam int        STREAMS         = 4;
  localparam int        INTERFACES      = 32;
  localparam bit [31:0] ID_VALUE        = 32'h5250_4401;

  localparam longint unsigned MASK48    = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint          IDLE_LEFT = -(64'sd1 <<< 40);

  // Bench allowances in core cycles. A frame whose last beat passed the
  // pins ARRIVAL_MARGIN cycles before its release must be in the window,
  // unless its lane already held LOAD_LIMIT beats.
  localparam int ARRIVAL_MARGIN = 40;
  localparam int LOAD_LIMIT     = 96;

  // Cycles from an eop beat taken at the ingress pins to the first cycle in
  // which its frame can be released, while the lane's buffer has room and no
  // other stream holds the lane
  localparam int WINDOW_ENTRY_CYCLES = 10;

  // Cycles from the end of a hold to the frame's fourth beat taken at the
  // pins, with its lane free: one for the grant and one for the registered
  // ready
  localparam int HOLD_EXIT_FIRST = 2;
  localparam int HOLD_EXIT_LAST  = 2;

  // ========================================================================
  // Types
  // ========================================================================

  typedef enum int {KIND_TIMED, KIND_IMMEDIATE, KIND_REWRITTEN} capture_kind_e;
  typedef enum int {EXPECT_AUTO, EXPECT_ON_TIME, EXPECT_LATE, EXPECT_HELD} expect_e;
  typedef enum int {CAPTURE_ABSOLUTE, CAPTURE_AHEAD} capture_mode_e;
  typedef enum int {OUTCOME_EARLY, OUTCOME_ON_TIME, OUTCOME_LATE, OUTCOME_IMMEDIATE} outcome_e;

  typedef struct {
    outcome_e        outcome;
    bit              far;
    int              segment;
    longint          target_cycle;
    longint unsigned start_release;
    longint unsigned lane_time;
    longint          distance;
  } start_eval_t;

  typedef struct {
    longint          release_cycle;
    longint unsigned start_time;
  } mark_record_t;

  // ========================================================================
  // Helpers
  // ========================================================================

  function automatic longint signed48(longint unsigned value);
    longint unsigned low;
    low = value & MASK48;
    if (low[47])
      return longint'(low) - (64'sd1 <<< 48);
    return longint'(low);
  endfunction

  function automatic longint max_cycle(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  // Word n of a frame holds bytes 8n to 8n+7. Word 0 carries the frame's
  // number and its complement so the monitor can name the frame.
  function automatic longint unsigned frame_word(int unsigned id, int index);
    longint unsigned mix;
    if (index == 0)
      return {~id, id};
    mix = {id, index} + 64'h9E37_79B9_7F4A_7C15;
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mix ^ (mix >> 31);
  endfunction

  function automatic longint line_time_ps(int length);
    int counted;
    counted = (length < 64) ? 64 : length;
    return longint'(counted + 20) * 40;
  endfunction

  // ========================================================================
  // Frame record
  // ========================================================================

  class frame_item;
    int unsigned     id;
    int              stream;
    bit [4:0]        ifc;
    int              length;
    bit [2:0]        flags;
    capture_mode_e   capture_mode;
    longint unsigned capture;
    bit              capture_fixed;
    expect_e         expectation;
    longint          present_cycle;
    frame_item       previous;

    // ingress
    bit              accepted;
    longint          sop_cycle;
    longint          eop_cycle;
    bit              dropped;
    bit              truncated;
    bit              lost;
    int              port;
    capture_kind_e   kind;
    longint unsigned capture_left;
    longint          hold_end_cycle;
    longint          hold_open_cycle;
    longint          first_distance;
    longint          fourth_beat_cycle;
    int              lane_load;

    // egress
    bit              started;
    bit              done;
    longint          start_cycle;
    int              start_segment;
    longint          release_cycle;
    longint          target_cycle;
    bit              late;
    bit              far_ahead;
    bit              demanded;
    longint unsigned start_time;

    function new(int unsigned number);
      id             = number;
      stream         = 0;
      ifc            = 0;
      length         = 64;
      flags          = 0;
      capture_mode   = CAPTURE_AHEAD;
      capture        = 0;
      capture_fixed  = 0;
      expectation    = EXPECT_AUTO;
      present_cycle  = 0;
      previous       = null;
      accepted       = 0;
      sop_cycle      = -1;
      eop_cycle      = -1;
      dropped        = 0;
      truncated      = 0;
      lost           = 0;
      port           = -1;
      kind           = KIND_TIMED;
      capture_left   = 0;
      hold_end_cycle = -1;
      hold_open_cycle   = -1;
      first_distance    = 0;
      fourth_beat_cycle = -1;
      lane_load      = 0;
      started        = 0;
      done           = 0;
      start_cycle    = -1;
      start_segment  = -1;
      release_cycle  = -1;
      target_cycle   = -1;
      late           = 0;
      far_ahead      = 0;
      demanded       = 0;
      start_time     = 0;
    endfunction

    function int beats();
      return (length + 31) / 32;
    endfunction

    function int lane_beats();
      return (beats() > FIFO_BEATS) ? FIFO_BEATS : beats();
    endfunction

    function int sent_length();
      return truncated ? FIFO_BEATS * 32 : length;
    endfunction

    function bit sent_error();
      return flags[0] | truncated;
    endfunction

    function longint line_ps();
      return line_time_ps(sent_length());
    endfunction

    function longint unsigned release_key();
      return (capture_left - PATH_LATENCY_PS) & MASK48;
    endfunction
  endclass

  // ========================================================================
  // Block model
  // ========================================================================

  class replay_model;

    // ----------------------------------------------------------------------
    // Configuration and status
    // ----------------------------------------------------------------------

    bit [2:0]        map_port [INTERFACES];
    bit              map_valid [INTERFACES];
    longint unsigned offset [PORTS];
    longint unsigned offset_previous [PORTS];
    longint          offset_change_begin [PORTS];
    longint          offset_change_end [PORTS];
    bit [31:0]       offset_low_staged [PORTS];
    bit [2:0]        irq_enable;
    bit [31:0]       drop_unmapped;
    bit [31:0]       truncated_frames;
    bit [31:0]       frames_sent [PORTS];
    bit [31:0]       late_frames [PORTS];
    bit [15:0]       mark_high_snapshot [PORTS];
    longint          lead;
    longint          lead_previous;
    longint          lead_change_begin;
    longint          lead_change_end;

    longint          drop_cycles [$];
    longint          truncate_cycles [$];
    longint          sent_cycles [PORTS][$];
    longint          late_cycles [PORTS][$];
    mark_record_t    marks [PORTS][$];

    // ----------------------------------------------------------------------
    // Lanes, streams and time
    // ----------------------------------------------------------------------

    frame_item       pending [PORTS][$];
    frame_item       recent [PORTS][$];
    frame_item       checking [STREAMS][$];
    longint          passed_open [STREAMS];
    longint          passed_end [STREAMS];
    frame_item       last_in_stream [STREAMS];
    frame_item       frames_by_id [int unsigned];
    longint          free_left [PORTS];
    longint          free_cycle [PORTS];
    bit              has_last [PORTS];
    longint          last_quarter [PORTS];
    longint          last_line [PORTS];

    longint unsigned time_ring [64];
    longint          time_ring_cycle [64];
    longint          current_cycle;

    // ----------------------------------------------------------------------
    // Figures
    // ----------------------------------------------------------------------

    int              latency_worst [PORTS];
    int              latency_best [PORTS];
    int              demanded_frames [PORTS];
    int              checked_frames;
    int              loose_frames;
    int              late_total;
    int              immediate_total;
    int              far_total;

    function new();
      for (int i = 0; i < 64; i++) begin
        time_ring[i]       = 0;
        time_ring_cycle[i] = -1;
      end
      current_cycle = 0;
      checked_frames  = 0;
      loose_frames    = 0;
      late_total      = 0;
      immediate_total = 0;
      far_total       = 0;
      for (int k = 0; k < PORTS; k++) begin
        latency_worst[k]   = -1;
        latency_best[k]    = 1 << 30;
        demanded_frames[k] = 0;
      end
      irq_enable = 0;
      core_reset(0);
    endfunction

    // ======================================================================
    // Resets
    // ======================================================================

    function void core_reset(longint cycle);
      for (int i = 0; i < INTERFACES; i++) begin
        map_port[i]  = 0;
        map_valid[i] = 0;
      end
      drop_unmapped     = 0;
      truncated_frames  = 0;
      lead              = LEAD_RESET_PS;
      lead_previous     = LEAD_RESET_PS;
      lead_change_begin = -100;
      lead_change_end   = -100;
      drop_cycles.delete();
      truncate_cycles.delete();
      for (int k = 0; k < PORTS; k++) begin
        offset[k]              = 0;
        offset_previous[k]     = 0;
        offset_change_begin[k] = -100;
        offset_change_end[k]   = -100;
        offset_low_staged[k]   = 0;
        frames_sent[k]         = 0;
        late_frames[k]         = 0;
        mark_high_snapshot[k]  = 0;
        sent_cycles[k].delete();
        late_cycles[k].delete();
        marks[k].delete();
        for (int i = 0; i < pending[k].size(); i++)
          pending[k][i].lost = 1;
        pending[k].delete();
        recent[k].delete();
        free_left[k]  = IDLE_LEFT;
        free_cycle[k] = cycle;
        has_last[k]   = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        foreach (checking[s][i])
          checking[s][i].lost = 1;
        checking[s].delete();
        passed_open[s]    = cycle;
        passed_end[s]     = cycle;
        last_in_stream[s] = null;
      end
    endfunction

    function void fabric_reset();
      irq_enable = 0;
    endfunction

    // ======================================================================
    // Time base
    // ======================================================================

    function void tick(longint cycle, longint unsigned time_now);
      time_ring[cycle & 63]       = time_now;
      time_ring_cycle[cycle & 63] = cycle;
      current_cycle               = cycle;
      for (int s = 0; s < STREAMS; s++)
        hold_checks(s, cycle);
    endfunction

    function longint unsigned time_at(longint cycle);
      if (time_ring_cycle[cycle & 63] != cycle)
        return time_ring[current_cycle & 63] - longint'(current_cycle - cycle) * PERIOD_PS;
      return time_ring[cycle & 63];
    endfunction

    function longint unsigned port_time(int port, longint cycle);
      return time_at(cycle) + offset[port];
    endfunction

    // The offset register feeds the port-time adder two cycles before the
    // release comparison; a write is known only to lie inside its transfer.
    function bit offset_ambiguous(int port, longint cycle);
      return (cycle >= offset_change_begin[port] - 1) && (cycle <= offset_change_end[port] + 2);
    endfunction

    function longint unsigned offset_at(int port, longint cycle, bit newer);
      if (offset_ambiguous(port, cycle))
        return newer ? offset[port] : offset_previous[port];
      if (cycle < offset_change_begin[port])
        return offset_previous[port];
      return offset[port];
    endfunction

    function longint unsigned lane_time(int port, longint release_at, bit newer);
      return (time_at(release_at - 4) + offset_at(port, release_at - 2, newer)) & MASK48;
    endfunction

    function void time_offset_begin(int port, longint unsigned value, longint cycle);
      offset_previous[port]     = offset[port];
      offset[port]              = value;
      offset_change_begin[port] = cycle;
      offset_change_end[port]   = cycle + 1000000;
    endfunction

    function void time_offset_end(int port, longint cycle);
      offset_change_end[port] = cycle;
    endfunction

    // ======================================================================
    // Ingress lead
    // ======================================================================

    // A write of LEAD is in use from the cycle after the core cycle that
    // performs it, which is known only to lie inside its transfer. Inside
    // that window a hold check may see either value.
    function bit lead_ambiguous(longint cycle);
      return (cycle > lead_change_begin) && (cycle <= lead_change_end + 1);
    endfunction

    function longint lead_at(longint cycle, bit newer);
      if (lead_ambiguous(cycle))
        return newer ? lead : lead_previous;
      if (cycle <= lead_change_begin)
        return lead_previous;
      return lead;
    endfunction

    function longint lead_lowest(longint cycle);
      longint first;
      longint second;
      first  = lead_at(cycle, 0);
      second = lead_at(cycle, 1);
      return (first < second) ? first : second;
    endfunction

    function longint lead_highest(longint cycle);
      longint first;
      longint second;
      first  = lead_at(cycle, 0);
      second = lead_at(cycle, 1);
      return (first > second) ? first : second;
    endfunction

    function void lead_write_begin(longint value, longint cycle);
      lead_previous     = lead;
      lead              = value & LEAD_LIMIT_PS;
      lead_change_begin = cycle;
      lead_change_end   = cycle + 1000000;
    endfunction

    function void lead_write_end(longint cycle);
      lead_change_end = cycle;
    endfunction

    function void lead_write_abandoned(longint cycle);
      if (lead_change_end > cycle) begin
        lead              = lead_previous;
        lead_change_begin = -100;
        lead_change_end   = -100;
      end
    endfunction

    // ======================================================================
    // Registers
    // ======================================================================

    function bit address_listed(bit [11:0] address);
      if (address == 12'h000 || address == 12'h004 || address == 12'h008)
        return 1;
      if (address == 12'h010)
        return 1;
      if (address == 12'h020 || address == 12'h024)
        return 1;
      if (address >= 12'h100 && address < 12'h180)
        return 1;
      if (address >= 12'h200 && address < 12'h240)
        return 1;
      if (address >= 12'h300 && address < 12'h380)
        return 1;
      return 0;
    endfunction

    function bit access_error(bit [11:0] address, bit [2:0] size);
      return (size != 3'd2) || (address[1:0] != 2'd0) || !address_listed(address);
    endfunction

    function bit fabric_register(bit [11:0] address);
      return (address == 12'h000) || (address == 12'h004) || (address == 12'h008);
    endfunction

    function bit [31:0] map_value(int index);
      return {28'd0, map_valid[index], map_port[index]};
    endfunction

    // Expected value of a register whose value does not move with traffic
    function bit [31:0] register_value(bit [11:0] address);
      int index;
      if (address == 12'h000)
        return ID_VALUE;
      if (address == 12'h008)
        return {29'd0, irq_enable};
      if (address == 12'h010)
        return 32'(lead);
      if (address >= 12'h100 && address < 12'h180)
        return map_value((address - 12'h100) >> 2);
      if (address >= 12'h200 && address < 12'h240) begin
        index = (address - 12'h200) >> 3;
        return address[2] ? offset[index][63:32] : offset[index][31:0];
      end
      return 32'd0;
    endfunction

    function bit volatile_register(bit [11:0] address);
      return (address == 12'h004) || (address == 12'h020) || (address == 12'h024) ||
             (address >= 12'h300 && address < 12'h380);
    endfunction

    // Returns the port whose offset steps, or -1
    function int register_write(bit [11:0] address, bit [31:0] data, longint cycle);
      int index;
      if (address == 12'h008)
        irq_enable = data[2:0];
      if (address >= 12'h100 && address < 12'h180) begin
        index = (address - 12'h100) >> 2;
        map_port[index]  = data[2:0];
        map_valid[index] = data[3];
      end
      if (address >= 12'h200 && address < 12'h240) begin
        index = (address - 12'h200) >> 3;
        if (!address[2]) begin
          offset_low_staged[index] = data;
        end else begin
          time_offset_begin(index, {data, offset_low_staged[index]}, cycle);
          return index;
        end
      end
      return -1;
    endfunction

    // ======================================================================
    // Ingress
    // ======================================================================

    function void ingress_sop(frame_item frame, longint cycle);
      frame.accepted  = 1;
      frame.sop_cycle = cycle;
      frame.previous  = last_in_stream[frame.stream];
      last_in_stream[frame.stream] = frame;
      frames_by_id[frame.id] = frame;

      // Map
      if (!map_valid[frame.ifc]) begin
        frame.dropped  = 1;
        drop_unmapped  = drop_unmapped + 1;
        drop_cycles.push_back(cycle);
        frame.hold_end_cycle  = cycle;
        frame.hold_open_cycle = cycle;
        return;
      end
      frame.port      = map_port[frame.ifc];
      frame.truncated = frame.beats() > FIFO_BEATS;

      // Capture time rules, settled by the stream's time check
      frame.kind         = frame.flags[2] ? KIND_IMMEDIATE : KIND_TIMED;
      frame.capture_left = frame.capture;
      pending[frame.port].push_back(frame);
      checking[frame.stream].push_back(frame);
      hold_checks(frame.stream, cycle + 1);
    endfunction

    // D at a check in the given cycle
    function longint check_distance(frame_item frame, longint cycle);
      return longint'(frame.capture - (time_at(cycle - 4) + offset[frame.port]));
    endfunction

    function bit check_passes(frame_item frame, longint cycle, longint lead_value);
      return frame.flags[2] || check_distance(frame, cycle) <= lead_value;
    endfunction

    function void check_commit(frame_item frame, longint cycle);
      longint unsigned queue_time;
      queue_time = time_at(cycle - 4) + offset[frame.port];
      if (frame.flags[2]) begin
        frame.kind         = KIND_IMMEDIATE;
        frame.capture_left = queue_time;
      end else if (check_distance(frame, cycle) < -LATE_LIMIT_PS) begin
        frame.kind         = KIND_REWRITTEN;
        frame.capture_left = queue_time - LATE_LIMIT_PS;
      end else begin
        frame.kind         = KIND_TIMED;
        frame.capture_left = frame.capture;
      end
    endfunction

    // The stream's check takes the oldest start of frame that has not passed,
    // from the cycle after its sop beat or after the frame before it passed,
    // whichever is later, and repeats every cycle while the frame is held.
    // Inside a LEAD write either value may be in use, so the earliest pass
    // (open) and the latest (end) are followed along the stream.
    function void hold_checks(int stream, longint cycle);
      longint before_open;
      longint before_end;
      before_open = passed_open[stream];
      before_end  = passed_end[stream];
      foreach (checking[stream][i]) begin
        frame_item frame;
        frame = checking[stream][i];
        if (before_open < 0)
          break;
        if (frame.hold_open_cycle < 0 && cycle > max_cycle(frame.sop_cycle, before_open))
          if (check_passes(frame, cycle, lead_highest(cycle)))
            frame.hold_open_cycle = cycle;
        if (before_end >= 0 && frame.hold_end_cycle < 0 && cycle > max_cycle(frame.sop_cycle, before_end)) begin
          if (cycle == max_cycle(frame.sop_cycle, before_end) + 1)
            frame.first_distance = check_distance(frame, cycle);
          if (check_passes(frame, cycle, lead_lowest(cycle))) begin
            frame.hold_end_cycle = cycle;
            check_commit(frame, cycle);
          end
        end
        before_open = frame.hold_open_cycle;
        before_end  = frame.hold_end_cycle;
      end
      while (checking[stream].size() > 0 && checking[stream][0].hold_end_cycle >= 0) begin
        passed_open[stream] = checking[stream][0].hold_open_cycle;
        passed_end[stream]  = checking[stream][0].hold_end_cycle;
        void'(checking[stream].pop_front());
      end
    endfunction

    // Returns 1 when this beat is the one at which the frame is cut
    function bit ingress_beat(frame_item frame, int index, longint cycle);
      if (!frame.dropped && frame.truncated && index == FIFO_BEATS - 1) begin
        truncated_frames = truncated_frames + 1;
        truncate_cycles.push_back(cycle);
        return 1;
      end
      return 0;
    endfunction

    function void ingress_eop(frame_item frame, longint cycle);
      int     load;
      longint oldest;
      frame.eop_cycle = cycle;
      if (frame.dropped)
        return;
      load   = 0;
      oldest = cycle;
      for (int i = 0; i < pending[frame.port].size(); i++)
        if (!pending[frame.port][i].started) begin
          load += pending[frame.port][i].lane_beats();
          if (pending[frame.port][i].sop_cycle < oldest)
            oldest = pending[frame.port][i].sop_cycle;
        end

      // Space is reclaimed in order, so a frame sent behind one that still
      // waits keeps its space
      for (int i = 0; i < recent[frame.port].size(); i++)
        if (recent[frame.port][i].sop_cycle > oldest)
          load += recent[frame.port][i].lane_beats();
      frame.lane_load = load;
    endfunction

    // ======================================================================
    // Arrival bounds
    // ======================================================================

    // Cycle by which the frame is surely in its lane's buffer, or -1
    function longint arrival_bound(frame_item frame, int depth);
      longint bound;
      longint previous_bound;
      if (frame.started)
        return frame.release_cycle;
      if (frame.eop_cycle < 0 || frame.hold_end_cycle < 0 || frame.lost)
        return -1;
      if (frame.lane_load > LOAD_LIMIT)
        return -1;
      bound = max_cycle(frame.eop_cycle, frame.hold_end_cycle + frame.lane_beats()) + ARRIVAL_MARGIN;
      if (frame.previous != null && !frame.previous.lost) begin
        previous_bound = passing_bound(frame.previous, depth + 1);
        if (previous_bound < 0)
          return -1;
        bound = max_cycle(bound, previous_bound + frame.lane_beats() + 2);
      end
      for (int i = 0; i < pending[frame.port].size(); i++) begin
        frame_item other;
        other = pending[frame.port][i];
        if (other != frame && other.stream != frame.stream && other.sop_cycle <= frame.eop_cycle) begin
          if (other.eop_cycle < 0)
            return -1;
          bound = max_cycle(bound, other.eop_cycle + frame.lane_beats() + ARRIVAL_MARGIN);
        end
      end
      return bound;
    endfunction

    // Cycle by which every beat of the frame has left its stream, or -1
    function longint passing_bound(frame_item frame, int depth);
      longint bound;
      if (frame.started)
        return frame.release_cycle;
      if (frame.eop_cycle < 0)
        return -1;
      if (depth > 24)
        return frame.eop_cycle + 4 * ARRIVAL_MARGIN;
      if (frame.dropped) begin
        bound = frame.eop_cycle + ARRIVAL_MARGIN;
        if (frame.previous != null && !frame.previous.lost) begin
          longint previous_bound;
          previous_bound = passing_bound(frame.previous, depth + 1);
          if (previous_bound < 0)
            return -1;
          bound = max_cycle(bound, previous_bound + frame.beats() + 2);
        end
        return bound;
      end
      bound = arrival_bound(frame, depth);
      if (bound < 0)
        return -1;
      return bound + (frame.beats() - frame.lane_beats());
    endfunction

    // More than WINDOW_DEPTH frames that may have arrived first were still
    // waiting at the given cycle, so the frame may not have been in the window
    function bit window_blocked(frame_item frame, longint cycle);
      int ahead;
      ahead = 0;
      for (int i = 0; i < pending[frame.port].size(); i++) begin
        frame_item other;
        other = pending[frame.port][i];
        if (other != frame && other.sop_cycle <= frame.eop_cycle)
          ahead++;
      end
      for (int i = 0; i < recent[frame.port].size(); i++) begin
        frame_item other;
        other = recent[frame.port][i];
        if (other != frame && other.release_cycle >= cycle && other.sop_cycle <= frame.eop_cycle)
          ahead++;
      end
      return ahead >= WINDOW_DEPTH;
    endfunction

    // First cycle in which the frame can be released while its lane's buffer
    // has room and no other stream holds the lane. Its beats leave the
    // stream at one a cycle from the check that passed it.
    function longint window_entry(frame_item frame);
      return max_cycle(frame.eop_cycle, frame.hold_end_cycle + frame.lane_beats() - 2) + WINDOW_ENTRY_CYCLES;
    endfunction

    function bit surely_in_window(frame_item frame, longint cycle);
      longint bound;
      bound = arrival_bound(frame, 0);
      if (bound < 0 || bound > cycle)
        return 0;
      return !window_blocked(frame, cycle);
    endfunction

    // ======================================================================
    // Release and start
    // ======================================================================

    // Only a step back of the port time leaves a frame this far ahead in its
    // lane, since a frame passes the hold at most one lead ahead
    function bit far_ahead(longint unsigned release_time, longint unsigned lane_now);
      longint unsigned ahead;
      ahead = (release_time - lane_now) & MASK48;
      return ahead >= FAR_AHEAD_PS && ahead < (64'd1 << 47);
    endfunction

    function bit far_in_lane(frame_item frame, int port, longint release_at);
      return frame.kind != KIND_IMMEDIATE && far_ahead(frame.release_key(), lane_time(port, release_at, 1));
    endfunction

    // First release cycle whose port time reaches the given release time,
    // with time_now running on from the current cycle
    function longint due_cycle(int port, longint unsigned release_time);
      longint ahead;
      ahead = signed48(release_time - lane_time(port, current_cycle + 4, 1));
      if (ahead <= 0)
        return current_cycle + 4;
      return current_cycle + 4 + (ahead + PERIOD_PS - 1) / PERIOD_PS;
    endfunction

    function start_eval_t evaluate(frame_item frame, int port, longint release_at, bit newer);
      start_eval_t     result;
      longint unsigned lane_now;
      longint unsigned free_time;
      longint unsigned release_time;
      longint          left;
      longint          distance;
      longint          start_ahead;

      lane_now = lane_time(port, release_at, newer);
      left     = free_left[port] - (release_at - free_cycle[port]) * PERIOD_PS;
      if (left < IDLE_LEFT)
        left = IDLE_LEFT;
      free_time = (lane_now + left) & MASK48;
      result.lane_time = lane_now;
      result.far       = (frame.kind != KIND_IMMEDIATE) && far_ahead(frame.release_key(), lane_now);

      // Immediate frames, and frames far ahead of the port time, wait for
      // the line alone
      if (frame.kind == KIND_IMMEDIATE || result.far) begin
        result.outcome       = (left <= 0) ? OUTCOME_IMMEDIATE : OUTCOME_EARLY;
        result.segment       = 3;
        result.start_release = lane_now;
        result.distance      = -left;
        result.target_cycle  = (left <= 0) ? release_at : release_at + (left + PERIOD_PS - 1) / PERIOD_PS;
        return result;
      end

      // Scheduled start S = max(C, F), modulo 2^48
      release_time = frame.release_key();
      if (signed48(release_time - free_time) >= 0)
        start_ahead = signed48(release_time - lane_now);
      else
        start_ahead = left;
      distance        = -start_ahead;
      result.distance = distance;

      if (distance < 0) begin
        result.outcome       = OUTCOME_EARLY;
        result.segment       = -1;
        result.start_release = (lane_now + start_ahead) & MASK48;
        result.target_cycle  = release_at + (start_ahead + PERIOD_PS - 1) / PERIOD_PS;
      end else if (distance < PERIOD_PS) begin
        result.outcome       = OUTCOME_ON_TIME;
        result.segment       = int'((4 * (1204 - distance)) / 1205);
        result.start_release = (lane_now + start_ahead) & MASK48;
        result.target_cycle  = release_at;
      end else begin
        result.outcome       = OUTCOME_LATE;
        result.segment       = 3;
        result.start_release = lane_now;
        result.target_cycle  = release_at - distance / PERIOD_PS;
      end
      return result;
    endfunction

    function string outcome_name(outcome_e outcome);
      case (outcome)
        OUTCOME_EARLY:     return "early";
        OUTCOME_ON_TIME:   return "on time";
        OUTCOME_LATE:      return "late";
        default:           return "immediate";
      endcase
    endfunction

    // Checks a frame start seen at the pins and commits it; returns the
    // complaint, or "" when the start obeys every rule.
    function string frame_start(frame_item frame, int port, longint pin_cycle, int segment);
      start_eval_t candidate [2];
      int          choices;
      int          chosen;
      longint      release_at;
      longint      quarter;
      string       complaint;

      release_at   = pin_cycle - 5;
      complaint = "";

      // Identity
      if (frame.port != port)
        return $sformatf("frame %0d for port %0d appeared on port %0d", frame.id, frame.port, port);
      if (frame.started)
        return $sformatf("frame %0d started twice on port %0d", frame.id, port);

      // Candidates under each offset that may have been in use
      choices      = offset_ambiguous(port, release_at - 2) ? 2 : 1;
      candidate[0] = evaluate(frame, port, release_at, 1);
      if (choices == 2)
        candidate[1] = evaluate(frame, port, release_at, 0);

      chosen = -1;
      for (int i = 0; i < choices; i++) begin
        bit allowed;
        bit must_be_on_time;
        must_be_on_time = 0;
        if (candidate[i].outcome == OUTCOME_LATE) begin
          if (frame.expectation == EXPECT_ON_TIME)
            must_be_on_time = 1;
          else if (frame.expectation == EXPECT_AUTO && surely_in_window(frame, candidate[i].target_cycle))
            must_be_on_time = 1;
        end
        allowed = (candidate[i].outcome != OUTCOME_EARLY) && (candidate[i].segment == segment) && !must_be_on_time;
        if (candidate[i].outcome == OUTCOME_ON_TIME && frame.expectation == EXPECT_LATE)
          allowed = 0;
        if (frame.expectation == EXPECT_HELD)
          allowed = 0;
        if (allowed && chosen < 0)
          chosen = i;
      end

      if (chosen < 0) begin
        start_eval_t first;
        first = candidate[0];
        if (frame.expectation == EXPECT_HELD)
          complaint = $sformatf("frame %0d should be held at ingress but started on port %0d in cycle %0d",
                                frame.id, port, pin_cycle);
        else if (first.outcome == OUTCOME_LATE && segment == 3)
          complaint = $sformatf("frame %0d on port %0d was in its lane in time but left late: due at the pins in cycle %0d, seen cycle %0d",
                                frame.id, port, first.target_cycle + 5, pin_cycle);
        else
          complaint = $sformatf("frame %0d on port %0d: expected first byte in cycle %0d segment %0d (%s), seen cycle %0d segment %0d",
                                frame.id, port, first.target_cycle + 5,
                                (first.outcome == OUTCOME_LATE) ? 3 : first.segment,
                                outcome_name(first.outcome), pin_cycle, segment);
        chosen = 0;
        if (candidate[0].outcome == OUTCOME_EARLY)
          candidate[0].outcome = OUTCOME_ON_TIME;
      end

      // Line spacing at the pins, in quarter cycles
      quarter = pin_cycle * 4 + segment;
      if (has_last[port] && (quarter - last_quarter[port] + 1) * PERIOD_PS <= 4 * last_line[port])
        complaint = {complaint, (complaint == "") ? "" : "; ",
                     $sformatf("port %0d: frame %0d starts %0d quarters after the last, whose line time is %0d ps",
                               port, frame.id, quarter - last_quarter[port], last_line[port])};
      has_last[port]     = 1;
      last_quarter[port] = quarter;
      last_line[port]    = frame.line_ps();

      // Commit
      frame.started       = 1;
      frame.start_cycle   = pin_cycle;
      frame.start_segment = segment;
      frame.release_cycle = release_at;
      frame.target_cycle  = candidate[chosen].target_cycle;
      frame.late          = (candidate[chosen].outcome == OUTCOME_LATE);
      frame.far_ahead     = candidate[chosen].far;
      frame.start_time    = (candidate[chosen].start_release + PATH_LATENCY_PS) & MASK48;
      free_left[port]     = signed48(candidate[chosen].start_release - candidate[chosen].lane_time) + frame.line_ps();
      free_cycle[port]    = release_at;

      // Latency from the pins, for frames that had to be on time
      if (frame.kind != KIND_IMMEDIATE && !frame.far_ahead && surely_in_window(frame, frame.target_cycle)) begin
        int latency;
        latency         = int'(pin_cycle - frame.target_cycle);
        frame.demanded  = 1;
        demanded_frames[port]++;
        if (latency > latency_worst[port])
          latency_worst[port] = latency;
        if (latency < latency_best[port])
          latency_best[port] = latency;
      end
      if (frame.expectation == EXPECT_AUTO && !frame.demanded && frame.kind != KIND_IMMEDIATE && !frame.far_ahead)
        loose_frames++;
      checked_frames++;
      if (frame.late)
        late_total++;
      if (frame.kind == KIND_IMMEDIATE)
        immediate_total++;
      if (frame.far_ahead)
        far_total++;

      // Order within the window
      if (frame.kind == KIND_TIMED && !frame.far_ahead) begin
        for (int i = 0; i < pending[port].size(); i++) begin
          frame_item other;
          longint    ahead;
          other = pending[port][i];
          if (other == frame || other.kind != KIND_TIMED)
            continue;
          ahead = signed48(frame.release_key() - other.release_key());
          if (ahead < 0)
            continue;
          if (ahead == 0 && !(other.stream == frame.stream && other.sop_cycle < frame.sop_cycle))
            continue;
          if (surely_in_window(other, release_at))
            complaint = {complaint, (complaint == "") ? "" : "; ",
                         $sformatf("port %0d: frame %0d left before frame %0d, which was in the window with an earlier release_at time",
                                   port, frame.id, other.id)};
        end
      end

      // Counters and status
      frames_sent[port] = frames_sent[port] + 1;
      sent_cycles[port].push_back(pin_cycle);
      if (frame.late) begin
        late_frames[port] = late_frames[port] + 1;
        late_cycles[port].push_back(pin_cycle);
      end
      if (frame.flags[1]) begin
        mark_record_t record;
        record.release_cycle = release_at;
        record.start_time    = frame.start_time;
        marks[port].push_back(record);
      end

      // Bookkeeping
      for (int i = 0; i < pending[port].size(); i++)
        if (pending[port][i] == frame) begin
          pending[port].delete(i);
          break;
        end
      recent[port].push_back(frame);
      if (recent[port].size() > 2 * WINDOW_DEPTH)
        void'(recent[port].pop_front());
      return complaint;
    endfunction

    // ======================================================================
    // Late frames predicted from arrival
    // ======================================================================

    // Replays the release of a port's frames from the cycles of their last
    // beats at ingress. A frame is in the window at its window entry, or at
    // its entry bound if that is later (-1 for none), and the head is
    // released in the first cycle in which it is not early. Returns, in the
    // order of the list, whether each frame is late and its start time.
    function void predict_late(frame_item frames [$], int port, longint entry_bound [$],
                               ref bit late [$], ref longint unsigned start [$]);
      longint releases [$];
      longint targets [$];
      predict_release(frames, port, entry_bound, late, start, releases, targets);
    endfunction

    // As predict_late, and also the cycle in which each frame is released
    // and the cycle in which its scheduled start called for release
    function void predict_release(frame_item frames [$], int port, longint entry_bound [$],
                                  ref bit late [$], ref longint unsigned start [$],
                                  ref longint releases [$], ref longint targets [$]);
      longint saved_left;
      longint saved_cycle;
      longint entry [$];
      bit     released [$];
      bit     far [$];
      int     left_to_release;
      longint cycle;
      saved_left  = free_left[port];
      saved_cycle = free_cycle[port];
      free_left[port]  = IDLE_LEFT;
      free_cycle[port] = 0;
      late.delete();
      start.delete();
      releases.delete();
      targets.delete();
      foreach (frames[i]) begin
        entry.push_back(max_cycle(window_entry(frames[i]), entry_bound[i]));
        released.push_back(0);
        far.push_back(0);
        late.push_back(0);
        start.push_back(0);
        releases.push_back(-1);
        targets.push_back(-1);
      end
      left_to_release = frames.size();
      cycle = entry[0];
      foreach (entry[i])
        if (entry[i] < cycle)
          cycle = entry[i];

      while (left_to_release > 0) begin
        int          head;
        start_eval_t result;

        // Frames far ahead, found as they enter and at the head, lead the
        // window in arrival order
        head = -1;
        foreach (frames[i])
          if (!released[i] && entry[i] == cycle && far_in_lane(frames[i], port, cycle))
            far[i] = 1;
        foreach (frames[i])
          if (!released[i] && entry[i] <= cycle && far[i])
            if (head < 0 || entry[i] < entry[head])
              head = i;

        // Head: earliest release time in the window, then arrival order
        if (head < 0) begin
          foreach (frames[i])
            if (!released[i] && entry[i] <= cycle)
              if (head < 0 || signed48(frames[i].release_key() - frames[head].release_key()) < 0 ||
                  (frames[i].release_key() == frames[head].release_key() && entry[i] < entry[head]))
                head = i;
          if (head >= 0 && far_in_lane(frames[head], port, cycle))
            far[head] = 1;
        end

        if (head >= 0) begin
          result = evaluate(frames[head], port, cycle, 1);
          if (result.outcome != OUTCOME_EARLY) begin
            late[head]       = (result.outcome == OUTCOME_LATE);
            start[head]      = (result.start_release + PATH_LATENCY_PS) & MASK48;
            releases[head]   = cycle;
            targets[head]    = result.target_cycle;
            released[head]   = 1;
            left_to_release--;
            free_left[port]  = signed48(result.start_release - result.lane_time) + frames[head].line_ps();
            free_cycle[port] = cycle;
          end
        end
        cycle++;
      end

      free_left[port]  = saved_left;
      free_cycle[port] = saved_cycle;
    endfunction

    // ======================================================================
    // Counter brackets
    // ======================================================================

    function int count_until(longint cycles [$], longint limit);
      int total;
      total = 0;
      foreach (cycles[i])
        if (cycles[i] <= limit)
          total++;
      return total;
    endfunction

    // Lowest and highest value that a counter read between the two cycles
    // may return. Release comes five cycles before the pins, and a count is
    // surely visible two cycles after the frame's first byte.
    function void counter_bracket(bit [11:0] address, longint first, longint last,
                                  output bit [31:0] lowest, output bit [31:0] highest);
      int port;
      lowest  = 0;
      highest = 0;
      if (address == 12'h020) begin
        lowest  = count_until(drop_cycles, first - 4);
        highest = count_until(drop_cycles, last);
      end else if (address == 12'h024) begin
        lowest  = count_until(truncate_cycles, first - 4);
        highest = count_until(truncate_cycles, last);
      end else if (address >= 12'h300 && address < 12'h380 && address[3:2] == 2'd0) begin
        port    = (address - 12'h300) >> 4;
        lowest  = count_until(sent_cycles[port], first - 2);
        highest = count_until(sent_cycles[port], last + 5);
      end else if (address >= 12'h300 && address < 12'h380 && address[3:2] == 2'd1) begin
        port    = (address - 12'h300) >> 4;
        lowest  = count_until(late_cycles[port], first - 2);
        highest = count_until(late_cycles[port], last + 5);
      end
    endfunction

    // MARK_LO may return the mark of any frame released inside the read;
    // the chosen one sets the MARK_HI snapshot.
    function bit mark_low_read(int port, bit [31:0] value, longint first, longint last);
      bit        found;
      found     = 0;
      if (marks[port].size() == 0 || marks[port][0].release_cycle >= first - 2) begin
        if (value == 0) begin
          mark_high_snapshot[port] = 0;
          found = 1;
        end
      end
      for (int i = 0; i < marks[port].size(); i++) begin
        bit usable;
        usable = (marks[port][i].release_cycle <= last);
        if (i + 1 < marks[port].size() && marks[port][i + 1].release_cycle < first - 2)
          usable = 0;
        if (usable && !found && marks[port][i].start_time[31:0] == value) begin
          mark_high_snapshot[port] = marks[port][i].start_time[47:32];
          found = 1;
        end
      end
      return found;
    endfunction

    function bit [31:0] last_mark_low(int port);
      if (marks[port].size() == 0)
        return 0;
      return marks[port][marks[port].size() - 1].start_time[31:0];
    endfunction

    // ======================================================================
    // End of run
    // ======================================================================

    function int unsent_frames(output string names);
      int total;
      total = 0;
      names = "";
      for (int k = 0; k < PORTS; k++)
        for (int i = 0; i < pending[k].size(); i++)
          if (pending[k][i].expectation != EXPECT_HELD) begin
            total++;
            if (total <= 8)
              names = {names, $sformatf(" %0d(port %0d)", pending[k][i].id, k)};
          end
      return total;
    endfunction

  endclass

endpackage
