// ============================================================================
// lane_window.v  Release-ordered descriptor window with one-cycle insert
// ============================================================================

module lane_window #(
  parameter WINDOW_DEPTH = 12
) (
  input         clock,
  input         reset,
  input         scan_enable,
  input         insert,
  input  [47:0] insert_release,
  input  [12:0] insert_length,
  input  [2:0]  insert_flags,
  input  [6:0]  insert_start,
  input         pop,
  input         fire,
  input  [47:0] port_time,
  output        head_valid,
  output [47:0] head_release,
  output [12:0] head_length,
  output [2:0]  head_flags,
  output [6:0]  head_start,
  output        head_far
);

  localparam WIDTH = 71;

  reg  [WINDOW_DEPTH-1:0]       valid;
  reg  [WINDOW_DEPTH-1:0]       far;
  reg                           pop_second;
  reg  [WINDOW_DEPTH*WIDTH-1:0] entries;
  wire [WINDOW_DEPTH*WIDTH-1:0] entries_next;
  wire [WINDOW_DEPTH-1:0]       far_next;
  wire [WINDOW_DEPTH-1:0]       valid_next;
  wire [WINDOW_DEPTH:0]         after_new;
  wire [WIDTH-1:0]              new_entry = {insert_start, insert_flags, insert_length, insert_release};
  wire                          window_clock;

  // far-ahead tests
  // A release time 2^18 ps or more ahead of the port time cannot have passed
  // the ingress hold, so the port time has stepped back since. Such a frame
  // is sent at once, ahead of the rest, because its FIFO space would
  // otherwise block every later write to the lane until it is due. A far
  // head marks every entry, since the window behind it is in release order.
  wire [47:0] insert_ahead = insert_release - port_time;
  wire [47:0] head_ahead   = entries[47:0] - port_time;
  wire        insert_far   = ~insert_ahead[47] & (|insert_ahead[46:18]);
  wire        mark_all     = valid[0] & ~far[0] & ~head_ahead[47] & (|head_ahead[46:18]);

  wire [WINDOW_DEPTH-1:0] far_now = far | ({WINDOW_DEPTH{mark_all}} & valid);

  // order against every entry
  // Entry i goes after the new descriptor when it is empty or when the new
  // release time is earlier modulo 2^48. Equal times keep arrival order.
  // Far entries lead, in arrival order.
  genvar index;
  generate
    for (index = 0; index < WINDOW_DEPTH; index = index + 1) begin : order
      // verilator lint_off UNUSEDSIGNAL
      wire [47:0] difference = insert_release - entries[index*WIDTH +: 48];
      // verilator lint_on UNUSEDSIGNAL
      assign after_new[index] = ~valid[index] | (~far_now[index] & (insert_far | difference[47]));
    end
  endgenerate

  assign after_new[WINDOW_DEPTH] = 1'b1;

  // next entry selects
  // A pop comes a cycle after the release and drops the released entry.
  // That is entry 1 when a new descriptor went in at the head in the release
  // cycle, and entry 0 otherwise.
  wire                          pop_first = pop & ~pop_second;
  wire                          pop_other = pop & pop_second;
  wire [WINDOW_DEPTH-1:0]       after_below = {after_new[WINDOW_DEPTH-2:0], 1'b0};
  wire [WINDOW_DEPTH*WIDTH-1:0] entries_below = {entries[(WINDOW_DEPTH-1)*WIDTH-1:0], new_entry};
  wire [WINDOW_DEPTH*WIDTH-1:0] entries_above = {entries[(WINDOW_DEPTH-1)*WIDTH +: WIDTH], entries[WINDOW_DEPTH*WIDTH-1:WIDTH]};
  wire [WINDOW_DEPTH-1:0]       far_below = {far_now[WINDOW_DEPTH-2:0], insert_far};
  wire [WINDOW_DEPTH-1:0]       far_above = {far_now[WINDOW_DEPTH-1], far_now[WINDOW_DEPTH-1:1]};

  generate
    for (index = 0; index < WINDOW_DEPTH; index = index + 1) begin : shift
      wire             held_on_pop = (index != 0) & after_new[index];
      wire             new_first   = insert & after_new[index+1] & ~held_on_pop;
      wire             new_other   = (index == 0) ? (insert & after_new[0]) :
                                     (index == 1) ? (insert & ~after_new[0] & after_new[2]) :
                                                    (insert & after_new[index+1] & ~after_new[index]);
      wire             below_other = (index == 1) & insert & after_new[0];
      wire             stay_other  = (index == 0) | (insert & after_new[index]);
      wire             take_new    = pop_first ? new_first :
                                     pop_other ? new_other :
                                                 (insert & after_new[index] & ~after_below[index]);
      wire             take_below  = pop_other ? below_other :
                                     (insert & ~pop & after_new[index] & after_below[index]);
      wire             take_above  = pop_first ? ~(insert & after_new[index+1]) :
                                     pop_other ? (~new_other & ~below_other & ~stay_other) :
                                                 1'b0;
      wire [WIDTH-1:0] entry_here  = entries[index*WIDTH +: WIDTH];
      assign entries_next[index*WIDTH +: WIDTH] = take_new ? new_entry :
                                                  take_below ? entries_below[index*WIDTH +: WIDTH] :
                                                  take_above ? entries_above[index*WIDTH +: WIDTH] :
                                                  entry_here;
      assign far_next[index] = valid_next[index] & (take_new ? insert_far :
                                                    take_below ? far_below[index] :
                                                    take_above ? far_above[index] :
                                                    far_now[index]);
    end
  endgenerate

  // entry registers
  rpd_clock_gate u_gate (
    .clock       (clock),
    .enable      (insert | pop),
    .scan_enable (scan_enable),
    .gated_clock (window_clock)
  );

  always @(posedge window_clock) begin
    entries <= entries_next;
  end

  // valid and far entries
  assign valid_next = (insert & ~pop) ? {valid[WINDOW_DEPTH-2:0], 1'b1} :
                      (pop & ~insert) ? {1'b0, valid[WINDOW_DEPTH-1:1]} :
                                        valid;

  always @(posedge clock) begin
    if (reset) begin
      valid <= {WINDOW_DEPTH{1'b0}};
      far <= {WINDOW_DEPTH{1'b0}};
      pop_second <= 1'b0;
    end else begin
      valid <= valid_next;
      far <= far_next;
      pop_second <= fire & insert & after_new[0];
    end
  end

  // head
  assign head_valid = valid[0];
  assign head_release = entries[47:0];
  assign head_length = entries[60:48];
  assign head_flags = entries[63:61];
  assign head_start = entries[70:64];
  assign head_far = far_now[0];

  // checks
`ifndef SYNTHESIS
  // Checks start once reset has been seen, since state is random at power-up
  reg checks_armed = 1'b0;

  always @(posedge clock) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
    if (!reset & checks_armed) begin
      assert (!(insert & ~pop & valid[WINDOW_DEPTH-1]));
      assert (!(pop & ~valid[0]));
      assert (!(pop & pop_second & ~valid[1]));
    end
  end
`endif

endmodule
