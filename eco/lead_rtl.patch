diff --git a/rtl/top/replay_top.v b/rtl/top/replay_top.v
index 6c08aa1..e989a19 100644
--- a/rtl/top/replay_top.v
+++ b/rtl/top/replay_top.v
@@ -188,6 +188,7 @@ module replay_top (
   // ==========================================================================
 
   wire [127:0]  map;
+  wire [17:0]   lead;
   wire [3:0]    pop;
   wire [3:0]    head_valid;
   wire [31:0]   head_lane;
@@ -211,6 +212,7 @@ module replay_top (
     .ing_time        (ing0_time),
     .map             (map),
     .port_time       (ingress_time),
+    .lead            (lead),
     .pop             (pop[0]),
     .head_valid      (head_valid[0]),
     .head_lane       (head_lane[7:0]),
@@ -235,6 +237,7 @@ module replay_top (
     .ing_time        (ing1_time),
     .map             (map),
     .port_time       (ingress_time),
+    .lead            (lead),
     .pop             (pop[1]),
     .head_valid      (head_valid[1]),
     .head_lane       (head_lane[15:8]),
@@ -259,6 +262,7 @@ module replay_top (
     .ing_time        (ing2_time),
     .map             (map),
     .port_time       (ingress_time),
+    .lead            (lead),
     .pop             (pop[2]),
     .head_valid      (head_valid[2]),
     .head_lane       (head_lane[23:16]),
@@ -283,6 +287,7 @@ module replay_top (
     .ing_time        (ing3_time),
     .map             (map),
     .port_time       (ingress_time),
+    .lead            (lead),
     .pop             (pop[3]),
     .head_valid      (head_valid[3]),
     .head_lane       (head_lane[31:24]),
@@ -360,6 +365,7 @@ module replay_top (
     .response_data   (response_data),
     .map             (map),
     .offset          (offset),
+    .lead            (lead),
     .unmapped_event  (unmapped_event),
     .truncated_event (truncated_event),
     .late_event      (late_event),
diff --git a/rtl/top/top_ahb.v b/rtl/top/top_ahb.v
index 74a03bd..40334e5 100644
--- a/rtl/top/top_ahb.v
+++ b/rtl/top/top_ahb.v
@@ -85,10 +85,11 @@ module top_ahb (
   wire        aligned     = ahb_haddr[1:0] == 2'd0;
   wire        fabric_hit  = (word[9:2] == 8'd0) & (word[1:0] != 2'd3);
   wire        counter_hit = (word == 10'd8) | (word == 10'd9);
+  wire        lead_hit    = word == 10'd4;
   wire        map_hit     = word[9:5] == 5'b00010;
   wire        offset_hit  = word[9:4] == 6'b001000;
   wire        lane_hit    = word[9:5] == 5'b00110;
-  wire        core_hit    = counter_hit | map_hit | offset_hit | lane_hit;
+  wire        core_hit    = counter_hit | lead_hit | map_hit | offset_hit | lane_hit;
   wire        listed      = fabric_hit | core_hit;
   wire        bad_access  = ~size_ok | ~aligned | ~listed | (core_hit & core_down);
 
diff --git a/rtl/top/top_ingress.v b/rtl/top/top_ingress.v
index 2ce31ca..4202ec0 100644
--- a/rtl/top/top_ingress.v
+++ b/rtl/top/top_ingress.v
@@ -17,6 +17,7 @@ module top_ingress (
   input  [63:0]  ing_time,
   input  [127:0] map,
   input  [511:0] port_time,
+  input  [17:0]  lead,
   input          pop,
   output         head_valid,
   output [7:0]   head_lane,
@@ -26,7 +27,6 @@ module top_ingress (
   output reg     truncated_event
 );
 
-  localparam [62:0] LEAD_PS    = 63'd180750;
   localparam [6:0]  LAST_COUNT = 7'd127;
 
   // ==========================================================================
@@ -311,7 +311,7 @@ module top_ingress (
 
   // Signed difference D = C - Q against the lead and late limits
   wire [63:0] difference = check_time - check_port_time;
-  wire        ahead      = ~difference[63] & (difference[62:0] > LEAD_PS);
+  wire        ahead      = ~difference[63] & (difference[62:0] > {45'd0, lead});
   wire        behind     = difference[63] & ~(&difference[62:46]);
 
   assign check_hold = ~check_immediate & ahead;
diff --git a/rtl/top/top_registers.v b/rtl/top/top_registers.v
index 16c99c0..0066711 100644
--- a/rtl/top/top_registers.v
+++ b/rtl/top/top_registers.v
@@ -15,6 +15,7 @@ module top_registers (
   output reg [31:0]  response_data,
   output     [127:0] map,
   output     [511:0] offset,
+  output reg [17:0]  lead,
   input      [3:0]   unmapped_event,
   input      [3:0]   truncated_event,
   input      [7:0]   late_event,
@@ -32,6 +33,8 @@ module top_registers (
   localparam [1:0] LANE_WAIT    = 2'd3;
   localparam [2:0] STRETCH_LAST = 3'd7;
 
+  localparam [17:0] LEAD_RESET = 18'd180750;
+
   // ==========================================================================
   // Handshake core end
   // ==========================================================================
@@ -65,6 +68,7 @@ module top_registers (
 
   // Address decode
   wire       counter_region = address[9:1] == 9'b000000100;
+  wire       lead_region    = address == 10'd4;
   wire       map_region     = address[9:5] == 5'b00010;
   wire       offset_region  = address[9:4] == 6'b001000;
   wire       lane_region    = address[9:5] == 5'b00110;
@@ -77,6 +81,7 @@ module top_registers (
   wire write_offset_low  = perform & write & offset_region & ~offset_high;
   wire write_offset_high = perform & write & offset_region & offset_high;
   wire read_lane         = perform & ~write & lane_region;
+  wire write_lead        = perform & write & lead_region;
 
   // Access sequence
   always @(posedge core_clk) begin
@@ -143,6 +148,15 @@ module top_registers (
     end
   end
 
+  // Ingress lead
+  always @(posedge core_clk) begin
+    if (!reset_n) begin
+      lead <= LEAD_RESET;
+    end else if (write_lead) begin
+      lead <= wdata[17:0];
+    end
+  end
+
   // Offsets, one gated clock for each port
   // The high word applies both halves, so the port time steps once. The
   // gates also open in reset so that the synchronous clear takes effect.
@@ -265,6 +279,8 @@ module top_registers (
       response_data <= 32'd0;
     end else if (perform & ~write & counter_region) begin
       response_data <= counter_value;
+    end else if (perform & ~write & lead_region) begin
+      response_data <= {14'd0, lead};
     end else if (perform & ~write & map_region) begin
       response_data <= map_value;
     end else if (perform & ~write & offset_region) begin
