diff -ruN a/rtl/btx.sv b/rtl/btx.sv
--- a/rtl/btx.sv
+++ b/rtl/btx.sv
@@ -205,6 +205,7 @@
   logic [15:0] shadow_length;
   logic [7:0]  shadow_ramp;
   logic [15:0] shadow_tag;
+  logic        shadow_invert;
   logic [31:0] shadow_seed;
   logic [22:0] shadow_duration;
   logic [24:0] shadow_ramp_step;
@@ -237,6 +238,7 @@
     .shadow_length   (shadow_length),
     .shadow_ramp     (shadow_ramp),
     .shadow_tag      (shadow_tag),
+    .shadow_invert   (shadow_invert),
     .shadow_seed     (shadow_seed),
     .shadow_duration (shadow_duration),
     .shadow_ramp_step(shadow_ramp_step)
@@ -279,6 +281,7 @@
   logic        sym_strobe;
   logic        sym_take;
   logic        sample_valid;
+  logic        sample_invert;
   logic [23:0] sym_head;
   logic        sym_head_valid;
   logic        gap_zero;
@@ -307,6 +310,7 @@
     .shadow_length   (shadow_length),
     .shadow_ramp     (shadow_ramp),
     .shadow_tag      (shadow_tag),
+    .shadow_invert   (shadow_invert),
     .shadow_seed     (shadow_seed),
     .shadow_duration (shadow_duration),
     .shadow_ramp_step(shadow_ramp_step),
@@ -331,6 +335,7 @@
     .sym_strobe      (sym_strobe),
     .sym_take        (sym_take),
     .sample_valid    (sample_valid),
+    .sample_invert   (sample_invert),
     .sym_head_valid  (sym_head_valid),
     .gap_zero        (gap_zero),
     .discard_total   (discard_total),
@@ -374,6 +379,7 @@
   logic [15:0] z_i;
   logic [15:0] z_q;
   logic        z_valid;
+  logic        z_invert;
   logic [15:0] carrier_cos;
   logic [15:0] carrier_sin;
 
@@ -403,11 +409,13 @@
     .duration    (armed_duration),
     .gain        (armed_gain),
     .sample_valid(sample_valid),
+    .sample_invert(sample_invert),
     .y_i         (y_i),
     .y_q         (y_q),
     .z_i         (z_i),
     .z_q         (z_q),
-    .z_valid     (z_valid)
+    .z_valid     (z_valid),
+    .z_invert    (z_invert)
   );
 
   btx_nco u_nco (
@@ -427,6 +435,7 @@
     .z_i     (z_i),
     .z_q     (z_q),
     .z_valid (z_valid),
+    .z_invert(z_invert),
     .cos_in  (carrier_cos),
     .sin_in  (carrier_sin),
     .dac_i   (dac_i),
diff -ruN a/rtl/btx_burst_ctrl.sv b/rtl/btx_burst_ctrl.sv
--- a/rtl/btx_burst_ctrl.sv
+++ b/rtl/btx_burst_ctrl.sv
@@ -19,6 +19,7 @@
   input  logic [15:0] shadow_length,
   input  logic [7:0]  shadow_ramp,
   input  logic [15:0] shadow_tag,
+  input  logic        shadow_invert,
   input  logic [31:0] shadow_seed,
   input  logic [22:0] shadow_duration,
   input  logic [24:0] shadow_ramp_step,
@@ -45,6 +46,7 @@
   input  logic        sym_strobe,
   output logic        sym_take,
   output logic        sample_valid,
+  output logic        sample_invert,
 
   input  logic        sym_head_valid,
   input  logic        gap_zero,
@@ -74,8 +76,9 @@
   localparam int LOAD_UNDERRUN = 80; // underrun_seen_q
   localparam int LOAD_ALLOW    = 81; // restart_allow_q
   localparam int LOAD_HOLD     = 82; // hold_q, 2 bits
+  localparam int LOAD_INVERT   = 84; // sample_invert_q
 
-  localparam int RESTART_LOADS  = 84;
+  localparam int RESTART_LOADS  = 86;
   localparam int RESTART_COPIES = (RESTART_LOADS + 19) / 20;
 
   localparam logic [24:0] DISCARD_MAX = 25'h7F_FFFF; // largest value of either count
@@ -98,11 +101,13 @@
   logic [15:0] armed_length_q;
   logic [7:0]  armed_ramp_q;
   logic [15:0] armed_tag_q;
+  logic        armed_invert_q;
   logic [22:0] armed_duration_q;
   logic [24:0] armed_ramp_step_q;
 
   logic [22:0] samples_left_q;
   logic        sample_valid_q;
+  logic        sample_invert_q;
   logic [15:0] symbols_left_q;
   logic        taking_q;
   logic        underrun_seen_q;
@@ -252,6 +257,7 @@
     armed_length_q    <= shadow_length;
     armed_ramp_q      <= shadow_ramp;
     armed_tag_q       <= shadow_tag;
+    armed_invert_q    <= shadow_invert;
     armed_duration_q  <= shadow_duration;
     armed_ramp_step_q <= shadow_ramp_step;
   end
@@ -291,6 +297,19 @@
   assign sample_valid = sample_valid_q;
   assign burst_active = sample_valid_q;
 
+  // SPECTRAL INVERSION FLAG
+  // Loaded at the edge that makes the burst's first sample valid and held to the next restart,
+  // so it travels beside sample_valid and each sample carries its own burst's flag.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_invert_q <= 1'b0;
+    end else if (restart_load[LOAD_INVERT]) begin
+      sample_invert_q <= armed_invert_q;
+    end
+  end
+
+  assign sample_invert = sample_invert_q;
+
   // SYMBOL COUNT
   // Strobes 1 to L of a burst each take the buffer's head, or a zero when it is
   // empty or a gap discard is still open.
diff -ruN a/rtl/btx_desc_queue.sv b/rtl/btx_desc_queue.sv
--- a/rtl/btx_desc_queue.sv
+++ b/rtl/btx_desc_queue.sv
@@ -30,6 +30,7 @@
   output logic [15:0]  shadow_length,
   output logic [7:0]   shadow_ramp,
   output logic [15:0]  shadow_tag,
+  output logic         shadow_invert,
   output logic [31:0]  shadow_seed,
   output logic [22:0]  shadow_duration,
   output logic [24:0]  shadow_ramp_step
@@ -90,6 +91,7 @@
   logic [63:0] word1_q;
   logic [63:0] word2_q;
   logic [15:0] word3_q;
+  logic        word3_invert_q;
   logic [3:0]  word_gclk;
 
   logic [32:0] work_hi_q;
@@ -282,7 +284,8 @@
   end
 
   always_ff @(posedge word_gclk[3]) begin
-    word3_q <= read_capture_q[15:0];
+    word3_q        <= read_capture_q[15:0];
+    word3_invert_q <= read_capture_q[16];
   end
 
   assign frac   = word0_q[63:48];
@@ -425,6 +428,7 @@
   assign shadow_length    = length;
   assign shadow_ramp      = ramp;
   assign shadow_tag       = word3_q;
+  assign shadow_invert    = word3_invert_q;
   assign shadow_seed      = seed_q;
   assign shadow_duration  = work_lo_q;
   assign shadow_ramp_step = ramp_quot_q;
diff -ruN a/rtl/btx_mixer.sv b/rtl/btx_mixer.sv
--- a/rtl/btx_mixer.sv
+++ b/rtl/btx_mixer.sv
@@ -5,6 +5,7 @@
   input  logic [15:0] z_i,
   input  logic [15:0] z_q,
   input  logic        z_valid,
+  input  logic        z_invert,
   input  logic [15:0] cos_in,
   input  logic [15:0] sin_in,
   output logic [13:0] dac_i,
@@ -113,6 +114,20 @@
     end
   end
 
+  // INVERSION FLAG DELAY
+  // Kept out of the mixer_stageN_ names, so that the stage balance does not count it as an
+  // arithmetic register.
+
+  logic [2:1] invert_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invert_q <= '0;
+    end else begin
+      invert_q <= {invert_q[1], z_invert};
+    end
+  end
+
   // PRODUCT SUMS
   // Channel 0 is z_i * cos - z_q * sin and channel 1 is z_i * sin + z_q * cos.
 
@@ -226,10 +241,18 @@
   end
 
   // DAC OUTPUT REGISTERS
+  // I and Q of an inverted burst are exchanged in front of these registers and not in stage 2.
+  // This path starts at registers and had over 5 ns of setup slack at 7.8125 ns in run r29,
+  // against 1.61 ns for stage 2, and the port path after the registers is left as it was.
 
   logic [13:0] dac_i_q;
   logic [13:0] dac_q_q;
   logic        dac_txen_q;
+  logic [13:0] dac_i_next;
+  logic [13:0] dac_q_next;
+
+  assign dac_i_next = invert_q[2] ? mixer_result[1] : mixer_result[0];
+  assign dac_q_next = invert_q[2] ? mixer_result[0] : mixer_result[1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -237,8 +260,8 @@
       dac_q_q <= '0;
       dac_txen_q <= 1'b0;
     end else begin
-      dac_i_q <= mixer_stage2_valid_q ? mixer_result[0] : 14'd0;
-      dac_q_q <= mixer_stage2_valid_q ? mixer_result[1] : 14'd0;
+      dac_i_q <= mixer_stage2_valid_q ? dac_i_next : 14'd0;
+      dac_q_q <= mixer_stage2_valid_q ? dac_q_next : 14'd0;
       dac_txen_q <= mixer_stage2_valid_q;
     end
   end
diff -ruN a/rtl/btx_ramp_gain.sv b/rtl/btx_ramp_gain.sv
--- a/rtl/btx_ramp_gain.sv
+++ b/rtl/btx_ramp_gain.sv
@@ -9,11 +9,13 @@
   input  logic [22:0] duration,
   input  logic [15:0] gain,
   input  logic        sample_valid,
+  input  logic        sample_invert,
   input  logic [15:0] y_i,
   input  logic [15:0] y_q,
   output logic [15:0] z_i,
   output logic [15:0] z_q,
-  output logic        z_valid
+  output logic        z_valid,
+  output logic        z_invert
 );
 
   localparam int LOAD_DOWN = 8;
@@ -458,4 +460,18 @@
 
   assign z_valid = valid_q[VALID_DELAY];
 
+  // INVERSION FLAG DELAY
+
+  logic [VALID_DELAY:1] invert_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invert_q <= '0;
+    end else begin
+      invert_q <= {invert_q[VALID_DELAY-1:1], sample_invert};
+    end
+  end
+
+  assign z_invert = invert_q[VALID_DELAY];
+
 endmodule
