--- a/rtl/tse_err_ring.sv
+++ b/rtl/tse_err_ring.sv
@@ -13,6 +13,7 @@
   input         rd_abort,
   output        rd_ack,
   output [63:0] rd_data,
+  output        written,
   output [7:0]  ptr,
   output        wrapped,
   output [15:0] dropped
@@ -62,6 +63,9 @@
     end
   end
 
+  // The write term as the write register takes it, cleared in the ring's reset
+  assign written = event_write & ~rst;
+
   assign ptr = write_ptr;
   assign wrapped = wrap_flag;
   assign dropped = drop_count;
--- a/rtl/tse_chk.sv
+++ b/rtl/tse_chk.sv
@@ -31,6 +31,7 @@
   output [7:0]   ring_ptr,
   output         ring_wrapped,
   output [15:0]  ring_dropped,
+  output         ring_written,
   output [127:0] in_sync,
   output [31:0]  cm_err_count,
   output [31:0]  sync_loss_count,
@@ -743,6 +744,7 @@
     .rd_abort(rd_abort),
     .rd_ack(ring_ack),
     .rd_data(ring_data),
+    .written(ring_written),
     .ptr(ring_ptr),
     .wrapped(ring_wrapped),
     .dropped(ring_dropped)
--- a/rtl/tse_lane.sv
+++ b/rtl/tse_lane.sv
@@ -89,6 +89,7 @@
   wire [7:0]   ring_ptr;
   wire         ring_wrapped;
   wire [15:0]  ring_dropped;
+  wire         ring_written;
   wire [127:0] in_sync;
   wire [31:0]  cm_err_count;
   wire [31:0]  sync_loss_count;
@@ -175,6 +176,7 @@
     .ring_ptr(ring_ptr),
     .ring_wrapped(ring_wrapped),
     .ring_dropped(ring_dropped),
+    .ring_written(ring_written),
     .in_sync(in_sync),
     .cm_err_count(cm_err_count),
     .sync_loss_count(sync_loss_count),
@@ -240,6 +242,7 @@
     .ring_ptr(ring_ptr),
     .ring_wrapped(ring_wrapped),
     .ring_dropped(ring_dropped),
+    .ring_written(ring_written),
     .in_sync(in_sync),
     .cm_err_count(cm_err_count),
     .sync_loss_count(sync_loss_count),
--- a/rtl/tse_lane_regs.sv
+++ b/rtl/tse_lane_regs.sv
@@ -61,6 +61,7 @@
   input  [7:0]   ring_ptr,
   input          ring_wrapped,
   input  [15:0]  ring_dropped,
+  input          ring_written,
   input  [127:0] in_sync,
   input  [31:0]  cm_err_count,
   input  [31:0]  sync_loss_count,
@@ -224,6 +225,8 @@
   logic [31:0] chk_stage_lo;
   logic [31:0] chk_stage_hi;
   logic        freeze_q;
+  logic        trigger_q;
+  logic        triggered_q;
   logic [31:0] high_latch;
   logic [31:0] low_hold;
 
@@ -337,7 +340,7 @@
       6'd17:            control_rdata = in_sync[63:32];
       6'd18:            control_rdata = in_sync[95:64];
       6'd19:            control_rdata = in_sync[127:96];
-      REG_RING_CTRL:    control_rdata = {31'd0, freeze_q};
+      REG_RING_CTRL:    control_rdata = {29'd0, triggered_q, trigger_q, freeze_q};
       REG_RING_PTR:     control_rdata = {ring_dropped, 7'd0, ring_wrapped, ring_ptr};
       default:          control_rdata = 32'd0;
     endcase
@@ -556,6 +559,7 @@
       ctrl_frame_words <= 10'd0;
       seed_q <= 31'd0;
       freeze_q <= 1'b0;
+      trigger_q <= 1'b0;
     end else begin
       if (write_ctrl) begin
         ctrl_gen_enable <= cmd_wdata[0];
@@ -567,6 +571,7 @@
       end
       if (write_ring_ctrl) begin
         freeze_q <= cmd_wdata[0];
+        trigger_q <= cmd_wdata[1];
       end
     end
   end
@@ -577,10 +582,12 @@
       sticky_gen_rate <= 1'b0;
       sticky_overrun <= 1'b0;
       sticky_chk_rate <= 1'b0;
+      triggered_q <= 1'b0;
     end else begin
       sticky_gen_rate <= gen_rate_error_set | sticky_gen_rate & ~(write_status & cmd_wdata[8]);
       sticky_overrun <= pulse_overrun_set | sticky_overrun & ~(write_status & cmd_wdata[9]);
       sticky_chk_rate <= chk_rate_error_set | sticky_chk_rate & ~(write_status & cmd_wdata[10]);
+      triggered_q <= (ring_written & trigger_q) | triggered_q & ~(write_ring_ctrl & cmd_wdata[2]);
     end
   end
 
@@ -687,7 +694,7 @@
   assign chk_stage_armed = chk_stage_arm_q;
   assign chk_stage_ch = chk_stage_ch_q;
   assign chk_stage_rate = {chk_stage_hi, chk_stage_lo};
-  assign ring_freeze = freeze_q;
+  assign ring_freeze = freeze_q | triggered_q;
   assign ring_clear = ring_clear_q;
   assign rd_channel = entry_index[6:0];
   assign rd_index = entry_index;
--- a/rtl/tse_regfile.sv
+++ b/rtl/tse_regfile.sv
@@ -26,7 +26,7 @@
   input         core_err
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5453_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4502;
   localparam logic [3:0]  CONFIG_LANES = 4'(LANES);
   localparam logic [7:0]  CONFIG_CHAINS = 8'(SCAN_CHAINS);
 
