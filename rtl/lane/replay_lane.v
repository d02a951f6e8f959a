// ============================================================================
// replay_lane.v  Replay lane partition for one egress port
// ============================================================================

module replay_lane #(
  parameter WINDOW_DEPTH = 16
) (
  input          core_clk,
  input          core_rst_n,
  input          beat_valid,
  input  [255:0] beat_data,
  // verilator lint_off UNUSEDSIGNAL
  input  [63:0]  beat_time,
  // verilator lint_on UNUSEDSIGNAL
  input          beat_sop,
  input          beat_eop,
  input  [4:0]   beat_empty,
  input  [2:0]   beat_flags,
  output [1:0]   credit,
  input  [47:0]  port_time,
  input          reg_read,
  input  [1:0]   reg_addr,
  output [31:0]  reg_rdata,
  output         late_event,
  output         egr_valid,
  output [255:0] egr_data,
  output [3:0]   egr_sop,
  output [3:0]   egr_eop,
  output [11:0]  egr_empty,
  output [3:0]   egr_error,
  input          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [3:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 4'b0000;

  // input stage
  wire         reset;
  wire         beat_valid_q;
  wire [255:0] beat_data_q;
  wire [47:0]  beat_time_q;
  wire         beat_sop_q;
  wire         beat_eop_q;
  wire [4:0]   beat_empty_q;
  wire [2:0]   beat_flags_q;
  wire [47:0]  port_time_q;
  wire         reg_read_q;
  wire [1:0]   reg_addr_q;

  lane_input u_input (
    .clock        (core_clk),
    .core_rst_n   (core_rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_time    (beat_time[47:0]),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_empty   (beat_empty),
    .beat_flags   (beat_flags),
    .port_time    (port_time),
    .reg_read     (reg_read),
    .reg_addr     (reg_addr),
    .reset        (reset),
    .beat_valid_q (beat_valid_q),
    .beat_data_q  (beat_data_q),
    .beat_time_q  (beat_time_q),
    .beat_sop_q   (beat_sop_q),
    .beat_eop_q   (beat_eop_q),
    .beat_empty_q (beat_empty_q),
    .beat_flags_q (beat_flags_q),
    .port_time_q  (port_time_q),
    .reg_read_q   (reg_read_q),
    .reg_addr_q   (reg_addr_q)
  );

  // write side
  wire [1:0]   fifo_write_enable;
  wire [5:0]   fifo_write_address;
  wire [1:0]   queue_write_enable;
  wire [5:0]   queue_write_address;
  wire [63:0]  queue_write_data;
  wire         queue_push;

  lane_write u_write (
    .clock               (core_clk),
    .reset               (reset),
    .beat_valid          (beat_valid_q),
    .beat_time           (beat_time_q),
    .beat_sop            (beat_sop_q),
    .beat_eop            (beat_eop_q),
    .beat_empty          (beat_empty_q),
    .beat_flags          (beat_flags_q),
    .fifo_write_enable   (fifo_write_enable),
    .fifo_write_address  (fifo_write_address),
    .queue_write_enable  (queue_write_enable),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data),
    .queue_push          (queue_push)
  );

  // data FIFO, bank on address bit 0, four 64-bit slices a bank
  wire [1:0]   fifo_read_enable;
  wire [5:0]   fifo_read_address_bank0;
  wire [5:0]   fifo_read_address_bank1;
  wire [255:0] fifo_read_data_bank0;
  wire [255:0] fifo_read_data_bank1;

  rpd_sram_64x64 u_fifo_b0_s0 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (fifo_read_enable[0]),
    .read_address  (fifo_read_address_bank0),
    .read_data     (fifo_read_data_bank0[63:0]),
    .write_enable  (fifo_write_enable[0]),
    .write_address (fifo_write_address),
    .write_data    (beat_data_q[63:0])
  );

  rpd_sram_64x64 u_fifo_b0_s1 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (fifo_read_enable[0]),
    .read_address  (fifo_read_address_bank0),
    .read_data     (fifo_read_data_bank0[127:64]),
    .write_enable  (fifo_write_enable[0]),
    .write_address (fifo_write_address),
    .write_data    (beat_data_q[127:64])
  );

  rpd_sram_64x64 u_fifo_b0_s2 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (fifo_read_enable[0]),
    .read_address  (fifo_read_address_bank0),
    .read_data     (fifo_read_data_bank0[191:128]),
    .write_enable  (fifo_write_enable[0]),
    .write_address (fifo_write_address),
    .write_data    (beat_data_q[191:128])
  );

  rpd_sram_64x64 u_fifo_b0_s3 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (fifo_read_enable[0]),
    .read_address  (fifo_read_address_bank0),
    .read_data     (fifo_read_data_bank0[255:192]),
    .write_enable  (fifo_write_enable[0]),
    .write_address (fifo_write_address),
    .write_data    (beat_data_q[255:192])
  );

  rpd_sram_64x64 u_fifo_b1_s0 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (fifo_read_enable[1]),
    .read_address  (fifo_read_address_bank1),
    .read_data     (fifo_read_data_bank1[63:0]),
    .write_enable  (fifo_write_enable[1]),
    .write_address (fifo_write_address),
    .write_data    (beat_data_q[63:0])
  );

  rpd_sram_64x64 u_fifo_b1_s1 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (fifo_read_enable[1]),
    .read_address  (fifo_read_address_bank1),
    .read_data     (fifo_read_data_bank1[127:64]),
    .write_enable  (fifo_write_enable[1]),
    .write_address (fifo_write_address),
    .write_data    (beat_data_q[127:64])
  );

  rpd_sram_64x64 u_fifo_b1_s2 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (fifo_read_enable[1]),
    .read_address  (fifo_read_address_bank1),
    .read_data     (fifo_read_data_bank1[191:128]),
    .write_enable  (fifo_write_enable[1]),
    .write_address (fifo_write_address),
    .write_data    (beat_data_q[191:128])
  );

  rpd_sram_64x64 u_fifo_b1_s3 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (fifo_read_enable[1]),
    .read_address  (fifo_read_address_bank1),
    .read_data     (fifo_read_data_bank1[255:192]),
    .write_enable  (fifo_write_enable[1]),
    .write_address (fifo_write_address),
    .write_data    (beat_data_q[255:192])
  );

  // descriptor queue, bank on address bit 0
  wire [1:0]   queue_read_enable;
  wire [5:0]   queue_read_address;
  wire [63:0]  queue_read_data_bank0;
  wire [63:0]  queue_read_data_bank1;

  rpd_sram_64x64 u_desc_b0 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (queue_read_enable[0]),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data_bank0),
    .write_enable  (queue_write_enable[0]),
    .write_address (queue_write_address),
    .write_data    (queue_write_data)
  );

  rpd_sram_64x64 u_desc_b1 (
    .clock         (core_clk),
    .scan_enable   (scan_en),
    .read_enable   (queue_read_enable[1]),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data_bank1),
    .write_enable  (queue_write_enable[1]),
    .write_address (queue_write_address),
    .write_data    (queue_write_data)
  );

  // queue to window
  wire         entry_valid;
  wire [47:0]  entry_release;
  wire [12:0]  entry_length;
  wire [2:0]   entry_flags;
  wire [6:0]   entry_start;
  wire         release_valid;

  lane_queue #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_queue (
    .clock                 (core_clk),
    .reset                 (reset),
    .queue_push            (queue_push),
    .queue_read_data_bank0 (queue_read_data_bank0),
    .queue_read_data_bank1 (queue_read_data_bank1),
    .window_pop            (release_valid),
    .queue_read_enable     (queue_read_enable),
    .queue_read_address    (queue_read_address),
    .entry_valid           (entry_valid),
    .entry_release         (entry_release),
    .entry_length          (entry_length),
    .entry_flags           (entry_flags),
    .entry_start           (entry_start)
  );

  // window
  wire         head_valid;
  wire [47:0]  head_release;
  wire [12:0]  head_length;
  wire [2:0]   head_flags;
  wire [6:0]   head_start;
  wire         head_far;
  wire         fire;

  lane_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clock          (core_clk),
    .reset          (reset),
    .scan_enable    (scan_en),
    .insert         (entry_valid),
    .insert_release (entry_release),
    .insert_length  (entry_length),
    .insert_flags   (entry_flags),
    .insert_start   (entry_start),
    .pop            (release_valid),
    .fire           (fire),
    .port_time      (port_time_q),
    .head_valid     (head_valid),
    .head_release   (head_release),
    .head_length    (head_length),
    .head_flags     (head_flags),
    .head_start     (head_start),
    .head_far       (head_far)
  );

  // release
  wire         read_idle;
  wire [3:0]   release_segment;
  wire [12:0]  release_length;
  wire         release_error;
  wire         release_late;
  wire         mark_valid;
  wire [47:0]  mark_time;

  lane_release u_release (
    .clock           (core_clk),
    .reset           (reset),
    .port_time       (port_time_q),
    .head_valid      (head_valid),
    .head_release    (head_release),
    .head_length     (head_length),
    .head_flags      (head_flags),
    .head_far        (head_far),
    .read_idle       (read_idle),
    .fire            (fire),
    .release_valid   (release_valid),
    .release_segment (release_segment),
    .release_length  (release_length),
    .release_error   (release_error),
    .release_late    (release_late),
    .mark_valid      (mark_valid),
    .mark_time       (mark_time),
    .late_event      (late_event)
  );

  // read side
  wire         first_word_valid;
  wire [255:0] first_word;
  wire         stream_word_valid;
  wire [255:0] stream_word;

  lane_read u_read (
    .clock                   (core_clk),
    .reset                   (reset),
    .scan_enable             (scan_en),
    .fire                    (fire),
    .head_start              (head_start),
    .head_length             (head_length),
    .fifo_read_data_bank0    (fifo_read_data_bank0),
    .fifo_read_data_bank1    (fifo_read_data_bank1),
    .fifo_read_enable        (fifo_read_enable),
    .fifo_read_address_bank0 (fifo_read_address_bank0),
    .fifo_read_address_bank1 (fifo_read_address_bank1),
    .read_idle               (read_idle),
    .first_word_valid        (first_word_valid),
    .first_word              (first_word),
    .stream_word_valid       (stream_word_valid),
    .stream_word             (stream_word),
    .credit                  (credit)
  );

  // packer and egress register
  lane_packer u_packer (
    .clock             (core_clk),
    .reset             (reset),
    .scan_enable       (scan_en),
    .frame_start       (release_valid),
    .frame_segment     (release_segment),
    .frame_length      (release_length),
    .frame_error       (release_error),
    .first_word_valid  (first_word_valid),
    .first_word        (first_word),
    .stream_word_valid (stream_word_valid),
    .stream_word       (stream_word),
    .egr_valid         (egr_valid),
    .egr_data          (egr_data),
    .egr_sop           (egr_sop),
    .egr_eop           (egr_eop),
    .egr_empty         (egr_empty),
    .egr_error         (egr_error)
  );

  // status registers
  lane_status u_status (
    .clock      (core_clk),
    .reset      (reset),
    .frame_sent (release_valid),
    .frame_late (release_valid & release_late),
    .mark_valid (mark_valid),
    .mark_time  (mark_time),
    .reg_read   (reg_read_q),
    .reg_addr   (reg_addr_q),
    .reg_rdata  (reg_rdata)
  );

endmodule
