// ============================================================================
// lane_release.v  Head release, line-free countdown and start segment
// ============================================================================

module lane_release (
  input             clock,
  input             reset,
  input      [47:0] port_time,
  input             head_valid,
  input      [47:0] head_release,
  input      [12:0] head_length,
  input      [2:0]  head_flags,
  input             head_far,
  input             read_idle,
  output            fire,
  output reg        release_valid,
  output reg [3:0]  release_segment,
  output reg [12:0] release_length,
  output reg        release_error,
  output reg        release_late,
  output            mark_valid,
  output     [47:0] mark_time,
  output reg        late_event
);

  localparam [47:0] PATH_LATENCY_PS = 48'd10845;

  // Times here are release times, PATH_LATENCY_PS ahead of pin time. With
  // d = port time - scheduled start (0 to 1204) the frame starts in segment
  // floor(4 x (1204 - d) / 1205):
  //   segment >= 1  when d <= 1204 - 301.25 = 902.75, so d <= 902
  //   segment >= 2  when d <= 1204 - 602.50 = 601.50, so d <= 601
  //   segment >= 3  when d <= 1204 - 903.75 = 300.25, so d <= 300
  // Each quarters vector below holds these three tests, and the segment is
  // its count of ones. The start is the later of release and line-free time,
  // so its d is the smaller of the two lags, and the quarters of the smaller
  // lag are the OR of both vectors.

  // line-free countdown
  // line_left is the line-free time less this cycle's port time, and the
  // flags beside it are worked out a cycle early from it. It stops falling
  // once the line has been free for 1,205 ps, which is all that the lateness
  // test needs, so it never wraps.
  reg signed [19:0] line_left;
  reg               line_free;
  reg               line_big;
  reg        [10:0] line_elapsed;
  reg        [2:0]  line_quarters;

  // release register fields
  reg        [10:0] release_lag;
  reg               release_lag_big;
  reg        [10:0] release_elapsed;
  reg               release_line_big;
  reg               release_at_once;
  reg               release_mark;
  reg        [18:0] release_line_base;
  reg        [47:0] release_pin_time;

  // head lag
  wire [47:0] lag = port_time - head_release;
  wire        due = ~lag[47];
  wire        lag_big = (|lag[46:11]) | (lag[10:0] >= 11'd1205);
  wire [2:0]  lag_quarters = lag_big ? 3'b000 : {lag[10:0] <= 11'd300, lag[10:0] <= 11'd601, lag[10:0] <= 11'd902};

  // late and immediate frames start now
  wire        immediate = head_flags[2] | head_far;
  wire        late = ~immediate & lag_big & line_big;
  wire        at_once = immediate | late;
  wire [2:0]  quarters = at_once ? 3'b111 : (lag_quarters | line_quarters);
  wire [3:0]  segment = {quarters[2], quarters[1] & ~quarters[2], quarters[0] & ~quarters[1], ~quarters[0]};

  // line time less two periods
  wire [12:0] billed_length = (head_length < 13'd64) ? 13'd64 : head_length;
  wire [18:0] line_base = {1'b0, billed_length, 5'd0} + {3'd0, billed_length, 3'd0} - 19'd1610;

  // release decision
  assign fire = head_valid & line_free & read_idle & (immediate | due);

  always @(posedge clock) begin
    if (reset) begin
      release_valid <= 1'b0;
      late_event <= 1'b0;
    end else begin
      release_valid <= fire;
      late_event <= fire & late;
    end
  end

  always @(posedge clock) begin
    release_segment <= segment;
    release_length <= head_length;
    release_error <= head_flags[0];
    release_mark <= head_flags[1];
    release_late <= late;
    release_at_once <= at_once;
    release_lag <= lag[10:0];
    release_lag_big <= lag_big;
    release_elapsed <= line_elapsed;
    release_line_big <= line_big;
    release_line_base <= line_base;
    release_pin_time <= port_time + PATH_LATENCY_PS;
  end

  // start delay of the released frame
  wire [10:0] shorter = (release_lag < release_elapsed) ? release_lag : release_elapsed;
  wire [10:0] delay = release_at_once ? 11'd0 :
                      release_lag_big ? release_elapsed :
                      release_line_big ? release_lag :
                      shorter;

  // mark time in pin time
  assign mark_valid = release_valid & release_mark;
  assign mark_time = release_pin_time - {37'd0, delay};

  // line state after a release
  // The line time is at least 3,360 ps and d at most 1,204 ps, so two cycles
  // after a release the line is at most 254 ps free and every quarter test
  // on its elapsed time passes.
  wire signed [19:0] line_after_release = $signed({1'b0, release_line_base}) - $signed({9'd0, delay});
  wire               free_after_release = release_line_base <= {8'd0, delay};
  wire        [10:0] elapsed_after_release = delay - release_line_base[10:0];

  // line state one cycle on
  wire signed [19:0] line_next = (line_left <= -20'sd1205) ? line_left : line_left - 20'sd1205;
  wire               free_next = line_left <= 20'sd1205;
  wire               big_next = line_left <= 20'sd0;
  wire        [10:0] elapsed_next = 11'd1205 - line_left[10:0];
  wire        [2:0]  quarters_next = big_next ? 3'b000 : {line_left >= 20'sd905, line_left >= 20'sd604, line_left >= 20'sd303};

  always @(posedge clock) begin
    if (reset) begin
      line_left <= -20'sd1205;
      line_free <= 1'b1;
      line_big <= 1'b1;
      line_elapsed <= 11'd0;
      line_quarters <= 3'b000;
    end else if (fire) begin
      line_free <= 1'b0;
    end else if (release_valid) begin
      line_left <= line_after_release;
      line_free <= free_after_release;
      line_big <= 1'b0;
      line_elapsed <= elapsed_after_release;
      line_quarters <= 3'b111;
    end else begin
      line_left <= line_next;
      line_free <= free_next;
      line_big <= big_next;
      line_elapsed <= elapsed_next;
      line_quarters <= quarters_next;
    end
  end

  // checks
`ifndef SYNTHESIS
  // Checks start once reset has been seen, since state is random at power-up
  reg checks_armed = 1'b0;

  always @(posedge clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
    if (!reset & checks_armed) begin
      assert (!(fire & release_valid));
      assert (!(head_valid & line_free & ~read_idle & (immediate | due)));
    end
  end
`endif

endmodule
