diff --git a/rtl/acq_ctrl.sv b/rtl/acq_ctrl.sv
index 129839b..a3951bf 100644
--- a/rtl/acq_ctrl.sv
+++ b/rtl/acq_ctrl.sv
@@ -60,7 +60,7 @@ module acq_ctrl (
   localparam logic [9:0] ADDR_LOST_CIC      = 10'd12;
   localparam logic [9:0] ADDR_LOST_RING     = 10'd13;
 
-  localparam logic [31:0] IDENTITY = 32'h4B46_0100;
+  localparam logic [31:0] IDENTITY = 32'h4B46_0102;
 
   // Gray order, so that clear or run is state[0] alone
   localparam logic [1:0] STATE_IDLE     = 2'b00;
@@ -140,7 +140,7 @@ module acq_ctrl (
     if (word == ADDR_CTRL) begin
       reserved_set = |host_wdata[31:3];
     end else if (word == ADDR_CONFIG) begin
-      reserved_set = |host_wdata[15:3];
+      reserved_set = |host_wdata[15:4];
     end
   end
 
@@ -161,6 +161,7 @@ module acq_ctrl (
   // Configuration
   logic [1:0]  config_pretrig;
   logic        config_trig_enable;
+  logic        config_trig_fall;
   logic [15:0] config_post_blocks;
   logic        config_load;
   logic        config_clk;
@@ -178,16 +179,19 @@ module acq_ctrl (
     if (!rst_n) begin
       config_pretrig     <= 2'd0;
       config_trig_enable <= 1'b0;
+      config_trig_fall   <= 1'b0;
       config_post_blocks <= 16'd0;
     end else begin
       config_pretrig     <= host_wdata[1:0];
       config_trig_enable <= host_wdata[2];
+      config_trig_fall   <= host_wdata[3];
       config_post_blocks <= host_wdata[31:16];
     end
   end
 
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_pretrig));
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_enable));
+  assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_trig_fall));
   assert property (@(posedge clk) disable iff (!rst_n) !config_load |=> $stable(config_post_blocks));
 
   // Control state
@@ -294,7 +298,7 @@ module acq_ctrl (
   // Trigger
   logic trig_sample;
   logic trig_previous;
-  logic trig_rise;
+  logic trig_edge;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -306,8 +310,9 @@ module acq_ctrl (
     end
   end
 
-  assign trig_rise = trig_sample & ~trig_previous;
-  assign take_trigger = running & armed & ~stopping & (trigger_command | (trig_rise & config_trig_enable));
+  // Both samples see the same select, so a change of TRIG_FALL alone never makes an edge.
+  assign trig_edge = (trig_sample ^ config_trig_fall) & ~(trig_previous ^ config_trig_fall);
+  assign take_trigger = running & armed & ~stopping & (trigger_command | (trig_edge & config_trig_enable));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -688,7 +693,7 @@ module acq_ctrl (
   always_comb begin
     case (word)
       ADDR_ID:            read_value = IDENTITY;
-      ADDR_CONFIG:        read_value = {config_post_blocks, 13'd0, config_trig_enable, config_pretrig};
+      ADDR_CONFIG:        read_value = {config_post_blocks, 12'd0, config_trig_fall, config_trig_enable, config_pretrig};
       ADDR_STATUS:        read_value = status;
       ADDR_SET_COUNT:     read_value = set_count;
       ADDR_SET_FIRST:     read_value = set_first;
