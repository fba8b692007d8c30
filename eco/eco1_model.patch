diff -ruN a/model/mrl_ref_model.sv b/model/mrl_ref_model.sv
--- a/model/mrl_ref_model.sv	2026-12-24 18:12:15.668684320 +0000
+++ b/model/mrl_ref_model.sv	2026-12-24 18:17:18.380153042 +0000
@@ -20,6 +20,7 @@
   localparam int     MIN_TICK_PERIOD   = 1024;
   localparam int     RESET_TICK_PERIOD = 850000;
   localparam longint NEVER             = 64'h3fff_ffff_ffff_ffff;
+  localparam int     COUNTERS          = 8;
 
   typedef enum int {
     RECORD_JOINED,
@@ -198,12 +199,21 @@
     mrl_counters_t    counters;
     bit               counters_exact;
     int               tick_period_min;
+    bit               clear_on_read;
+    longint           cleared[COUNTERS];
+    int               clearing_reads[COUNTERS];
 
     function new();
       tick_period_min = RESET_TICK_PERIOD;
+      reset_registers();
       reset_core(0);
     endfunction
 
+    // Register reset
+    function void reset_registers();
+      clear_on_read = 0;
+    endfunction
+
     // Core reset
     function void reset_core(longint cycle);
       for (int g = 0; g < GROUPS; g++) begin
@@ -217,6 +227,54 @@
       end
       counters       = '{default: 0};
       counters_exact = 1;
+      cleared        = '{default: 0};
+      clearing_reads = '{default: 0};
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Counter reads
+    // ------------------------------------------------------------------------
+
+    // Counters in register order, TICKS_SKIPPED last and not predicted.
+    function longint events_counted(int index);
+      case (index)
+        0:       return counters.records_accepted;
+        1:       return counters.refused_opcode;
+        2:       return counters.refused_lifetime;
+        3:       return counters.joins_refused;
+        4:       return counters.prunes_missed;
+        5:       return counters.expiry_prunes;
+        6:       return counters.walks_completed;
+        default: return -1;
+      endcase
+    endfunction
+
+    function bit counter_predicted(int index);
+      if (index == 3 || index == 4) begin
+        return counters_exact;
+      end
+      return index >= 0 && index < COUNTERS - 1;
+    endfunction
+
+    // Events counted since the core reset and not yet returned by a
+    // clearing read.
+    function longint counter_left(int index);
+      return events_counted(index) - cleared[index];
+    endfunction
+
+    function void counter_ctrl_written(logic [31:0] data, logic [3:0] strobe);
+      if (strobe[0]) begin
+        clear_on_read = data[0];
+      end
+    endfunction
+
+    // A read accepted while clear_on_read is 1 takes its value out of the
+    // counter, also when its data are lost to a register reset.
+    function void counter_read(int index, logic [31:0] value, bit clearing);
+      if (clearing) begin
+        cleared[index] += longint'(value);
+        clearing_reads[index]++;
+      end
     endfunction
 
     // The shortest tick period in force bounds how soon a member can expire.
