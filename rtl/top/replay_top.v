// ============================================================================
// replay_top.v  Replay distributor top level
// ============================================================================

module replay_top (
  // Clocks, resets and test
  input            core_clk,
  input            fab_clk,
  input            core_rst_n,
  input            fab_rst_n,
  input            scan_en,
  input            scan_mode,
  input  [39:0]    scan_in,
  output [39:0]    scan_out,

  // Ingress stream 0
  input            ing0_valid,
  output           ing0_ready,
  input  [255:0]   ing0_data,
  input            ing0_sop,
  input            ing0_eop,
  input  [4:0]     ing0_empty,
  input  [2:0]     ing0_flags,
  input  [4:0]     ing0_ifc,
  input  [63:0]    ing0_time,

  // Ingress stream 1
  input            ing1_valid,
  output           ing1_ready,
  input  [255:0]   ing1_data,
  input            ing1_sop,
  input            ing1_eop,
  input  [4:0]     ing1_empty,
  input  [2:0]     ing1_flags,
  input  [4:0]     ing1_ifc,
  input  [63:0]    ing1_time,

  // Ingress stream 2
  input            ing2_valid,
  output           ing2_ready,
  input  [255:0]   ing2_data,
  input            ing2_sop,
  input            ing2_eop,
  input  [4:0]     ing2_empty,
  input  [2:0]     ing2_flags,
  input  [4:0]     ing2_ifc,
  input  [63:0]    ing2_time,

  // Ingress stream 3
  input            ing3_valid,
  output           ing3_ready,
  input  [255:0]   ing3_data,
  input            ing3_sop,
  input            ing3_eop,
  input  [4:0]     ing3_empty,
  input  [2:0]     ing3_flags,
  input  [4:0]     ing3_ifc,
  input  [63:0]    ing3_time,

  // Egress interface 0
  output           egr0_valid,
  output [255:0]   egr0_data,
  output [3:0]     egr0_sop,
  output [3:0]     egr0_eop,
  output [11:0]    egr0_empty,
  output [3:0]     egr0_error,

  // Egress interface 1
  output           egr1_valid,
  output [255:0]   egr1_data,
  output [3:0]     egr1_sop,
  output [3:0]     egr1_eop,
  output [11:0]    egr1_empty,
  output [3:0]     egr1_error,

  // Egress interface 2
  output           egr2_valid,
  output [255:0]   egr2_data,
  output [3:0]     egr2_sop,
  output [3:0]     egr2_eop,
  output [11:0]    egr2_empty,
  output [3:0]     egr2_error,

  // Egress interface 3
  output           egr3_valid,
  output [255:0]   egr3_data,
  output [3:0]     egr3_sop,
  output [3:0]     egr3_eop,
  output [11:0]    egr3_empty,
  output [3:0]     egr3_error,

  // Egress interface 4
  output           egr4_valid,
  output [255:0]   egr4_data,
  output [3:0]     egr4_sop,
  output [3:0]     egr4_eop,
  output [11:0]    egr4_empty,
  output [3:0]     egr4_error,

  // Egress interface 5
  output           egr5_valid,
  output [255:0]   egr5_data,
  output [3:0]     egr5_sop,
  output [3:0]     egr5_eop,
  output [11:0]    egr5_empty,
  output [3:0]     egr5_error,

  // Egress interface 6
  output           egr6_valid,
  output [255:0]   egr6_data,
  output [3:0]     egr6_sop,
  output [3:0]     egr6_eop,
  output [11:0]    egr6_empty,
  output [3:0]     egr6_error,

  // Egress interface 7
  output           egr7_valid,
  output [255:0]   egr7_data,
  output [3:0]     egr7_sop,
  output [3:0]     egr7_eop,
  output [11:0]    egr7_empty,
  output [3:0]     egr7_error,

  // Time base
  input  [63:0]    time_now,

  // Register port
  input            ahb_hsel,
  input  [11:0]    ahb_haddr,
  input  [1:0]     ahb_htrans,
  input            ahb_hwrite,
  input  [2:0]     ahb_hsize,
  input  [31:0]    ahb_hwdata,
  input            ahb_hready,
  output           ahb_hreadyout,
  output [31:0]    ahb_hrdata,
  output           ahb_hresp,
  output           ahb_irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire       core_reset_n;
  wire       allocator_reset_n;
  wire       crossbar_reset_n;
  wire       registers_reset_n;
  wire [7:0] lane_reset_n;
  wire       fabric_reset_n;
  wire       core_reset_fabric_n;
  wire       fabric_reset_core_n;

  top_reset u_reset (
    .core_clk            (core_clk),
    .fab_clk             (fab_clk),
    .core_rst_n          (core_rst_n),
    .fab_rst_n           (fab_rst_n),
    .scan_mode           (scan_mode),
    .core_reset_n        (core_reset_n),
    .allocator_reset_n   (allocator_reset_n),
    .crossbar_reset_n    (crossbar_reset_n),
    .registers_reset_n   (registers_reset_n),
    .lane_reset_n        (lane_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .core_reset_fabric_n (core_reset_fabric_n),
    .fabric_reset_core_n (fabric_reset_core_n)
  );

  // ==========================================================================
  // Time base
  // ==========================================================================

  wire [511:0] offset;
  wire [511:0] port_time;
  wire [511:0] ingress_time;

  top_time_base u_time_base (
    .core_clk     (core_clk),
    .time_now     (time_now),
    .offset       (offset),
    .port_time    (port_time),
    .ingress_time (ingress_time)
  );

  // ==========================================================================
  // Ingress streams
  // ==========================================================================

  wire [127:0]  map;
  wire [17:0]   lead;
  wire [3:0]    pop;
  wire [3:0]    head_valid;
  wire [31:0]   head_lane;
  wire [3:0]    head_eop;
  wire [1319:0] head_beat;
  wire [3:0]    unmapped_event;
  wire [3:0]    truncated_event;

  top_ingress u_ingress0 (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .ing_valid       (ing0_valid),
    .ing_ready       (ing0_ready),
    .ing_data        (ing0_data),
    .ing_sop         (ing0_sop),
    .ing_eop         (ing0_eop),
    .ing_empty       (ing0_empty),
    .ing_flags       (ing0_flags),
    .ing_ifc         (ing0_ifc),
    .ing_time        (ing0_time),
    .map             (map),
    .port_time       (ingress_time),
    .lead            (lead),
    .pop             (pop[0]),
    .head_valid      (head_valid[0]),
    .head_lane       (head_lane[7:0]),
    .head_eop        (head_eop[0]),
    .head_beat       (head_beat[329:0]),
    .unmapped_event  (unmapped_event[0]),
    .truncated_event (truncated_event[0])
  );

  top_ingress u_ingress1 (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .ing_valid       (ing1_valid),
    .ing_ready       (ing1_ready),
    .ing_data        (ing1_data),
    .ing_sop         (ing1_sop),
    .ing_eop         (ing1_eop),
    .ing_empty       (ing1_empty),
    .ing_flags       (ing1_flags),
    .ing_ifc         (ing1_ifc),
    .ing_time        (ing1_time),
    .map             (map),
    .port_time       (ingress_time),
    .lead            (lead),
    .pop             (pop[1]),
    .head_valid      (head_valid[1]),
    .head_lane       (head_lane[15:8]),
    .head_eop        (head_eop[1]),
    .head_beat       (head_beat[659:330]),
    .unmapped_event  (unmapped_event[1]),
    .truncated_event (truncated_event[1])
  );

  top_ingress u_ingress2 (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .ing_valid       (ing2_valid),
    .ing_ready       (ing2_ready),
    .ing_data        (ing2_data),
    .ing_sop         (ing2_sop),
    .ing_eop         (ing2_eop),
    .ing_empty       (ing2_empty),
    .ing_flags       (ing2_flags),
    .ing_ifc         (ing2_ifc),
    .ing_time        (ing2_time),
    .map             (map),
    .port_time       (ingress_time),
    .lead            (lead),
    .pop             (pop[2]),
    .head_valid      (head_valid[2]),
    .head_lane       (head_lane[23:16]),
    .head_eop        (head_eop[2]),
    .head_beat       (head_beat[989:660]),
    .unmapped_event  (unmapped_event[2]),
    .truncated_event (truncated_event[2])
  );

  top_ingress u_ingress3 (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .ing_valid       (ing3_valid),
    .ing_ready       (ing3_ready),
    .ing_data        (ing3_data),
    .ing_sop         (ing3_sop),
    .ing_eop         (ing3_eop),
    .ing_empty       (ing3_empty),
    .ing_flags       (ing3_flags),
    .ing_ifc         (ing3_ifc),
    .ing_time        (ing3_time),
    .map             (map),
    .port_time       (ingress_time),
    .lead            (lead),
    .pop             (pop[3]),
    .head_valid      (head_valid[3]),
    .head_lane       (head_lane[31:24]),
    .head_eop        (head_eop[3]),
    .head_beat       (head_beat[1319:990]),
    .unmapped_event  (unmapped_event[3]),
    .truncated_event (truncated_event[3])
  );

  // ==========================================================================
  // Allocator and crossbar
  // ==========================================================================

  wire [31:0]   grant;
  wire [15:0]   lane_credit;
  wire [7:0]    launch_valid;
  wire [2047:0] launch_data;
  wire [511:0]  launch_time;
  wire [7:0]    launch_sop;
  wire [7:0]    launch_eop;
  wire [39:0]   launch_empty;
  wire [23:0]   launch_flags;

  top_allocator u_allocator (
    .core_clk    (core_clk),
    .reset_n     (allocator_reset_n),
    .head_valid  (head_valid),
    .head_lane   (head_lane),
    .head_eop    (head_eop),
    .lane_credit (lane_credit),
    .grant       (grant),
    .pop         (pop)
  );

  top_crossbar u_crossbar (
    .core_clk     (core_clk),
    .reset_n      (crossbar_reset_n),
    .head_beat    (head_beat),
    .grant        (grant),
    .launch_valid (launch_valid),
    .launch_data  (launch_data),
    .launch_time  (launch_time),
    .launch_sop   (launch_sop),
    .launch_eop   (launch_eop),
    .launch_empty (launch_empty),
    .launch_flags (launch_flags)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  wire         request;
  wire [9:0]   request_address;
  wire         request_write;
  wire [31:0]  request_wdata;
  wire         acknowledge;
  wire [31:0]  response_data;
  wire [2:0]   event_level;
  wire [7:0]   late_event;
  wire [7:0]   lane_reg_read;
  wire [15:0]  lane_reg_addr;
  wire [255:0] lane_reg_rdata;

  top_registers u_registers (
    .core_clk        (core_clk),
    .reset_n         (registers_reset_n),
    .scan_en         (scan_en),
    .fabric_reset_n  (fabric_reset_core_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .map             (map),
    .offset          (offset),
    .lead            (lead),
    .unmapped_event  (unmapped_event),
    .truncated_event (truncated_event),
    .late_event      (late_event),
    .lane_reg_read   (lane_reg_read),
    .lane_reg_addr   (lane_reg_addr),
    .lane_reg_rdata  (lane_reg_rdata),
    .event_level     (event_level)
  );

  // The released core reset register doubles as the alive flag for the
  // fabric side, because the core end of the handshake leaves reset with it.
  top_ahb u_ahb (
    .fab_clk         (fab_clk),
    .reset_n         (fabric_reset_n),
    .core_reset_n    (core_reset_fabric_n),
    .core_alive      (registers_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .event_level     (event_level)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  assign scan_out[39:32] = 8'd0;

  replay_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (lane_reset_n[0]),
    .beat_valid (launch_valid[0]),
    .beat_data  (launch_data[255:0]),
    .beat_time  (launch_time[63:0]),
    .beat_sop   (launch_sop[0]),
    .beat_eop   (launch_eop[0]),
    .beat_empty (launch_empty[4:0]),
    .beat_flags (launch_flags[2:0]),
    .credit     (lane_credit[1:0]),
    .port_time  (port_time[47:0]),
    .reg_read   (lane_reg_read[0]),
    .reg_addr   (lane_reg_addr[1:0]),
    .reg_rdata  (lane_reg_rdata[31:0]),
    .late_event (late_event[0]),
    .egr_valid  (egr0_valid),
    .egr_data   (egr0_data),
    .egr_sop    (egr0_sop),
    .egr_eop    (egr0_eop),
    .egr_empty  (egr0_empty),
    .egr_error  (egr0_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  replay_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (lane_reset_n[1]),
    .beat_valid (launch_valid[1]),
    .beat_data  (launch_data[511:256]),
    .beat_time  (launch_time[127:64]),
    .beat_sop   (launch_sop[1]),
    .beat_eop   (launch_eop[1]),
    .beat_empty (launch_empty[9:5]),
    .beat_flags (launch_flags[5:3]),
    .credit     (lane_credit[3:2]),
    .port_time  (port_time[111:64]),
    .reg_read   (lane_reg_read[1]),
    .reg_addr   (lane_reg_addr[3:2]),
    .reg_rdata  (lane_reg_rdata[63:32]),
    .late_event (late_event[1]),
    .egr_valid  (egr1_valid),
    .egr_data   (egr1_data),
    .egr_sop    (egr1_sop),
    .egr_eop    (egr1_eop),
    .egr_empty  (egr1_empty),
    .egr_error  (egr1_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  replay_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (lane_reset_n[2]),
    .beat_valid (launch_valid[2]),
    .beat_data  (launch_data[767:512]),
    .beat_time  (launch_time[191:128]),
    .beat_sop   (launch_sop[2]),
    .beat_eop   (launch_eop[2]),
    .beat_empty (launch_empty[14:10]),
    .beat_flags (launch_flags[8:6]),
    .credit     (lane_credit[5:4]),
    .port_time  (port_time[175:128]),
    .reg_read   (lane_reg_read[2]),
    .reg_addr   (lane_reg_addr[5:4]),
    .reg_rdata  (lane_reg_rdata[95:64]),
    .late_event (late_event[2]),
    .egr_valid  (egr2_valid),
    .egr_data   (egr2_data),
    .egr_sop    (egr2_sop),
    .egr_eop    (egr2_eop),
    .egr_empty  (egr2_empty),
    .egr_error  (egr2_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  replay_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (lane_reset_n[3]),
    .beat_valid (launch_valid[3]),
    .beat_data  (launch_data[1023:768]),
    .beat_time  (launch_time[255:192]),
    .beat_sop   (launch_sop[3]),
    .beat_eop   (launch_eop[3]),
    .beat_empty (launch_empty[19:15]),
    .beat_flags (launch_flags[11:9]),
    .credit     (lane_credit[7:6]),
    .port_time  (port_time[239:192]),
    .reg_read   (lane_reg_read[3]),
    .reg_addr   (lane_reg_addr[7:6]),
    .reg_rdata  (lane_reg_rdata[127:96]),
    .late_event (late_event[3]),
    .egr_valid  (egr3_valid),
    .egr_data   (egr3_data),
    .egr_sop    (egr3_sop),
    .egr_eop    (egr3_eop),
    .egr_empty  (egr3_empty),
    .egr_error  (egr3_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  replay_lane u_lane4 (
    .core_clk   (core_clk),
    .core_rst_n (lane_reset_n[4]),
    .beat_valid (launch_valid[4]),
    .beat_data  (launch_data[1279:1024]),
    .beat_time  (launch_time[319:256]),
    .beat_sop   (launch_sop[4]),
    .beat_eop   (launch_eop[4]),
    .beat_empty (launch_empty[24:20]),
    .beat_flags (launch_flags[14:12]),
    .credit     (lane_credit[9:8]),
    .port_time  (port_time[303:256]),
    .reg_read   (lane_reg_read[4]),
    .reg_addr   (lane_reg_addr[9:8]),
    .reg_rdata  (lane_reg_rdata[159:128]),
    .late_event (late_event[4]),
    .egr_valid  (egr4_valid),
    .egr_data   (egr4_data),
    .egr_sop    (egr4_sop),
    .egr_eop    (egr4_eop),
    .egr_empty  (egr4_empty),
    .egr_error  (egr4_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  replay_lane u_lane5 (
    .core_clk   (core_clk),
    .core_rst_n (lane_reset_n[5]),
    .beat_valid (launch_valid[5]),
    .beat_data  (launch_data[1535:1280]),
    .beat_time  (launch_time[383:320]),
    .beat_sop   (launch_sop[5]),
    .beat_eop   (launch_eop[5]),
    .beat_empty (launch_empty[29:25]),
    .beat_flags (launch_flags[17:15]),
    .credit     (lane_credit[11:10]),
    .port_time  (port_time[367:320]),
    .reg_read   (lane_reg_read[5]),
    .reg_addr   (lane_reg_addr[11:10]),
    .reg_rdata  (lane_reg_rdata[191:160]),
    .late_event (late_event[5]),
    .egr_valid  (egr5_valid),
    .egr_data   (egr5_data),
    .egr_sop    (egr5_sop),
    .egr_eop    (egr5_eop),
    .egr_empty  (egr5_empty),
    .egr_error  (egr5_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  replay_lane u_lane6 (
    .core_clk   (core_clk),
    .core_rst_n (lane_reset_n[6]),
    .beat_valid (launch_valid[6]),
    .beat_data  (launch_data[1791:1536]),
    .beat_time  (launch_time[447:384]),
    .beat_sop   (launch_sop[6]),
    .beat_eop   (launch_eop[6]),
    .beat_empty (launch_empty[34:30]),
    .beat_flags (launch_flags[20:18]),
    .credit     (lane_credit[13:12]),
    .port_time  (port_time[431:384]),
    .reg_read   (lane_reg_read[6]),
    .reg_addr   (lane_reg_addr[13:12]),
    .reg_rdata  (lane_reg_rdata[223:192]),
    .late_event (late_event[6]),
    .egr_valid  (egr6_valid),
    .egr_data   (egr6_data),
    .egr_sop    (egr6_sop),
    .egr_eop    (egr6_eop),
    .egr_empty  (egr6_empty),
    .egr_error  (egr6_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  replay_lane u_lane7 (
    .core_clk   (core_clk),
    .core_rst_n (lane_reset_n[7]),
    .beat_valid (launch_valid[7]),
    .beat_data  (launch_data[2047:1792]),
    .beat_time  (launch_time[511:448]),
    .beat_sop   (launch_sop[7]),
    .beat_eop   (launch_eop[7]),
    .beat_empty (launch_empty[39:35]),
    .beat_flags (launch_flags[23:21]),
    .credit     (lane_credit[15:14]),
    .port_time  (port_time[495:448]),
    .reg_read   (lane_reg_read[7]),
    .reg_addr   (lane_reg_addr[15:14]),
    .reg_rdata  (lane_reg_rdata[255:224]),
    .late_event (late_event[7]),
    .egr_valid  (egr7_valid),
    .egr_data   (egr7_data),
    .egr_sop    (egr7_sop),
    .egr_eop    (egr7_eop),
    .egr_empty  (egr7_empty),
    .egr_error  (egr7_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

endmodule
