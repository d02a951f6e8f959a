// ============================================================================
// top_crossbar.v  Stream stage and lane launch registers
// ============================================================================

module top_crossbar (
  input           core_clk,
  input           reset_n,
  input  [1319:0] head_beat,
  input  [31:0]   grant,
  output [7:0]    launch_valid,
  output [2047:0] launch_data,
  output [511:0]  launch_time,
  output [7:0]    launch_sop,
  output [7:0]    launch_eop,
  output [39:0]   launch_empty,
  output [23:0]   launch_flags
);

  // Stream stage, loaded every cycle so that grants drive no data enable
  reg [1319:0] stage_beat;

  always @(posedge core_clk) begin
    stage_beat <= head_beat;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_launch
      reg [3:0]   select;
      reg         pending;
      reg         valid;
      reg [329:0] beat;

      // One-hot select from this cycle's grant
      always @(posedge core_clk) begin
        if (!reset_n) begin
          select  <= 4'd0;
          pending <= 1'b0;
          valid   <= 1'b0;
        end else begin
          select  <= grant[4*lane +: 4];
          pending <= |grant[4*lane +: 4];
          valid   <= pending;
        end
      end

      // Launch register driving the lane bus
      always @(posedge core_clk) begin
        beat <= ({330{select[0]}} & stage_beat[329:0])
              | ({330{select[1]}} & stage_beat[659:330])
              | ({330{select[2]}} & stage_beat[989:660])
              | ({330{select[3]}} & stage_beat[1319:990]);
      end

      assign launch_valid[lane]           = valid;
      assign launch_data[256*lane +: 256] = beat[329:74];
      assign launch_time[64*lane +: 64]   = beat[73:10];
      assign launch_sop[lane]             = beat[9];
      assign launch_eop[lane]             = beat[8];
      assign launch_empty[5*lane +: 5]    = beat[7:3];
      assign launch_flags[3*lane +: 3]    = beat[2:0];
    end
  endgenerate

endmodule
