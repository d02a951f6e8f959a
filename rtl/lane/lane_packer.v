// ============================================================================
// lane_packer.v  Segment alignment, merge and egress register
// ============================================================================

module lane_packer (
  input              clock,
  input              reset,
  input              scan_enable,
  input              frame_start,
  input      [3:0]   frame_segment,
  input      [12:0]  frame_length,
  input              frame_error,
  input              first_word_valid,
  input      [255:0] first_word,
  input              stream_word_valid,
  input      [255:0] stream_word,
  output reg         egr_valid,
  output reg [255:0] egr_data,
  output reg [3:0]   egr_sop,
  output reg [3:0]   egr_eop,
  output reg [11:0]  egr_empty,
  output reg [3:0]   egr_error
);

  // A frame starting in segment g puts beat j, turned up by g segments, in
  // segments g and up of output cycle j and in the segments below g of cycle
  // j + 1. Beat 0 comes from the first word, each later beat from the
  // stream, and the segments below g from the beat held over.
  //
  // Frames never collide in the segment stream. In segments of 301.25 ps
  // counted from a fixed time, a frame that starts at S takes n = ceil(L / 8)
  // segments from segment floor(S / 301.25) on. The next frame starts no
  // earlier than S + (max(L, 64) + 20) x 40 ps, and as L >= 8n - 7 that is
  // at least 320n + 520 ps, or n + 1.7 segments, later. At least one segment
  // stays free between frames, so the previous frame has ended by the first
  // output cycle of the next one, and a cycle holds at most the end of one
  // frame and the start of the next.

  // frame sizes
  wire [9:0]  frame_segments = frame_length[12:3] + {9'd0, |frame_length[2:0]};
  wire [1:0]  frame_offset = {frame_segment[3] | frame_segment[2], frame_segment[3] | frame_segment[1]};
  wire [9:0]  frame_last = {8'd0, frame_offset} + frame_segments - 10'd1;
  wire [2:0]  frame_empty = 3'd0 - frame_length[2:0];

  // frame pipeline, macro data cycle
  reg         stage2_start;
  reg  [3:0]  stage2_segment;
  reg  [7:0]  stage2_last_cycle;
  reg  [1:0]  stage2_last_segment;
  reg  [2:0]  stage2_empty;
  reg         stage2_error;

  always @(posedge clock) begin
    if (reset)
      stage2_start <= 1'b0;
    else
      stage2_start <= frame_start;
  end

  always @(posedge clock) begin
    stage2_segment <= frame_segment;
    stage2_last_cycle <= frame_last[9:2];
    stage2_last_segment <= frame_last[1:0];
    stage2_empty <= frame_empty;
    stage2_error <= frame_error;
  end

  // frame pipeline, alignment cycle
  reg         stage3_start;
  reg  [3:0]  stage3_segment;
  reg  [7:0]  stage3_last_cycle;
  reg  [1:0]  stage3_last_segment;
  reg  [2:0]  stage3_empty;
  reg         stage3_error;
  reg  [3:0]  turn;

  always @(posedge clock) begin
    if (reset) begin
      stage3_start <= 1'b0;
      turn <= 4'b0001;
    end else begin
      stage3_start <= stage2_start;
      if (stage2_start)
        turn <= stage2_segment;
    end
  end

  always @(posedge clock) begin
    stage3_segment <= stage2_segment;
    stage3_last_cycle <= stage2_last_cycle;
    stage3_last_segment <= stage2_last_segment;
    stage3_empty <= stage2_empty;
    stage3_error <= stage2_error;
  end

  // alignment registers
  function [255:0] turn_up;
    input [255:0] word;
    input [3:0]   select;
    begin
      turn_up = ({256{select[0]}} & word) |
                ({256{select[1]}} & {word[191:0], word[255:192]}) |
                ({256{select[2]}} & {word[127:0], word[255:128]}) |
                ({256{select[3]}} & {word[63:0], word[255:64]});
    end
  endfunction

  reg  [255:0] first_data;
  reg  [255:0] next_data;
  reg  [255:0] current_data;
  reg  [255:0] held_data;
  reg          next_valid;
  reg          current_valid;
  wire         first_clock;
  wire         next_clock;
  wire         current_clock;
  wire         held_clock;
  wire         egress_clock;

  rpd_clock_gate u_gate_first (
    .clock       (clock),
    .enable      (first_word_valid),
    .scan_enable (scan_enable),
    .gated_clock (first_clock)
  );

  rpd_clock_gate u_gate_next (
    .clock       (clock),
    .enable      (stream_word_valid),
    .scan_enable (scan_enable),
    .gated_clock (next_clock)
  );

  rpd_clock_gate u_gate_current (
    .clock       (clock),
    .enable      (next_valid),
    .scan_enable (scan_enable),
    .gated_clock (current_clock)
  );

  always @(posedge first_clock) begin
    first_data <= turn_up(first_word, turn);
  end

  always @(posedge next_clock) begin
    next_data <= turn_up(stream_word, turn);
  end

  always @(posedge current_clock) begin
    current_data <= next_data;
  end

  always @(posedge clock) begin
    if (reset) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      next_valid <= stream_word_valid;
      current_valid <= next_valid;
    end
  end

  // segment masks
  function [3:0] from_segment;
    input [3:0] segment;
    begin
      from_segment = {|segment, ~segment[3], ~(segment[3] | segment[2]), segment[0]};
    end
  endfunction

  function [3:0] up_to;
    input [1:0] last;
    begin
      up_to = {last == 2'd3, last >= 2'd2, last >= 2'd1, 1'b1};
    end
  endfunction

  function [3:0] decode;
    input [1:0] last;
    begin
      decode = 4'b0001 << last;
    end
  endfunction

  // frame in progress
  reg         context_active;
  reg  [7:0]  context_remaining;
  reg  [3:0]  context_segment;
  reg  [1:0]  context_last_segment;
  reg  [2:0]  context_empty;
  reg         context_error;

  wire        old_last = context_remaining == 8'd0;
  wire [3:0]  old_within = context_active ? (old_last ? up_to(context_last_segment) : 4'b1111) : 4'b0000;
  wire [3:0]  old_current = old_within & from_segment(context_segment);
  wire [3:0]  old_held = old_within & ~from_segment(context_segment);
  wire [3:0]  old_end = (context_active & old_last) ? decode(context_last_segment) : 4'b0000;

  // frame starting
  wire        new_last = stage3_last_cycle == 8'd0;
  wire [3:0]  new_within = stage3_start ? (from_segment(stage3_segment) & (new_last ? up_to(stage3_last_segment) : 4'b1111)) : 4'b0000;
  wire [3:0]  new_end = (stage3_start & new_last) ? decode(stage3_last_segment) : 4'b0000;

  always @(posedge clock) begin
    if (reset) begin
      context_active <= 1'b0;
    end else if (stage3_start) begin
      context_active <= ~new_last;
    end else if (context_active) begin
      context_active <= ~old_last;
    end
  end

  always @(posedge clock) begin
    if (stage3_start) begin
      context_remaining <= stage3_last_cycle - 8'd1;
      context_segment <= stage3_segment;
      context_last_segment <= stage3_last_segment;
      context_empty <= stage3_empty;
      context_error <= stage3_error;
    end else if (context_active) begin
      context_remaining <= context_remaining - 8'd1;
    end
  end

  // merge selects and flags
  reg  [3:0]  merge_first;
  reg  [3:0]  merge_current;
  reg  [3:0]  merge_held;
  reg  [3:0]  merge_sop;
  reg  [3:0]  merge_eop;
  reg  [11:0] merge_empty;
  reg  [3:0]  merge_error;

  integer segment_index;

  always @(posedge clock) begin
    if (reset) begin
      merge_first <= 4'b0000;
      merge_current <= 4'b0000;
      merge_held <= 4'b0000;
      merge_sop <= 4'b0000;
      merge_eop <= 4'b0000;
      merge_empty <= 12'd0;
      merge_error <= 4'b0000;
    end else begin
      merge_first <= new_within;
      merge_current <= old_current;
      merge_held <= old_held;
      merge_sop <= stage3_start ? stage3_segment : 4'b0000;
      merge_eop <= old_end | new_end;
      for (segment_index = 0; segment_index < 4; segment_index = segment_index + 1) begin
        merge_empty[3*segment_index +: 3] <= ({3{old_end[segment_index]}} & context_empty) |
                                             ({3{new_end[segment_index]}} & stage3_empty);
        merge_error[segment_index] <= (old_end[segment_index] & context_error) |
                                      (new_end[segment_index] & stage3_error);
      end
    end
  end

  // merge into the egress register
  wire         merge_any = |(merge_first | merge_current | merge_held);
  wire         first_used = |merge_first;
  wire [255:0] merged;

  genvar lane_segment;
  generate
    for (lane_segment = 0; lane_segment < 4; lane_segment = lane_segment + 1) begin : merge
      assign merged[64*lane_segment +: 64] = merge_first[lane_segment] ? first_data[64*lane_segment +: 64] :
                                             merge_current[lane_segment] ? current_data[64*lane_segment +: 64] :
                                             held_data[64*lane_segment +: 64];
    end
  endgenerate

  rpd_clock_gate u_gate_held (
    .clock       (clock),
    .enable      (first_used | current_valid),
    .scan_enable (scan_enable),
    .gated_clock (held_clock)
  );

  rpd_clock_gate u_gate_egress (
    .clock       (clock),
    .enable      (merge_any),
    .scan_enable (scan_enable),
    .gated_clock (egress_clock)
  );

  always @(posedge held_clock) begin
    held_data <= first_used ? first_data : current_data;
  end

  always @(posedge egress_clock) begin
    egr_data <= merged;
  end

  always @(posedge clock) begin
    if (reset) begin
      egr_valid <= 1'b0;
      egr_sop <= 4'b0000;
      egr_eop <= 4'b0000;
      egr_empty <= 12'd0;
      egr_error <= 4'b0000;
    end else begin
      egr_valid <= merge_any;
      egr_sop <= merge_sop;
      egr_eop <= merge_eop;
      egr_empty <= merge_empty;
      egr_error <= merge_error;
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
      assert (!(stage3_start & context_active & ~old_last));
      assert ((new_within & (old_current | old_held)) == 4'b0000);
    end
  end
`endif

endmodule
