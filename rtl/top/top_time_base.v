// ============================================================================
// top_time_base.v  Time registers and per-port offset adders
// ============================================================================

module top_time_base (
  input          core_clk,
  input  [63:0]  time_now,
  input  [511:0] offset,
  output [511:0] port_time,
  output [511:0] ingress_time
);

  // Pin stage
  reg [63:0] time_pin;

  always @(posedge core_clk) begin
    time_pin <= time_now;
  end

  // Strip bus stage, one copy for each pair of lanes
  // Each copy is placed beside its two adders, so the wire from the pins
  // gets a whole cycle and the adders start from a local register.
  wire [255:0] bus_time;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : bus_pair
      reg [63:0] time_bus;

      always @(posedge core_clk) begin
        time_bus <= time_pin;
      end

      assign bus_time[64*pair +: 64] = time_bus;
    end
  endgenerate

  // Port time beside each lane
  // The ingress time check takes a copy registered at mid-height, one
  // cycle behind the lane's port time.
  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : port_adder
      reg [63:0] sum;
      reg [63:0] ingress_copy;

      always @(posedge core_clk) begin
        sum          <= bus_time[64*(port/2) +: 64] + offset[64*port +: 64];
        ingress_copy <= sum;
      end

      assign port_time[64*port +: 64]    = sum;
      assign ingress_time[64*port +: 64] = ingress_copy;
    end
  endgenerate

endmodule
