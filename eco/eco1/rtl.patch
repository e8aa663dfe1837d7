--- a/rtl/ecr_regs.sv
+++ b/rtl/ecr_regs.sv
@@ -35,6 +35,7 @@
   // Status
   input  logic        overrun,
   input  logic        tap_sat,
+  input  logic [1:0]  tx_clip,
   input  logic        loop_hold,
   input  logic        src_eff,
   input  logic [31:0] frequency_word,
@@ -79,6 +80,7 @@
   localparam logic [11:0] CAP_ADDR_ADDRESS  = 12'h04C;
   localparam logic [11:0] CAP_LO_ADDRESS    = 12'h050;
   localparam logic [11:0] CAP_HI_ADDRESS    = 12'h054;
+  localparam logic [11:0] TX_CLIP_ADDRESS   = 12'h058;
 
   localparam logic [31:0] BLOCK_ID = 32'h4543_5201;
   localparam logic [9:0]  SYMLEN_MINIMUM = 10'd64;
@@ -117,6 +119,30 @@
 
   assign status_clear = write_strobe && register_address == STATUS_ADDRESS;
 
+  // Transmit clip counters
+  // A clipped sample in the cycle of a clearing write is counted after the
+  // clear, so the counter reads 1 and no clip is lost.
+  logic        clip_clear;
+  logic [31:0] clip_counts;
+
+  assign clip_clear = write_strobe && register_address == TX_CLIP_ADDRESS;
+
+  for (genvar branch = 0; branch < 2; branch++) begin : g_clip_count
+    logic [15:0] count;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        count <= '0;
+      end else if (clip_clear) begin
+        count <= {15'd0, tx_clip[branch]};
+      end else if (tx_clip[branch] && (count != 16'hffff)) begin
+        count <= count + 16'd1;
+      end
+    end
+
+    assign clip_counts[16*branch +: 16] = count;
+  end
+
   // Read multiplexer
   logic [31:0] read_value;
 
@@ -142,6 +168,7 @@
       TAP_RQ_ADDRESS:    read_value = {{8{tap_snapshot_q[23]}}, tap_snapshot_q};
       CAP_ADDR_ADDRESS:  read_value[9:0] = capture_read_address;
       CAP_HI_ADDRESS:    read_value = capture_snapshot_high;
+      TX_CLIP_ADDRESS:   read_value = clip_counts;
       default:           read_value = '0;
     endcase
   end
--- a/rtl/ecr_rx_path.sv
+++ b/rtl/ecr_rx_path.sv
@@ -19,7 +19,8 @@
   output logic [63:0]  echo,
   output logic [63:0]  derot,
   output logic         tx_valid,
-  output logic [55:0]  tx_data
+  output logic [55:0]  tx_data,
+  output logic [1:0]   tx_clip
 );
 
   localparam logic [3:0] SlotIdle = 4'd8;
@@ -135,6 +136,7 @@
     logic signed [31:0] gain_product;
     logic signed [32:0] output_rounded;
     logic signed [13:0] output_value;
+    logic               output_clipped;
 
     assign received = sample[12*part +: 12];
     assign lane_sum = echo_sum[26*part +: 26];
@@ -190,6 +192,24 @@
     end
 
     assign tx_data[14*part +: 14] = output_value;
+    assign output_clipped = (output_rounded > 33'sd8191) || (output_rounded < -33'sd8192);
+  end
+
+  // Clip flags
+  // A flag is set with the output sample of its branch when the narrowing to
+  // 14 bits saturated its I or Q part.
+  for (genvar branch = 0; branch < 2; branch++) begin : g_clip
+    logic clipped;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        clipped <= 1'b0;
+      end else begin
+        clipped <= output_slot && (g_part[2*branch].output_clipped || g_part[2*branch+1].output_clipped);
+      end
+    end
+
+    assign tx_clip[branch] = clipped;
   end
 
   // De-rotator, multiplying by cos - j sin
--- a/rtl/tarawera_ecr.sv
+++ b/rtl/tarawera_ecr.sv
@@ -73,6 +73,7 @@
   logic [13:0]  nco_cos;
   logic [13:0]  nco_sin;
   logic [15:0]  gain;
+  logic [1:0]   tx_clip;
 
   ecr_rx_path u_rx_path (
     .clk(clk),
@@ -90,7 +91,8 @@
     .echo(echo),
     .derot(derot),
     .tx_valid(tx_valid),
-    .tx_data(tx_data)
+    .tx_data(tx_data),
+    .tx_clip(tx_clip)
   );
 
   // NCO
@@ -236,6 +238,7 @@
     .thresh(thresh),
     .overrun(overrun),
     .tap_sat(tap_sat),
+    .tx_clip(tx_clip),
     .loop_hold(loop_hold),
     .src_eff(src_eff),
     .frequency_word(word),
