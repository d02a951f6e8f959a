// ============================================================================
// top_ahb.v  AHB-Lite slave, interrupt registers and handshake fabric end
// ============================================================================

module top_ahb (
  input             fab_clk,
  input             reset_n,
  input             core_reset_n,
  input             core_alive,
  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  input      [1:0]  ahb_htrans,
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output            ahb_hreadyout,
  output     [31:0] ahb_hrdata,
  output            ahb_hresp,
  output            ahb_irq,
  output reg        request,
  output reg [9:0]  request_address,
  output reg        request_write,
  output reg [31:0] request_wdata,
  input             acknowledge,
  input      [31:0] response_data,
  input      [2:0]  event_level
);

  localparam [31:0] ID_VALUE = 32'h52504401;

  // ==========================================================================
  // Synchronizers from the core domain
  // ==========================================================================

  wire       acknowledge_sync;
  wire       core_alive_sync;
  wire [2:0] event_sync;

  rpd_sync_bit u_acknowledge_sync (
    .clock    (fab_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  rpd_sync_bit u_alive_sync (
    .clock    (fab_clk),
    .data_in  (core_alive),
    .data_out (core_alive_sync)
  );

  genvar kind;
  generate
    for (kind = 0; kind < 3; kind = kind + 1) begin : event_crossing
      rpd_sync_bit u_event_sync (
        .clock    (fab_clk),
        .data_in  (event_level[kind]),
        .data_out (event_sync[kind])
      );
    end
  endgenerate

  // The reset synchronizer output asserts at once, and the alive flag
  // releases only after the core end of the handshake has left reset.
  wire core_down = ~core_reset_n | ~core_alive_sync;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  reg         ready;
  reg         error;
  reg  [31:0] rdata;
  reg         core_busy;
  reg         wdata_wait;
  reg         fabric_write;
  reg  [1:0]  fabric_target;
  reg  [2:0]  irq_status;
  reg  [2:0]  irq_enable;
  reg         irq;

  wire [9:0]  word        = ahb_haddr[11:2];
  wire        accept      = ready & ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire        size_ok     = ahb_hsize == 3'd2;
  wire        aligned     = ahb_haddr[1:0] == 2'd0;
  wire        fabric_hit  = (word[9:2] == 8'd0) & (word[1:0] != 2'd3);
  wire        counter_hit = (word == 10'd8) | (word == 10'd9);
  wire        lead_hit    = word == 10'd4;
  wire        map_hit     = word[9:5] == 5'b00010;
  wire        offset_hit  = word[9:4] == 6'b001000;
  wire        lane_hit    = word[9:5] == 5'b00110;
  wire        core_hit    = counter_hit | lead_hit | map_hit | offset_hit | lane_hit;
  wire        listed      = fabric_hit | core_hit;
  wire        bad_access  = ~size_ok | ~aligned | ~listed | (core_hit & core_down);

  // ==========================================================================
  // Interrupt registers
  // ==========================================================================

  // A write completes at the end of its data phase, and a read in the same
  // cycle returns the updated value.
  wire       status_write = fabric_write & (fabric_target == 2'd1);
  wire       enable_write = fabric_write & (fabric_target == 2'd2);
  wire [2:0] status_next  = (irq_status & ~({3{status_write}} & ahb_hwdata[2:0])) | event_sync;
  wire [2:0] enable_next  = enable_write ? ahb_hwdata[2:0] : irq_enable;

  always @(posedge fab_clk) begin
    if (!reset_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq_enable <= enable_next;
      irq        <= |(status_next & enable_next);
    end
  end

  reg [31:0] fabric_value;

  always @(*) begin
    case (word[1:0])
      2'd0:    fabric_value = ID_VALUE;
      2'd1:    fabric_value = {29'd0, status_next};
      default: fabric_value = {29'd0, enable_next};
    endcase
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  wire raise_request = core_busy & ~request & ~wdata_wait & ~acknowledge_sync;

  always @(posedge fab_clk) begin
    if (!reset_n) begin
      ready         <= 1'b1;
      error         <= 1'b0;
      rdata         <= 32'd0;
      core_busy     <= 1'b0;
      wdata_wait    <= 1'b0;
      request       <= 1'b0;
      fabric_write  <= 1'b0;
      fabric_target <= 2'd0;
    end else begin
      fabric_write <= accept & ~bad_access & fabric_hit & ahb_hwrite;
      if (accept) begin
        fabric_target <= word[1:0];
      end

      if (accept) begin
        // New address phase
        if (bad_access) begin
          ready <= 1'b0;
          error <= 1'b1;
          rdata <= 32'd0;
        end else if (core_hit) begin
          ready      <= 1'b0;
          error      <= 1'b0;
          core_busy  <= 1'b1;
          wdata_wait <= ahb_hwrite;
          request    <= ~ahb_hwrite & ~acknowledge_sync;
        end else begin
          ready <= 1'b1;
          error <= 1'b0;
          rdata <= fabric_value;
        end
      end else if (error & ~ready) begin
        // Second cycle of an ERROR response
        ready <= 1'b1;
      end else if (ready) begin
        error <= 1'b0;
      end else if (core_busy & core_down) begin
        // The core domain entered reset while the access waited
        core_busy  <= 1'b0;
        wdata_wait <= 1'b0;
        request    <= 1'b0;
        error      <= 1'b1;
        rdata      <= 32'd0;
      end else if (request & acknowledge_sync) begin
        core_busy <= 1'b0;
        request   <= 1'b0;
        ready     <= 1'b1;
        rdata     <= response_data;
      end else begin
        if (wdata_wait) begin
          wdata_wait <= 1'b0;
          request    <= ~acknowledge_sync;
        end
        if (raise_request) begin
          request <= 1'b1;
        end
      end
    end
  end

  // Held request words for the core end
  always @(posedge fab_clk) begin
    if (accept & core_hit) begin
      request_address <= word;
      request_write   <= ahb_hwrite;
    end
  end

  always @(posedge fab_clk) begin
    if (wdata_wait) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // Outputs
  assign ahb_hreadyout = ready & reset_n;
  assign ahb_hrdata    = rdata;
  assign ahb_hresp     = error;
  assign ahb_irq       = irq;

endmodule
