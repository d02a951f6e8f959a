diff --git a/tb/replay_model.sv b/tb/replay_model.sv
index ceb2a2d..982d66e 100644
--- a/tb/replay_model.sv
+++ b/tb/replay_model.sv
@@ -12,7 +12,8 @@ package replay_model_pkg;
 
   localparam longint    PERIOD_PS       = 1205;
   localparam longint    PATH_LATENCY_PS = 10845;
-  localparam longint    LEAD_PS         = 180750;
+  localparam longint    LEAD_RESET_PS   = 180750;
+  localparam longint    LEAD_LIMIT_PS   = 262143;
   localparam longint    LATE_LIMIT_PS   = 64'sh0000_4000_0000_0000;
   localparam int        WINDOW_DEPTH    = 16;
   localparam int        FIFO_BEATS      = 128;
@@ -35,6 +36,12 @@ package replay_model_pkg;
   // other stream holds the lane
   localparam int WINDOW_ENTRY_CYCLES = 10;
 
+  // Cycles from the end of a hold to the frame's fourth beat taken at the
+  // pins, with its lane free: two for the grant and the registered ready,
+  // and one more because a held frame need not be checked every cycle.
+  localparam int HOLD_EXIT_FIRST = 2;
+  localparam int HOLD_EXIT_LAST  = 3;
+
   // ========================================================================
   // Types
   // ========================================================================
@@ -120,6 +127,8 @@ package replay_model_pkg;
     capture_kind_e   kind;
     longint unsigned capture_left;
     longint          hold_end_cycle;
+    longint          hold_open_cycle;
+    longint          fourth_beat_cycle;
     int              lane_load;
 
     // egress
@@ -155,6 +164,8 @@ package replay_model_pkg;
       kind           = KIND_TIMED;
       capture_left   = 0;
       hold_end_cycle = -1;
+      hold_open_cycle   = -1;
+      fourth_beat_cycle = -1;
       lane_load      = 0;
       started        = 0;
       done           = 0;
@@ -215,6 +226,10 @@ package replay_model_pkg;
     bit [31:0]       frames_sent [PORTS];
     bit [31:0]       late_frames [PORTS];
     bit [15:0]       mark_high_snapshot [PORTS];
+    longint          lead;
+    longint          lead_previous;
+    longint          lead_change_begin;
+    longint          lead_change_end;
 
     longint          drop_cycles [$];
     longint          truncate_cycles [$];
@@ -281,8 +296,12 @@ package replay_model_pkg;
         map_port[i]  = 0;
         map_valid[i] = 0;
       end
-      drop_unmapped    = 0;
-      truncated_frames = 0;
+      drop_unmapped     = 0;
+      truncated_frames  = 0;
+      lead              = LEAD_RESET_PS;
+      lead_previous     = LEAD_RESET_PS;
+      lead_change_begin = -100;
+      lead_change_end   = -100;
       drop_cycles.delete();
       truncate_cycles.delete();
       for (int k = 0; k < PORTS; k++) begin
@@ -325,9 +344,11 @@ package replay_model_pkg;
       time_ring_cycle[cycle & 63] = cycle;
       current_cycle               = cycle;
       for (int i = held.size() - 1; i >= 0; i--) begin
-        longint lead;
-        lead = longint'(held[i].capture - (time_at(cycle - 4) + offset[held[i].port]));
-        if (lead <= LEAD_PS) begin
+        longint ahead;
+        ahead = longint'(held[i].capture - (time_at(cycle - 4) + offset[held[i].port]));
+        if (held[i].hold_open_cycle < 0 && ahead <= lead_highest(cycle))
+          held[i].hold_open_cycle = cycle;
+        if (ahead <= lead_lowest(cycle)) begin
           held[i].hold_end_cycle = cycle;
           held.delete(i);
         end
@@ -373,6 +394,60 @@ package replay_model_pkg;
       offset_change_end[port] = cycle;
     endfunction
 
+    // ======================================================================
+    // Ingress lead
+    // ======================================================================
+
+    // A write of LEAD is in use from the cycle after the core cycle that
+    // performs it, which is known only to lie inside its transfer. Inside
+    // that window a hold check may see either value.
+    function bit lead_ambiguous(longint cycle);
+      return (cycle > lead_change_begin) && (cycle <= lead_change_end + 1);
+    endfunction
+
+    function longint lead_at(longint cycle, bit newer);
+      if (lead_ambiguous(cycle))
+        return newer ? lead : lead_previous;
+      if (cycle <= lead_change_begin)
+        return lead_previous;
+      return lead;
+    endfunction
+
+    function longint lead_lowest(longint cycle);
+      longint first;
+      longint second;
+      first  = lead_at(cycle, 0);
+      second = lead_at(cycle, 1);
+      return (first < second) ? first : second;
+    endfunction
+
+    function longint lead_highest(longint cycle);
+      longint first;
+      longint second;
+      first  = lead_at(cycle, 0);
+      second = lead_at(cycle, 1);
+      return (first > second) ? first : second;
+    endfunction
+
+    function void lead_write_begin(longint value, longint cycle);
+      lead_previous     = lead;
+      lead              = value & LEAD_LIMIT_PS;
+      lead_change_begin = cycle;
+      lead_change_end   = cycle + 1000000;
+    endfunction
+
+    function void lead_write_end(longint cycle);
+      lead_change_end = cycle;
+    endfunction
+
+    function void lead_write_abandoned(longint cycle);
+      if (lead_change_end > cycle) begin
+        lead              = lead_previous;
+        lead_change_begin = -100;
+        lead_change_end   = -100;
+      end
+    endfunction
+
     // ======================================================================
     // Registers
     // ======================================================================
@@ -380,6 +455,8 @@ package replay_model_pkg;
     function bit address_listed(bit [11:0] address);
       if (address == 12'h000 || address == 12'h004 || address == 12'h008)
         return 1;
+      if (address == 12'h010)
+        return 1;
       if (address == 12'h020 || address == 12'h024)
         return 1;
       if (address >= 12'h100 && address < 12'h180)
@@ -410,6 +487,8 @@ package replay_model_pkg;
         return ID_VALUE;
       if (address == 12'h008)
         return {29'd0, irq_enable};
+      if (address == 12'h010)
+        return 32'(lead);
       if (address >= 12'h100 && address < 12'h180)
         return map_value((address - 12'h100) >> 2);
       if (address >= 12'h200 && address < 12'h240) begin
@@ -452,7 +531,7 @@ package replay_model_pkg;
 
     function void ingress_sop(frame_item frame, longint cycle);
       longint unsigned queue_time;
-      longint          lead;
+      longint          ahead;
       frame.accepted  = 1;
       frame.sop_cycle = cycle;
       frame.previous  = last_in_stream[frame.stream];
@@ -464,7 +543,8 @@ package replay_model_pkg;
         frame.dropped  = 1;
         drop_unmapped  = drop_unmapped + 1;
         drop_cycles.push_back(cycle);
-        frame.hold_end_cycle = cycle;
+        frame.hold_end_cycle  = cycle;
+        frame.hold_open_cycle = cycle;
         return;
       end
       frame.port      = map_port[frame.ifc];
@@ -473,22 +553,29 @@ package replay_model_pkg;
       // Capture time rules, checked in the cycle after the sop beat with the
       // time_now of four cycles before that check
       queue_time = time_at(cycle - 3) + offset[frame.port];
-      lead       = longint'(frame.capture - queue_time);
+      ahead      = longint'(frame.capture - queue_time);
       if (frame.flags[2]) begin
-        frame.kind           = KIND_IMMEDIATE;
-        frame.capture_left   = queue_time;
-        frame.hold_end_cycle = cycle;
-      end else if (lead < -LATE_LIMIT_PS) begin
-        frame.kind           = KIND_REWRITTEN;
-        frame.capture_left   = queue_time - LATE_LIMIT_PS;
-        frame.hold_end_cycle = cycle;
+        frame.kind            = KIND_IMMEDIATE;
+        frame.capture_left    = queue_time;
+        frame.hold_end_cycle  = cycle;
+        frame.hold_open_cycle = cycle;
+      end else if (ahead < -LATE_LIMIT_PS) begin
+        frame.kind            = KIND_REWRITTEN;
+        frame.capture_left    = queue_time - LATE_LIMIT_PS;
+        frame.hold_end_cycle  = cycle;
+        frame.hold_open_cycle = cycle;
       end else begin
         frame.kind         = KIND_TIMED;
         frame.capture_left = frame.capture;
-        if (lead > LEAD_PS)
+
+        // Held while ahead of the lead in use at the check, either value
+        // inside a write's window
+        if (ahead > lead_lowest(cycle + 1))
           held.push_back(frame);
         else
           frame.hold_end_cycle = cycle;
+        if (ahead <= lead_highest(cycle + 1))
+          frame.hold_open_cycle = cycle;
       end
       pending[frame.port].push_back(frame);
     endfunction
@@ -504,14 +591,25 @@ package replay_model_pkg;
     endfunction
 
     function void ingress_eop(frame_item frame, longint cycle);
-      int load;
+      int     load;
+      longint oldest;
       frame.eop_cycle = cycle;
       if (frame.dropped)
         return;
-      load = 0;
+      load   = 0;
+      oldest = cycle;
       for (int i = 0; i < pending[frame.port].size(); i++)
-        if (!pending[frame.port][i].started)
+        if (!pending[frame.port][i].started) begin
           load += pending[frame.port][i].lane_beats();
+          if (pending[frame.port][i].sop_cycle < oldest)
+            oldest = pending[frame.port][i].sop_cycle;
+        end
+
+      // Space is reclaimed in order, so a frame sent behind one that still
+      // waits keeps its space
+      for (int i = 0; i < recent[frame.port].size(); i++)
+        if (recent[frame.port][i].sop_cycle > oldest)
+          load += recent[frame.port][i].lane_beats();
       frame.lane_load = load;
     endfunction
 
@@ -831,6 +929,16 @@ package replay_model_pkg;
     // and its start time.
     function void predict_late(frame_item frames [$], int port, longint entry_bound [$],
                                ref bit late [$], ref longint unsigned start [$]);
+      longint releases [$];
+      longint targets [$];
+      predict_release(frames, port, entry_bound, late, start, releases, targets);
+    endfunction
+
+    // As predict_late, and also the cycle in which each frame is released
+    // and the cycle in which its scheduled start called for release
+    function void predict_release(frame_item frames [$], int port, longint entry_bound [$],
+                                  ref bit late [$], ref longint unsigned start [$],
+                                  ref longint releases [$], ref longint targets [$]);
       longint saved_left;
       longint saved_cycle;
       longint entry [$];
@@ -843,11 +951,15 @@ package replay_model_pkg;
       free_cycle[port] = 0;
       late.delete();
       start.delete();
+      releases.delete();
+      targets.delete();
       foreach (frames[i]) begin
         entry.push_back(max_cycle(frames[i].eop_cycle + WINDOW_ENTRY_CYCLES, entry_bound[i]));
         released.push_back(0);
         late.push_back(0);
         start.push_back(0);
+        releases.push_back(-1);
+        targets.push_back(-1);
       end
       left_to_release = frames.size();
       cycle = entry[0];
@@ -872,6 +984,8 @@ package replay_model_pkg;
           if (result.outcome != OUTCOME_EARLY) begin
             late[head]       = (result.outcome == OUTCOME_LATE);
             start[head]      = (result.start_release + PATH_LATENCY_PS) & MASK48;
+            releases[head]   = cycle;
+            targets[head]    = result.target_cycle;
             released[head]   = 1;
             left_to_release--;
             free_left[port]  = signed48(result.start_release - result.lane_time) + frames[head].line_ps();
diff --git a/tb/replay_tb.sv b/tb/replay_tb.sv
index 79d66a8..d6636cd 100644
--- a/tb/replay_tb.sv
+++ b/tb/replay_tb.sv
@@ -15,6 +15,7 @@ module replay_tb;
   `include "lane_fill.svh"
   `include "late_cases.svh"
   `include "sustained_runs.svh"
+  `include "lead_cases.svh"
 
   // ========================================================================
   // Clocks
@@ -484,6 +485,8 @@ module replay_tb;
           accepted_beats++;
         if (!frame.dropped && frame.port >= 0 && stream_beat[s] < FIFO_BEATS)
           lane_in_beats[frame.port]++;
+        if (stream_beat[s] == 3)
+          frame.fourth_beat_cycle = cycle - 1;
         stream_beat[s]++;
         if (trace && (stream_beat[s] == 1 || stream_beat[s] == frame.beats()))
           $display("TRACE cycle %0d: stream %0d frame %0d beat %0d taken, port %0d, capture %h, time %h",
@@ -766,13 +769,15 @@ module replay_tb;
     ahb_hsize  = 3'd2;
   endtask
 
-  // Offset steps are known only to lie inside their transfer
+  // Offset steps and lead writes are known only to lie inside their transfer
   function automatic void address_taken(bit write, bit [11:0] address, bit [31:0] data);
     int port;
     if (write && address >= 12'h200 && address < 12'h240 && address[2] && address[1:0] == 0 && core_rst_n) begin
       port = (address - 12'h200) >> 3;
       model.time_offset_begin(port, {data, model.offset_low_staged[port]}, cycle);
     end
+    if (write && address == 12'h010 && core_rst_n)
+      model.lead_write_begin(longint'(data), cycle);
   endfunction
 
   function automatic void transfer_done(bit write, bit [11:0] address, bit [31:0] data,
@@ -790,6 +795,15 @@ module replay_tb;
         model.offset_change_end[port]   = -100;
       end
     end
+    if (write && address == 12'h010) begin
+      if (result.response != RESPONSE_OKAY)
+        model.lead_write_abandoned(result.last);
+      else begin
+        if (model.lead_change_end < result.first)
+          model.lead_write_begin(longint'(data), result.first);
+        model.lead_write_end(result.last);
+      end
+    end
     if (write && result.response == RESPONSE_OKAY && !offset_high) begin
       void'(model.register_write(address, data, result.first));
       if (address == 12'h004)
@@ -1021,6 +1035,7 @@ module replay_tb;
   endtask
 
   task automatic check_configuration();
+    reg_check(12'h010);
     for (int i = 0; i < 32; i++)
       reg_check(12'h100 + 12'(4 * i));
     for (int k = 0; k < 8; k++) begin
@@ -1270,8 +1285,8 @@ module replay_tb;
       void'(make_frame(0, 4 * (i % 2), 500, 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO));
     wait_drain(3000);
 
-    // The lead covers a frame of 128 beats offered exactly LEAD_PS ahead
-    full_size = make_frame(2, 6, 4096, 3'b000, CAPTURE_AHEAD, LEAD_PS, EXPECT_ON_TIME);
+    // The lead at reset covers a frame of 128 beats offered exactly that far ahead
+    full_size = make_frame(2, 6, 4096, 3'b000, CAPTURE_AHEAD, model.lead, EXPECT_ON_TIME);
     wait_drain(600);
     if (full_size.truncated)
       fail("a 4,096-byte frame was cut");
@@ -1843,26 +1858,42 @@ module replay_tb;
     return (first_late < 0) ? frames.size() : first_late;
   endfunction
 
+  task automatic test_short_frames();
+    short_run("");
+  endtask
+
   // Frames due back to back at line rate from the cycle in which the first
   // one passes the hold. The FIFO fills first, then drains by 215 ps of
   // line a frame, and once it and the lead are used up frames leave late.
-  task automatic test_short_frames();
+  // Figure names take the prefix.
+  task automatic short_run(string prefix);
     frame_item       frames [$];
     longint unsigned capture;
     int              on_time;
+    int              late_count;
 
     map_identity();
-    capture = port_time_now(0) + LEAD_PS + 20 * PERIOD_PS;
+    lane_peak[0] = 0;
+    capture = port_time_now(0) + model.lead + 20 * PERIOD_PS;
     for (int i = 0; i < SHORT_RUN_FRAMES; i++)
       frames.push_back(make_frame(0, 0, SHORT_RUN_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
                                   capture + longint'(i) * line_time_ps(SHORT_RUN_LENGTH), EXPECT_AUTO));
     wait_drain(3 * SHORT_RUN_FRAMES + 600);
 
     on_time = check_predicted_late(frames, 0, "sustained 65-byte frames");
-    $display("FIGURE short_run_on_time_frames %0d", on_time);
+    late_count = 0;
+    foreach (frames[i])
+      if (frames[i].late)
+        late_count++;
+    note($sformatf("sustained 65-byte frames at a lead of %0d ps: %0d on time before the first late one, %0d late",
+                   model.lead, on_time, late_count));
+    $display("FIGURE %sshort_run_on_time_frames %0d", prefix, on_time);
+    $display("FIGURE %sshort_run_late_frames %0d", prefix, late_count);
     if (on_time == frames.size())
       fail($sformatf("no frame of the sustained run of %0d was late", frames.size()));
-    if (lane_peak[0] < FIFO_BEATS - 2)
+
+    // Below the reset lead the lead runs out before the FIFO fills
+    if (model.lead >= LEAD_RESET_PS && lane_peak[0] < FIFO_BEATS - 2)
       fail($sformatf("lane 0 held at most %0d beats in the sustained run", lane_peak[0]));
     check_counters();
   endtask
@@ -1876,6 +1907,11 @@ module replay_tb;
   // the same port, due before it, fill the rest of the FIFO, and those that
   // do not fit wait at ingress until the long frame has been released.
   task automatic test_merged_reclaim();
+    merged_run("");
+  endtask
+
+  // Figure names take the prefix
+  task automatic merged_run(string prefix);
     frame_item       long_frame;
     frame_item       frames [$];
     longint unsigned due;
@@ -1897,9 +1933,9 @@ module replay_tb;
     lane_peak[0]   = 0;
     lane_stalls[0] = 0;
 
-    // The long frame passes the hold 150 cycles before it is due, and the
+    // The long frame passes the hold one lead before it is due, and the
     // short frames follow its last beat
-    due = port_time_now(0) + LEAD_PS + 20 * PERIOD_PS;
+    due = port_time_now(0) + model.lead + 20 * PERIOD_PS;
     long_frame = make_frame(0, 0, MERGED_LONG_LENGTH, 3'b000, CAPTURE_ABSOLUTE, due, EXPECT_AUTO);
     while (long_frame.eop_cycle < 0)
       @(cycle_done);
@@ -1964,15 +2000,373 @@ module replay_tb;
       if (i > 0 && early_bound[i] >= 0 && frames[i].start_cycle < long_frame.start_cycle)
         fail($sformatf("merged port: frame %0d, with no room before the long frame is read, left before it", frames[i].id));
     end
-    if (lane_stalls[0] == 0)
+    if (waiting > 0 && lane_stalls[0] == 0)
       fail("stream 1 was never refused behind the long frame");
+    hold_exit_check(long_frame, "merged port");
 
     note($sformatf("merged port: %0d short frames due before the long frame, %0d of them waited for its space",
                    count, waiting));
     note($sformatf("merged port: %0d frames left a cycle or more after their capture time, up to %0d ps; LATE counted %0d",
                    displaced, worst_delay, late_count));
-    $display("FIGURE merged_displaced_frames %0d", displaced);
-    $display("FIGURE merged_late_frames %0d", late_count);
+    $display("FIGURE %smerged_displaced_frames %0d", prefix, displaced);
+    $display("FIGURE %smerged_late_frames %0d", prefix, late_count);
+    check_counters();
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Ingress lead register
+  // ------------------------------------------------------------------------
+
+  task automatic set_lead(longint value);
+    reg_write(12'h010, 32'(value));
+  endtask
+
+  function automatic longint short_lead();
+    int value;
+    value = int'(LEAD_SHORT_PS);
+    if ($value$plusargs("lead_ps=%d", value))
+      ;
+    return longint'(value);
+  endfunction
+
+  // One frame against the model's release from its arrival. Returns the
+  // cycles by which it left late, or minus the cycles it had to spare.
+  function automatic longint check_release(frame_item frame, string label);
+    frame_item       one [$];
+    longint          no_bound [$];
+    bit              late [$];
+    longint unsigned start [$];
+    longint          releases [$];
+    longint          targets [$];
+    one.push_back(frame);
+    no_bound.push_back(-1);
+    model.predict_release(one, frame.port, no_bound, late, start, releases, targets);
+    if (!frame.started) begin
+      fail($sformatf("%s: frame %0d never left", label, frame.id));
+      return 0;
+    end
+    if (frame.late != late[0])
+      fail($sformatf("%s: frame %0d left %s, the model predicts %s", label, frame.id,
+                     frame.late ? "late" : "on time", late[0] ? "late" : "on time"));
+    else if (late[0] && frame.release_cycle != releases[0])
+      fail($sformatf("%s: frame %0d was released late in cycle %0d, the model predicts cycle %0d",
+                     label, frame.id, frame.release_cycle, releases[0]));
+    else if (!late[0] && frame.start_time != start[0])
+      fail($sformatf("%s: frame %0d started at %h, the model predicts %h", label, frame.id,
+                     frame.start_time, start[0]));
+    if (late[0])
+      return releases[0] - targets[0];
+    return -(releases[0] - (frame.eop_cycle + WINDOW_ENTRY_CYCLES));
+  endfunction
+
+  function automatic string margin_text(longint margin);
+    if (margin > 0)
+      return $sformatf("late by %0d cycles", margin);
+    return $sformatf("on time with %0d cycles to spare", -margin);
+  endfunction
+
+  // The fourth beat of a held frame is taken only after its hold ends
+  function automatic void hold_exit_check(frame_item frame, string label);
+    if (frame.fourth_beat_cycle < 0 || frame.hold_open_cycle < 0 || frame.hold_end_cycle < 0)
+      fail($sformatf("%s: frame %0d never passed the hold", label, frame.id));
+    else if (frame.fourth_beat_cycle < frame.hold_open_cycle + HOLD_EXIT_FIRST ||
+             frame.fourth_beat_cycle > frame.hold_end_cycle + HOLD_EXIT_LAST)
+      fail($sformatf("%s: frame %0d took its fourth beat in cycle %0d, the model ends its hold between cycles %0d and %0d",
+                     label, frame.id, frame.fourth_beat_cycle, frame.hold_open_cycle, frame.hold_end_cycle));
+    else
+      note($sformatf("%s: frame %0d held until cycle %0d to %0d, fourth beat taken in cycle %0d",
+                     label, frame.id, frame.hold_open_cycle, frame.hold_end_cycle, frame.fourth_beat_cycle));
+  endfunction
+
+  // Reads after reset, after writes and after each reset alone, and errors
+  task automatic test_lead_registers();
+    ahb_result_t result;
+
+    // Reset value
+    reg_read(12'h010, result);
+    if (result.data != 32'(LEAD_RESET_PS))
+      fail($sformatf("LEAD reads %0d after reset, expected %0d", result.data, LEAD_RESET_PS));
+    reg_check(12'h010);
+
+    // Written values, 18 bits kept
+    for (int i = 0; i < LEAD_VALUE_COUNT; i++) begin
+      set_lead(LEAD_VALUES[i]);
+      reg_check(12'h010);
+    end
+    ahb_write_read(12'h010, 32'h0001_2345);
+
+    // Errors change nothing
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        reg_expect_error(0, 12'h010, 3'(size));
+        reg_expect_error(1, 12'h010, 3'(size));
+      end
+    for (int low = 1; low < 4; low++)
+      reg_expect_error(1, 12'h010 + 12'(low), 3'd2);
+    reg_expect_error(1, 12'h014, 3'd2);
+    reg_expect_error(1, 12'h00C, 3'd2);
+    reg_check(12'h010);
+
+    // A fabric reset alone keeps the value
+    set_lead(12345);
+    fab_reset_pulse(8);
+    repeat (8) @(negedge fab_clk);
+    reg_check(12'h010);
+
+    // A core reset alone restores the reset value
+    core_reset_pulse(16);
+    wait_core_available(40);
+    reg_read(12'h010, result);
+    if (result.data != 32'(LEAD_RESET_PS))
+      fail($sformatf("LEAD reads %0d after a core reset alone, expected %0d", result.data, LEAD_RESET_PS));
+    reg_check(12'h010);
+
+    // A write during a core reset is refused
+    set_lead(777);
+    fork
+      core_reset_pulse(16);
+      begin
+        @(negedge core_rst_n);
+        repeat (2) @(negedge fab_clk);
+        reg_raw(1, 12'h010, 32'd999, 0, result);
+        if (result.response != RESPONSE_ERROR || result.waits != 1)
+          fail($sformatf("write of LEAD during a core reset: response %0d after %0d waits, expected ERROR at once",
+                         result.response, result.waits));
+      end
+    join
+    wait_core_available(40);
+    reg_check(12'h010);
+    note($sformatf("LEAD reads %0d after the core reset", model.lead));
+  endtask
+
+  // LEAD written while a frame waits at the hold, and a frame past the
+  // hold when LEAD falls to 0
+  task automatic test_lead_hold_write();
+    frame_item raised;
+    frame_item lowered;
+    frame_item passed;
+
+    map_identity();
+
+    // Raised above the frame's lead, so it passes after the write
+    raised = make_frame(1, 1, HELD_LENGTH, 3'b000, CAPTURE_AHEAD, HELD_AHEAD_PS, EXPECT_ON_TIME);
+    while (raised.sop_cycle < 0)
+      @(cycle_done);
+    wait_cycles(4);
+    set_lead(LEAD_LIMIT_PS);
+    wait_drain(600);
+    hold_exit_check(raised, "LEAD raised while held");
+
+    // Lowered while held, so the frame waits for the new value
+    lowered = make_frame(1, 1, HELD_LENGTH, 3'b000, CAPTURE_AHEAD, HELD_AHEAD_PS + 80 * PERIOD_PS, EXPECT_ON_TIME);
+    while (lowered.sop_cycle < 0)
+      @(cycle_done);
+    wait_cycles(4);
+    set_lead(short_lead());
+    wait_drain(600);
+    hold_exit_check(lowered, "LEAD lowered while held");
+
+    // A frame past the hold keeps its time
+    passed = make_frame(1, 1, HELD_LENGTH, 3'b000, CAPTURE_AHEAD, 60 * PERIOD_PS, EXPECT_ON_TIME);
+    while (passed.eop_cycle < 0)
+      @(cycle_done);
+    set_lead(0);
+    wait_drain(400);
+
+    set_lead(LEAD_RESET_PS);
+    check_counters();
+  endtask
+
+  // Stream 0 carries a long frame for port 0 and then one for port 4,
+  // captured a few cycles apart. The first passes the hold one lead before
+  // it is due, and the stream waits behind it.
+  task automatic burst_pair(string label, output longint first_margin, output longint second_margin);
+    frame_item pair [2];
+    pair[0] = make_frame(0, 0, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
+                         port_time_now(0) + model.lead + 20 * PERIOD_PS, EXPECT_AUTO);
+    pair[1] = make_frame(0, 4, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
+                         port_time_now(4) + model.lead + 20 * PERIOD_PS + BURST_PAIR_GAP_PS, EXPECT_AUTO);
+    wait_drain(800);
+    hold_exit_check(pair[0], label);
+    first_margin  = check_release(pair[0], label);
+    second_margin = check_release(pair[1], label);
+    note($sformatf("%s at a lead of %0d ps: first frame %s, second frame %s",
+                   label, model.lead, margin_text(first_margin), margin_text(second_margin)));
+  endtask
+
+  task automatic test_lead_burst();
+    longint first_margin;
+    longint second_margin;
+
+    map_identity();
+    reg_write(12'h008, 32'h1);
+
+    // Reset lead: both on time
+    burst_pair("two-port burst", first_margin, second_margin);
+    $display("FIGURE burst_pair_spare_cycles %0d", -second_margin);
+    if (second_margin > 0)
+      fail("second frame of the pair late at the reset lead");
+
+    // Short lead: the second frame is late and counted
+    set_lead(short_lead());
+    burst_pair("two-port burst", first_margin, second_margin);
+    $display("FIGURE burst_pair_late_cycles %0d", second_margin);
+
+    set_lead(LEAD_RESET_PS);
+    check_counters();
+    reg_check(12'h004);
+  endtask
+
+  // merged_reclaim and short_frames at the short lead
+  task automatic test_lead_merged();
+    set_lead(short_lead());
+    merged_run("lead_");
+    set_lead(LEAD_RESET_PS);
+  endtask
+
+  task automatic test_lead_short();
+    set_lead(short_lead());
+    short_run("lead_");
+    set_lead(LEAD_RESET_PS);
+  endtask
+
+  // A frame of 128 beats passes the hold one lead before it is due
+  task automatic test_lead_long();
+    frame_item full_size;
+    longint    margin;
+
+    map_identity();
+    set_lead(short_lead());
+    full_size = make_frame(2, 2, 4096, 3'b000, CAPTURE_ABSOLUTE, port_time_now(2) + model.lead + 20 * PERIOD_PS,
+                           EXPECT_AUTO);
+    wait_drain(800);
+    hold_exit_check(full_size, "4,096-byte frame");
+    margin = check_release(full_size, "4,096-byte frame");
+    note($sformatf("4,096-byte frame at a lead of %0d ps: %s", model.lead, margin_text(margin)));
+    $display("FIGURE long_frame_late_cycles %0d", margin);
+
+    set_lead(LEAD_RESET_PS);
+    check_counters();
+  endtask
+
+  // With LEAD at 0 a timed frame is held until it is due, so it always
+  // leaves late, while an immediate frame passes. The first frame of each
+  // stream has more than three beats, so its hold shows at the pins.
+  task automatic test_lead_zero();
+    frame_item frames [$];
+    frame_item immediate;
+    int        late_count;
+
+    map_identity();
+    set_lead(0);
+    for (int i = 0; i < 16; i++)
+      frames.push_back(make_frame(i % 4, (i % 4) + 4 * ((i / 4) % 2), (i < 4) ? 129 + random_below(472) : 1 + random_below(600),
+                                  3'(random_below(4)) & 3'b010, CAPTURE_AHEAD, 20000 + random_below(100000), EXPECT_LATE));
+    wait_drain(1500);
+    for (int i = 0; i < 4; i++)
+      hold_exit_check(frames[i], "LEAD at 0");
+
+    // An immediate frame alone, far ahead
+    immediate = make_frame(1, 5, 200, 3'b100, CAPTURE_AHEAD, 500000, EXPECT_AUTO);
+    wait_drain(600);
+
+    late_count = 0;
+    foreach (frames[i]) begin
+      if (!frames[i].started)
+        continue;
+      if (frames[i].late)
+        late_count++;
+    end
+    if (!immediate.started || immediate.start_cycle - immediate.sop_cycle > 60)
+      fail($sformatf("the immediate frame left %0d cycles after its first beat with LEAD at 0",
+                     immediate.start_cycle - immediate.sop_cycle));
+    note($sformatf("LEAD at 0: %0d of %0d timed frames late", late_count, frames.size()));
+    $display("FIGURE lead_zero_late_frames %0d", late_count);
+
+    set_lead(LEAD_RESET_PS);
+    check_counters();
+  endtask
+
+  // merged_reclaim at the largest lead
+  task automatic test_lead_merged_largest();
+    set_lead(LEAD_LIMIT_PS);
+    merged_run("lead_largest_");
+    set_lead(LEAD_RESET_PS);
+  endtask
+
+  // Back-to-back 1,518-byte frames on one port from one stream at the short
+  // lead. Their due times move apart as fast as their beats arrive, so each
+  // is on time.
+  task automatic test_lead_back_to_back();
+    frame_item       frames [$];
+    longint unsigned capture;
+    int              on_time;
+
+    map_identity();
+    set_lead(short_lead());
+    capture = port_time_now(3) + model.lead + 20 * PERIOD_PS;
+    for (int i = 0; i < BACK_TO_BACK_FRAMES; i++)
+      frames.push_back(make_frame(3, 3, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
+                                  capture + longint'(i) * line_time_ps(BURST_PAIR_LENGTH), EXPECT_AUTO));
+    wait_drain(60 * BACK_TO_BACK_FRAMES + 400);
+    hold_exit_check(frames[0], "back-to-back 1,518-byte frames");
+    on_time = check_predicted_late(frames, 3, "back-to-back 1,518-byte frames");
+    $display("FIGURE back_to_back_on_time_frames %0d", on_time);
+    if (on_time != frames.size())
+      fail($sformatf("back-to-back 1,518-byte frames: only %0d of %0d on time at a lead of %0d ps",
+                     on_time, frames.size(), model.lead));
+
+    set_lead(LEAD_RESET_PS);
+    check_counters();
+  endtask
+
+  // Two frames of one stream due in the same cycle on two ports whose
+  // offsets differ by 1 us, so their capture times lie 830 cycles apart.
+  // The second waits behind the beats of the first.
+  task automatic test_lead_offset();
+    frame_item pair [2];
+    longint    first_margin;
+    longint    second_margin;
+
+    map_identity();
+    set_offset(1, model.offset[0] + OFFSET_PAIR_AHEAD_PS);
+    set_lead(short_lead());
+    pair[0] = make_frame(0, 0, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
+                         port_time_now(0) + model.lead + 20 * PERIOD_PS, EXPECT_AUTO);
+    pair[1] = make_frame(0, 1, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
+                         port_time_now(1) + model.lead + 20 * PERIOD_PS, EXPECT_AUTO);
+    wait_drain(800);
+    hold_exit_check(pair[0], "offset pair");
+    first_margin  = check_release(pair[0], "offset pair");
+    second_margin = check_release(pair[1], "offset pair");
+    note($sformatf("offset pair at a lead of %0d ps: first frame %s, second frame %s",
+                   model.lead, margin_text(first_margin), margin_text(second_margin)));
+    $display("FIGURE offset_pair_late_cycles %0d", second_margin);
+
+    set_lead(LEAD_RESET_PS);
+    check_counters();
+  endtask
+
+  // A frame behind one cut at 128 beats waits for the discarded tail, so it
+  // can be late at any lead
+  task automatic test_lead_cut();
+    frame_item cut;
+    frame_item behind;
+    longint    margin;
+
+    map_identity();
+    set_lead(LEAD_LIMIT_PS);
+    cut    = make_frame(2, 2, 9000, 3'b000, CAPTURE_ABSOLUTE, port_time_now(2) + model.lead + 20 * PERIOD_PS,
+                        EXPECT_AUTO);
+    behind = make_frame(2, 6, 64, 3'b000, CAPTURE_ABSOLUTE,
+                        port_time_now(6) + model.lead + 20 * PERIOD_PS + BURST_PAIR_GAP_PS, EXPECT_AUTO);
+    wait_drain(800);
+    hold_exit_check(cut, "frame behind a cut frame");
+    margin = check_release(behind, "frame behind a cut frame");
+    note($sformatf("frame behind a cut frame at a lead of %0d ps: %s", model.lead, margin_text(margin)));
+    $display("FIGURE behind_cut_late_cycles %0d", margin);
+
+    set_lead(LEAD_RESET_PS);
     check_counters();
   endtask
 
@@ -2683,6 +3077,17 @@ module replay_tb;
           "random":         test_random();
           "short_frames":   test_short_frames();
           "merged_reclaim": test_merged_reclaim();
+          "lead_registers": test_lead_registers();
+          "lead_hold_write": test_lead_hold_write();
+          "lead_burst":     test_lead_burst();
+          "lead_merged":    test_lead_merged();
+          "lead_short":     test_lead_short();
+          "lead_long":      test_lead_long();
+          "lead_zero":      test_lead_zero();
+          "lead_merged_largest": test_lead_merged_largest();
+          "lead_back_to_back": test_lead_back_to_back();
+          "lead_offset":    test_lead_offset();
+          "lead_cut":       test_lead_cut();
           default:          fail($sformatf("unknown test %s", names[i]));
         endcase
     end
diff --git a/tests/cases/lead_cases.svh b/tests/cases/lead_cases.svh
new file mode 100644
index 0000000..e247dc4
--- /dev/null
+++ b/tests/cases/lead_cases.svh
@@ -0,0 +1,28 @@
+// ==========================================================================
+// lead_cases.svh  Lead values and frames of the LEAD runs
+// ==========================================================================
+
+// Short lead of the directed runs, 70 cycles (the 48 beats of a 1,518-byte
+// frame and 22 cycles of stages). +lead_ps= replaces it.
+localparam longint LEAD_SHORT_PS = 84350;
+
+// Two-port burst on one stream, frames for ports 0 and 4 captured 10
+// cycles apart
+localparam int     BURST_PAIR_LENGTH = 1518;
+localparam longint BURST_PAIR_GAP_PS = 12050;
+
+// Frame held while LEAD is written, 20 beats offered 200 cycles ahead
+localparam int     HELD_LENGTH   = 640;
+localparam longint HELD_AHEAD_PS = 241000;
+
+// Values written to LEAD in the register case
+localparam int LEAD_VALUE_COUNT = 6;
+localparam bit [31:0] LEAD_VALUES [LEAD_VALUE_COUNT] = '{
+  32'h0000_0000, 32'h0003_FFFF, 32'hFFFF_FFFF, 32'h0002_AAAA, 32'h0001_5555, 32'hFFFC_0000
+};
+
+// Back-to-back 1,518-byte frames from one stream into one port
+localparam int BACK_TO_BACK_FRAMES = 8;
+
+// Offset of the second port of the offset pair, ahead of the first
+localparam longint OFFSET_PAIR_AHEAD_PS = 1000000;
diff --git a/tests/cases/register_cases.svh b/tests/cases/register_cases.svh
index c479a55..bb60afe 100644
--- a/tests/cases/register_cases.svh
+++ b/tests/cases/register_cases.svh
@@ -4,6 +4,6 @@
 
 localparam int UNLISTED_COUNT = 14;
 localparam bit [11:0] UNLISTED_ADDRESSES [UNLISTED_COUNT] = '{
-  12'h00C, 12'h010, 12'h01C, 12'h028, 12'h040, 12'h0FC, 12'h180,
+  12'h00C, 12'h014, 12'h01C, 12'h028, 12'h040, 12'h0FC, 12'h180,
   12'h1FC, 12'h240, 12'h2FC, 12'h380, 12'h400, 12'h800, 12'hFFC
 };
