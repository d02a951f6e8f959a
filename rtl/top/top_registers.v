// ============================================================================
// top_registers.v  Core-domain registers and handshake core end
// ============================================================================

module top_registers (
  input              core_clk,
  input              reset_n,
  input              scan_en,
  input              fabric_reset_n,
  input              request,
  input      [9:0]   request_address,
  input              request_write,
  input      [31:0]  request_wdata,
  output reg         acknowledge,
  output reg [31:0]  response_data,
  output     [127:0] map,
  output     [511:0] offset,
  output reg [17:0]  lead,
  input      [3:0]   unmapped_event,
  input      [3:0]   truncated_event,
  input      [7:0]   late_event,
  output reg [7:0]   lane_reg_read,
  output reg [15:0]  lane_reg_addr,
  input      [255:0] lane_reg_rdata,
  output reg [2:0]   event_level
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] PERFORM = 2'd1;
  localparam [1:0] LANE    = 2'd2;
  localparam [1:0] DONE    = 2'd3;

  localparam [1:0] LANE_WAIT    = 2'd3;
  localparam [2:0] STRETCH_LAST = 3'd7;

  localparam [17:0] LEAD_RESET = 18'd180750;

  // ==========================================================================
  // Handshake core end
  // ==========================================================================

  wire request_sync;

  rpd_sync_bit u_request_sync (
    .clock    (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  reg  [1:0]  state;
  reg  [1:0]  wait_count;
  reg  [9:0]  address;
  reg         write;
  reg  [31:0] wdata;

  wire end_reset_n = reset_n & fabric_reset_n;
  wire start       = (state == IDLE) & request_sync & ~acknowledge;
  wire perform     = state == PERFORM;

  // Held request words, captured once the request is seen
  always @(posedge core_clk) begin
    if (start) begin
      address <= request_address;
      write   <= request_write;
      wdata   <= request_wdata;
    end
  end

  // Address decode
  wire       counter_region = address[9:1] == 9'b000000100;
  wire       lead_region    = address == 10'd4;
  wire       map_region     = address[9:5] == 5'b00010;
  wire       offset_region  = address[9:4] == 6'b001000;
  wire       lane_region    = address[9:5] == 5'b00110;
  wire [4:0] map_index      = address[4:0];
  wire [2:0] offset_port    = address[3:1];
  wire       offset_high    = address[0];
  wire [2:0] lane_index     = address[4:2];

  wire write_map         = perform & write & map_region;
  wire write_offset_low  = perform & write & offset_region & ~offset_high;
  wire write_offset_high = perform & write & offset_region & offset_high;
  wire read_lane         = perform & ~write & lane_region;
  wire write_lead        = perform & write & lead_region;

  // Access sequence
  always @(posedge core_clk) begin
    if (!end_reset_n) begin
      state       <= IDLE;
      wait_count  <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PERFORM;
          end
        end
        PERFORM: begin
          if (read_lane) begin
            state      <= LANE;
            wait_count <= LANE_WAIT;
          end else begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        LANE: begin
          if (wait_count == 2'd0) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Map, offsets and counters
  // ==========================================================================

  reg  [127:0] map_table;
  wire [511:0] offset_table;
  reg  [31:0]  drop_count;
  reg  [31:0]  truncated_count;

  // Entries are written by a decoded loop, not by a variable part-select,
  // so that every tool of the flow reads the same register writes.
  integer entry;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      map_table <= 128'd0;
    end else begin
      for (entry = 0; entry < 32; entry = entry + 1) begin
        if (write_map & (map_index == entry[4:0])) begin
          map_table[4*entry +: 4] <= wdata[3:0];
        end
      end
    end
  end

  // Ingress lead
  always @(posedge core_clk) begin
    if (!reset_n) begin
      lead <= LEAD_RESET;
    end else if (write_lead) begin
      lead <= wdata[17:0];
    end
  end

  // Offsets, one gated clock for each port
  // The high word applies both halves, so the port time steps once. The
  // gates also open in reset so that the synchronous clear takes effect.
  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : offset_port_store
      reg  [31:0] staging;
      reg  [63:0] value;
      wire low_clock;
      wire high_clock;
      wire low_enable  = ~reset_n | (write_offset_low & (offset_port == port));
      wire high_enable = ~reset_n | (write_offset_high & (offset_port == port));

      rpd_clock_gate u_low_gate (
        .clock       (core_clk),
        .enable      (low_enable),
        .scan_enable (scan_en),
        .gated_clock (low_clock)
      );

      rpd_clock_gate u_high_gate (
        .clock       (core_clk),
        .enable      (high_enable),
        .scan_enable (scan_en),
        .gated_clock (high_clock)
      );

      always @(posedge low_clock) begin
        if (!reset_n) begin
          staging <= 32'd0;
        end else begin
          staging <= wdata;
        end
      end

      always @(posedge high_clock) begin
        if (!reset_n) begin
          value <= 64'd0;
        end else begin
          value <= {wdata, staging};
        end
      end

      assign offset_table[64*port +: 64] = value;
    end
  endgenerate

  // Counters, with the frames of the four streams summed one cycle ahead
  reg [2:0] unmapped_total;
  reg [2:0] truncated_total;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      unmapped_total  <= 3'd0;
      truncated_total <= 3'd0;
    end else begin
      unmapped_total  <= {2'd0, unmapped_event[0]} + {2'd0, unmapped_event[1]}
                       + {2'd0, unmapped_event[2]} + {2'd0, unmapped_event[3]};
      truncated_total <= {2'd0, truncated_event[0]} + {2'd0, truncated_event[1]}
                       + {2'd0, truncated_event[2]} + {2'd0, truncated_event[3]};
    end
  end

  always @(posedge core_clk) begin
    if (!reset_n) begin
      drop_count      <= 32'd0;
      truncated_count <= 32'd0;
    end else begin
      drop_count      <= drop_count + {29'd0, unmapped_total};
      truncated_count <= truncated_count + {29'd0, truncated_total};
    end
  end

  assign map    = map_table;
  assign offset = offset_table;

  // ==========================================================================
  // Lane register port
  // ==========================================================================

  reg  [255:0] lane_rdata_arrival;
  integer      lane;
  wire [7:0]   lane_select = 8'd1 << lane_index;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      lane_reg_read <= 8'd0;
    end else begin
      lane_reg_read <= {8{read_lane}} & lane_select;
    end
  end

  always @(posedge core_clk) begin
    if (!reset_n) begin
      lane_reg_addr <= 16'd0;
    end else begin
      for (lane = 0; lane < 8; lane = lane + 1) begin
        if (read_lane & (lane_index == lane[2:0])) begin
          lane_reg_addr[2*lane +: 2] <= address[1:0];
        end
      end
    end
  end

  always @(posedge core_clk) begin
    lane_rdata_arrival <= lane_reg_rdata;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  wire [31:0] counter_value = address[0] ? truncated_count : drop_count;
  wire [31:0] map_value     = {28'd0, map_table[4*map_index +: 4]};
  wire [31:0] offset_value  = offset_table[32*address[3:0] +: 32];
  wire [31:0] lane_value    = lane_rdata_arrival[32*lane_index +: 32];

  always @(posedge core_clk) begin
    if (!reset_n) begin
      response_data <= 32'd0;
    end else if (perform & ~write & counter_region) begin
      response_data <= counter_value;
    end else if (perform & ~write & lead_region) begin
      response_data <= {14'd0, lead};
    end else if (perform & ~write & map_region) begin
      response_data <= map_value;
    end else if (perform & ~write & offset_region) begin
      response_data <= offset_value;
    end else if ((state == LANE) & (wait_count == 2'd0)) begin
      response_data <= lane_value;
    end
  end

  // ==========================================================================
  // Interrupt events
  // ==========================================================================

  // Each event holds its level for eight core cycles, longer than three
  // fabric cycles, so the fabric synchronizer always samples it. Events that
  // come closer together merge into one level.
  reg  [7:0] late_arrival;
  wire [2:0] event_now = {|truncated_event, |unmapped_event, |late_arrival};

  always @(posedge core_clk) begin
    if (!reset_n) begin
      late_arrival <= 8'd0;
    end else begin
      late_arrival <= late_event;
    end
  end

  reg [8:0] event_remaining;
  integer   kind;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      event_remaining <= 9'd0;
      event_level     <= 3'd0;
    end else begin
      for (kind = 0; kind < 3; kind = kind + 1) begin
        if (event_now[kind]) begin
          event_remaining[3*kind +: 3] <= STRETCH_LAST;
          event_level[kind]            <= 1'b1;
        end else if (event_remaining[3*kind +: 3] != 3'd0) begin
          event_remaining[3*kind +: 3] <= event_remaining[3*kind +: 3] - 3'd1;
        end else begin
          event_level[kind] <= 1'b0;
        end
      end
    end
  end

endmodule
