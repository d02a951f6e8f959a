// ============================================================================
// top_allocator.v  Round-robin lane allocator with credit counts
// ============================================================================

module top_allocator (
  input         core_clk,
  input         reset_n,
  input  [3:0]  head_valid,
  input  [31:0] head_lane,
  input  [3:0]  head_eop,
  input  [15:0] lane_credit,
  output [31:0] grant,
  output [3:0]  pop
);

  localparam [7:0] FIFO_BEATS = 8'd128;

  // Credit return, registered on arrival
  reg [15:0] credit_return;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      credit_return <= 16'd0;
    end else begin
      credit_return <= lane_credit;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_arbiter
      reg        locked;
      reg  [3:0] owner;
      reg  [3:1] after_last;
      reg  [7:0] credit;
      reg        credit_ok;

      // Requests from the stream heads
      wire [3:0] request = head_valid & {head_lane[24+lane], head_lane[16+lane], head_lane[8+lane], head_lane[lane]};

      // Round robin from the stream after the one served last
      wire [3:0] request_after = request & {after_last, 1'b0};
      wire [3:0] pick_after    = request_after & ~{request_after[2:0], 1'b0}
                                               & ~{request_after[1:0], 2'b0}
                                               & ~{request_after[0], 3'b0};
      wire [3:0] pick_any      = request & ~{request[2:0], 1'b0}
                                         & ~{request[1:0], 2'b0}
                                         & ~{request[0], 3'b0};
      wire [3:0] pick          = (|request_after) ? pick_after : pick_any;

      wire [3:0] lane_grant = {4{credit_ok}} & (locked ? (request & owner) : pick);
      wire       granted    = |lane_grant;

      // Credit count, with its non-zero flag prepared for both outcomes
      wire [7:0] credit_idle  = credit + {6'd0, credit_return[2*lane +: 2]};
      wire [7:0] credit_spent = credit_idle - 8'd1;

      always @(posedge core_clk) begin
        if (!reset_n) begin
          credit    <= FIFO_BEATS;
          credit_ok <= 1'b1;
        end else begin
          credit    <= granted ? credit_spent : credit_idle;
          credit_ok <= granted ? (credit_spent != 8'd0) : (credit_idle != 8'd0);
        end
      end

      // Lock from start of frame to end of frame
      always @(posedge core_clk) begin
        if (!reset_n) begin
          locked     <= 1'b0;
          owner      <= 4'd0;
          after_last <= 3'd0;
        end else if (granted) begin
          locked     <= ~(|(lane_grant & head_eop));
          owner      <= lane_grant;
          after_last <= lane_grant[2:0] | {lane_grant[1:0], 1'b0} | {lane_grant[0], 2'b0};
        end
      end

      assign grant[4*lane +: 4] = lane_grant;
    end
  endgenerate

  // Pops, one for each stream
  genvar stream;
  generate
    for (stream = 0; stream < 4; stream = stream + 1) begin : stream_pop
      assign pop[stream] = grant[stream]      | grant[4+stream]  | grant[8+stream]  | grant[12+stream]
                         | grant[16+stream]   | grant[20+stream] | grant[24+stream] | grant[28+stream];
    end
  endgenerate

endmodule
