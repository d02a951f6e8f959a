// ============================================================================
// lane_input.v  Lane input registers at the west pins
// ============================================================================

module lane_input (
  input              clock,
  input              core_rst_n,
  input              beat_valid,
  input      [255:0] beat_data,
  input      [47:0]  beat_time,
  input              beat_sop,
  input              beat_eop,
  input      [4:0]   beat_empty,
  input      [2:0]   beat_flags,
  input      [47:0]  port_time,
  input              reg_read,
  input      [1:0]   reg_addr,
  output reg         reset,
  output reg         beat_valid_q,
  output reg [255:0] beat_data_q,
  output reg [47:0]  beat_time_q,
  output reg         beat_sop_q,
  output reg         beat_eop_q,
  output reg [4:0]   beat_empty_q,
  output reg [2:0]   beat_flags_q,
  output reg [47:0]  port_time_q,
  output reg         reg_read_q,
  output reg [1:0]   reg_addr_q
);

  // reset pipeline stage
  always @(posedge clock) begin
    reset <= ~core_rst_n;
  end

  // control inputs
  always @(posedge clock) begin
    beat_valid_q <= beat_valid & ~reset;
    reg_read_q <= reg_read & ~reset;
  end

  // data inputs
  always @(posedge clock) begin
    beat_data_q <= beat_data;
    beat_time_q <= beat_time;
    beat_sop_q <= beat_sop;
    beat_eop_q <= beat_eop;
    beat_empty_q <= beat_empty;
    beat_flags_q <= beat_flags;
    port_time_q <= port_time;
    reg_addr_q <= reg_addr;
  end

endmodule
