// ============================================================================
// lane_status.v  Frame, late and mark registers and read port
// ============================================================================

module lane_status (
  input             clock,
  input             reset,
  input             frame_sent,
  input             frame_late,
  input             mark_valid,
  input      [47:0] mark_time,
  input             reg_read,
  input      [1:0]  reg_addr,
  output reg [31:0] reg_rdata
);

  reg [31:0] frames;
  reg [31:0] late_frames;
  reg [47:0] mark;
  reg [15:0] mark_high;

  // counters and mark time
  always @(posedge clock) begin
    if (reset) begin
      frames <= 32'd0;
      late_frames <= 32'd0;
      mark <= 48'd0;
      mark_high <= 16'd0;
    end else begin
      frames <= frames + {31'd0, frame_sent};
      late_frames <= late_frames + {31'd0, frame_late};
      if (mark_valid)
        mark <= mark_time;
      if (reg_read & (reg_addr == 2'd2))
        mark_high <= mark[47:32];
    end
  end

  // read data
  always @(posedge clock) begin
    if (reset) begin
      reg_rdata <= 32'd0;
    end else begin
      case (reg_addr)
        2'd0:    reg_rdata <= frames;
        2'd1:    reg_rdata <= late_frames;
        2'd2:    reg_rdata <= mark[31:0];
        default: reg_rdata <= {16'd0, mark_high};
      endcase
    end
  end

endmodule
