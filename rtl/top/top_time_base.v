// ============================================================================
// top_time_base.v  Time registers and per-port offset adders
// ============================================================================

module top_time_base (
  input          core_clk,
  input  [63:0]  time_now,
  input  [511:0] offset,
  output [511:0] port_time
);

  reg [63:0] time_pin;
  reg [63:0] time_bus;

  // Pin and strip bus stages
  always @(posedge core_clk) begin
    time_pin <= time_now;
    time_bus <= time_pin;
  end

  // Port time beside each lane
  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : port_adder
      reg [63:0] sum;

      always @(posedge core_clk) begin
        sum <= time_bus + offset[64*port +: 64];
      end

      assign port_time[64*port +: 64] = sum;
    end
  endgenerate

endmodule
