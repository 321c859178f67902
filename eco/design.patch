--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "katowice_cal",
   "files": [
-    "rtl/cal_prefix_adder.v",
-    "rtl/cal_lead_one.v",
-    "rtl/cal_mult.v",
-    "rtl/cal_sync.v",
-    "rtl/cal_reset_sync.v",
-    "rtl/cal_clock_gate.v",
-    "rtl/cal_sram_512x32.v",
-    "rtl/cal_sram_256x32.v",
-    "rtl/cal_apb_bridge.v",
-    "rtl/cal_regs.v",
-    "rtl/cal_chan_regs.v",
-    "rtl/cal_correct.v",
-    "rtl/cal_capture.v",
-    "rtl/cal_farrow.v",
-    "rtl/cal_accum.v",
-    "rtl/cal_update.v",
-    "rtl/cal_channel.v",
-    "rtl/katowice_cal.v"
+    "build/v1_4/rtl/cal_prefix_adder.v",
+    "build/v1_4/rtl/cal_lead_one.v",
+    "build/v1_4/rtl/cal_mult.v",
+    "build/v1_4/rtl/cal_sync.v",
+    "build/v1_4/rtl/cal_reset_sync.v",
+    "build/v1_4/rtl/cal_clock_gate.v",
+    "build/v1_4/rtl/cal_sram_512x32.v",
+    "build/v1_4/rtl/cal_sram_256x32.v",
+    "build/v1_4/rtl/cal_apb_bridge.v",
+    "build/v1_4/rtl/cal_regs.v",
+    "build/v1_4/rtl/cal_chan_regs.v",
+    "build/v1_4/rtl/cal_correct.v",
+    "build/v1_4/rtl/cal_capture.v",
+    "build/v1_4/rtl/cal_farrow.v",
+    "build/v1_4/rtl/cal_accum.v",
+    "build/v1_4/rtl/cal_update.v",
+    "build/v1_4/rtl/cal_channel.v",
+    "build/v1_4/rtl/katowice_cal.v"
   ],
   "inc": [],
   "clocks": [
@@ -48,29 +48,30 @@
   "bench": {
     "top": "katowice_cal_tb",
     "files": [
-      "tb/katowice_cal_tb.sv"
+      "build/v1_4/tb/katowice_cal_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/v1_4/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=reset_sample +seed=2",
-      "+test=reset_apb +seed=3",
-      "+test=references +seed=4",
-      "+test=adaptation +seed=5",
-      "+test=apb_errors +seed=6",
-      "+test=skew_limits +seed=7",
-      "+test=fullscale +seed=8",
-      "+test=quiet_strong +seed=9",
-      "+test=disable_enable +seed=10",
-      "+test=commit_edge +seed=11"
+      "+test=workload +seed=1 +cases=build/v1_4/tests/cases",
+      "+test=reset_sample +seed=2 +cases=build/v1_4/tests/cases",
+      "+test=reset_apb +seed=3 +cases=build/v1_4/tests/cases",
+      "+test=references +seed=4 +cases=build/v1_4/tests/cases",
+      "+test=adaptation +seed=5 +cases=build/v1_4/tests/cases",
+      "+test=apb_errors +seed=6 +cases=build/v1_4/tests/cases",
+      "+test=skew_limits +seed=7 +cases=build/v1_4/tests/cases",
+      "+test=fullscale +seed=8 +cases=build/v1_4/tests/cases",
+      "+test=quiet_strong +seed=9 +cases=build/v1_4/tests/cases",
+      "+test=disable_enable +seed=10 +cases=build/v1_4/tests/cases",
+      "+test=commit_edge +seed=11 +cases=build/v1_4/tests/cases",
+      "+test=clip_count +seed=12 +cases=build/v1_4/tests/cases"
     ]
   },
-  "spec": "doc/plan.rst",
-  "model": "model/cal_model.py",
+  "spec": "build/v1_4/doc/plan.rst",
+  "model": "build/v1_4/model/cal_model.py",
   "macros": [
     "sky130_sram_2kbyte_1rw1r_32x512_8",
     "sky130_sram_1kbyte_1rw1r_32x256_8"
