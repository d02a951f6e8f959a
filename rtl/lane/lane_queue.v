// ============================================================================
// lane_queue.v  Descriptor queue reads into the window
// ============================================================================

module lane_queue #(
  parameter WINDOW_DEPTH = 12
) (
  input             clock,
  input             reset,
  input             queue_push,
  input      [63:0] queue_read_data_bank0,
  input      [63:0] queue_read_data_bank1,
  input             window_pop,
  output     [1:0]  queue_read_enable,
  output     [5:0]  queue_read_address,
  output reg        entry_valid,
  output reg [47:0] entry_release,
  output reg [12:0] entry_length,
  output reg [2:0]  entry_flags,
  output reg [6:0]  entry_start
);

  localparam ROOM_WIDTH = $clog2(WINDOW_DEPTH + 1);

  // The queue never holds more than 128 descriptors, because each one stands
  // for at least one beat still in the 128-beat FIFO.
  reg [7:0]            queue_count;
  reg [6:0]            read_pointer;
  reg [ROOM_WIDTH-1:0] window_room;
  reg                  read_pending;
  reg                  read_bank;

  wire        issue = (queue_count != 8'd0) & (window_room != {ROOM_WIDTH{1'b0}});
  wire [63:0] read_word = read_bank ? queue_read_data_bank1 : queue_read_data_bank0;
  wire [6:0]  entry_beats = entry_length[11:5] + {6'd0, |entry_length[4:0]};

  // queue read, bank on address bit 0
  assign queue_read_enable[0] = issue & ~read_pointer[0];
  assign queue_read_enable[1] = issue & read_pointer[0];
  assign queue_read_address = read_pointer[6:1];

  // queue and window room counts
  // A read is issued only while the window has room for it, counting the
  // descriptors still on their way, so every insert finds a free entry.
  always @(posedge clock) begin
    if (reset) begin
      queue_count <= 8'd0;
      read_pointer <= 7'd0;
      window_room <= WINDOW_DEPTH[ROOM_WIDTH-1:0];
      read_pending <= 1'b0;
    end else begin
      queue_count <= queue_count + {7'd0, queue_push} - {7'd0, issue};
      read_pointer <= read_pointer + {6'd0, issue};
      window_room <= window_room - {{(ROOM_WIDTH-1){1'b0}}, issue} + {{(ROOM_WIDTH-1){1'b0}}, window_pop};
      read_pending <= issue;
    end
  end

  always @(posedge clock) begin
    read_bank <= read_pointer[0];
  end

  // descriptor out of the macros
  always @(posedge clock) begin
    if (reset)
      entry_valid <= 1'b0;
    else
      entry_valid <= read_pending;
  end

  always @(posedge clock) begin
    if (read_pending) begin
      entry_release <= read_word[63:16];
      entry_length <= read_word[15:3];
      entry_flags <= read_word[2:0];
    end
  end

  // running FIFO start address, beats counted modulo 128
  always @(posedge clock) begin
    if (reset)
      entry_start <= 7'd0;
    else if (entry_valid)
      entry_start <= entry_start + entry_beats;
  end

endmodule
