// ============================================================================
// lane_write.v  FIFO writes and descriptor build at frame end
// ============================================================================

module lane_write (
  input         clock,
  input         reset,
  input         beat_valid,
  input  [47:0] beat_time,
  input         beat_sop,
  input         beat_eop,
  input  [4:0]  beat_empty,
  input  [2:0]  beat_flags,
  output [1:0]  fifo_write_enable,
  output [5:0]  fifo_write_address,
  output [1:0]  queue_write_enable,
  output [5:0]  queue_write_address,
  output [63:0] queue_write_data,
  output        queue_push
);

  localparam [47:0] PATH_LATENCY_PS = 48'd10845;

  reg  [6:0]  write_pointer;
  reg  [7:0]  beat_count;
  reg  [47:0] release_hold;
  reg  [2:0]  flags_hold;
  reg         descriptor_valid;
  reg  [47:0] descriptor_release;
  reg  [12:0] descriptor_length;
  reg  [2:0]  descriptor_flags;
  reg  [6:0]  queue_pointer;

  wire [7:0]  beats_so_far = beat_sop ? 8'd1 : beat_count + 8'd1;
  wire [47:0] beat_release = beat_time - PATH_LATENCY_PS;
  wire [12:0] frame_bytes = {beats_so_far, 5'd0} - {8'd0, beat_empty};
  wire [2:0]  frame_flags = beat_sop ? beat_flags : flags_hold;

  // FIFO write, even beats in bank 0
  assign fifo_write_enable[0] = beat_valid & ~write_pointer[0];
  assign fifo_write_enable[1] = beat_valid & write_pointer[0];
  assign fifo_write_address = write_pointer[6:1];

  always @(posedge clock) begin
    if (reset)
      write_pointer <= 7'd0;
    else if (beat_valid)
      write_pointer <= write_pointer + 7'd1;
  end

  // frame state
  always @(posedge clock) begin
    if (beat_valid) begin
      beat_count <= beats_so_far;
    end
    if (beat_valid & beat_sop) begin
      release_hold <= beat_release;
      flags_hold <= beat_flags;
    end
  end

  // descriptor register
  // The error flag is also taken at eop, where ingress marks a frame that it
  // cut at 128 beats.
  always @(posedge clock) begin
    if (reset)
      descriptor_valid <= 1'b0;
    else
      descriptor_valid <= beat_valid & beat_eop;
  end

  always @(posedge clock) begin
    if (beat_valid & beat_eop) begin
      descriptor_release <= beat_sop ? beat_release : release_hold;
      descriptor_length <= frame_bytes;
      descriptor_flags <= frame_flags | {2'b00, beat_flags[0]};
    end
  end

  // descriptor queue write
  assign queue_write_enable[0] = descriptor_valid & ~queue_pointer[0];
  assign queue_write_enable[1] = descriptor_valid & queue_pointer[0];
  assign queue_write_address = queue_pointer[6:1];
  assign queue_write_data = {descriptor_release, descriptor_length, descriptor_flags};
  assign queue_push = descriptor_valid;

  always @(posedge clock) begin
    if (reset)
      queue_pointer <= 7'd0;
    else if (descriptor_valid)
      queue_pointer <= queue_pointer + 7'd1;
  end

endmodule
