diff -ru a/rtl/mrl.sv b/rtl/mrl.sv
--- a/rtl/mrl.sv	2026-12-24 14:17:04.432701919 +0000
+++ b/rtl/mrl.sv	2026-12-24 14:17:04.435836166 +0000
@@ -193,6 +193,8 @@
 
   logic [31:0]                       tick_period;
   logic [7:0][31:0]                  counter_value;
+  logic                              counter_clear;
+  logic [2:0]                        counter_clear_index;
   logic [SLICES-1:0][10:0]           status_free;
   logic [SLICES-1:0][EPOCH_BITS-1:0] status_epoch;
 
@@ -216,6 +218,8 @@
     .walk_done               (slice_walk_done),
     .slice_free_in           (slice_free_chunks),
     .slice_epoch_in          (slice_epoch),
+    .counter_clear           (counter_clear),
+    .counter_clear_index     (counter_clear_index),
     .counter_value           (counter_value),
     .slice_free              (status_free),
     .slice_epoch             (status_epoch)
@@ -250,7 +254,9 @@
     .slice_epoch   (status_epoch),
     .tick_period   (tick_period),
     .inject_req    (inject_req),
-    .inject_record (inject_record)
+    .inject_record (inject_record),
+    .counter_clear       (counter_clear),
+    .counter_clear_index (counter_clear_index)
   );
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/mrl_counters.sv b/rtl/mrl_counters.sv
--- a/rtl/mrl_counters.sv	2026-12-24 14:17:04.444871739 +0000
+++ b/rtl/mrl_counters.sv	2026-12-24 14:17:04.447818094 +0000
@@ -17,6 +17,8 @@
   input  logic [SLICES-1:0][CHANNELS-1:0]  walk_done,
   input  logic [SLICES-1:0][10:0]          slice_free_in,
   input  logic [SLICES-1:0][EPOCH_BITS-1:0] slice_epoch_in,
+  input  logic                             counter_clear,
+  input  logic [2:0]                       counter_clear_index,
   output logic [7:0][31:0]                 counter_value,
   output logic [SLICES-1:0][10:0]          slice_free,
   output logic [SLICES-1:0][EPOCH_BITS-1:0] slice_epoch
@@ -95,15 +97,60 @@
   end
 
   // --------------------------------------------------------------------------
+  // Clear on read
+  // --------------------------------------------------------------------------
+
+  // The request from the register domain lasts two clk cycles, so the
+  // counter is cleared on its first.
+  logic       clear_seen;
+  logic       clear_seen_last;
+  logic [2:0] clear_slot;
+  logic       clear_now;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_seen      <= 1'b0;
+      clear_seen_last <= 1'b0;
+    end else begin
+      clear_seen      <= counter_clear;
+      clear_seen_last <= clear_seen;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    clear_slot <= counter_clear_index;
+  end
+
+  assign clear_now = clear_seen && !clear_seen_last;
+
+  // --------------------------------------------------------------------------
   // Counters, wrapping at 2^32
   // --------------------------------------------------------------------------
 
+  // A cleared counter restarts from the two steps added since the read
+  // sampled it, so that no event is lost between the read and the clear.
   for (genvar i = 0; i < 8; i++) begin : g_counter
+    localparam int MOST   = (i == WALKS_COMPLETED) ? SLICES * CHANNELS
+                          : (i <= REFUSED_LIFETIME) ? 1 : SLICES;
+    localparam int WIDTH  = $clog2(MOST + 1);
+    localparam int RECENT = $clog2(2 * MOST + 1);
+
+    logic [WIDTH-1:0]  step_last;
+    logic [RECENT-1:0] recent;
+    logic [31:0]       base;
+
+    always_ff @(posedge clk) begin
+      step_last <= step[i][WIDTH-1:0];
+      recent    <= RECENT'(step[i][WIDTH-1:0]) + RECENT'(step_last);
+    end
+
+    assign base = (clear_now && (clear_slot == 3'(i))) ? 32'(recent) : counter_value[i];
+
     always_ff @(posedge clk) begin
       if (rst) begin
         counter_value[i] <= '0;
       end else begin
-        counter_value[i] <= counter_value[i] + 32'(step[i]);
+        counter_value[i] <= base + 32'(step[i]);
       end
     end
   end
diff -ru a/rtl/mrl_csr.sv b/rtl/mrl_csr.sv
--- a/rtl/mrl_csr.sv	2026-12-24 14:17:04.438793612 +0000
+++ b/rtl/mrl_csr.sv	2026-12-24 14:17:04.441621214 +0000
@@ -33,14 +33,16 @@
   input  logic [SLICES-1:0][EPOCH_BITS-1:0] slice_epoch,
   output logic [31:0]                       tick_period,
   output logic                              inject_req,
-  output logic [REC_PROTOCOL_LSB-1:0]       inject_record
+  output logic [REC_PROTOCOL_LSB-1:0]       inject_record,
+  output logic                              counter_clear,
+  output logic [2:0]                        counter_clear_index
 );
 
   // --------------------------------------------------------------------------
   // Register map
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE          = 32'h4D52_4C01;
+  localparam logic [31:0] ID_VALUE          = 32'h4D52_4C02;
   localparam logic [31:0] TICK_PERIOD_RESET = 32'd850_000;
   localparam logic [31:0] TICK_PERIOD_MIN   = 32'd1024;
   localparam logic [1:0]  RESP_OKAY         = 2'b00;
@@ -53,6 +55,7 @@
   localparam logic [2:0]  WORD_INJECT_LO    = 3'd3;
   localparam logic [2:0]  WORD_INJECT_HI    = 3'd4;
   localparam logic [2:0]  WORD_INJECT_CTRL  = 3'd5;
+  localparam logic [2:0]  WORD_COUNTER_CTRL = 3'd6;
 
   // Register blocks, selected by word address bits [4:3]
   localparam logic [1:0]  BLOCK_CONTROL     = 2'd0;
@@ -63,6 +66,7 @@
   logic [7:0]  inject_high;
   logic        inject_busy;
   logic        inject_lost;
+  logic        clear_on_read;
 
   // Registers are whole words, so address bits [1:0] are ignored.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -147,10 +151,10 @@
     end
   end
 
-  // Writable registers are words 1 to 5, everything else answers SLVERR
+  // Writable registers are words 1 to 6, everything else answers SLVERR
   assign write_control = (write_word[9:3] == '0)
                       && (write_word[2:0] >= WORD_TICK_PERIOD)
-                      && (write_word[2:0] <= WORD_INJECT_CTRL);
+                      && (write_word[2:0] <= WORD_COUNTER_CTRL);
   assign write_send    = write_control && (write_word[2:0] == WORD_INJECT_CTRL)
                       && write_strobe[0] && write_data[0];
   assign write_staging = write_control && ((write_word[2:0] == WORD_INJECT_LO)
@@ -194,6 +198,16 @@
     end
   end
 
+  // Counter control, kept through a core reset
+  always_ff @(posedge reg_clk) begin
+    if (reg_rst) begin
+      clear_on_read <= 1'b0;
+    end else if (write_fire && !write_refused && (write_word[2:0] == WORD_COUNTER_CTRL)
+                 && write_strobe[0]) begin
+      clear_on_read <= write_data[0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Record injection
   // --------------------------------------------------------------------------
@@ -267,6 +281,7 @@
           WORD_INJECT_LO:   read_value = inject_low;
           WORD_INJECT_HI:   read_value = {24'd0, inject_high};
           WORD_INJECT_CTRL: read_value = '0;
+          WORD_COUNTER_CTRL: read_value = {31'd0, clear_on_read};
           default:          read_error = 1'b1;
         endcase
       end
@@ -293,4 +308,18 @@
     end
   end
 
+  // Clear request of the counter just read, one reg_clk cycle long. The core
+  // domain registers it before it reaches the counters.
+  always_ff @(posedge reg_clk) begin
+    if (reg_port_rst) begin
+      counter_clear <= 1'b0;
+    end else begin
+      counter_clear <= read_fire && clear_on_read && (read_word[9:3] == 7'd1);
+    end
+  end
+
+  always_ff @(posedge reg_clk) begin
+    counter_clear_index <= read_word[2:0];
+  end
+
 endmodule
