// ==========================================================================
// replay_tb.sv  Self-checking testbench of the replay distributor
// ==========================================================================

`timescale 1ns / 1ps

module replay_tb;

  import replay_model_pkg::*;

  `include "line_rate_burst.svh"
  `include "workload_sizes.svh"
  `include "register_cases.svh"
  `include "segment_edges.svh"
  `include "lane_fill.svh"
  `include "late_cases.svh"
  `include "sustained_runs.svh"
  `include "lead_cases.svh"

  // Lags at the first release comparison on each side of the late limit of
  // one cycle, 1,205 ps (Replay Distributor Interface, section 3.4): up to
  // 1,204 ps a frame is on time, from 1,205 ps it is late
  localparam int LATE_LIMIT_COUNT = 8;
  localparam longint LATE_LIMIT_LAGS [LATE_LIMIT_COUNT] = '{
    903, 1203, 1204, 1204, 1205, 1205, 1206, 2409
  };

  // ========================================================================
  // Clocks
  // ========================================================================

  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS  = 0.37;

  real  core_period_ns;
  logic core_clk;
  logic fab_clk;

  initial begin
    core_period_ns = 1.205;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // ========================================================================
  // Ports of the design
  // ========================================================================

  logic         core_rst_n;
  logic         fab_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  logic [3:0]   ing_valid;
  wire  [3:0]   ing_ready;
  logic [255:0] ing_data [4];
  logic [3:0]   ing_sop;
  logic [3:0]   ing_eop;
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

  logic [63:0]  time_now;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          ahb_irq;

  replay_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

  // ========================================================================
  // Bench state
  // ========================================================================

  replay_model     model;
  string           test_name;
  bit              trace;
  int              seed;
  longint unsigned random_state;
  int              error_count;
  bit              finishing;
  longint          max_cycles;

  longint          cycle;
  event            cycle_done;
  bit              engine_on;

  // Time base
  longint unsigned time_value;
  bit              time_jump_pending;
  longint unsigned time_jump_target;

  // Streams
  frame_item       stream_queue [4][$];
  frame_item       stream_frame [4];
  int              stream_beat [4];
  bit              stream_pause [4];
  int              stream_gap_percent;
  bit [3:0]        edge_ready;
  bit [3:0]        edge_valid;
  bit              edge_reset;
  bit              keep_through_reset;
  int              kept_frames;
  longint          accepted_beats;
  longint          measure_from;
  longint          measure_to;
  int unsigned     next_frame_id;

  // Egress monitors
  frame_item       egress_frame [8];
  int              egress_word [8];
  bit              egress_junk [8];
  bit              egress_bad_data [8];

  // Lane occupancy, from beats taken and beats seen at the pins
  longint          lane_in_beats [8];
  longint          lane_out_beats [8];
  longint          lane_peak [8];
  int              lane_stalls [8];

  // Resets as the bench applied them
  bit              core_reset_seen;
  longint          core_assert_cycle;
  longint          core_release_cycle;
  bit              core_ready_checked;
  longint          first_ready_cycle;
  bit              core_first_reset;
  bit              fab_reset_seen;
  realtime         fab_assert_time;
  realtime         fab_release_time;

  // Register port
  bit              ahb_data_phase;
  bit              reads_running;
  realtime         ahb_settle_time;

  // Interrupt status, per bit: late, unmapped, truncated
  realtime         irq_first_event [3];
  realtime         irq_last_event [3];
  realtime         irq_clear_begin [3];
  realtime         irq_clear_end [3];
  realtime         irq_quiet_until;

  // Figures
  real             line_rate_gbps;
  bit              line_rate_measured;
  int              window_late_seen;

  typedef struct {
    bit [31:0] data;
    int        response;
    int        waits;
    longint    first;
    longint    last;
    realtime   first_time;
    realtime   last_time;
  } ahb_result_t;

  typedef enum int {CALL_READ, CALL_WRITE, CALL_CHECK, CALL_ERROR, CALL_RAW} call_kind_e;

  call_kind_e      call_kind;
  bit              call_write;
  bit [11:0]       call_address;
  bit [2:0]        call_size;
  bit [31:0]       call_data;
  bit              call_keep;
  bit              call_go;
  bit              call_busy;
  ahb_result_t     call_result;

  localparam int RESPONSE_OKAY      = 0;
  localparam int RESPONSE_ERROR     = 1;
  localparam int RESPONSE_ABANDONED = 2;

  // ========================================================================
  // Reporting
  // ========================================================================

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 60 && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  // ========================================================================
  // Time base
  // ========================================================================

  function automatic longint unsigned port_time_now(int port);
    return time_value + model.offset[port];
  endfunction

  task automatic time_jump(longint delta);
    time_jump_target  = time_value + PERIOD_PS + delta;
    time_jump_pending = 1;
    @(cycle_done);
  endtask

  // Returns in the cycle whose time_now is the target
  task automatic time_set(longint unsigned target);
    time_jump_target  = target;
    time_jump_pending = 1;
    @(cycle_done);
  endtask

  // ========================================================================
  // Frames
  // ========================================================================

  function automatic frame_item make_frame(int stream, int ifc, int length, bit [2:0] flags,
                                           capture_mode_e mode, longint unsigned capture,
                                           expect_e expectation);
    frame_item frame;
    frame              = new(next_frame_id);
    next_frame_id      = next_frame_id + 1;
    frame.stream       = stream;
    frame.ifc          = ifc[4:0];
    frame.length       = length;
    frame.flags        = flags;
    frame.capture_mode = mode;
    frame.capture      = capture;
    frame.expectation  = expectation;
    frame.present_cycle = cycle;
    stream_queue[stream].push_back(frame);
    return frame;
  endfunction

  function automatic int port_of_ifc(int ifc);
    return model.map_valid[ifc] ? int'(model.map_port[ifc]) : 0;
  endfunction

  // ========================================================================
  // Core-side engine, run at every falling core edge
  // ========================================================================

  always @(posedge core_clk)
    cycle = cycle + 1;

  // Ready, valid and the core reset as each rising edge finds them, since
  // the core reset can fall between two falling edges
  always @(posedge core_clk) begin
    edge_ready = ing_ready;
    edge_valid = ing_valid;
    edge_reset = !core_rst_n;
  end

  always @(negedge core_clk) begin
    if (engine_on) begin
      engine_time();
      engine_resets();
      engine_ingress();
      engine_egress();
      if (cycle > max_cycles && !finishing) begin
        fail($sformatf("watchdog: test still running after %0d cycles", max_cycles));
        finish_run();
      end
      -> cycle_done;
    end
  end

  task automatic engine_time();
    if (time_jump_pending) begin
      time_value        = time_jump_target;
      time_jump_pending = 0;
    end else begin
      time_value = time_value + PERIOD_PS;
    end
    time_now = time_value;
    model.tick(cycle, time_value);
  endtask

  // ------------------------------------------------------------------------
  // Reset watch
  // ------------------------------------------------------------------------

  task automatic engine_resets();
    longint age;
    longint since;

    // Assertion: frames in flight are lost
    if (!core_rst_n && core_assert_cycle < core_release_cycle) begin
      core_first_reset  = (core_release_cycle == 0);
      core_assert_cycle = cycle;
      core_reset_seen   = 1;
      model.core_reset(cycle);
      for (int s = 0; s < 4; s++) begin
        frame_item offer;
        offer = keep_through_reset ? reset_offer(s) : null;
        if (stream_frame[s] != null && stream_frame[s] != offer)
          stream_frame[s].lost = 1;
        stream_frame[s] = offer;
        stream_beat[s]  = 0;
        stream_queue[s].delete();
        if (offer == null)
          ing_valid[s] = 1'b0;
        else
          kept_frames++;
      end
      for (int k = 0; k < 8; k++) begin
        egress_frame[k]   = null;
        egress_junk[k]    = 0;
        lane_in_beats[k]  = 0;
        lane_out_beats[k] = 0;
      end
    end
    if (core_rst_n && core_assert_cycle >= core_release_cycle) begin
      core_release_cycle = cycle;
      core_ready_checked = 0;
    end

    // No rising edge from the assertion on finds ready high. The reset from
    // the start state is excepted, since it first passes the reset pipeline.
    if (edge_reset && !core_first_reset && edge_ready !== 4'd0)
      fail($sformatf("ingress ready %b at the rising edge of cycle %0d, after core_rst_n fell (valid %b)",
                     edge_ready, cycle - 1, edge_valid));

    // Ports held while the core is in reset. From the start state the reset
    // must first pass the reset pipeline, which the release bound of 8
    // cycles also limits; later assertions act at the next edge.
    if (!core_rst_n) begin
      age = cycle - core_assert_cycle;
      if (age >= (core_first_reset ? 8 : 1) && ing_ready !== 4'd0)
        fail($sformatf("ingress ready %b while the core is in reset", ing_ready));
      if (age >= 8 && egr_valid !== 8'd0)
        fail($sformatf("egress valid %b while the core is in reset", egr_valid));
    end else if (core_reset_seen && !core_ready_checked) begin
      // Release at a falling edge: ready rises at the third rising edge
      since = cycle - core_release_cycle;
      if (ing_ready === 4'hF) begin
        if (since != 2)
          fail($sformatf("ingress ready rose at rising edge %0d after the core reset ended, expected the third",
                         since + 1));
        core_ready_checked = 1;
        first_ready_cycle  = cycle;
      end else if (since == 2) begin
        fail($sformatf("ingress ready %b at the third rising edge after the core reset ended, expected 1111",
                       ing_ready));
      end else if (since < 2 && ing_ready !== 4'd0) begin
        fail($sformatf("ingress ready %b at rising edge %0d after the core reset ended, expected 0000",
                       ing_ready, since + 1));
      end else if (since >= 10) begin
        fail($sformatf("ingress ready %b ten cycles after the core reset ended", ing_ready));
        core_ready_checked = 1;
        first_ready_cycle  = -1;
      end
    end
  endtask

  // A source that goes on through a core reset offers the sop beat that it
  // holds, or the next frame's once the last beat was taken. A frame that
  // was part way in is lost.
  function automatic frame_item reset_offer(int s);
    frame_item frame;
    bit        taken;
    frame = stream_frame[s];
    taken = (ing_valid[s] === 1'b1) && edge_ready[s];
    if (frame != null && stream_beat[s] == 0 && ing_valid[s] === 1'b1 && !taken)
      return frame;
    if (frame != null && !(taken && stream_beat[s] == frame.beats() - 1))
      return null;
    if (stream_queue[s].size() == 0 || stream_pause[s] || stream_queue[s][0].present_cycle > cycle)
      return null;
    return stream_queue[s].pop_front();
  endfunction

  // ------------------------------------------------------------------------
  // Ingress streams
  // ------------------------------------------------------------------------

  task automatic engine_ingress();
    for (int s = 0; s < 4; s++) begin
      frame_item frame;

      // Beat taken at the last rising edge
      if (core_rst_n && ing_valid[s] === 1'b1 && edge_ready[s] && stream_frame[s] != null) begin
        frame = stream_frame[s];
        if (stream_beat[s] == 0)
          model.ingress_sop(frame, cycle - 1);
        if (model.ingress_beat(frame, stream_beat[s], cycle - 1))
          irq_event(2, $realtime + 3.0 * core_period_ns);
        if (stream_beat[s] == 0 && frame.dropped)
          irq_event(1, $realtime + 3.0 * core_period_ns);
        if (cycle - 1 >= measure_from && cycle - 1 < measure_to)
          accepted_beats++;
        if (!frame.dropped && frame.port >= 0 && stream_beat[s] < FIFO_BEATS)
          lane_in_beats[frame.port]++;
        if (stream_beat[s] == 3)
          frame.fourth_beat_cycle = cycle - 1;
        stream_beat[s]++;
        if (trace && (stream_beat[s] == 1 || stream_beat[s] == frame.beats()))
          $display("TRACE cycle %0d: stream %0d frame %0d beat %0d taken, port %0d, capture %h, time %h",
                   cycle - 1, s, frame.id, stream_beat[s] - 1, frame.port, frame.capture, model.time_at(cycle - 1));
        if (stream_beat[s] == frame.beats()) begin
          model.ingress_eop(frame, cycle - 1);
          stream_frame[s] = null;
        end
      end

      // Beat refused inside a frame
      frame = stream_frame[s];
      if (core_rst_n && ing_valid[s] === 1'b1 && !edge_ready[s] && frame != null && stream_beat[s] > 0)
        if (!frame.dropped && frame.port >= 0)
          lane_stalls[frame.port]++;

      // Next beat
      if (stream_frame[s] == null && stream_queue[s].size() > 0 && !stream_pause[s] && core_rst_n)
        if (stream_queue[s][0].present_cycle <= cycle) begin
          stream_frame[s] = stream_queue[s].pop_front();
          stream_beat[s]  = 0;
        end
      frame = stream_frame[s];
      if (frame != null && stream_beat[s] > 0 && stream_gap_percent > 0 && random_below(100) < stream_gap_percent) begin
        drive_idle(s);
      end else if (frame != null) begin
        drive_beat(s, frame, stream_beat[s]);
      end else begin
        drive_idle(s);
      end
    end
  endtask

  task automatic drive_beat(int s, frame_item frame, int beat);
    int beats;
    beats = frame.beats();
    if (beat == 0 && !frame.capture_fixed) begin
      if (frame.capture_mode == CAPTURE_AHEAD)
        frame.capture = port_time_now(port_of_ifc(frame.ifc)) + frame.capture;
      frame.capture_fixed = 1;
    end
    for (int w = 0; w < 4; w++)
      ing_data[s][64 * w +: 64] = frame_word(frame.id, 4 * beat + w);
    ing_valid[s] = 1'b1;
    ing_sop[s]   = (beat == 0);
    ing_eop[s]   = (beat == beats - 1);
    ing_empty[s] = (beat == beats - 1) ? 5'(32 * beats - frame.length) : 5'(random64());
    ing_flags[s] = (beat == 0) ? frame.flags : 3'(random64());
    ing_ifc[s]   = (beat == 0) ? frame.ifc : 5'(random64());
    ing_time[s]  = (beat == 0) ? frame.capture : random64();
  endtask

  task automatic drive_idle(int s);
    for (int w = 0; w < 4; w++)
      ing_data[s][64 * w +: 64] = random64();
    ing_valid[s] = 1'b0;
    ing_sop[s]   = 1'(random64());
    ing_eop[s]   = 1'(random64());
    ing_empty[s] = 5'(random64());
    ing_flags[s] = 3'(random64());
    ing_ifc[s]   = 5'(random64());
    ing_time[s]  = random64();
  endtask

  // ------------------------------------------------------------------------
  // Egress monitors
  // ------------------------------------------------------------------------

  task automatic engine_egress();
    if (!core_rst_n || !core_reset_seen)
      return;
    for (int k = 0; k < 8; k++) begin
      monitor_lane(k);
      if (lane_in_beats[k] - lane_out_beats[k] > lane_peak[k])
        lane_peak[k] = lane_in_beats[k] - lane_out_beats[k];
    end
  endtask

  task automatic monitor_lane(int k);
    bit any_bytes;
    any_bytes = 0;
    if ($isunknown({egr_valid[k], egr_sop[k], egr_eop[k], egr_empty[k], egr_error[k]})) begin
      fail($sformatf("port %0d: unknown value on the egress control outputs", k));
      return;
    end
    for (int j = 0; j < 4; j++) begin
      logic [63:0] word;
      bit          start;
      bit          finish;
      bit          error;
      bit [2:0]    empty;
      word   = egr_data[k][64 * j +: 64];
      start  = egr_sop[k][j];
      finish = egr_eop[k][j];
      error  = egr_error[k][j];
      empty  = egr_empty[k][3 * j +: 3];

      // Idle segment, or a frame start
      if (egress_frame[k] == null && !egress_junk[k]) begin
        if (!start) begin
          if (finish || error || empty != 0)
            fail($sformatf("port %0d segment %0d: eop %b error %b empty %0d outside a frame", k, j, finish, error, empty));
          continue;
        end
        begin
          int unsigned number;
          string       complaint;
          number = word[31:0];
          if (word[63:32] !== ~word[31:0] || !model.frames_by_id.exists(number)) begin
            fail($sformatf("port %0d segment %0d: frame start with unknown header %h", k, j, word));
            egress_junk[k] = 1;
          end else begin
            egress_frame[k]    = model.frames_by_id[number];
            egress_word[k]     = 0;
            egress_bad_data[k] = 0;
            complaint = model.frame_start(egress_frame[k], k, cycle, j);
            if (trace)
              $display("TRACE cycle %0d: port %0d frame %0d starts in segment %0d, start %h, late %b",
                       cycle, k, number, j, egress_frame[k].start_time, egress_frame[k].late);
            if (complaint != "")
              fail(complaint);
            if (egress_frame[k].late)
              irq_event(0, $realtime - 5.0 * core_period_ns);
          end
        end
      end else if (start) begin
        fail($sformatf("port %0d segment %0d: frame start inside frame %0d", k, j,
                       (egress_frame[k] == null) ? 0 : egress_frame[k].id));
      end

      any_bytes = 1;

      // Bytes of an unknown frame
      if (egress_junk[k]) begin
        if (finish)
          egress_junk[k] = 0;
        continue;
      end

      // Bytes of the current frame
      begin
        frame_item       frame;
        int              left;
        int              used;
        longint unsigned expected;
        longint unsigned mask;
        frame    = egress_frame[k];
        left     = frame.sent_length() - 8 * egress_word[k];
        used     = (left >= 8) ? 8 : left;
        expected = frame_word(frame.id, egress_word[k]);
        mask     = (used == 8) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << (8 * used)) - 1);
        if ((((word ^ expected) & mask) != 0 || $isunknown(word & mask)) && !egress_bad_data[k]) begin
          fail($sformatf("port %0d frame %0d word %0d: data %h, expected %h (mask %h)",
                         k, frame.id, egress_word[k], word, expected, mask));
          egress_bad_data[k] = 1;
        end
        egress_word[k]++;
        if (egress_word[k] % 4 == 0 || left <= 8)
          lane_out_beats[k]++;
        if (left <= 8) begin
          if (!finish)
            fail($sformatf("port %0d frame %0d: no eop in the segment of its last byte", k, frame.id));
          if (empty != 3'(8 - used))
            fail($sformatf("port %0d frame %0d: empty %0d, expected %0d", k, frame.id, empty, (8 - used) % 8));
          if (error != frame.sent_error())
            fail($sformatf("port %0d frame %0d: error %b, expected %b", k, frame.id, error, frame.sent_error()));
          frame.done      = 1;
          egress_frame[k] = null;
        end else if (finish) begin
          fail($sformatf("port %0d frame %0d: eop after %0d of %0d bytes", k, frame.id,
                         8 * egress_word[k], frame.sent_length()));
          egress_frame[k] = null;
        end else if (error || empty != 0) begin
          fail($sformatf("port %0d frame %0d: error %b empty %0d before the last segment", k, frame.id, error, empty));
        end
      end
    end
    if (egr_valid[k] != any_bytes)
      fail($sformatf("port %0d: valid %b but segments with frame bytes %b", k, egr_valid[k], any_bytes));
  endtask

  // ========================================================================
  // Interrupt status
  // ========================================================================

  function automatic realtime irq_window();
    return 9.0 * FAB_PERIOD_NS;
  endfunction

  function automatic void irq_event(int index, realtime moment);
    irq_last_event[index] = moment;
    if (irq_first_event[index] < 0.0 && moment >= irq_clear_end[index])
      irq_first_event[index] = moment;
  endfunction

  function automatic void irq_clear(int index, realtime begin_time, realtime end_time);
    irq_clear_begin[index] = begin_time;
    irq_clear_end[index]   = end_time;
    irq_first_event[index] = -1.0;
    if (irq_last_event[index] >= end_time)
      irq_first_event[index] = irq_last_event[index];
  endfunction

  function automatic bit irq_must_set(int index, realtime moment);
    return irq_first_event[index] >= 0.0 && irq_first_event[index] + irq_window() <= moment;
  endfunction

  function automatic bit irq_must_clear(int index, realtime moment);
    return moment > irq_clear_end[index] && irq_last_event[index] < irq_clear_begin[index] - irq_window();
  endfunction

  function automatic void irq_status_check(bit [31:0] value, realtime first, realtime last);
    if (value[31:3] != 0)
      fail($sformatf("IRQ_STATUS reads %h with bits above 2 set", value));
    for (int b = 0; b < 3; b++) begin
      if (irq_must_set(b, first) && !value[b])
        fail($sformatf("IRQ_STATUS bit %0d clear, event at %0.1f ns", b, irq_first_event[b]));
      if (irq_must_clear(b, last) && value[b])
        fail($sformatf("IRQ_STATUS bit %0d set with no event since its clear", b));
    end
  endfunction

  // ahb_irq follows IRQ_STATUS & IRQ_ENABLE one fabric cycle late
  always @(negedge fab_clk) begin
    #(FAB_PERIOD_NS / 4.0);
    if (engine_on && fab_reset_seen && fab_rst_n && $realtime > irq_quiet_until) begin
      realtime moment;
      bit      must_high;
      bit      must_low;
      moment    = $realtime - FAB_PERIOD_NS;
      must_high = 0;
      must_low  = 1;
      for (int b = 0; b < 3; b++) begin
        if (model.irq_enable[b] && irq_must_set(b, moment))
          must_high = 1;
        if (model.irq_enable[b] && !irq_must_clear(b, moment))
          must_low = 0;
      end
      if ($isunknown(ahb_irq))
        fail("ahb_irq unknown");
      else if (must_high && !ahb_irq)
        fail("ahb_irq low while an enabled status bit is set");
      else if (must_low && ahb_irq)
        fail($sformatf("ahb_irq high with IRQ_ENABLE %b and no event", model.irq_enable));
    end
  end

  // ========================================================================
  // Register port
  // ========================================================================

  // hready follows this slave's hreadyout, as the bus would
  always @(negedge fab_clk) begin
    #(FAB_PERIOD_NS / 4.0);
    ahb_hready = ahb_hreadyout;
  end

  // Idle bus and fabric reset
  always @(negedge fab_clk) begin
    #(FAB_PERIOD_NS / 4.0);
    if (engine_on) begin
      if (!fab_rst_n) begin
        if ($realtime - fab_assert_time > FAB_PERIOD_NS && ahb_hreadyout !== 1'b0)
          fail("hreadyout not 0 while the fabric is in reset");
      end else if (fab_reset_seen && !ahb_data_phase) begin
        if ($realtime - fab_release_time > 5.0 * FAB_PERIOD_NS && $realtime > ahb_settle_time)
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("idle bus: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'(random64());
    ahb_hwrite = 1'(random64());
    ahb_hsize  = 3'd2;
  endtask

  // Offset steps and lead writes are known only to lie inside their transfer
  function automatic void address_taken(bit write, bit [11:0] address, bit [31:0] data);
    int port;
    if (write && address >= 12'h200 && address < 12'h240 && address[2] && address[1:0] == 0 && core_rst_n) begin
      port = (address - 12'h200) >> 3;
      model.time_offset_begin(port, {data, model.offset_low_staged[port]}, cycle);
    end
    if (write && address == 12'h010 && core_rst_n)
      model.lead_write_begin(longint'(data), cycle);
  endfunction

  function automatic void transfer_done(bit write, bit [11:0] address, bit [31:0] data,
                                        ahb_result_t result);
    int port;
    bit offset_high;
    offset_high = write && address >= 12'h200 && address < 12'h240 && address[2] && address[1:0] == 0;
    if (offset_high) begin
      port = (address - 12'h200) >> 3;
      if (result.response == RESPONSE_OKAY) begin
        model.time_offset_end(port, result.last);
      end else if (model.offset_change_end[port] > result.last) begin
        model.offset[port]              = model.offset_previous[port];
        model.offset_change_begin[port] = -100;
        model.offset_change_end[port]   = -100;
      end
    end
    if (write && address == 12'h010) begin
      if (result.response != RESPONSE_OKAY)
        model.lead_write_abandoned(result.last);
      else begin
        if (model.lead_change_end < result.first)
          model.lead_write_begin(longint'(data), result.first);
        model.lead_write_end(result.last);
      end
    end
    if (write && result.response == RESPONSE_OKAY && !offset_high) begin
      void'(model.register_write(address, data, result.first));
      if (address == 12'h004)
        for (int b = 0; b < 3; b++)
          if (data[b])
            irq_clear(b, result.last_time, result.last_time + FAB_PERIOD_NS);
      if (address == 12'h004 || address == 12'h008)
        irq_quiet_until = $realtime + 2.0 * FAB_PERIOD_NS;
    end
  endfunction

  // One transfer: address phase, then data phase with its responses.
  // Abandoned when the fabric reset is asserted, unless keep_in_reset.
  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                              input bit [31:0] wdata, input bit keep_in_reset, output ahb_result_t result);
    bit error_first;
    result.data     = 0;
    result.response = RESPONSE_ABANDONED;
    result.waits    = 0;
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hwdata = random64();

    // Address phase
    forever begin
      #(FAB_PERIOD_NS / 4.0);
      if (!fab_rst_n && !keep_in_reset) begin
        ahb_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      @(negedge fab_clk);
    end
    result.first      = cycle;
    result.first_time = $realtime;
    address_taken(write, address, wdata);

    // Data phase
    @(negedge fab_clk);
    ahb_idle();
    ahb_hwdata     = write ? wdata : 32'(random64());
    ahb_data_phase = 1;
    error_first    = 0;
    forever begin
      #(FAB_PERIOD_NS / 4.0);
      if (!fab_rst_n) begin
        ahb_data_phase = 0;
        result.last    = cycle;
        transfer_done(write, address, wdata, result);
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        result.response = (ahb_hresp === 1'b1) ? RESPONSE_ERROR : RESPONSE_OKAY;
        result.data     = ahb_hrdata;
        if (ahb_hresp === 1'b1 && !error_first)
          fail($sformatf("ERROR response at %h without its first cycle", address));
        if (ahb_hresp !== 1'b1 && error_first)
          fail($sformatf("ERROR first cycle at %h ended with OKAY", address));
        if (ahb_hresp === 1'b0 && !write && $isunknown(ahb_hrdata))
          fail($sformatf("read of %h returned unknown bits", address));
        break;
      end
      if (ahb_hresp === 1'b1) begin
        if (error_first)
          fail($sformatf("ERROR first cycle at %h lasted more than one cycle", address));
        error_first = 1;
      end else if (error_first) begin
        fail($sformatf("ERROR first cycle at %h followed by a wait state", address));
      end
      result.waits++;
      if (result.waits > 400) begin
        fail($sformatf("transfer at %h never completed", address));
        break;
      end
      @(negedge fab_clk);
    end
    ahb_data_phase   = 0;
    ahb_settle_time  = $realtime + FAB_PERIOD_NS;
    result.last      = cycle;
    result.last_time = $realtime;
    transfer_done(write, address, wdata, result);
  endtask

  // ------------------------------------------------------------------------
  // Register helpers
  // ------------------------------------------------------------------------

  // Every access goes through one server process, so the transfer and its
  // checks are built once rather than at each call.
  task automatic ahb_call(call_kind_e kind, bit write, bit [11:0] address, bit [2:0] size,
                          bit [31:0] data, bit keep, output ahb_result_t result);
    while (call_busy)
      @(negedge fab_clk);
    call_busy    = 1;
    call_kind    = kind;
    call_write   = write;
    call_address = address;
    call_size    = size;
    call_data    = data;
    call_keep    = keep;
    call_go      = 1;
    while (call_go)
      @(negedge fab_clk);
    result    = call_result;
    call_busy = 0;
  endtask

  initial begin
    call_go   = 0;
    call_busy = 0;
    forever begin
      @(negedge fab_clk);
      if (call_go) begin
        serve_call();
        call_go = 0;
      end
    end
  end

  task automatic serve_call();
    ahb_result_t result;
    bit [31:0]   lowest;
    bit [31:0]   highest;
    int          port;
    bit [11:0]   address;
    address = call_address;
    ahb_transfer(call_write, address, call_size, call_data, call_keep, result);
    call_result = result;

    // Error expected
    if (call_kind == CALL_ERROR) begin
      if (result.response != RESPONSE_ERROR)
        fail($sformatf("%s of %h size %0d: response %0d, expected ERROR",
                       call_write ? "write" : "read", address, call_size, result.response));
      return;
    end
    if (call_kind == CALL_RAW)
      return;

    // Plain access
    if (result.response != RESPONSE_OKAY) begin
      fail($sformatf("%s of %h: response %0d", call_write ? "write" : "read", address, result.response));
      return;
    end
    if (model.fabric_register(address) && result.waits != 0)
      fail($sformatf("access to fabric register %h took %0d wait states", address, result.waits));
    if (call_kind != CALL_CHECK)
      return;

    // Checked read
    if (address == 12'h004) begin
      irq_status_check(result.data, result.first_time, result.last_time);
      return;
    end
    if (!model.volatile_register(address)) begin
      if (result.data !== model.register_value(address))
        fail($sformatf("register %h reads %h, expected %h", address, result.data, model.register_value(address)));
      return;
    end

    // Values that move with traffic are judged once the pins caught up
    repeat (8) @(cycle_done);
    port = (address - 12'h300) >> 4;
    if (address >= 12'h300 && address[3:2] == 2'd2) begin
      if (!model.mark_low_read(port, result.data, result.first, result.last))
        fail($sformatf("MARK_LO[%0d] reads %h, no marked frame has that start (last %h)",
                       port, result.data, model.last_mark_low(port)));
      return;
    end
    if (address >= 12'h300 && address[3:2] == 2'd3) begin
      if (result.data !== {16'd0, model.mark_high_snapshot[port]})
        fail($sformatf("MARK_HI[%0d] reads %h, expected %h", port, result.data, model.mark_high_snapshot[port]));
      return;
    end
    model.counter_bracket(address, result.first, result.last, lowest, highest);
    if (result.data < lowest || result.data > highest)
      fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, result.data, lowest, highest));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    ahb_result_t result;
    ahb_call(CALL_WRITE, 1, address, 3'd2, data, 0, result);
  endtask

  task automatic reg_read(bit [11:0] address, output ahb_result_t result);
    ahb_call(CALL_READ, 0, address, 3'd2, 0, 0, result);
  endtask

  task automatic reg_check(bit [11:0] address);
    ahb_result_t result;
    ahb_call(CALL_CHECK, 0, address, 3'd2, 0, 0, result);
  endtask

  task automatic reg_expect_error(bit write, bit [11:0] address, bit [2:0] size);
    ahb_result_t result;
    ahb_call(CALL_ERROR, write, address, size, 32'(random64()), 0, result);
  endtask

  task automatic reg_raw(bit write, bit [11:0] address, bit [31:0] data, bit keep, output ahb_result_t result);
    ahb_call(CALL_RAW, write, address, 3'd2, data, keep, result);
  endtask

  task automatic set_map(int ifc, int port, bit valid);
    reg_write(12'h100 + 12'(4 * ifc), {28'd0, valid, 3'(port)});
  endtask

  task automatic set_offset(int port, longint unsigned value);
    reg_write(12'h200 + 12'(8 * port), value[31:0]);
    reg_write(12'h204 + 12'(8 * port), value[63:32]);
  endtask

  task automatic map_identity();
    for (int k = 0; k < 8; k++)
      set_map(k, k, 1);
  endtask

  task automatic check_counters();
    reg_check(12'h020);
    reg_check(12'h024);
    for (int k = 0; k < 8; k++) begin
      reg_check(12'h300 + 12'(16 * k));
      reg_check(12'h304 + 12'(16 * k));
    end
  endtask

  task automatic check_configuration();
    reg_check(12'h010);
    for (int i = 0; i < 32; i++)
      reg_check(12'h100 + 12'(4 * i));
    for (int k = 0; k < 8; k++) begin
      reg_check(12'h200 + 12'(8 * k));
      reg_check(12'h204 + 12'(8 * k));
    end
  endtask

  // ========================================================================
  // Waiting
  // ========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // Waits until every queued frame has left the pins or been dropped
  task automatic wait_drain(int limit);
    int    waited;
    int    left;
    string names;
    waited = 0;
    forever begin
      bit busy;
      busy = 0;
      for (int s = 0; s < 4; s++)
        if (stream_queue[s].size() > 0 || stream_frame[s] != null)
          busy = 1;
      for (int k = 0; k < 8; k++)
        if (egress_frame[k] != null)
          busy = 1;
      left = model.unsent_frames(names);
      if (!busy && left == 0)
        break;
      if (waited >= limit) begin
        fail($sformatf("%0d frames never left:%s", left, names));
        break;
      end
      @(cycle_done);
      waited++;
    end
    wait_cycles(12);
  endtask

  task automatic wait_started(frame_item frame, int limit);
    int waited;
    waited = 0;
    while (!frame.started && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (!frame.started)
      fail($sformatf("frame %0d did not start within %0d cycles", frame.id, limit));
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

  task automatic core_reset_pulse(int length);
    @(cycle_done);
    core_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_assert();
    @(negedge fab_clk);
    fab_rst_n       = 1'b0;
    fab_assert_time = $realtime;
    model.fabric_reset();
    ahb_idle();
  endtask

  task automatic fab_reset_release();
    @(negedge fab_clk);
    fab_rst_n        = 1'b1;
    fab_release_time = $realtime;
    fab_reset_seen   = 1;
    for (int b = 0; b < 3; b++)
      irq_clear(b, fab_assert_time, fab_release_time + 5.0 * FAB_PERIOD_NS);
    irq_quiet_until = fab_release_time + 6.0 * FAB_PERIOD_NS;
    fork
      fab_exit_check();
    join_none
  endtask

  // Release at a falling edge: hreadyout is 1 after the second rising edge
  task automatic fab_exit_check();
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge fab_clk);
      #(FAB_PERIOD_NS / 4.0);
      if (!fab_rst_n)
        return;
      if (edge_count == 1 && ahb_hreadyout !== 1'b0)
        fail($sformatf("hreadyout %b after the first rising fab_clk edge after the fabric reset ended, expected 0",
                       ahb_hreadyout));
      if (edge_count == 2 && ahb_hreadyout !== 1'b1)
        fail($sformatf("hreadyout %b after the second rising fab_clk edge after the fabric reset ended, expected 1",
                       ahb_hreadyout));
    end
  endtask

  task automatic fab_reset_pulse(int length);
    fab_reset_assert();
    repeat (length - 1) @(negedge fab_clk);
    fab_reset_release();
  endtask

  // Both resets from the start state; the bench judges nothing before them
  task automatic power_up(int core_length, int fab_length);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    fab_assert_time = $realtime;
    engine_on  = 1;
    fork
      begin
        wait_cycles(core_length);
        core_rst_n = 1'b1;
      end
      begin
        repeat (fab_length) @(negedge fab_clk);
        fab_reset_release();
      end
    join
    wait_cycles(12);
  endtask

  // ========================================================================
  // Tests
  // ========================================================================

  // ------------------------------------------------------------------------
  // Sustained workload and figures
  // ------------------------------------------------------------------------

  task automatic test_workload();
    int        steady;
    int        side [4];
    frame_item burst_first [8];
    frame_item burst_marker [8];
    longint    burst_bytes;
    real       slowest;

    steady = 2000;
    if ($value$plusargs("steady=%d", steady))
      ;
    map_identity();
    for (int k = 0; k < 8; k++)
      set_offset(k, random64());
    reg_write(12'h008, 32'h7);

    // Steady traffic: stream i feeds ports i and i+4 in turn
    measure_from = cycle + 300;
    measure_to   = cycle + steady;
    for (int s = 0; s < 4; s++)
      side[s] = 0;
    while (cycle < measure_to) begin
      for (int s = 0; s < 4; s++)
        while (stream_queue[s].size() < 3) begin
          bit [2:0] flags;
          flags = 0;
          flags[0] = (random_below(16) == 0);
          flags[1] = (random_below(16) == 0);
          void'(make_frame(s, s + 4 * side[s], WORKLOAD_SIZES[random_below(WORKLOAD_SIZE_COUNT)],
                           flags, CAPTURE_AHEAD, 122000, EXPECT_AUTO));
          side[s] = 1 - side[s];
        end
      @(cycle_done);
    end
    $display("FIGURE ingress_beats_per_cycle %0.3f", real'(accepted_beats) / real'(measure_to - measure_from));
    wait_drain(600);

    // Back-to-back burst on every port, all frames of a port with one capture time
    for (int s = 0; s < 4; s++)
      for (int half = 0; half < 2; half++) begin
        int              port;
        longint unsigned capture;
        port    = s + 4 * half;
        capture = port_time_now(port) + 126000 + longint'(half) * 92 * PERIOD_PS;
        for (int i = 0; i < BURST_FRAMES; i++) begin
          frame_item frame;
          frame = make_frame(s, port, BURST_SIZES[i], 3'b000, CAPTURE_ABSOLUTE, capture, EXPECT_ON_TIME);
          if (i == 0)
            burst_first[port] = frame;
        end
        burst_marker[port] = make_frame(s, port, 64, 3'b000, CAPTURE_ABSOLUTE, capture, EXPECT_ON_TIME);
      end
    wait_drain(1200);

    // Line rate: line bytes of the burst over the time from its first start
    // to the start of the frame queued behind it, both checked at the pins
    burst_bytes = 0;
    for (int i = 0; i < BURST_FRAMES; i++)
      burst_bytes += line_time_ps(BURST_SIZES[i]) / 40;
    if (burst_bytes * 40 != longint'(BURST_CYCLES) * PERIOD_PS)
      fail("burst size list does not fill a whole number of cycles");
    slowest = 1.0e9;
    for (int k = 0; k < 8; k++) begin
      longint span;
      real    rate;
      if (!burst_first[k].started || !burst_marker[k].started) begin
        fail($sformatf("port %0d: burst did not complete", k));
        continue;
      end
      span = signed48(burst_marker[k].start_time - burst_first[k].start_time);
      rate = (span > 0) ? real'(burst_bytes * 8) * 1000.0 / real'(span) : 0.0;
      $display("FIGURE line_rate_gbps_lane%0d %0.2f", k, rate);
      if (rate < slowest)
        slowest = rate;
    end
    line_rate_gbps     = slowest;
    line_rate_measured = 1;

    check_counters();
    reg_check(12'h004);
  endtask

  // ------------------------------------------------------------------------
  // Frames over 128 beats in mid-traffic
  // ------------------------------------------------------------------------

  task automatic test_long_frames();
    frame_item long_one;
    frame_item long_two;
    frame_item after_one;
    frame_item after_two;
    frame_item full_size;
    map_identity();
    reg_write(12'h008, 32'h4);

    // Background traffic on the other streams
    for (int s = 1; s < 4; s++)
      for (int i = 0; i < 14; i++)
        void'(make_frame(s, s + 4 * (i % 2), 64 + random_below(900), 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO));

    // Stream 0: short frames around a 4,097 and a 9,000-byte frame
    for (int i = 0; i < 3; i++)
      void'(make_frame(0, 0, 100 + 50 * i, 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO));
    long_one  = make_frame(0, 0, 4097, 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO);
    after_one = make_frame(0, 4, 200, 3'b010, CAPTURE_AHEAD, 122000, EXPECT_AUTO);
    for (int i = 0; i < 3; i++)
      void'(make_frame(0, 4 * (i % 2), 64 + 30 * i, 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO));
    long_two  = make_frame(0, 4, 9000, 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO);
    after_two = make_frame(0, 0, 300, 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO);
    for (int i = 0; i < 3; i++)
      void'(make_frame(0, 4 * (i % 2), 500, 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO));
    wait_drain(3000);

    // The lead at reset covers a frame of 128 beats offered exactly that far ahead
    full_size = make_frame(2, 6, 4096, 3'b000, CAPTURE_AHEAD, model.lead, EXPECT_ON_TIME);
    wait_drain(600);
    if (full_size.truncated)
      fail("a 4,096-byte frame was cut");

    if (!long_one.truncated || !long_two.truncated)
      fail("long frames were not taken as truncated");
    if (!after_one.started || !after_two.started)
      fail("the stream did not go on after a long frame");
    fill_lanes();

    check_counters();
    reg_check(12'h004);
    if (model.truncated_frames != 2)
      fail($sformatf("model counted %0d truncated frames", model.truncated_frames));
  endtask

  // Each lane's buffer filled until its stream waits, in two groups of four
  // lanes with each stream on one lane
  task automatic fill_lanes();
    for (int group = 0; group < 2; group++) begin
      int lane_of [4];
      for (int s = 0; s < 4; s++) begin
        lane_of[s] = (group == 0) ? s : 4 + (s + 1) % 4;
        lane_peak[lane_of[s]]   = 0;
        lane_stalls[lane_of[s]] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        longint unsigned capture;
        capture = port_time_now(lane_of[s]) + FILL_LEAD_PS;
        for (int i = 0; i < FILL_COUNT; i++)
          void'(make_frame(s, lane_of[s], FILL_SIZES[(i + 3 * s) % FILL_COUNT], 3'(i % 2), CAPTURE_ABSOLUTE,
                           capture, EXPECT_ON_TIME));
      end
      wait_drain(1500);
      for (int s = 0; s < 4; s++) begin
        int lane;
        lane = lane_of[s];
        note($sformatf("lane %0d filled from stream %0d: %0d beats held at most, stream refused %0d times",
                       lane, s, lane_peak[lane], lane_stalls[lane]));
        if (lane_peak[lane] < FIFO_BEATS)
          fail($sformatf("lane %0d held at most %0d beats before its stream had to wait, expected %0d",
                         lane, lane_peak[lane], FIFO_BEATS));
        if (lane_stalls[lane] == 0)
          fail($sformatf("stream %0d was never refused while lane %0d was full", s, lane));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Late and immediate frames
  // ------------------------------------------------------------------------

  task automatic test_late_immediate();
    frame_item far_late;
    frame_item recent_late;
    frame_item far_ahead;
    frame_item queued [$];
    int        late_before;
    longint unsigned capture;
    longint unsigned edge_base;
    ahb_result_t result;

    map_identity();
    immediate_overtake();
    late_by_powers();
    set_offset(2, 64'h0000_0123_4567_0000);
    reg_write(12'h008, 32'h1);

    // Offset of port 2 stepped forward by 1 us in mid-traffic
    for (int i = 0; i < 30; i++)
      void'(make_frame(2, 2, (i % 3 == 0) ? 64 : 64 + random_below(180), 3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO));
    wait_cycles(50);
    stream_pause[2] = 1;
    late_before = model.late_frames[2];
    set_offset(2, model.offset[2] + 1000000);
    wait_cycles(6);
    stream_pause[2] = 0;
    wait_drain(800);
    if (model.late_frames[2] == late_before)
      fail("no frame of port 2 was late after its offset stepped forward by 1 us");

    // A frame 180 s late is sent at once and counted; so is one 5 s late
    far_late    = make_frame(1, 1, 120, 3'b010, CAPTURE_AHEAD, -64'sd180_000_000_000_000, EXPECT_LATE);
    wait_drain(400);
    recent_late = make_frame(1, 1, 90, 3'b000, CAPTURE_AHEAD, -64'sd5_000_000_000_000, EXPECT_LATE);
    wait_drain(400);
    if (far_late.kind != KIND_REWRITTEN)
      fail("the 180 s late frame was not taken as past the late limit");
    if (far_late.start_cycle - far_late.eop_cycle > 60)
      fail($sformatf("the 180 s late frame left %0d cycles after its last beat", far_late.start_cycle - far_late.eop_cycle));
    if (recent_late.start_cycle - recent_late.eop_cycle > 60)
      fail($sformatf("the 5 s late frame left %0d cycles after its last beat", recent_late.start_cycle - recent_late.eop_cycle));
    reg_check(12'h308 + 12'(16 * 1));
    reg_check(12'h30C + 12'(16 * 1));
    if (model.mark_high_snapshot[1] != far_late.start_time[47:32])
      fail("MARK_HI snapshot does not hold the late frame's start");

    // A queued burst of 64-byte frames with one capture time keeps line rate
    capture = port_time_now(5) + 126000;
    for (int i = 0; i < 36; i++)
      queued.push_back(make_frame(3, 5, 64, 3'b000, CAPTURE_ABSOLUTE, capture, EXPECT_ON_TIME));
    wait_drain(600);
    begin
      longint span;
      span = signed48(queued[35].start_time - queued[0].start_time) + line_time_ps(64);
      $display("FIGURE burst64_gbps %0.2f", real'(36 * 84 * 8) * 1000.0 / real'(span));
      if (span != 36 * line_time_ps(64))
        fail($sformatf("36 queued 64-byte frames took %0d ps of line, expected %0d", span, 36 * line_time_ps(64)));
    end

    // An immediate frame with a capture time far ahead is not held and does
    // not delay the timed frames behind it; short frames hold 64 bytes of line
    void'(make_frame(0, 0, 200, 3'b000, CAPTURE_AHEAD, 60000, EXPECT_ON_TIME));
    far_ahead = make_frame(0, 0, 300, 3'b100, CAPTURE_AHEAD, 64'd10_000_000_000_000, EXPECT_AUTO);
    void'(make_frame(0, 0, 20, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_ON_TIME));
    void'(make_frame(0, 0, 40, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_ON_TIME));
    void'(make_frame(0, 0, 64, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_ON_TIME));
    for (int i = 0; i < 6; i++)
      void'(make_frame(0, 4, 64 + 40 * i, (i % 2) ? 3'b100 : 3'b000, CAPTURE_AHEAD, 110000, EXPECT_AUTO));
    wait_drain(600);
    if (far_ahead.kind != KIND_IMMEDIATE || far_ahead.start_cycle - far_ahead.eop_cycle > 60)
      fail("the immediate frame with a far capture time was held");

    // Starts on each side of every segment boundary, from the capture time
    // alone and from the line-free time behind a 64-byte frame
    edge_base = port_time_now(7) + PATH_LATENCY_PS + 150 * PERIOD_PS;
    for (int j = 0; j < EDGE_COUNT; j++) begin
      longint unsigned edge_capture;
      longint          leading;
      edge_capture = edge_base + longint'(24 * j) * PERIOD_PS - EDGE_DISTANCES[j];
      void'(make_frame(3, 7, 64, 3'b000, CAPTURE_ABSOLUTE, edge_capture, EXPECT_ON_TIME));
      leading = (EDGE_DISTANCES[j] + line_time_ps(64)) % PERIOD_PS;
      edge_capture = edge_base + longint'(24 * j + 12) * PERIOD_PS - leading;
      void'(make_frame(3, 7, 64, 3'b000, CAPTURE_ABSOLUTE, edge_capture, EXPECT_ON_TIME));
      void'(make_frame(3, 7, 64, 3'b000, CAPTURE_ABSOLUTE, edge_capture, EXPECT_ON_TIME));
    end
    wait_drain(900);

    check_counters();
    reg_check(12'h004);
    reg_read(12'h004, result);
    if (!result.data[0])
      fail("IRQ_STATUS.late not set after late frames");
  endtask

  // An immediate frame overtakes timed frames queued in its lane. The port
  // times take a value and then its complement, so every high bit of the
  // capture time that the ingress stage gives it is seen both ways.
  task automatic immediate_overtake();
    longint unsigned pattern;
    pattern = 0;
    for (int round = 0; round < 8; round++) begin
      frame_item timed [8];
      frame_item immediate [8];
      pattern = (round % 2 == 0) ? random64() : ~pattern;
      time_set(pattern);
      wait_cycles(8);
      for (int k = 0; k < 8; k++) begin
        int              s;
        longint unsigned capture;
        s        = (k + round / 2) % 4;
        capture  = port_time_now(k) + 140000 + random_below(3000);
        timed[k] = make_frame(s, k, 64 + random_below(100), 3'b000, CAPTURE_ABSOLUTE, capture, EXPECT_ON_TIME);
        void'(make_frame(s, k, 64 + random_below(100), 3'b000, CAPTURE_ABSOLUTE, capture + 3000, EXPECT_ON_TIME));
        immediate[k] = make_frame(s, k, 64 + random_below(400), 3'b100, CAPTURE_ABSOLUTE, random64(), EXPECT_AUTO);
      end
      wait_drain(600);
      for (int k = 0; k < 8; k++) begin
        if (!immediate[k].started || !timed[k].started)
          continue;
        if (immediate[k].start_cycle >= timed[k].start_cycle)
          fail($sformatf("port %0d: immediate frame %0d started in cycle %0d, behind timed frame %0d (cycle %0d) that was queued before it and not yet due",
                         k, immediate[k].id, immediate[k].start_cycle, timed[k].id, timed[k].start_cycle));
        if (immediate[k].start_cycle - immediate[k].eop_cycle > 60)
          fail($sformatf("port %0d: immediate frame %0d left %0d cycles after its last beat",
                         k, immediate[k].id, immediate[k].start_cycle - immediate[k].eop_cycle));
      end
    end
  endtask

  // Frames late by a power of two at ingress, and frames past the late
  // limit several in a row from every stream. Each lane's frames are
  // offered further apart than their line time, so the line is free and
  // every one of them is late.
  task automatic late_by_powers();
    frame_item frames [$];
    longint    first;
    first = cycle;
    for (int e = LATE_EXPONENT_FIRST; e <= LATE_EXPONENT_LAST; e++)
      for (int k = 0; k < 8; k++) begin
        frame_item frame;
        frame = make_frame((k + e) % 4, k, 64 + random_below(33), 3'(random_below(4)), CAPTURE_AHEAD,
                           -(64'sd1 <<< e), EXPECT_LATE);
        frame.present_cycle = first + 8 * (e - LATE_EXPONENT_FIRST);
        frames.push_back(frame);
      end
    wait_drain(1000);
    first = cycle;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < FAR_LATE_COUNT; i++) begin
        frame_item frame;
        frame = make_frame(s, s + 4 * (i % 2), 64 + random_below(200), 3'b000, CAPTURE_AHEAD,
                           -(FAR_LATE_PS[i] + random_below(1 << 20)), EXPECT_LATE);
        frame.present_cycle = first + 12 * i;
        frames.push_back(frame);
      end
    wait_drain(2000);
    foreach (frames[i]) begin
      if (!frames[i].started)
        continue;
      if (!frames[i].late)
        fail($sformatf("frame %0d, late at ingress, was not sent late", frames[i].id));
      if (frames[i].start_cycle - frames[i].eop_cycle > 60)
        fail($sformatf("late frame %0d left %0d cycles after its last beat", frames[i].id,
                       frames[i].start_cycle - frames[i].eop_cycle));
    end
    check_counters();
  endtask

  // Frames in the order of their first byte at the pins
  function automatic void sort_by_start(ref frame_item frames [$]);
    for (int i = 1; i < frames.size(); i++)
      for (int j = i; j > 0; j--) begin
        frame_item swap;
        if (frames[j].start_cycle * 4 + frames[j].start_segment >= frames[j - 1].start_cycle * 4 + frames[j - 1].start_segment)
          break;
        swap          = frames[j];
        frames[j]     = frames[j - 1];
        frames[j - 1] = swap;
      end
  endfunction

  // ------------------------------------------------------------------------
  // Reorder over four streams, and one frame past the window
  // ------------------------------------------------------------------------

  task automatic test_reorder();
    frame_item rounds [$];
    frame_item deep [WINDOW_DEPTH + 1];
    string     outcome;
    longint unsigned base;
    int        late_before;

    for (int s = 0; s < 4; s++)
      set_map(8 + s, 6, 1);
    map_identity();

    // Interleaved capture times from four streams onto port 6
    base = port_time_now(6) + 126000;
    for (int g = 0; g < 6; g++) begin
      int order [4];
      for (int s = 0; s < 4; s++)
        order[s] = s;
      for (int s = 3; s > 0; s--) begin
        int pick;
        int keep;
        pick = random_below(s + 1);
        keep = order[s];
        order[s] = order[pick];
        order[pick] = keep;
      end
      for (int s = 0; s < 4; s++)
        void'(make_frame(s, 8 + s, 64 + random_below(100), 3'b000, CAPTURE_ABSOLUTE,
                         base + longint'(g) * 60000 + longint'(order[s]) * 700, EXPECT_ON_TIME));
    end
    wait_drain(1200);

    // Equal capture times: arrival order, which is round-robin over the streams
    base = port_time_now(6) + 126000;
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < 4; s++)
        rounds.push_back(make_frame(s, 8 + s, 64, 3'b000, CAPTURE_ABSOLUTE, base, EXPECT_ON_TIME));
    wait_drain(800);
    sort_by_start(rounds);
    for (int i = 1; i < rounds.size(); i++)
      if (rounds[i].stream != (rounds[i - 1].stream + 1) % 4)
        fail($sformatf("equal capture times: frame from stream %0d followed stream %0d, not round-robin",
                       rounds[i].stream, rounds[i - 1].stream));

    // One frame more than the window, in reverse release order from one stream
    late_before = model.late_frames[6];
    base = port_time_now(6) + 170000;
    for (int i = 0; i <= WINDOW_DEPTH; i++) begin
      longint unsigned capture;
      if (i < WINDOW_DEPTH - 1)
        capture = base - longint'(i) * 3600;
      else if (i == WINDOW_DEPTH - 1)
        capture = base - longint'(WINDOW_DEPTH - 2) * 3600 - 10000;
      else
        capture = base - longint'(WINDOW_DEPTH - 2) * 3600 - 10000 - 3600;
      deep[i] = make_frame(0, 8, 64, 3'b000, CAPTURE_ABSOLUTE, capture, (i < WINDOW_DEPTH) ? EXPECT_ON_TIME : EXPECT_AUTO);
    end
    wait_drain(600);
    if (!(deep[WINDOW_DEPTH - 1].start_cycle < deep[WINDOW_DEPTH].start_cycle &&
          deep[WINDOW_DEPTH].start_cycle <= deep[WINDOW_DEPTH - 2].start_cycle))
      fail($sformatf("frame %0d, earliest and behind a full window, started in cycle %0d; it must follow frame %0d (cycle %0d), whose release makes room, and precede frame %0d (cycle %0d)",
                     deep[WINDOW_DEPTH].id, deep[WINDOW_DEPTH].start_cycle,
                     deep[WINDOW_DEPTH - 1].id, deep[WINDOW_DEPTH - 1].start_cycle,
                     deep[WINDOW_DEPTH - 2].id, deep[WINDOW_DEPTH - 2].start_cycle));
    window_late_seen = model.late_frames[6] - late_before;
    outcome = deep[WINDOW_DEPTH].late ? "late" : "on time at the line-free time";
    note($sformatf("frame past WINDOW_DEPTH left %s (late frames on port 6: %0d)", outcome, window_late_seen));
    if (window_late_seen > 1)
      fail($sformatf("%0d late frames in the window case, at most one expected", window_late_seen));

    window_lanes();
    check_counters();
  endtask

  // Every lane's window filled out of order, with four frames more waiting
  // that enter as the head leaves. The first WINDOW_DEPTH arrivals take
  // release slots 0 to 7 and 12 to 19 in shuffled order, the last four take
  // slots 8 to 11, so they sort into the middle of a full window. In the
  // later groups the first one or two arrivals are long frames in the last
  // slots, which every other frame passes, behind one-beat frames.
  task automatic window_lanes();
    localparam int COUNT = WINDOW_DEPTH + 4;
    for (int group = 0; group < 6; group++) begin
      frame_item lane_frames [4][$];
      for (int s = 0; s < 4; s++) begin
        int              lane;
        int              slots [COUNT];
        int              lengths [COUNT];
        longint          offset_of_slot [COUNT];
        longint unsigned base;
        case (group)
          0:       lane = (s + 1) % 4;
          1:       lane = 4 + (s + 2) % 4;
          2:       lane = (s + 2) % 4;
          3:       lane = 4 + (s + 3) % 4;
          4:       lane = (s + 3) % 4;
          default: lane = 4 + (s + 1) % 4;
        endcase

        // Release slots
        for (int i = 0; i < COUNT; i++)
          slots[i] = (i < 8) ? i : (i < 16) ? i + 4 : i - 8;
        for (int i = 15; i > 0; i--) begin
          int pick;
          int keep;
          pick        = random_below(i + 1);
          keep        = slots[i];
          slots[i]    = slots[pick];
          slots[pick] = keep;
        end
        for (int i = COUNT - 1; i > 16; i--) begin
          int pick;
          int keep;
          pick        = 16 + random_below(i - 15);
          keep        = slots[i];
          slots[i]    = slots[pick];
          slots[pick] = keep;
        end

        // Lengths
        for (int i = 0; i < COUNT; i++)
          lengths[i] = (group < 2) ? 64 + random_below(97) : 1 + random_below(32);
        if (group >= 2) begin
          for (int i = 0; i < 16; i++)
            if (slots[i] == 19 || slots[i] == 18) begin
              int keep;
              keep     = slots[i];
              slots[i] = slots[19 - keep];
              slots[19 - keep] = keep;
            end
          if (group < 4) begin
            lengths[0] = 2048 + random_below(544);
          end else begin
            lengths[0] = 1025 + random_below(256);
            lengths[1] = 481 + random_below(512);
          end
        end

        // Release times
        offset_of_slot[0] = 0;
        for (int m = 1; m < COUNT; m++)
          offset_of_slot[m] = offset_of_slot[m - 1] + 200 + random_below(600);
        base = port_time_now(lane) + 155000 + random_below(5000);
        for (int i = 0; i < COUNT; i++)
          lane_frames[s].push_back(make_frame(s, lane, lengths[i], 3'(random_below(4)), CAPTURE_ABSOLUTE,
                                              base + offset_of_slot[slots[i]], EXPECT_ON_TIME));
      end
      wait_drain(900);
      for (int s = 0; s < 4; s++) begin
        frame_item sent [$];
        longint    last_arrival;
        last_arrival = 0;
        for (int i = 0; i < WINDOW_DEPTH; i++)
          last_arrival = max_cycle(last_arrival, lane_frames[s][i].eop_cycle);
        sent = lane_frames[s];
        sort_by_start(sent);
        if (last_arrival + 12 > sent[0].release_cycle)
          fail($sformatf("port %0d window case: the first %0d frames took until cycle %0d, too close to the first release in cycle %0d",
                         sent[0].port, WINDOW_DEPTH, last_arrival, sent[0].release_cycle));
        for (int i = 1; i < COUNT; i++)
          if (signed48(sent[i].capture - sent[i - 1].capture) < 0)
            fail($sformatf("port %0d: frame %0d left after frame %0d, whose capture time is %0d ps later",
                           sent[i].port, sent[i].id, sent[i - 1].id,
                           signed48(sent[i - 1].capture - sent[i].capture)));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // A frame entering the window as the line frees
  // ------------------------------------------------------------------------

  localparam int ENTRY_FILL_FRAMES = 11;

  // Frame Z (300 bytes) leaves on time and frees the line in release cycle
  // r0. Frame A (64 bytes), captured 2,410 ps after Z, waits in the window
  // for the line. Frame B (32 bytes), captured 9,000 ps before A, arrives
  // from another stream with its eop beat in cycle r0 - 9 + shift, so it
  // enters the window in time for release in cycle r0 + 1 + shift. At shift
  // 0 A leaves in r0 while B enters, and B follows A's line time. B can be
  // late at shift 2, by the quarter of the cycle in which A's line frees.
  // The window also holds 11 frames due later, and frame C follows B. In
  // the sweep C is captured between B and A and enters one cycle after B,
  // in the cycle that drops A from the window. At shift 0 it also enters
  // three cycles later, or one cycle later with the latest capture time.
  task automatic test_window_entry_release();
    string names [4] = '{"Z", "A", "B", "C"};

    map_identity();
    for (int port = 0; port < 8; port++)
      for (int round = 0; round < 8; round++) begin
        int              shift;
        int              c_gap;
        bit              c_last;
        frame_item       frames [$];
        longint          no_bound [$];
        bit              late [$];
        longint unsigned start [$];
        longint          releases [$];
        longint          targets [$];
        longint unsigned capture;
        longint          line_free;
        longint          entry_eop;

        shift  = (round < 6) ? round - 3 : 0;
        c_gap  = (round == 6) ? 4 : 1;
        c_last = (round == 7);
        capture = port_time_now(port) + 120 * PERIOD_PS + random_below(int'(PERIOD_PS));
        frames.push_back(make_frame(1, port, 300, 3'b000, CAPTURE_ABSOLUTE, capture, EXPECT_ON_TIME));
        frames.push_back(make_frame(1, port, 64, 3'b000, CAPTURE_ABSOLUTE, capture + 2410, EXPECT_ON_TIME));
        line_free = model.due_cycle(port, (capture - PATH_LATENCY_PS + line_time_ps(300)) & MASK48);
        entry_eop = line_free - WINDOW_ENTRY_CYCLES + 1 + shift;
        frames.push_back(make_frame(2, port, 32, 3'b000, CAPTURE_ABSOLUTE, capture + 2410 - 9000, EXPECT_AUTO));
        frames.push_back(make_frame(2, port, 32, 3'b000, CAPTURE_ABSOLUTE,
                                    c_last ? capture + 60 * PERIOD_PS : capture + 2410 - 4000, EXPECT_AUTO));
        frames[2].present_cycle = entry_eop;
        frames[3].present_cycle = entry_eop + c_gap;
        for (int i = 0; i < ENTRY_FILL_FRAMES; i++)
          frames.push_back(make_frame(3, port, 64, 3'(random_below(4)), CAPTURE_ABSOLUTE,
                                      capture + 25 * PERIOD_PS + longint'(i) * line_time_ps(64), EXPECT_AUTO));
        wait_drain(400);

        if (frames[2].eop_cycle != entry_eop || frames[3].eop_cycle != entry_eop + c_gap) begin
          fail($sformatf("window entry case: frames B and C taken in cycles %0d and %0d, not %0d and %0d",
                         frames[2].eop_cycle, frames[3].eop_cycle, entry_eop, entry_eop + c_gap));
          continue;
        end
        foreach (frames[i])
          no_bound.push_back(-1);
        model.predict_release(frames, port, no_bound, late, start, releases, targets);
        foreach (frames[i]) begin
          if (!frames[i].started)
            continue;
          if (frames[i].release_cycle != releases[i] || frames[i].start_time != start[i] || frames[i].late != late[i])
            fail($sformatf("window entry case on port %0d, B's eop %0d cycles after r0 - 9: frame %s (%0d) released in cycle %0d at %h (late %b), the model predicts cycle %0d at %h (late %b); the line frees in cycle %0d",
                           port, shift, (i < 4) ? names[i] : "behind", frames[i].id,
                           frames[i].release_cycle, frames[i].start_time, frames[i].late,
                           releases[i], start[i], late[i], line_free));
        end
        if (shift == 0 && frames[1].release_cycle != line_free)
          fail($sformatf("window entry case on port %0d: frame A released in cycle %0d, not in cycle %0d in which the line freed as B entered",
                         port, frames[1].release_cycle, line_free));
      end
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // 48-bit wrap, a held far frame, a long idle and an offset moved back
  // ------------------------------------------------------------------------

  task automatic test_wrap();
    longint unsigned boundary;
    longint unsigned wrap_point [4];
    frame_item       far_frame;
    frame_item       behind;

    map_identity();
    set_offset(0, 0);
    set_offset(1, -64'sd300000);
    set_offset(2, 64'd400000);
    set_offset(3, (64'd5 << 48) + 123456);

    // time_now 1 us before a 2^48 ps boundary
    boundary = 64'd3 << 48;
    time_jump(longint'(boundary - 1000000 - time_value));
    for (int k = 0; k < 4; k++)
      wrap_point[k] = ((port_time_now(k) + 1500000) >> 48) << 48;

    // Frames due on both sides of each port's wrap
    for (int k = 0; k < 4; k++)
      for (int j = -5; j < 5; j++)
        void'(make_frame(k, k, 64 + random_below(400), 3'b000, CAPTURE_ABSOLUTE,
                         wrap_point[k] + longint'(j) * 110000 + 20000 * k, EXPECT_ON_TIME));
    wait_drain(1800);

    // A frame 100 s ahead is held, and so is the stream behind it
    far_frame = make_frame(0, 4, 128, 3'b000, CAPTURE_AHEAD, 64'd100_000_000_000_000, EXPECT_HELD);
    behind    = make_frame(0, 0, 64, 3'b000, CAPTURE_AHEAD, 60000, EXPECT_HELD);
    wait_cycles(300);
    if (far_frame.started || behind.started)
      fail("a frame 100 s ahead, or the frame behind it, was sent");
    far_frame.expectation = EXPECT_ON_TIME;
    behind.expectation    = EXPECT_AUTO;
    time_jump(longint'(far_frame.capture - port_time_now(4)) - 220 * PERIOD_PS);
    wait_drain(600);

    // Port 2 idle for 150 s, then on time
    time_jump(64'sd150_000_000_000_000);
    wait_cycles(20);
    void'(make_frame(2, 2, 256, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_ON_TIME));
    void'(make_frame(2, 2, 64, 3'b000, CAPTURE_AHEAD, 104000, EXPECT_ON_TIME));
    wait_drain(400);

    // Port 3 replays with its offset moved back 60 s
    for (int i = 0; i < 4; i++)
      void'(make_frame(3, 3, 300, 3'b000, CAPTURE_AHEAD, 110000 + 2000 * i, EXPECT_ON_TIME));
    wait_drain(400);
    set_offset(3, model.offset[3] - 64'd60_000_000_000_000);
    wait_cycles(10);
    for (int i = 0; i < 4; i++)
      void'(make_frame(3, 3, 300, 3'b000, CAPTURE_AHEAD, 100000 + 2000 * i, EXPECT_ON_TIME));
    wait_drain(400);

    late_by_steps();
    check_counters();
  endtask

  // A frame waits in every window, not yet due, when time_now steps so that
  // it is late by 2^e ps plus less than a cycle at its first comparison. It
  // must be released in that cycle and sent late. Before these, two steps
  // leave each frame 903 to 2,409 ps behind its scheduled start, on each
  // side of the late limit of 1,205 ps: released in that cycle, a frame up to
  // 1,204 ps behind leaves on time in segment 0, and one 1,205 ps or more
  // behind leaves late in segment 3.
  task automatic late_by_steps();
    localparam longint AHEAD_PS = 100000;
    for (int round = 0; round < 2; round++) begin
      frame_item       frames [8];
      longint          lag [8];
      longint unsigned start_value;
      longint          step_cycle;
      start_value = time_value;
      for (int k = 0; k < 8; k++) begin
        lag[k]    = LATE_LIMIT_LAGS[(k + 4 * round) % LATE_LIMIT_COUNT];
        frames[k] = make_frame(k % 4, k, 64 + random_below(128), 3'(random_below(4)), CAPTURE_ABSOLUTE,
                               port_time_now(k) + AHEAD_PS - lag[k],
                               (lag[k] < PERIOD_PS) ? EXPECT_ON_TIME : EXPECT_LATE);
      end
      wait_cycles(45);
      time_set(start_value + AHEAD_PS - PATH_LATENCY_PS);
      step_cycle = cycle;
      wait_cycles(24);
      for (int k = 0; k < 8; k++) begin
        bit late_expected;
        late_expected = (lag[k] >= PERIOD_PS);
        if (!frames[k].started)
          fail($sformatf("port %0d: frame %0d, %0d ps behind its start after the time step, was not sent",
                         k, frames[k].id, lag[k]));
        else if (frames[k].release_cycle != step_cycle + 4 || frames[k].late != late_expected ||
                 frames[k].start_segment != (late_expected ? 3 : 0))
          fail($sformatf("port %0d: frame %0d, %0d ps behind its start, released in cycle %0d in segment %0d (late %b), expected cycle %0d in segment %0d (late %b)",
                         k, frames[k].id, lag[k], frames[k].release_cycle, frames[k].start_segment, frames[k].late,
                         step_cycle + 4, late_expected ? 3 : 0, late_expected));
      end
    end
    wait_drain(200);
    for (int e = LATE_EXPONENT_FIRST; e <= LATE_EXPONENT_LAST; e++) begin
      frame_item       frames [8];
      longint          extra [8];
      longint unsigned start_value;
      longint          step_cycle;
      start_value = time_value;
      for (int k = 0; k < 8; k++) begin
        extra[k]  = (k == e % 8) ? 0 : random_below(int'(PERIOD_PS));
        frames[k] = make_frame(k % 4, k, 64 + random_below(128), 3'(random_below(4)), CAPTURE_ABSOLUTE,
                               port_time_now(k) + AHEAD_PS - extra[k], EXPECT_LATE);
      end
      wait_cycles(45);
      time_set(start_value + AHEAD_PS - PATH_LATENCY_PS + (64'd1 << e));
      step_cycle = cycle;
      wait_cycles(24);
      for (int k = 0; k < 8; k++) begin
        if (!frames[k].started)
          fail($sformatf("port %0d: frame %0d, late by 2^%0d + %0d ps after the time step, was not sent",
                         k, frames[k].id, e, extra[k]));
        else if (frames[k].release_cycle != step_cycle + 4 || !frames[k].late)
          fail($sformatf("port %0d: frame %0d, late by 2^%0d + %0d ps, released in cycle %0d (late %b), expected cycle %0d",
                         k, frames[k].id, e, extra[k], frames[k].release_cycle, frames[k].late, step_cycle + 4));
      end
    end
    wait_drain(200);
  endtask

  // ------------------------------------------------------------------------
  // A sparse early frame and a steady stream into one lane
  // ------------------------------------------------------------------------

  task automatic test_sparse_early();
    frame_item       early;
    frame_item       steady [5];
    longint unsigned start;

    set_map(12, 1, 1);
    set_map(13, 1, 1);
    start = port_time_now(1);
    early = make_frame(0, 12, 512, 3'b000, CAPTURE_ABSOLUTE, start + 64'd1_000_000_000, EXPECT_HELD);
    for (int i = 0; i < 5; i++)
      steady[i] = make_frame(1, 13, 256, 3'b010, CAPTURE_ABSOLUTE, start + 200000 + longint'(i) * 1000000, EXPECT_ON_TIME);

    // Skip the idle time between the frames due every 1 us
    for (int i = 0; i < 5; i++) begin
      longint lead;
      lead = signed48(steady[i].capture - port_time_now(1));
      if (lead > 260 * PERIOD_PS)
        time_jump(lead - 240 * PERIOD_PS);
      wait_started(steady[i], 400);
      reg_check(12'h308 + 12'(16 * 1));
    end
    if (early.started)
      fail("the frame due 1 ms ahead left early");

    // The early frame leaves at its own time
    early.expectation = EXPECT_ON_TIME;
    time_jump(signed48(early.capture - port_time_now(1)) - 240 * PERIOD_PS);
    wait_drain(500);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Sustained short frames from one stream
  // ------------------------------------------------------------------------

  // Compares the late frames of one port with the model's prediction from
  // their arrival, and returns how many left on time before the first late one
  function automatic int check_predicted_late(frame_item frames [$], int port, string label);
    longint          no_bound [$];
    bit              predicted [$];
    longint unsigned start [$];
    int              first_late;
    int              late_count;
    int              predicted_count;
    foreach (frames[i])
      no_bound.push_back(-1);
    model.predict_late(frames, port, no_bound, predicted, start);
    first_late      = -1;
    late_count      = 0;
    predicted_count = 0;
    foreach (frames[i]) begin
      if (predicted[i])
        predicted_count++;
      if (!frames[i].started) begin
        fail($sformatf("%s: frame %0d never left", label, frames[i].id));
        continue;
      end
      if (frames[i].late) begin
        late_count++;
        if (first_late < 0)
          first_late = i;
      end
      if (frames[i].late != predicted[i])
        fail($sformatf("%s: frame %0d (number %0d of the run, last beat taken in cycle %0d) left %s in cycle %0d, the model predicts %s",
                       label, frames[i].id, i, frames[i].eop_cycle, frames[i].late ? "late" : "on time",
                       frames[i].start_cycle, predicted[i] ? "late" : "on time"));
    end
    note($sformatf("%s: %0d of %0d frames late, %0d predicted", label, late_count, frames.size(), predicted_count));
    return (first_late < 0) ? frames.size() : first_late;
  endfunction

  task automatic test_short_frames();
    short_run("");
  endtask

  // Frames due back to back at line rate from the cycle in which the first
  // one passes the hold. The FIFO fills first, then drains by 215 ps of
  // line a frame, and once it and the lead are used up frames leave late.
  // Figure names take the prefix.
  task automatic short_run(string prefix);
    frame_item       frames [$];
    longint unsigned capture;
    int              on_time;
    int              late_count;

    map_identity();
    lane_peak[0] = 0;
    capture = port_time_now(0) + model.lead + 20 * PERIOD_PS;
    for (int i = 0; i < SHORT_RUN_FRAMES; i++)
      frames.push_back(make_frame(0, 0, SHORT_RUN_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
                                  capture + longint'(i) * line_time_ps(SHORT_RUN_LENGTH), EXPECT_AUTO));
    wait_drain(3 * SHORT_RUN_FRAMES + 600);

    on_time = check_predicted_late(frames, 0, "sustained 65-byte frames");
    late_count = 0;
    foreach (frames[i])
      if (frames[i].late)
        late_count++;
    note($sformatf("sustained 65-byte frames at a lead of %0d ps: %0d on time before the first late one, %0d late",
                   model.lead, on_time, late_count));
    $display("FIGURE %sshort_run_on_time_frames %0d", prefix, on_time);
    $display("FIGURE %sshort_run_late_frames %0d", prefix, late_count);
    if (on_time == frames.size())
      fail($sformatf("no frame of the sustained run of %0d was late", frames.size()));

    // Below the reset lead the lead runs out before the FIFO fills
    if (model.lead >= LEAD_RESET_PS && lane_peak[0] < FIFO_BEATS - 2)
      fail($sformatf("lane 0 held at most %0d beats in the sustained run", lane_peak[0]));
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // In-order reclaim on a merged port
  // ------------------------------------------------------------------------

  // A long frame of stream 0 is written first and keeps the space of every
  // beat written after it until it is read. Short frames of stream 1 into
  // the same port, due before it, fill the rest of the FIFO, and those that
  // do not fit wait at ingress until the long frame has been released.
  task automatic test_merged_reclaim();
    merged_run("");
  endtask

  // Figure names take the prefix
  task automatic merged_run(string prefix);
    frame_item       long_frame;
    frame_item       frames [$];
    longint unsigned due;
    longint          early_bound [$];
    longint          late_bound [$];
    bit              predicted [$];
    bit              predicted_again [$];
    longint unsigned start [$];
    longint unsigned start_again [$];
    int              count;
    int              room;
    int              waiting;
    int              displaced;
    int              late_count;
    longint          worst_delay;

    map_identity();
    set_map(9, 0, 1);
    lane_peak[0]   = 0;
    lane_stalls[0] = 0;

    // The long frame passes the hold one lead before it is due, and the
    // short frames follow its last beat
    due = port_time_now(0) + model.lead + 20 * PERIOD_PS;
    long_frame = make_frame(0, 0, MERGED_LONG_LENGTH, 3'b000, CAPTURE_ABSOLUTE, due, EXPECT_AUTO);
    while (long_frame.eop_cycle < 0)
      @(cycle_done);
    count = int'(signed48(due - port_time_now(0) - MERGED_FIRST_LEAD_PS) / MERGED_SPACING_PS);
    for (int i = 0; i < count; i++)
      frames.push_back(make_frame(1, 9, MERGED_SHORT_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
                                  due - longint'(count - i) * MERGED_SPACING_PS, EXPECT_AUTO));
    wait_drain(1500);

    // Short frames past the room that the long frame leaves wait for its
    // release. Their entry lies between the cycle after that release and a
    // bound that allows the reads, the credits and the path to the window.
    room    = FIFO_BEATS - long_frame.lane_beats();
    waiting = 0;
    early_bound.push_back(-1);
    late_bound.push_back(-1);
    foreach (frames[i]) begin
      room -= frames[i].lane_beats();
      if (room < 0) begin
        early_bound.push_back(long_frame.release_cycle + 1);
        late_bound.push_back(long_frame.release_cycle + ARRIVAL_MARGIN + 3 * waiting);
        waiting++;
      end else begin
        early_bound.push_back(-1);
        late_bound.push_back(-1);
      end
    end
    frames.push_front(long_frame);
    model.predict_late(frames, 0, early_bound, predicted, start);
    model.predict_late(frames, 0, late_bound, predicted_again, start_again);

    // Each frame against the prediction
    displaced   = 0;
    late_count  = 0;
    worst_delay = 0;
    foreach (frames[i]) begin
      longint delay;
      bit     expect_displaced;
      if (predicted[i] != predicted_again[i] || (!predicted[i] && start[i] != start_again[i])) begin
        fail($sformatf("merged port: frame %0d is late or not depending on when it enters the window", frames[i].id));
        continue;
      end
      if (!frames[i].started) begin
        fail($sformatf("merged port: frame %0d never left", frames[i].id));
        continue;
      end
      delay            = signed48(frames[i].start_time - frames[i].capture_left);
      expect_displaced = signed48(start[i] - frames[i].capture_left) >= PERIOD_PS;
      if (delay >= PERIOD_PS) begin
        displaced++;
        if (delay > worst_delay)
          worst_delay = delay;
      end
      if (frames[i].late)
        late_count++;
      if (frames[i].late != predicted[i])
        fail($sformatf("merged port: frame %0d left %s, the model predicts %s", frames[i].id,
                       frames[i].late ? "late" : "on time", predicted[i] ? "late" : "on time"));
      if ((delay >= PERIOD_PS) != expect_displaced)
        fail($sformatf("merged port: frame %0d started %0d ps after its capture time, the model predicts %0d ps",
                       frames[i].id, delay, signed48(start[i] - frames[i].capture_left)));
      if (i > 0 && early_bound[i] >= 0 && frames[i].start_cycle < long_frame.start_cycle)
        fail($sformatf("merged port: frame %0d, with no room before the long frame is read, left before it", frames[i].id));
    end
    if (waiting > 0 && lane_stalls[0] == 0)
      fail("stream 1 was never refused behind the long frame");
    hold_exit_check(long_frame, "merged port");

    note($sformatf("merged port: %0d short frames due before the long frame, %0d of them waited for its space",
                   count, waiting));
    note($sformatf("merged port: %0d frames left a cycle or more after their capture time, up to %0d ps; LATE counted %0d",
                   displaced, worst_delay, late_count));
    $display("FIGURE %smerged_displaced_frames %0d", prefix, displaced);
    $display("FIGURE %smerged_late_frames %0d", prefix, late_count);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Ingress lead register
  // ------------------------------------------------------------------------

  task automatic set_lead(longint value);
    reg_write(12'h010, 32'(value));
  endtask

  function automatic longint short_lead();
    int value;
    value = int'(LEAD_SHORT_PS);
    if ($value$plusargs("lead_ps=%d", value))
      ;
    return longint'(value);
  endfunction

  // One frame against the model's release from its arrival. Returns the
  // cycles by which it left late, or minus the cycles it had to spare.
  function automatic longint check_release(frame_item frame, string label);
    frame_item       one [$];
    longint          no_bound [$];
    bit              late [$];
    longint unsigned start [$];
    longint          releases [$];
    longint          targets [$];
    one.push_back(frame);
    no_bound.push_back(-1);
    model.predict_release(one, frame.port, no_bound, late, start, releases, targets);
    if (!frame.started) begin
      fail($sformatf("%s: frame %0d never left", label, frame.id));
      return 0;
    end
    if (frame.late != late[0])
      fail($sformatf("%s: frame %0d left %s, the model predicts %s", label, frame.id,
                     frame.late ? "late" : "on time", late[0] ? "late" : "on time"));
    else if (late[0] && frame.release_cycle != releases[0])
      fail($sformatf("%s: frame %0d was released late in cycle %0d, the model predicts cycle %0d",
                     label, frame.id, frame.release_cycle, releases[0]));
    else if (!late[0] && frame.start_time != start[0])
      fail($sformatf("%s: frame %0d started at %h, the model predicts %h", label, frame.id,
                     frame.start_time, start[0]));
    if (late[0])
      return releases[0] - targets[0];
    return -(releases[0] - (frame.eop_cycle + WINDOW_ENTRY_CYCLES));
  endfunction

  function automatic string margin_text(longint margin);
    if (margin > 0)
      return $sformatf("late by %0d cycles", margin);
    return $sformatf("on time with %0d cycles to spare", -margin);
  endfunction

  // The fourth beat of a held frame is taken only after its hold ends
  function automatic void hold_exit_check(frame_item frame, string label);
    if (frame.fourth_beat_cycle < 0 || frame.hold_open_cycle < 0 || frame.hold_end_cycle < 0)
      fail($sformatf("%s: frame %0d never passed the hold", label, frame.id));
    else if (frame.fourth_beat_cycle < frame.hold_open_cycle + HOLD_EXIT_FIRST ||
             frame.fourth_beat_cycle > frame.hold_end_cycle + HOLD_EXIT_LAST)
      fail($sformatf("%s: frame %0d took its fourth beat in cycle %0d, the model ends its hold between cycles %0d and %0d",
                     label, frame.id, frame.fourth_beat_cycle, frame.hold_open_cycle, frame.hold_end_cycle));
    else
      note($sformatf("%s: frame %0d held until cycle %0d to %0d, fourth beat taken in cycle %0d",
                     label, frame.id, frame.hold_open_cycle, frame.hold_end_cycle, frame.fourth_beat_cycle));
  endfunction

  // Reads after reset, after writes and after each reset alone, and errors
  task automatic test_lead_registers();
    ahb_result_t result;

    // Reset value
    reg_read(12'h010, result);
    if (result.data != 32'(LEAD_RESET_PS))
      fail($sformatf("LEAD reads %0d after reset, expected %0d", result.data, LEAD_RESET_PS));
    reg_check(12'h010);

    // Written values, 18 bits kept
    for (int i = 0; i < LEAD_VALUE_COUNT; i++) begin
      set_lead(LEAD_VALUES[i]);
      reg_check(12'h010);
    end
    ahb_write_read(12'h010, 32'h0001_2345);

    // Errors change nothing
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        reg_expect_error(0, 12'h010, 3'(size));
        reg_expect_error(1, 12'h010, 3'(size));
      end
    for (int low = 1; low < 4; low++)
      reg_expect_error(1, 12'h010 + 12'(low), 3'd2);
    reg_expect_error(1, 12'h014, 3'd2);
    reg_expect_error(1, 12'h00C, 3'd2);
    reg_check(12'h010);

    // A fabric reset alone keeps the value
    set_lead(12345);
    fab_reset_pulse(8);
    repeat (8) @(negedge fab_clk);
    reg_check(12'h010);

    // A core reset alone restores the reset value
    core_reset_pulse(16);
    wait_core_available(40);
    reg_read(12'h010, result);
    if (result.data != 32'(LEAD_RESET_PS))
      fail($sformatf("LEAD reads %0d after a core reset alone, expected %0d", result.data, LEAD_RESET_PS));
    reg_check(12'h010);

    // A write during a core reset is refused
    set_lead(777);
    fork
      core_reset_pulse(16);
      begin
        @(negedge core_rst_n);
        repeat (2) @(negedge fab_clk);
        reg_raw(1, 12'h010, 32'd999, 0, result);
        if (result.response != RESPONSE_ERROR || result.waits != 1)
          fail($sformatf("write of LEAD during a core reset: response %0d after %0d waits, expected ERROR at once",
                         result.response, result.waits));
      end
    join
    wait_core_available(40);
    reg_check(12'h010);
    note($sformatf("LEAD reads %0d after the core reset", model.lead));
  endtask

  // LEAD written while a frame waits at the hold, and a frame past the
  // hold when LEAD falls to 0
  task automatic test_lead_hold_write();
    frame_item raised;
    frame_item lowered;
    frame_item passed;

    map_identity();

    // Raised above the frame's lead, so it passes after the write
    raised = make_frame(1, 1, HELD_LENGTH, 3'b000, CAPTURE_AHEAD, HELD_AHEAD_PS, EXPECT_ON_TIME);
    while (raised.sop_cycle < 0)
      @(cycle_done);
    wait_cycles(4);
    set_lead(LEAD_LIMIT_PS);
    wait_drain(600);
    hold_exit_check(raised, "LEAD raised while held");

    // Lowered while held, so the frame waits for the new value
    lowered = make_frame(1, 1, HELD_LENGTH, 3'b000, CAPTURE_AHEAD, HELD_AHEAD_PS + 80 * PERIOD_PS, EXPECT_ON_TIME);
    while (lowered.sop_cycle < 0)
      @(cycle_done);
    wait_cycles(4);
    set_lead(short_lead());
    wait_drain(600);
    hold_exit_check(lowered, "LEAD lowered while held");

    // A frame past the hold keeps its time
    passed = make_frame(1, 1, HELD_LENGTH, 3'b000, CAPTURE_AHEAD, 60 * PERIOD_PS, EXPECT_ON_TIME);
    while (passed.eop_cycle < 0)
      @(cycle_done);
    set_lead(0);
    wait_drain(400);

    set_lead(LEAD_RESET_PS);
    check_counters();
  endtask

  // Stream 0 carries a long frame for port 0 and then one for port 4,
  // captured a few cycles apart. The first passes the hold one lead before
  // it is due, and the stream waits behind it.
  task automatic burst_pair(string label, output longint first_margin, output longint second_margin);
    frame_item pair [2];
    pair[0] = make_frame(0, 0, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
                         port_time_now(0) + model.lead + 20 * PERIOD_PS, EXPECT_AUTO);
    pair[1] = make_frame(0, 4, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
                         port_time_now(4) + model.lead + 20 * PERIOD_PS + BURST_PAIR_GAP_PS, EXPECT_AUTO);
    wait_drain(800);
    hold_exit_check(pair[0], label);
    first_margin  = check_release(pair[0], label);
    second_margin = check_release(pair[1], label);
    note($sformatf("%s at a lead of %0d ps: first frame %s, second frame %s",
                   label, model.lead, margin_text(first_margin), margin_text(second_margin)));
  endtask

  task automatic test_lead_burst();
    longint first_margin;
    longint second_margin;

    map_identity();
    reg_write(12'h008, 32'h1);

    // Reset lead: both on time
    burst_pair("two-port burst", first_margin, second_margin);
    $display("FIGURE burst_pair_spare_cycles %0d", -second_margin);
    if (second_margin > 0)
      fail("second frame of the pair late at the reset lead");

    // Short lead: the second frame is late and counted
    set_lead(short_lead());
    burst_pair("two-port burst", first_margin, second_margin);
    $display("FIGURE burst_pair_late_cycles %0d", second_margin);

    set_lead(LEAD_RESET_PS);
    check_counters();
    reg_check(12'h004);
  endtask

  // merged_reclaim and short_frames at the short lead
  task automatic test_lead_merged();
    set_lead(short_lead());
    merged_run("lead_");
    set_lead(LEAD_RESET_PS);
  endtask

  task automatic test_lead_short();
    set_lead(short_lead());
    short_run("lead_");
    set_lead(LEAD_RESET_PS);
  endtask

  // A frame of 128 beats passes the hold one lead before it is due
  task automatic test_lead_long();
    frame_item full_size;
    longint    margin;

    map_identity();
    set_lead(short_lead());
    full_size = make_frame(2, 2, 4096, 3'b000, CAPTURE_ABSOLUTE, port_time_now(2) + model.lead + 20 * PERIOD_PS,
                           EXPECT_AUTO);
    wait_drain(800);
    hold_exit_check(full_size, "4,096-byte frame");
    margin = check_release(full_size, "4,096-byte frame");
    note($sformatf("4,096-byte frame at a lead of %0d ps: %s", model.lead, margin_text(margin)));
    $display("FIGURE long_frame_late_cycles %0d", margin);

    set_lead(LEAD_RESET_PS);
    check_counters();
  endtask

  // With LEAD at 0 a timed frame is held until it is due, so it always
  // leaves late, while an immediate frame passes. The first frame of each
  // stream has more than three beats, so its hold shows at the pins.
  task automatic test_lead_zero();
    frame_item frames [$];
    frame_item immediate;
    int        late_count;

    map_identity();
    set_lead(0);
    for (int i = 0; i < 16; i++)
      frames.push_back(make_frame(i % 4, (i % 4) + 4 * ((i / 4) % 2), (i < 4) ? 129 + random_below(472) : 1 + random_below(600),
                                  3'(random_below(4)) & 3'b010, CAPTURE_AHEAD, 20000 + random_below(100000), EXPECT_LATE));
    wait_drain(1500);
    for (int i = 0; i < 4; i++)
      hold_exit_check(frames[i], "LEAD at 0");

    // An immediate frame alone, far ahead
    immediate = make_frame(1, 5, 200, 3'b100, CAPTURE_AHEAD, 500000, EXPECT_AUTO);
    wait_drain(600);

    late_count = 0;
    foreach (frames[i]) begin
      if (!frames[i].started)
        continue;
      if (frames[i].late)
        late_count++;
    end
    if (!immediate.started || immediate.start_cycle - immediate.sop_cycle > 60)
      fail($sformatf("the immediate frame left %0d cycles after its first beat with LEAD at 0",
                     immediate.start_cycle - immediate.sop_cycle));
    note($sformatf("LEAD at 0: %0d of %0d timed frames late", late_count, frames.size()));
    $display("FIGURE lead_zero_late_frames %0d", late_count);

    set_lead(LEAD_RESET_PS);
    check_counters();
  endtask

  // merged_reclaim at the largest lead
  task automatic test_lead_merged_largest();
    set_lead(LEAD_LIMIT_PS);
    merged_run("lead_largest_");
    set_lead(LEAD_RESET_PS);
  endtask

  // Back-to-back 1,518-byte frames on one port from one stream at the short
  // lead. Their due times move apart as fast as their beats arrive, so each
  // is on time.
  task automatic test_lead_back_to_back();
    frame_item       frames [$];
    longint unsigned capture;
    int              on_time;

    map_identity();
    set_lead(short_lead());
    capture = port_time_now(3) + model.lead + 20 * PERIOD_PS;
    for (int i = 0; i < BACK_TO_BACK_FRAMES; i++)
      frames.push_back(make_frame(3, 3, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
                                  capture + longint'(i) * line_time_ps(BURST_PAIR_LENGTH), EXPECT_AUTO));
    wait_drain(60 * BACK_TO_BACK_FRAMES + 400);
    hold_exit_check(frames[0], "back-to-back 1,518-byte frames");
    on_time = check_predicted_late(frames, 3, "back-to-back 1,518-byte frames");
    $display("FIGURE back_to_back_on_time_frames %0d", on_time);
    if (on_time != frames.size())
      fail($sformatf("back-to-back 1,518-byte frames: only %0d of %0d on time at a lead of %0d ps",
                     on_time, frames.size(), model.lead));

    set_lead(LEAD_RESET_PS);
    check_counters();
  endtask

  // Two frames of one stream due in the same cycle on two ports whose
  // offsets differ by 1 us, so their capture times lie 830 cycles apart.
  // The second waits behind the beats of the first.
  task automatic test_lead_offset();
    frame_item pair [2];
    longint    first_margin;
    longint    second_margin;

    map_identity();
    set_offset(1, model.offset[0] + OFFSET_PAIR_AHEAD_PS);
    set_lead(short_lead());
    pair[0] = make_frame(0, 0, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
                         port_time_now(0) + model.lead + 20 * PERIOD_PS, EXPECT_AUTO);
    pair[1] = make_frame(0, 1, BURST_PAIR_LENGTH, 3'b000, CAPTURE_ABSOLUTE,
                         port_time_now(1) + model.lead + 20 * PERIOD_PS, EXPECT_AUTO);
    wait_drain(800);
    hold_exit_check(pair[0], "offset pair");
    first_margin  = check_release(pair[0], "offset pair");
    second_margin = check_release(pair[1], "offset pair");
    note($sformatf("offset pair at a lead of %0d ps: first frame %s, second frame %s",
                   model.lead, margin_text(first_margin), margin_text(second_margin)));
    $display("FIGURE offset_pair_late_cycles %0d", second_margin);

    set_lead(LEAD_RESET_PS);
    check_counters();
  endtask

  // A frame behind one cut at 128 beats waits for the discarded tail, so it
  // can be late at any lead
  task automatic test_lead_cut();
    frame_item cut;
    frame_item behind;
    longint    margin;

    map_identity();
    set_lead(LEAD_LIMIT_PS);
    cut    = make_frame(2, 2, 9000, 3'b000, CAPTURE_ABSOLUTE, port_time_now(2) + model.lead + 20 * PERIOD_PS,
                        EXPECT_AUTO);
    behind = make_frame(2, 6, 64, 3'b000, CAPTURE_ABSOLUTE,
                        port_time_now(6) + model.lead + 20 * PERIOD_PS + BURST_PAIR_GAP_PS, EXPECT_AUTO);
    wait_drain(800);
    hold_exit_check(cut, "frame behind a cut frame");
    margin = check_release(behind, "frame behind a cut frame");
    note($sformatf("frame behind a cut frame at a lead of %0d ps: %s", model.lead, margin_text(margin)));
    $display("FIGURE behind_cut_late_cycles %0d", margin);

    set_lead(LEAD_RESET_PS);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Held frames checked in every cycle
  // ------------------------------------------------------------------------

  // D at the first check of a frame held for one cycle at LEAD 0, in ps
  localparam int     HELD_DISTANCE_COUNT = 8;
  localparam longint HELD_DISTANCES [HELD_DISTANCE_COUNT] = '{1, 2, 300, 301, 602, 903, 1204, 1205};

  // Unmapped frames behind a held frame
  localparam int HELD_RUN_COUNT = 6;
  localparam int HELD_RUNS [HELD_RUN_COUNT] = '{0, 1, 2, 50, 120, 300};

  // A held frame and the frames behind it. Each must pass at the first
  // check at which D is at or below the lead, the one behind it in the
  // cycle after that, and so on. At LEAD 0 every one of them is late when
  // it passes, so it is released as it reaches the window of its idle lane.
  function automatic void held_group_check(frame_item group [$], longint lowest, longint highest, string label);
    longint pass;
    longint entry;
    if (group[0].first_distance < lowest || group[0].first_distance > highest) begin
      fail($sformatf("%s: frame %0d had D %0d ps at its first check, outside the %0d to %0d ps of the case",
                     label, group[0].id, group[0].first_distance, lowest, highest));
      return;
    end
    pass = group[0].sop_cycle + 1 + (group[0].first_distance + PERIOD_PS - 1) / PERIOD_PS;
    foreach (group[i]) begin
      frame_item frame;
      frame = group[i];
      if (frame.hold_end_cycle != pass + i)
        fail($sformatf("%s: the model passes frame %0d in cycle %0d, the case in cycle %0d",
                       label, frame.id, frame.hold_end_cycle, pass + i));
      entry = model.window_entry(frame);
      if (!frame.started)
        fail($sformatf("%s: frame %0d never left", label, frame.id));
      else if (frame.release_cycle != entry)
        fail($sformatf("%s: frame %0d (sop in cycle %0d, D %0d ps at the first check) was released in cycle %0d, expected cycle %0d from its check in cycle %0d",
                       label, frame.id, frame.sop_cycle, frame.first_distance, frame.release_cycle, entry,
                       frame.hold_end_cycle));
    end
  endfunction

  task automatic test_held_recheck();
    map_identity();
    set_lead(0);

    // A one-beat frame held for one cycle, with up to two one-beat frames
    // behind it in the stream's buffer, each for another port
    for (int i = 0; i < HELD_DISTANCE_COUNT; i++)
      for (int behind = 0; behind < 3; behind++) begin
        frame_item group [$];
        int        port;
        port = (3 * i + behind) % 8;
        group.push_back(make_frame(0, port, 1 + random_below(32), 3'b000, CAPTURE_AHEAD,
                                   HELD_DISTANCES[i] - 3 * PERIOD_PS, EXPECT_LATE));
        for (int j = 1; j <= behind; j++)
          group.push_back(make_frame(0, (port + j) % 8, 1 + random_below(32), 3'b000, CAPTURE_AHEAD,
                                     -20 * PERIOD_PS, EXPECT_LATE));
        wait_drain(200);
        held_group_check(group, 1, PERIOD_PS, $sformatf("held one cycle with %0d behind", behind));
      end

    // A frame of one or two beats due 20 cycles after its first check, then
    // a run of unmapped frames. They are taken and dropped while it is held,
    // and do not delay its check.
    for (int i = 0; i < HELD_RUN_COUNT; i++) begin
      frame_item group [$];
      longint    due;
      due = 20 * PERIOD_PS - random_below(int'(PERIOD_PS));
      group.push_back(make_frame(0, i % 8, 1 + random_below(64), 3'b000, CAPTURE_AHEAD, due - 3 * PERIOD_PS, EXPECT_LATE));
      for (int j = 0; j < HELD_RUNS[i]; j++)
        void'(make_frame(0, 20 + j % 12, 1 + random_below(32), 3'b000, CAPTURE_AHEAD, 0, EXPECT_AUTO));
      wait_drain(600);
      held_group_check(group, due, due, $sformatf("held ahead of %0d unmapped frames", HELD_RUNS[i]));
      note($sformatf("held ahead of %0d unmapped frames: frame %0d passed the hold %0d cycles after its sop and reached the pins %0d cycles after it",
                     HELD_RUNS[i], group[0].id, group[0].hold_end_cycle - group[0].sop_cycle,
                     group[0].start_cycle - group[0].sop_cycle));
    end

    // At the reset lead the frame passes while the run goes on, and leaves
    // on time
    set_lead(LEAD_RESET_PS);
    for (int i = 0; i < 4; i++) begin
      frame_item held;
      held = make_frame(0, 4 + i, 1 + random_below(64), 3'b000, CAPTURE_AHEAD,
                        LEAD_RESET_PS + longint'(10 + 10 * i) * PERIOD_PS - 3 * PERIOD_PS, EXPECT_ON_TIME);
      for (int j = 0; j < 300; j++)
        void'(make_frame(0, 20 + j % 12, 1 + random_below(32), 3'b000, CAPTURE_AHEAD, 0, EXPECT_AUTO));
      wait_drain(900);
      if (held.hold_end_cycle - held.sop_cycle != 11 + 10 * i)
        fail($sformatf("frame %0d, %0d cycles over the lead, passed %0d cycles after its sop in the model",
                       held.id, 10 + 10 * i, held.hold_end_cycle - held.sop_cycle));
    end

    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Offset written in halves during traffic
  // ------------------------------------------------------------------------

  task automatic test_offset_halves();
    longint unsigned first_offset;
    longint unsigned second_offset;
    ahb_result_t     result;

    first_offset  = 64'h0000_0005_0000_0100;
    second_offset = first_offset - 50000;
    map_identity();
    set_offset(5, first_offset);

    // Traffic on port 5 while the low half is staged
    for (int i = 0; i < 24; i++)
      void'(make_frame(1, 5, 64 + random_below(240), 3'b000, CAPTURE_AHEAD, 122000, EXPECT_ON_TIME));
    wait_cycles(40);
    reg_write(12'h228, second_offset[31:0]);
    reg_read(12'h228, result);
    if (result.data != first_offset[31:0])
      fail($sformatf("OFFSET_LO[5] reads %h after a low write alone, expected the offset in use %h",
                     result.data, first_offset[31:0]));
    wait_cycles(40);

    // The high write steps the port time back once, with frames queued
    stream_pause[1] = 1;
    wait_cycles(20);
    reg_write(12'h22C, second_offset[63:32]);
    reg_check(12'h228);
    reg_check(12'h22C);
    stream_pause[1] = 0;
    wait_drain(1200);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Offset stepped back with frames queued
  // ------------------------------------------------------------------------

  // Cycles from the last cycle of an offset write to the first byte of a
  // frame that the step leaves far ahead: the write is performed by then,
  // the new port time reaches the release comparison three cycles after it
  // (Replay Distributor Interface, section 3.6) and the pins five after that.
  localparam int FAR_PIN_CYCLES = 8;

  function automatic longint last_eop(frame_item frames [$]);
    longint latest;
    latest = -1;
    foreach (frames[i]) begin
      if (frames[i].eop_cycle < 0)
        return -1;
      latest = max_cycle(latest, frames[i].eop_cycle);
    end
    return latest;
  endfunction

  // A frame in the window that a step back leaves 2^18 ps or more ahead of
  // the port time is sent at once, as an immediate frame, so it does not
  // keep FIFO space for the length of the step
  function automatic void far_check(frame_item frame, longint latest, string label);
    if (!frame.started)
      fail($sformatf("%s: frame %0d never left", label, frame.id));
    else if (!frame.far_ahead || frame.late)
      fail($sformatf("%s: frame %0d left in cycle %0d at %h, not at once as a frame far ahead (late %b)",
                     label, frame.id, frame.start_cycle, frame.start_time, frame.late));
    else if (frame.start_cycle > latest)
      fail($sformatf("%s: frame %0d reached the pins in cycle %0d, by cycle %0d at the latest",
                     label, frame.id, frame.start_cycle, latest));
  endfunction

  task automatic test_offset_step_back();
    localparam int PORT = 5;
    frame_item       early [$];
    frame_item       run [$];
    frame_item       waiting [$];
    frame_item       long_frame;
    frame_item       probe;
    longint          write_end;
    longint          ahead;
    longint unsigned base;
    int              late_count;

    map_identity();
    set_offset(PORT, 0);

    // Two frames in lane 5, then the offset 20 us back
    early.push_back(make_frame(0, PORT, 64, 3'b000, CAPTURE_AHEAD, 125 * PERIOD_PS, EXPECT_AUTO));
    early.push_back(make_frame(0, PORT, 64, 3'b010, CAPTURE_AHEAD, 128 * PERIOD_PS, EXPECT_AUTO));
    while (last_eop(early) < 0 || cycle < last_eop(early) + 12)
      @(cycle_done);
    set_offset(PORT, -64'sd20_000_000);
    write_end = model.offset_change_end[PORT];

    // A line-rate pass from three streams, due from 100 cycles ahead
    wait_cycles(10);
    base = port_time_now(PORT) + 100 * PERIOD_PS;
    for (int i = 0; i < 100; i++)
      run.push_back(make_frame(1 + i % 3, PORT, 64, 3'b000, CAPTURE_ABSOLUTE, base + longint'(i) * line_time_ps(64),
                               EXPECT_ON_TIME));
    wait_drain(1500);
    foreach (early[i])
      far_check(early[i], write_end + FAR_PIN_CYCLES + 3 * i, "offset 20 us back");
    if (early[0].started && early[1].started && early[1].release_cycle - early[0].release_cycle > 3)
      fail($sformatf("offset 20 us back: the second early frame was released %0d cycles after the first",
                     early[1].release_cycle - early[0].release_cycle));
    late_count = 0;
    foreach (run[i])
      if (run[i].late)
        late_count++;
    note($sformatf("offset 20 us back: early frames at the pins in cycles %0d and %0d (write ended in cycle %0d), %0d of %0d frames of the new pass late",
                   early[0].start_cycle, early[1].start_cycle, write_end, late_count, run.size()));
    reg_check(12'h308 + 12'(16 * PORT));
    reg_check(12'h30C + 12'(16 * PORT));

    // Frames that passed the hold before the step and enter the window after
    // it are sent at once too: one in flight, and three one-beat frames of
    // another stream that wait at ingress for its lane, one in each buffer
    // slot
    set_offset(PORT, 0);
    long_frame = make_frame(2, PORT, 4096, 3'b000, CAPTURE_AHEAD, 140 * PERIOD_PS, EXPECT_AUTO);
    while (long_frame.sop_cycle < 0)
      @(cycle_done);
    waiting.delete();
    for (int i = 0; i < 3; i++)
      waiting.push_back(make_frame(3, PORT, 32, 3'b000, CAPTURE_AHEAD, 100 * PERIOD_PS, EXPECT_AUTO));
    while (last_eop(waiting) < 0)
      @(cycle_done);
    set_offset(PORT, -64'sd20_000_000);
    if (long_frame.eop_cycle >= 0)
      fail("the 4,096-byte frame was in before the offset write ended");
    wait_drain(600);
    far_check(long_frame, model.window_entry(long_frame) + 5, "frame in flight over the step");
    foreach (waiting[i])
      far_check(waiting[i], long_frame.start_cycle + (long_frame.line_ps() + longint'(i + 1) * line_time_ps(32)) / PERIOD_PS + 2,
                "frame waiting for its lane over the step");

    // Steps that leave a queued frame 30 cycles under 2^18 ps ahead, where
    // it is due at its new time, and at least 30 cycles over it, where it is
    // sent at once. The step is sized when the writes start, and they must
    // end within 60 cycles for the second margin to hold.
    for (int over = 0; over < 2; over++) begin
      set_offset(PORT, 0);
      probe = make_frame(3, PORT, 64, 3'b000, CAPTURE_AHEAD, 110 * PERIOD_PS, over ? EXPECT_AUTO : EXPECT_ON_TIME);
      while (probe.eop_cycle < 0 || cycle < probe.eop_cycle + 12)
        @(cycle_done);
      ahead = signed48(probe.release_key() - model.lane_time(PORT, cycle + 4, 1));
      if (over)
        set_offset(PORT, -(FAR_AHEAD_PS - ahead + 90 * PERIOD_PS));
      else
        set_offset(PORT, -(FAR_AHEAD_PS - ahead - 30 * PERIOD_PS));
      write_end = model.offset_change_end[PORT];
      if (write_end > probe.eop_cycle + 72)
        fail($sformatf("offset write took until cycle %0d, beyond the margin of the threshold case", write_end));
      wait_drain(600);
      if (over)
        far_check(probe, write_end + FAR_PIN_CYCLES, "step to just over 2^18 ps");
      else if (probe.far_ahead)
        fail($sformatf("step to just under 2^18 ps: frame %0d was sent as a frame far ahead", probe.id));
    end

    set_offset(PORT, 0);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  task automatic test_registers();
    ahb_result_t result;
    frame_item   marked;
    bit [31:0]   value;

    // Identity and reset values
    reg_check(12'h000);
    reg_check(12'h004);
    reg_check(12'h008);
    check_configuration();
    check_counters();

    // Map and offsets
    for (int i = 0; i < 32; i++)
      reg_write(12'h100 + 12'(4 * i), 32'(random64()));
    for (int k = 0; k < 8; k++)
      set_offset(k, random64());
    check_configuration();

    // Errors change nothing
    for (int i = 0; i < UNLISTED_COUNT; i++) begin
      reg_expect_error(0, UNLISTED_ADDRESSES[i], 3'd2);
      reg_expect_error(1, UNLISTED_ADDRESSES[i], 3'd2);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        reg_expect_error(0, 12'h104, 3'(size));
        reg_expect_error(1, 12'h104, 3'(size));
        reg_expect_error(1, 12'h008, 3'(size));
      end
    for (int low = 1; low < 4; low++) begin
      reg_expect_error(1, 12'h108 + 12'(low), 3'd2);
      reg_expect_error(0, 12'h000 + 12'(low), 3'd2);
      reg_expect_error(1, 12'h008 + 12'(low), 3'd2);
    end
    check_configuration();
    reg_check(12'h008);

    // Writes to read-only registers are taken and ignored
    reg_write(12'h000, 32'hFFFF_FFFF);
    reg_write(12'h020, 32'h1234_5678);
    reg_write(12'h300, 32'h1234_5678);
    reg_write(12'h308, 32'h1234_5678);
    reg_check(12'h000);
    reg_check(12'h020);
    reg_check(12'h300);

    // Write and read of one register back to back
    ahb_write_read(12'h11C, 32'h0000_000D);
    ahb_write_read(12'h008, 32'h0000_0005);

    // Unmapped frames are dropped and counted
    map_identity();
    for (int i = 8; i < 32; i++)
      set_map(i, i % 8, 0);
    reg_write(12'h008, 32'h0);
    for (int i = 0; i < 6; i++)
      void'(make_frame(i % 4, 20 + i, 64 + 64 * i, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_AUTO));
    void'(make_frame(0, 0, 100, 3'b000, CAPTURE_AHEAD, 110000, EXPECT_ON_TIME));
    wait_drain(300);
    reg_check(12'h020);
    reg_check(12'h004);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq set with IRQ_ENABLE 0");
    reg_write(12'h008, 32'h2);
    repeat (3) @(negedge fab_clk);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq not set after enabling a set status bit");
    reg_write(12'h004, 32'h0);
    reg_check(12'h004);
    reg_write(12'h004, 32'h2);
    reg_check(12'h004);
    repeat (3) @(negedge fab_clk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still set after IRQ_STATUS was cleared");

    // Counter reads while the count moves, and status clears meeting events
    reg_write(12'h008, 32'h7);
    for (int i = 0; i < 40; i++)
      void'(make_frame(i % 4, 24 + (i % 8), 64, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_AUTO));
    for (int i = 0; i < 14; i++) begin
      reg_check(12'h020);
      if (i % 3 == 0)
        reg_write(12'h004, 32'h2);
    end
    wait_drain(300);
    reg_check(12'h020);
    reg_check(12'h004);

    // Frame counters read while frames leave
    for (int i = 0; i < 24; i++)
      void'(make_frame(i % 4, i % 4, 64, 3'b000, CAPTURE_AHEAD, 30000 + 2000 * i, EXPECT_AUTO));
    for (int i = 0; i < 10; i++)
      reg_check(12'h300 + 12'(16 * (i % 4)));
    wait_drain(300);
    check_counters();

    // MARK_HI holds the snapshot of the last MARK_LO read
    marked = make_frame(2, 2, 128, 3'b010, CAPTURE_AHEAD, 100000, EXPECT_ON_TIME);
    wait_drain(300);
    reg_check(12'h328);
    reg_check(12'h32C);
    time_jump(64'sd9_000_000_000);
    wait_cycles(12);
    marked = make_frame(2, 2, 128, 3'b010, CAPTURE_AHEAD, 100000, EXPECT_ON_TIME);
    wait_drain(300);
    reg_read(12'h32C, result);
    value = result.data;
    if (value == {16'd0, marked.start_time[47:32]} && model.mark_high_snapshot[2] != marked.start_time[47:32])
      fail("MARK_HI followed the new mark without a MARK_LO read");
    if (value != {16'd0, model.mark_high_snapshot[2]})
      fail($sformatf("MARK_HI[2] reads %h, expected the snapshot %h", value, model.mark_high_snapshot[2]));
    reg_check(12'h328);
    reg_check(12'h32C);
    if (model.mark_high_snapshot[2] != marked.start_time[47:32])
      fail("MARK_LO read did not return the newest mark");

    mark_lanes();
    check_counters();
  endtask

  // A marked frame on every lane, with start times that take a pattern and
  // then its complement in the bits that the port time and the capture set
  task automatic mark_lanes();
    longint unsigned pattern [8];
    map_identity();
    for (int round = 0; round < 4; round++) begin
      frame_item marked [8];
      for (int k = 0; k < 8; k++) begin
        pattern[k] = (round % 2 == 0) ? random64() : ~pattern[k];
        set_offset(k, pattern[k] - time_value);
      end
      for (int k = 0; k < 8; k++) begin
        longint unsigned base;
        base      = port_time_now(k) + 110000;
        marked[k] = make_frame(k % 4, k, 64 + random_below(200), 3'b010, CAPTURE_ABSOLUTE,
                               (base & ~64'h7FFF) | (pattern[k] & 64'h7FFF), EXPECT_ON_TIME);
      end
      wait_drain(400);
      for (int k = 0; k < 8; k++) begin
        if (marked[k].start_time != (marked[k].capture & MASK48))
          fail($sformatf("port %0d: marked frame %0d started at %h, expected its capture time %h",
                         k, marked[k].id, marked[k].start_time, marked[k].capture & MASK48));
        reg_check(12'h308 + 12'(16 * k));
        reg_check(12'h30C + 12'(16 * k));
        if (model.mark_high_snapshot[k] != marked[k].start_time[47:32])
          fail($sformatf("MARK_LO[%0d] read did not take the mark of frame %0d", k, marked[k].id));
      end
    end
  endtask

  // Pipelined write then read of one register
  task automatic ahb_write_read(bit [11:0] address, bit [31:0] data);
    ahb_result_t result;
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    forever begin
      #(FAB_PERIOD_NS / 4.0);
      if (ahb_hreadyout === 1'b1)
        break;
      @(negedge fab_clk);
    end
    result.first      = cycle;
    result.first_time = $realtime;
    @(negedge fab_clk);
    ahb_hwrite     = 1'b0;
    ahb_hwdata     = data;
    ahb_data_phase = 1;
    forever begin
      #(FAB_PERIOD_NS / 4.0);
      if (ahb_hreadyout === 1'b1)
        break;
      @(negedge fab_clk);
    end
    if (ahb_hresp !== 1'b0)
      fail($sformatf("pipelined write to %h: ERROR", address));
    result.response  = RESPONSE_OKAY;
    result.last      = cycle;
    result.last_time = $realtime;
    transfer_done(1, address, data, result);
    @(negedge fab_clk);
    ahb_idle();
    forever begin
      #(FAB_PERIOD_NS / 4.0);
      if (ahb_hreadyout === 1'b1)
        break;
      @(negedge fab_clk);
    end
    ahb_data_phase  = 0;
    ahb_settle_time = $realtime + FAB_PERIOD_NS;
    if (ahb_hresp !== 1'b0 || ahb_hrdata !== model.register_value(address))
      fail($sformatf("read right behind a write to %h: resp %b data %h, expected %h",
                     address, ahb_hresp, ahb_hrdata, model.register_value(address)));
  endtask

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  task automatic background_traffic(int frames);
    for (int i = 0; i < frames; i++)
      void'(make_frame(i % 4, (i % 4) + 4 * ((i / 4) % 2), 64 + random_below(600), 3'b000,
                       CAPTURE_AHEAD, 122000, EXPECT_AUTO));
  endtask

  task automatic wait_core_available(int limit);
    ahb_result_t result;
    int          tries;
    tries = 0;
    forever begin
      reg_raw(0, 12'h100, 0, 0, result);
      if (result.response == RESPONSE_OKAY) begin
        if (result.data != 0)
          fail($sformatf("MAP[0] reads %h after a core reset", result.data));
        break;
      end
      tries++;
      if (tries > limit) begin
        fail("core registers still answer ERROR long after the core reset ended");
        break;
      end
    end
    note($sformatf("core registers answered OKAY %0d cycles after the core reset ended", cycle - core_release_cycle));
  endtask

  task automatic test_core_reset();
    ahb_result_t result;
    frame_item   first_after;

    map_identity();
    for (int k = 0; k < 8; k++)
      set_offset(k, random64());
    reg_write(12'h008, 32'h3);
    void'(make_frame(0, 30, 64, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_AUTO));
    background_traffic(40);
    wait_cycles(150);
    reg_check(12'h004);

    // Core reset alone in mid-traffic, with accesses during it and a frame
    // offered from the cycle it ends
    fork
      core_reset_pulse(60);
      begin
        wait_cycles(8);
        first_after = make_frame(1, 1, 96, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_AUTO);
      end
      begin
        // Scan mode passes the asserted reset straight through
        wait_cycles(20);
        scan_mode = 1'b1;
        wait_cycles(12);
        scan_mode = 1'b0;
      end
      begin
        // The core domain is in reset from the assertion on, so an access
        // presented in the first fabric cycle after it is answered with
        // ERROR at once too, before the released-reset register of the core
        // domain has passed the fabric's synchronizer.
        @(negedge core_rst_n);
        reg_raw(0, 12'h104, 0, 0, result);
        if (result.response != RESPONSE_ERROR || result.waits != 1)
          fail($sformatf("read in the first fabric cycle of a core reset: response %0d after %0d waits, expected ERROR at once",
                         result.response, result.waits));
        repeat (6) @(negedge fab_clk);
        reg_raw(0, 12'h104, 0, 0, result);
        if (result.response != RESPONSE_ERROR || result.waits != 1)
          fail($sformatf("read during core reset: response %0d after %0d waits, expected ERROR at once",
                         result.response, result.waits));
        reg_raw(1, 12'h104, 32'h9, 0, result);
        if (result.response != RESPONSE_ERROR || result.waits != 1)
          fail("write during core reset not answered with ERROR at once");
        reg_check(12'h000);
        reg_check(12'h008);
        reg_check(12'h004);
      end
    join

    // A frame and an access in the first cycles after the reset
    wait_core_available(40);
    check_configuration();
    check_counters();
    reg_check(12'h308);
    reg_check(12'h30C);
    reg_check(12'h008);
    reg_check(12'h004);
    if (!first_after.accepted || first_after.sop_cycle != first_ready_cycle)
      fail($sformatf("the beat offered as the core reset ended was taken in cycle %0d, ready first rose in cycle %0d",
                     first_after.sop_cycle, first_ready_cycle));
    else if (!first_after.dropped)
      fail("frame after core reset was not dropped with the map cleared");

    // Traffic again, then a core reset of minimum length
    map_identity();
    background_traffic(24);
    wait_cycles(120);
    core_reset_pulse(16);
    wait_core_available(40);
    check_configuration();
    map_identity();
    background_traffic(24);
    wait_drain(800);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Core reset asserted at points across the core cycle
  // ------------------------------------------------------------------------

  localparam int RESET_PHASES = 24;

  // The core reset falls at the middle of each of 24 slices of the cycle,
  // in mid-traffic. Ready is 0 from the assertion, so the first rising edge
  // after it takes no beat. The sources keep offering their sop beats
  // through the reset, and each is taken once ready rises and is dropped,
  // because the reset cleared the map.
  task automatic test_core_reset_phases();
    int        offered_phases;
    bit [3:0]  offered;
    bit [3:0]  ready_after;
    realtime   fall;

    offered_phases     = 0;
    keep_through_reset = 1;
    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      map_identity();

      // Mostly one-beat frames, so a sop beat is offered at most edges, and
      // more of them than the streams can send before the reset
      for (int i = 0; i < 160; i++)
        void'(make_frame(i % 4, (i + phase) % 8, (i % 4 == phase % 4) ? 64 + random_below(200) : 1 + random_below(32),
                         3'b000, CAPTURE_AHEAD, 122000, EXPECT_AUTO));
      wait_cycles(12 + random_below(8));

      // Fall inside the cycle, away from both edges
      fall = (real'(phase) + 0.5) * core_period_ns / real'(RESET_PHASES);
      kept_frames = 0;
      #(fall);
      core_rst_n = 1'b0;
      #(0.001);
      ready_after = ing_ready;
      if (ready_after !== 4'd0)
        fail($sformatf("ingress ready %b just after core_rst_n fell %0.3f ns after the falling core edge",
                       ready_after, fall));
      @(posedge core_clk);
      offered = ing_valid;
      if (offered != 0)
        offered_phases++;
      wait_cycles(17);
      core_rst_n = 1'b1;
      wait_core_available(40);

      // Each offered frame was taken after the reset and dropped
      if (model.drop_unmapped != kept_frames)
        fail($sformatf("reset at %0.3f ns into the cycle: %0d frames offered through it, %0d taken after it",
                       fall, kept_frames, model.drop_unmapped));
      reg_check(12'h020);
      note($sformatf("core reset %0.3f ns after the falling edge: beats offered at the first edge %b, %0d frames kept",
                     fall, offered, kept_frames));
    end
    keep_through_reset = 0;
    if (offered_phases < RESET_PHASES)
      fail($sformatf("a beat was offered at the first edge of the reset in %0d of %0d phases only",
                     offered_phases, RESET_PHASES));

    map_identity();
    background_traffic(24);
    wait_drain(800);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Fabric reset, both resets, and resets inside a transfer
  // ------------------------------------------------------------------------

  task automatic test_fab_reset();
    ahb_result_t     result;
    longint unsigned old_offset;

    map_identity();
    for (int k = 0; k < 8; k++)
      set_offset(k, random64());
    reg_write(12'h008, 32'h3);
    void'(make_frame(2, 31, 64, 3'b000, CAPTURE_AHEAD, 100000, EXPECT_AUTO));
    background_traffic(40);
    wait_cycles(150);
    reg_check(12'h004);

    // Fabric reset alone in mid-traffic; an address phase waits through it
    fab_reset_assert();
    repeat (3) @(negedge fab_clk);
    fork
      begin
        repeat (5) @(negedge fab_clk);
        fab_reset_release();
      end
      begin
        reg_raw(0, 12'h000, 0, 1, result);
        if (result.response != RESPONSE_OKAY || result.data != ID_VALUE)
          fail("address phase held through the fabric reset did not complete as an ID read");
        else if (result.first_time - fab_release_time > 5.0 * FAB_PERIOD_NS)
          fail("address phase held through the fabric reset was taken late");
      end
    join
    reg_check(12'h004);
    reg_check(12'h008);
    check_configuration();
    wait_drain(1000);
    check_counters();

    // Both resets at minimum length together
    background_traffic(16);
    wait_cycles(60);
    fork
      core_reset_pulse(16);
      begin
        @(cycle_done);
        fab_reset_pulse(8);
      end
    join
    wait_core_available(40);
    check_configuration();
    reg_check(12'h004);
    reg_check(12'h008);
    map_identity();

    // Resets swept over the cycles of a transfer
    for (int mode = 0; mode < 3; mode++)
      for (int position = 0; position < 12; position++) begin
        bit [11:0] address;
        bit [31:0] previous_value;
        bit [31:0] written;
        bit        offset_case;
        offset_case = (position % 2 == 1);
        if (offset_case) begin
          old_offset = random64();
          set_offset(7, old_offset);
          address = 12'h23C;
          written = 32'(random64());
          previous_value  = old_offset[63:32];
        end else begin
          address = 12'h140;
          reg_write(address, 32'h8 | 32'(position % 8));
          previous_value  = model.register_value(address);
          written = 32'h8 | 32'((position + 3) % 8);
        end
        fork
          reg_raw(1, address, written, 0, result);
          begin
            repeat (position) @(negedge fab_clk);
            #(0.1);
            if (mode == 0) begin
              fab_reset_pulse(8);
            end else if (mode == 1) begin
              core_reset_pulse(16);
            end else begin
              fork
                core_reset_pulse(16);
                fab_reset_pulse(8);
              join
            end
          end
        join
        if (mode != 0)
          wait_core_available(40);
        else
          repeat (8) @(negedge fab_clk);
        note($sformatf("reset sweep: mode %0d, %0d fabric cycles into the write of %h, response %0d",
                       mode, position, address, result.response));
        sweep_check(mode, address, previous_value, written, offset_case, old_offset);
        if (mode != 0)
          map_identity();
      end
    background_traffic(16);
    wait_drain(800);
    check_counters();
  endtask

  // After a reset inside a transfer: the register holds the old or the new
  // value whole, or its reset value after a core reset
  task automatic sweep_check(int mode, bit [11:0] address, bit [31:0] previous_value, bit [31:0] written,
                             bit offset_case, longint unsigned old_offset);
    ahb_result_t result;
    if (offset_case) begin
      bit [31:0] low;
      bit [31:0] high;
      reg_read(12'h238, result);
      low = result.data;
      reg_read(12'h23C, result);
      high = result.data;
      if (mode != 0) begin
        if (low != 0 || high != 0)
          fail($sformatf("OFFSET[7] reads %h_%h after a core reset", high, low));
      end else if (!(low == old_offset[31:0] && (high == old_offset[63:32] || high == written))) begin
        fail($sformatf("OFFSET[7] reads %h_%h after a fabric reset inside its write, old %h, written high %h",
                       high, low, old_offset, written));
      end
      model.offset[7]          = {high, low};
      model.offset_previous[7] = {high, low};
      model.offset_change_begin[7] = -100;
      model.offset_change_end[7]   = -100;
    end else begin
      reg_read(address, result);
      if (mode != 0) begin
        if (result.data != 0)
          fail($sformatf("MAP[16] reads %h after a core reset", result.data));
      end else if (result.data != previous_value && result.data != (written & 32'hF)) begin
        fail($sformatf("MAP[16] reads %h after a fabric reset inside its write, old %h, written %h",
                       result.data, previous_value, written));
      end
      model.map_port[16]  = result.data[2:0];
      model.map_valid[16] = result.data[3];
    end
    reg_check(12'h000);
    reg_write(12'h144, 32'h9);
    reg_check(12'h144);
  endtask

  // ------------------------------------------------------------------------
  // Random mix
  // ------------------------------------------------------------------------

  task automatic wait_reads();
    while (reads_running)
      @(cycle_done);
  endtask

  task automatic test_random();
    int rounds;
    rounds = 6;
    stream_gap_percent = 10;
    for (int i = 0; i < 32; i++)
      set_map(i, random_below(8), random_below(10) != 0);
    for (int k = 0; k < 8; k++)
      set_offset(k, random64());
    reg_write(12'h008, 32'(random_below(8)));
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < 24; i++) begin
        bit [2:0] flags;
        int       length;
        longint   lead;
        int       pick;
        flags[0] = (random_below(8) == 0);
        flags[1] = (random_below(8) == 0);
        flags[2] = (random_below(16) == 0);
        pick     = random_below(40);
        length   = (pick == 0) ? 4200 + random_below(800) : (pick < 4) ? 16 + random_below(48) : 64 + random_below(1455);
        pick     = random_below(20);
        lead     = (pick == 0) ? -longint'(random_below(1000000)) :
                   (pick == 1) ? 131072 + random_below(200000) : 20000 + random_below(100000);
        void'(make_frame(random_below(4), random_below(32), length, flags, CAPTURE_AHEAD, lead, EXPECT_AUTO));
      end
      wait_reads();
      reads_running = 1;
      fork
        begin
          for (int i = 0; i < 4; i++)
            reg_check(12'h300 + 12'(16 * random_below(8)) + 12'(4 * random_below(2)));
          reads_running = 0;
        end
      join_none
      wait_cycles(150 + random_below(200));
      if (random_below(3) == 0) begin
        int port;
        wait_reads();
        wait_drain(2000);
        port = random_below(8);
        set_offset(port, model.offset[port] + longint'(random_below(2000000)) - 1000000);
      end
    end
    wait_reads();
    wait_drain(3000);
    check_configuration();
    check_counters();
    reg_check(12'h004);
    reg_check(12'h328);
    reg_check(12'h32C);
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  task automatic finish_run();
    int worst;
    int best;
    int lanes_measured;
    finishing = 1;
    worst = -1;
    best  = 1 << 30;
    lanes_measured = 0;
    for (int k = 0; k < 8; k++)
      if (model.latency_worst[k] >= 0) begin
        $display("FIGURE release_latency_lane%0d %0d", k, model.latency_worst[k]);
        lanes_measured++;
        if (model.latency_worst[k] > worst)
          worst = model.latency_worst[k];
        if (model.latency_worst[k] < best)
          best = model.latency_worst[k];
      end
    if (test_name == "workload") begin
      if (lanes_measured == 8) begin
        $display("FIGURE release_latency_cycles %0d", worst);
        $display("FIGURE release_latency_spread %0d", worst - best);
      end else begin
        fail($sformatf("release latency measured on %0d lanes only", lanes_measured));
      end
      if (line_rate_measured)
        $display("FIGURE line_rate_gbps %0.2f", line_rate_gbps);
    end
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d frames checked, %0d of them with no on-time demand, %0d late, %0d immediate, %0d far ahead, %0d dropped, %0d truncated",
                   model.checked_frames, model.loose_frames, model.late_total, model.immediate_total,
                   model.far_total, model.drop_unmapped, model.truncated_frames));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin
    // Bench state
    model              = new();
    error_count        = 0;
    finishing          = 0;
    cycle              = 0;
    engine_on          = 0;
    time_jump_pending  = 0;
    time_jump_target   = 0;
    accepted_beats     = 0;
    measure_from       = 1 << 40;
    measure_to         = 0;
    next_frame_id      = 1;
    stream_gap_percent = 0;
    core_reset_seen    = 0;
    core_assert_cycle  = -1;
    core_release_cycle = 0;
    core_ready_checked = 1;
    first_ready_cycle  = -1;
    core_first_reset   = 1;
    fab_reset_seen     = 0;
    fab_assert_time    = 0.0;
    fab_release_time   = 0.0;
    ahb_data_phase     = 0;
    reads_running      = 0;
    ahb_settle_time    = 0.0;
    irq_quiet_until    = 0.0;
    line_rate_gbps     = 0.0;
    line_rate_measured = 0;
    window_late_seen   = 0;
    for (int b = 0; b < 3; b++) begin
      irq_first_event[b] = -1.0;
      irq_last_event[b]  = -1.0e9;
      irq_clear_begin[b] = 0.0;
      irq_clear_end[b]   = 0.0;
    end
    for (int s = 0; s < 4; s++) begin
      stream_frame[s] = null;
      stream_beat[s]  = 0;
      stream_pause[s] = 0;
    end
    edge_ready         = 0;
    edge_valid         = 0;
    edge_reset         = 0;
    keep_through_reset = 0;
    kept_frames        = 0;
    for (int k = 0; k < 8; k++) begin
      egress_frame[k]    = null;
      egress_word[k]     = 0;
      egress_junk[k]     = 0;
      egress_bad_data[k] = 0;
      lane_in_beats[k]   = 0;
      lane_out_beats[k]  = 0;
      lane_peak[k]       = 0;
      lane_stalls[k]     = 0;
    end

    // Options
    test_name = "workload";
    seed      = 1;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace = $test$plusargs("trace");
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
    max_cycles = 40000;
    time_value = random64() & 64'h0000_0FFF_FFFF_FFFF;

    // Inputs at rest
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 40'd0;
    time_now  = time_value;
    ahb_hready = 1'b1;
    ahb_hwdata = 32'd0;
    ahb_idle();
    for (int s = 0; s < 4; s++)
      drive_idle(s);

    // Resets: minimum lengths in the reset test, longer elsewhere
    if (test_name == "fab_reset")
      power_up(16, 8);
    else
      power_up(24, 10);

    // Tests joined by + run in turn in one run
    begin
      string names [$];
      int    from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[i])
        case (names[i])
          "workload":       test_workload();
          "long_frames":    test_long_frames();
          "late_immediate": test_late_immediate();
          "reorder":        test_reorder();
          "wrap":           test_wrap();
          "sparse_early":   test_sparse_early();
          "offset_halves":  test_offset_halves();
          "registers":      test_registers();
          "core_reset":     test_core_reset();
          "core_reset_phases": test_core_reset_phases();
          "held_recheck":   test_held_recheck();
          "window_entry_release": test_window_entry_release();
          "offset_step_back": test_offset_step_back();
          "fab_reset":      test_fab_reset();
          "random":         test_random();
          "short_frames":   test_short_frames();
          "merged_reclaim": test_merged_reclaim();
          "lead_registers": test_lead_registers();
          "lead_hold_write": test_lead_hold_write();
          "lead_burst":     test_lead_burst();
          "lead_merged":    test_lead_merged();
          "lead_short":     test_lead_short();
          "lead_long":      test_lead_long();
          "lead_zero":      test_lead_zero();
          "lead_merged_largest": test_lead_merged_largest();
          "lead_back_to_back": test_lead_back_to_back();
          "lead_offset":    test_lead_offset();
          "lead_cut":       test_lead_cut();
          default:          fail($sformatf("unknown test %s", names[i]));
        endcase
    end
    finish_run();
  end

endmodule
