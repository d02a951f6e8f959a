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
  output        head_valid,
  output [47:0] head_release,
  output [12:0] head_length,
  output [2:0]  head_flags,
  output [6:0]  head_start,
  output        insert_at_head
);

  localparam WIDTH = 71;

  reg  [WINDOW_DEPTH-1:0]       valid;
  reg  [WINDOW_DEPTH*WIDTH-1:0] entries;
  wire [WINDOW_DEPTH*WIDTH-1:0] entries_next;
  wire [WINDOW_DEPTH:0]         after_new;
  wire [WIDTH-1:0]              new_entry = {insert_start, insert_flags, insert_length, insert_release};
  wire                          window_clock;

  // order against every entry
  // Entry i goes after the new descriptor when it is empty or when the new
  // release time is earlier modulo 2^48. Equal times keep arrival order.
  genvar index;
  generate
    for (index = 0; index < WINDOW_DEPTH; index = index + 1) begin : order
      // verilator lint_off UNUSEDSIGNAL
      wire [47:0] difference = insert_release - entries[index*WIDTH +: 48];
      // verilator lint_on UNUSEDSIGNAL
      assign after_new[index] = ~valid[index] | difference[47];
    end
  endgenerate

  assign after_new[WINDOW_DEPTH] = 1'b1;

  // next entry selects
  // A pop drops entry 0 and moves the rest down. It comes a cycle after the
  // release, which is held off while an insert lands at the head, so entry 0
  // is still the released frame.
  wire [WINDOW_DEPTH-1:0]       after_below = {after_new[WINDOW_DEPTH-2:0], 1'b0};
  wire [WINDOW_DEPTH*WIDTH-1:0] entries_below = {entries[(WINDOW_DEPTH-1)*WIDTH-1:0], new_entry};
  wire [WINDOW_DEPTH*WIDTH-1:0] entries_above = {entries[(WINDOW_DEPTH-1)*WIDTH +: WIDTH], entries[WINDOW_DEPTH*WIDTH-1:WIDTH]};

  generate
    for (index = 0; index < WINDOW_DEPTH; index = index + 1) begin : shift
      wire             held_on_pop = (index != 0) & after_new[index];
      wire             take_new = insert & (pop ? (after_new[index+1] & ~held_on_pop) : (after_new[index] & ~after_below[index]));
      wire             take_below = insert & ~pop & after_new[index] & after_below[index];
      wire             take_above = pop & ~(insert & after_new[index+1]);
      wire [WIDTH-1:0] entry_here = entries[index*WIDTH +: WIDTH];
      assign entries_next[index*WIDTH +: WIDTH] = take_new ? new_entry :
                                                  take_below ? entries_below[index*WIDTH +: WIDTH] :
                                                  take_above ? entries_above[index*WIDTH +: WIDTH] :
                                                  entry_here;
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

  // valid entries
  always @(posedge clock) begin
    if (reset)
      valid <= {WINDOW_DEPTH{1'b0}};
    else if (insert & ~pop)
      valid <= {valid[WINDOW_DEPTH-2:0], 1'b1};
    else if (pop & ~insert)
      valid <= {1'b0, valid[WINDOW_DEPTH-1:1]};
  end

  // head
  assign head_valid = valid[0];
  assign head_release = entries[47:0];
  assign head_length = entries[60:48];
  assign head_flags = entries[63:61];
  assign head_start = entries[70:64];
  assign insert_at_head = insert & after_new[0];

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
    end
  end
`endif

endmodule
