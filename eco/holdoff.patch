diff --git a/model/aec_model_pkg.sv b/model/aec_model_pkg.sv
index 895615a..6bfc755 100644
--- a/model/aec_model_pkg.sv
+++ b/model/aec_model_pkg.sv
@@ -85,6 +85,7 @@ package aec_model_pkg;
     local int     supp_gain     [MICS][BANDS];
     local int     hang          [BANDS];
     local bit     freeze        [BANDS];
+    local bit     held          [BANDS];
     local bit     adapt         [BANDS];
 
     // ------------------------------------------------------------------------
@@ -167,6 +168,7 @@ package aec_model_pkg;
         step[k]   = 0;
         hang[k]   = 0;
         freeze[k] = 1'b0;
+        held[k]   = 1'b0;
         adapt[k]  = 1'b0;
         xr_re[k]  = 0;
         xr_im[k]  = 0;
@@ -389,8 +391,10 @@ package aec_model_pkg;
       sh_dt_hang    = int'(dt_hang);
       sh_supp_floor = longint'(supp_floor);
       sh_supp_shift = int'(supp_shift);
-      for (int k = 0; k < BANDS; k++)
-        adapt[k] = adapt_en && !freeze[k];
+      for (int k = 0; k < BANDS; k++) begin
+        adapt[k] = adapt_en && !freeze[k] && !held[k];
+        held[k]  = freeze[k];
+      end
 
       // Hop store to analysis delay line
       for (int i = 0; i < 4; i++)
diff --git a/rtl/aec_coef_wen.sv b/rtl/aec_coef_wen.sv
index 939bf8e..8b1efc4 100644
--- a/rtl/aec_coef_wen.sv
+++ b/rtl/aec_coef_wen.sv
@@ -14,16 +14,21 @@ module aec_coef_wen
 );
 
   // The shadowed adapt_en is valid only from the cycle after pass_start.
-  logic load;
+  logic       load;
+  logic [7:0] held;
 
+  // held keeps the freeze flags of the previous pass start. A band therefore
+  // adapts again only on the second pass after its flag clears.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       load  <= 1'b0;
+      held  <= '0;
       adapt <= '0;
     end else begin
       load <= pass_start;
       if (load) begin
-        adapt <= {BANDS{adapt_en}} & ~freeze;
+        held  <= freeze;
+        adapt <= {BANDS{adapt_en}} & ~freeze & ~held;
       end
     end
   end
diff --git a/tb/aec_tb.sv b/tb/aec_tb.sv
index cc6c3d0..b20537c 100644
--- a/tb/aec_tb.sv
+++ b/tb/aec_tb.sv
@@ -1635,9 +1635,11 @@ module aec_tb;
     int          converge_hops = 28;
     int          step_hops     = 20;
     int          frozen_bands  = 0;
+    int          held_bands    = 0;
     int          adapted_bands = 0;
     logic [31:0] status;
     logic [7:0]  frozen;
+    logic [7:0]  held_off;
     logic [63:0] taps_before [8][2];
     logic [63:0] taps_after [8][2];
     config_t     setting;
@@ -1653,8 +1655,14 @@ module aec_tb;
     scene_talk_from = 4 * (converge_hops + 3);
     scene_talk_to   = 4 * (converge_hops + 7);
 
-    hop_release = converge_hops;
+    // flags ahead of the first checked pass, for its hold-off
+    hop_release = converge_hops - 1;
     start_stream(4 * (converge_hops + step_hops));
+    wait_hops(converge_hops - 1);
+    wait_passes(converge_hops - 1);
+    read_status(status);
+    held_off = status[15:8];
+    hop_release = converge_hops;
     wait_hops(converge_hops);
     wait_passes(converge_hops);
 
@@ -1672,7 +1680,7 @@ module aec_tb;
       if (setting != config_reg)
         set_config(setting);
 
-      // flags decided by the last pass gate the next
+      // flags decided by the last two passes gate the next
       read_status(status);
       frozen = status[15:8];
       if (frozen !== model().freeze_flags())
@@ -1686,15 +1694,18 @@ module aec_tb;
       read_status(status);
       if (status[STATUS_PASS_BUSY] !== 1'b1)
         fail("STATUS.PASS_BUSY clear during a pass");
-      if (model().adapt_flags() !== (config_reg.ctrl[0] ? ~frozen : 8'h00))
-        fail($sformatf("model adapt flags 0x%02h with freeze 0x%02h", model().adapt_flags(), frozen));
+      if (model().adapt_flags() !== (config_reg.ctrl[0] ? ~frozen & ~held_off : 8'h00))
+        fail($sformatf("model adapt flags 0x%02h with freeze 0x%02h and hold-off 0x%02h",
+                       model().adapt_flags(), frozen, held_off));
       wait_passes(h + 1);
 
-      // frozen bands keep their stored taps
+      // frozen and held-off bands keep their stored taps
       read_band_words(1, taps_after);
       for (int k = 0; k < 8; k++)
         for (int i = 0; i < 2; i++) begin
           logic [63:0] expected = model().read_word(4 + k / 2, 256 * (k % 2) + 3 * i);
+          if (config_reg.ctrl[0] && !frozen[k] && held_off[k] && taps_after[k][i] !== taps_before[k][i])
+            fail($sformatf("hop %0d: held-off band %0d changed its taps", h, k));
           if (taps_after[k][i] !== expected)
             fail($sformatf("hop %0d band %0d: taps 0x%016h, model 0x%016h", h, k, taps_after[k][i], expected));
           if (!model().adapt_flags()[k] && taps_after[k][i] !== taps_before[k][i])
@@ -1703,17 +1714,23 @@ module aec_tb;
       for (int k = 0; k < 8; k++) begin
         if (config_reg.ctrl[0] && frozen[k])
           frozen_bands++;
+        if (config_reg.ctrl[0] && !frozen[k] && held_off[k])
+          held_bands++;
         if (model().adapt_flags()[k] && taps_after[k] != taps_before[k])
           adapted_bands++;
       end
+      held_off = frozen;
     end
 
     hop_release = 1 << 30;
     drain();
     check_idle();
-    $display("NOTE doubletalk: %0d frozen and %0d adapted band passes seen", frozen_bands, adapted_bands);
+    $display("NOTE doubletalk: %0d frozen, %0d held-off and %0d adapted band passes seen",
+             frozen_bands, held_bands, adapted_bands);
     if (frozen_bands == 0 || adapted_bands == 0)
       fail("the near-end speech froze no band, or no band adapted");
+    if (held_bands == 0)
+      fail("no band was held off after its freeze flag cleared");
   endtask
 
   // ==========================================================================
