// ============================================================================
// lane_read.v  FIFO reads, bank select and in-order space reclaim
// ============================================================================

module lane_read (
  input              clock,
  input              reset,
  input              scan_enable,
  input              fire,
  input      [6:0]   head_start,
  input      [12:0]  head_length,
  input      [255:0] fifo_read_data_bank0,
  input      [255:0] fifo_read_data_bank1,
  output reg [1:0]   fifo_read_enable,
  output reg [5:0]   fifo_read_address_bank0,
  output reg [5:0]   fifo_read_address_bank1,
  output             read_idle,
  output reg         first_word_valid,
  output reg [255:0] first_word,
  output reg         stream_word_valid,
  output reg [255:0] stream_word,
  output reg [1:0]   credit
);

  // Beats 0 and 1 of a frame are read together, one from each bank, and each
  // later beat one a cycle, so the packer always has the next beat a cycle
  // early. A frame of a beats is read in a - 1 cycles, and its line time of
  // at least (32a + 9) x 40 ps keeps the next release at least that far off.

  reg  [7:0]   beats_left;
  reg  [6:0]   next_beat;
  reg          read_first;
  reg          read_stream;
  reg          first_bank;
  reg          stream_bank;
  reg          select_first;
  reg          select_stream;
  reg          select_first_bank;
  reg          select_stream_bank;
  reg  [127:0] read_mark;
  reg  [6:0]   reclaim_pointer;
  wire         first_clock;
  wire         stream_clock;

  wire [7:0]   head_beats = head_length[12:5] + {7'd0, |head_length[4:0]};
  wire         head_multiple = head_beats != 8'd1;
  wire         continuing = beats_left != 8'd0;

  assign read_idle = ~continuing;

  // read control
  always @(posedge clock) begin
    if (reset) begin
      fifo_read_enable <= 2'b00;
      beats_left <= 8'd0;
      read_first <= 1'b0;
      read_stream <= 1'b0;
    end else if (fire) begin
      fifo_read_enable[0] <= ~head_start[0] | head_multiple;
      fifo_read_enable[1] <= head_start[0] | head_multiple;
      beats_left <= head_multiple ? head_beats - 8'd2 : 8'd0;
      read_first <= 1'b1;
      read_stream <= head_multiple;
    end else begin
      fifo_read_enable[0] <= continuing & ~next_beat[0];
      fifo_read_enable[1] <= continuing & next_beat[0];
      beats_left <= continuing ? beats_left - 8'd1 : 8'd0;
      read_first <= 1'b0;
      read_stream <= continuing;
    end
  end

  // read addresses
  always @(posedge clock) begin
    if (fire) begin
      fifo_read_address_bank0 <= head_start[6:1] + {5'd0, head_start[0]};
      fifo_read_address_bank1 <= head_start[6:1];
      next_beat <= head_start + 7'd2;
      first_bank <= head_start[0];
      stream_bank <= ~head_start[0];
    end else if (continuing) begin
      fifo_read_address_bank0 <= next_beat[6:1];
      fifo_read_address_bank1 <= next_beat[6:1];
      next_beat <= next_beat + 7'd1;
      stream_bank <= next_beat[0];
    end
  end

  // macro data cycle
  always @(posedge clock) begin
    if (reset) begin
      select_first <= 1'b0;
      select_stream <= 1'b0;
    end else begin
      select_first <= read_first;
      select_stream <= read_stream;
    end
  end

  always @(posedge clock) begin
    select_first_bank <= first_bank;
    select_stream_bank <= stream_bank;
  end

  // bank select
  rpd_clock_gate u_gate_first (
    .clock       (clock),
    .enable      (select_first),
    .scan_enable (scan_enable),
    .gated_clock (first_clock)
  );

  rpd_clock_gate u_gate_stream (
    .clock       (clock),
    .enable      (select_stream),
    .scan_enable (scan_enable),
    .gated_clock (stream_clock)
  );

  always @(posedge first_clock) begin
    first_word <= select_first_bank ? fifo_read_data_bank1 : fifo_read_data_bank0;
  end

  always @(posedge stream_clock) begin
    stream_word <= select_stream_bank ? fifo_read_data_bank1 : fifo_read_data_bank0;
  end

  always @(posedge clock) begin
    if (reset) begin
      first_word_valid <= 1'b0;
      stream_word_valid <= 1'b0;
    end else begin
      first_word_valid <= select_first;
      stream_word_valid <= select_stream;
    end
  end

  // read marks and reclaim
  // A beat is marked once its read address has reached the macro, and space
  // is reclaimed in FIFO order, up to two beats a cycle.
  wire [6:0]   reclaim_next = reclaim_pointer + 7'd1;
  wire         reclaim_first = read_mark[reclaim_pointer];
  wire         reclaim_second = reclaim_first & read_mark[reclaim_next];
  wire [127:0] mark_bank0 = fifo_read_enable[0] ? (128'd1 << {fifo_read_address_bank0, 1'b0}) : 128'd0;
  wire [127:0] mark_bank1 = fifo_read_enable[1] ? (128'd1 << {fifo_read_address_bank1, 1'b1}) : 128'd0;
  wire [127:0] clear_first = reclaim_first ? (128'd1 << reclaim_pointer) : 128'd0;
  wire [127:0] clear_second = reclaim_second ? (128'd1 << reclaim_next) : 128'd0;
  wire [1:0]   reclaim_count = {reclaim_second, reclaim_first & ~reclaim_second};

  always @(posedge clock) begin
    if (reset) begin
      read_mark <= 128'd0;
      reclaim_pointer <= 7'd0;
      credit <= 2'd0;
    end else begin
      read_mark <= (read_mark & ~(clear_first | clear_second)) | mark_bank0 | mark_bank1;
      reclaim_pointer <= reclaim_pointer + {5'd0, reclaim_count};
      credit <= reclaim_count;
    end
  end

endmodule
