deliberate test bug: the patched bench on release 1.0's RTL.
Release 1.0 compares D = 0 and D = 1 as written, so the config run's cases D = 0 over D = 1 and
D = 1 over D = 0 see a memory clear and a restart, and the run fails.

--- a/eco/design.json
+++ b/eco/design.json
@@ -1,18 +1,18 @@
 {
   "top": "altair_bse",
   "files": [
-    "build/eco/src/rtl/bse_sync.sv",
-    "build/eco/src/rtl/bse_reset_sync.sv",
-    "build/eco/src/rtl/bse_clock_gate.sv",
-    "build/eco/src/rtl/bse_sram.sv",
-    "build/eco/src/rtl/bse_ring.sv",
-    "build/eco/src/rtl/bse_config_sync.sv",
-    "build/eco/src/rtl/bse_input.sv",
-    "build/eco/src/rtl/bse_sequencer.sv",
-    "build/eco/src/rtl/bse_energy.sv",
-    "build/eco/src/rtl/bse_slice.sv",
-    "build/eco/src/rtl/bse_result.sv",
-    "build/eco/src/rtl/altair_bse.sv"
+    "rtl/bse_sync.sv",
+    "rtl/bse_reset_sync.sv",
+    "rtl/bse_clock_gate.sv",
+    "rtl/bse_sram.sv",
+    "rtl/bse_ring.sv",
+    "rtl/bse_config_sync.sv",
+    "rtl/bse_input.sv",
+    "rtl/bse_sequencer.sv",
+    "rtl/bse_energy.sv",
+    "rtl/bse_slice.sv",
+    "rtl/bse_result.sv",
+    "rtl/altair_bse.sv"
   ],
   "inc": [],
   "clocks": [
