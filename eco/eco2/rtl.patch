--- a/rtl/ecr_freq_loop.sv
+++ b/rtl/ecr_freq_loop.sv
@@ -24,6 +24,7 @@
   output logic [31:0] fw_out,
   output logic [22:0] integ,
   output logic        loop_hold,
+  output logic        hold_point,
   output logic        src_eff
 );
 
@@ -452,4 +453,8 @@
     end
   end
 
+  // Held symbol at the update point, the decision that loop_hold takes, for
+  // the register bank's sticky HOLD_SEEN flag
+  assign hold_point = update_point && result_held;
+
 endmodule
--- a/rtl/ecr_regs.sv
+++ b/rtl/ecr_regs.sv
@@ -37,6 +37,7 @@
   input  logic        tap_sat,
   input  logic [1:0]  tx_clip,
   input  logic        loop_hold,
+  input  logic        hold_point,
   input  logic        src_eff,
   input  logic [31:0] frequency_word,
   input  logic [22:0] integ,
@@ -82,7 +83,7 @@
   localparam logic [11:0] CAP_HI_ADDRESS    = 12'h054;
   localparam logic [11:0] TX_CLIP_ADDRESS   = 12'h058;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4543_5201;
+  localparam logic [31:0] BLOCK_ID = 32'h4543_5202;
   localparam logic [9:0]  SYMLEN_MINIMUM = 10'd64;
   localparam logic [8:0]  TAP_COUNT = 9'(8 * LANES);
 
@@ -115,6 +116,7 @@
   // Sticky status
   logic overrun_flag;
   logic tap_sat_flag;
+  logic hold_seen_flag;
   logic status_clear;
 
   assign status_clear = write_strobe && register_address == STATUS_ADDRESS;
@@ -158,7 +160,8 @@
       SYMLEN_ADDRESS:    read_value[9:0] = symlen;
       LOOP_ADDRESS:      read_value[11:0] = {ki, 4'b0000, kp};
       THRESH_ADDRESS:    read_value[23:0] = thresh;
-      STATUS_ADDRESS:    read_value[5:0] = {src_eff, loop_hold, capture_done, capture_busy, tap_sat_flag, overrun_flag};
+      STATUS_ADDRESS:    read_value[6:0] = {hold_seen_flag, src_eff, loop_hold, capture_done, capture_busy, tap_sat_flag,
+                                            overrun_flag};
       FREQ_ADDRESS:      read_value = frequency_word;
       INTEG_ADDRESS:     read_value = {{9{integ[22]}}, integ};
       TAP_INDEX_ADDRESS: read_value[7:0] = tap_index;
@@ -237,9 +240,11 @@
     if (!rst_n) begin
       overrun_flag <= 1'b0;
       tap_sat_flag <= 1'b0;
+      hold_seen_flag <= 1'b0;
     end else begin
       overrun_flag <= overrun || (overrun_flag && !(status_clear && write_data[0]));
       tap_sat_flag <= tap_sat || (tap_sat_flag && !(status_clear && write_data[1]));
+      hold_seen_flag <= hold_point || (hold_seen_flag && !(status_clear && write_data[6]));
     end
   end
 
--- a/rtl/tarawera_ecr.sv
+++ b/rtl/tarawera_ecr.sv
@@ -160,6 +160,7 @@
   logic        loop_src;
   logic [22:0] integ;
   logic        loop_hold;
+  logic        hold_point;
   logic        src_eff;
 
   ecr_freq_loop u_freq_loop (
@@ -180,6 +181,7 @@
     .fw_out(fw_out),
     .integ(integ),
     .loop_hold(loop_hold),
+    .hold_point(hold_point),
     .src_eff(src_eff)
   );
 
@@ -240,6 +242,7 @@
     .tap_sat(tap_sat),
     .tx_clip(tx_clip),
     .loop_hold(loop_hold),
+    .hold_point(hold_point),
     .src_eff(src_eff),
     .frequency_word(word),
     .integ(integ),
