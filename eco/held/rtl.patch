diff -ruN a/rtl/nias_apb_pkg.sv b/rtl/nias_apb_pkg.sv
--- a/rtl/nias_apb_pkg.sv
+++ b/rtl/nias_apb_pkg.sv
@@ -33,5 +33,6 @@
   localparam int EVENT_ORPHAN    = 3;
   localparam int EVENT_ABORTED   = 4;
   localparam int EVENTS          = 5;
+  localparam int FLAG_HELD       = 5;  // ERROR_FLAGS bit without a counter
 
 endpackage
diff -ruN a/rtl/nias_cfg_core.sv b/rtl/nias_cfg_core.sv
--- a/rtl/nias_cfg_core.sv
+++ b/rtl/nias_cfg_core.sv
@@ -29,7 +29,8 @@
   input  logic                    ev_mismatch,
   input  logic                    ev_empty,
   input  logic                    ev_orphan,
-  input  logic                    ev_aborted
+  input  logic                    ev_aborted,
+  input  logic                    held_event
 );
 
   // REQUEST SYNCHRONIZER
@@ -185,6 +186,7 @@
   logic [EVENTS-1:0]       events;
   logic [EVENTS-1:0][15:0] counts;
   logic [EVENTS-1:0]       flags;
+  logic                    held_flag;
 
   assign events[EVENT_MALFORMED] = ev_malformed;
   assign events[EVENT_MISMATCH]  = ev_mismatch;
@@ -198,8 +200,11 @@
     .events          (events),
     .flag_clear      (write_exec && cmd_word == WORD_ERROR_FLAGS),
     .flag_clear_mask (cmd_wdata[EVENTS-1:0]),
+    .held_event      (held_event),
+    .held_clear      (write_exec && cmd_word == WORD_ERROR_FLAGS && cmd_wdata[FLAG_HELD]),
     .counts          (counts),
-    .flags           (flags)
+    .flags           (flags),
+    .held_flag       (held_flag)
   );
 
   // READ DATA
@@ -211,7 +216,7 @@
       WORD_CNT_EMPTY:     read_data = counts[EVENT_EMPTY];
       WORD_CNT_ORPHAN:    read_data = counts[EVENT_ORPHAN];
       WORD_CNT_ABORTED:   read_data = counts[EVENT_ABORTED];
-      WORD_ERROR_FLAGS:   read_data[EVENTS-1:0] = flags;
+      WORD_ERROR_FLAGS:   read_data[FLAG_HELD:0] = {held_flag, flags};
       WORD_CORE_STATUS:   read_data[2:0] = {bank_active, commit_pending, mirror_complete};
       default:            read_data = '0;
     endcase
diff -ruN a/rtl/nias_cfg_status.sv b/rtl/nias_cfg_status.sv
--- a/rtl/nias_cfg_status.sv
+++ b/rtl/nias_cfg_status.sv
@@ -7,8 +7,11 @@
   input  logic [EVENTS-1:0]        events,
   input  logic                     flag_clear,       // write-1-to-clear strobe
   input  logic [EVENTS-1:0]        flag_clear_mask,
+  input  logic                     held_event,
+  input  logic                     held_clear,
   output logic [EVENTS-1:0][15:0]  counts,
-  output logic [EVENTS-1:0]        flags
+  output logic [EVENTS-1:0]        flags,
+  output logic                     held_flag
 );
 
   // COUNTERS
@@ -34,4 +37,15 @@
     end
   end
 
+  // HELD FLAG
+  // The event comes registered from the LLR port, so the flag is set at the
+  // second clk edge of a held beat. An event in the cycle of a clear is kept.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_flag <= 1'b0;
+    end else begin
+      held_flag <= (held_flag && !held_clear) || held_event;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/nias_prc.sv b/rtl/nias_prc.sv
--- a/rtl/nias_prc.sv
+++ b/rtl/nias_prc.sv
@@ -97,6 +97,7 @@
   logic                   ev_empty;
   logic                   ev_orphan;
   logic                   ev_aborted;
+  logic                   held_event;
 
   nias_apb_regs u_apb_regs (
     .pclk         (pclk),
@@ -148,7 +149,8 @@
     .ev_mismatch        (ev_mismatch),
     .ev_empty           (ev_empty),
     .ev_orphan          (ev_orphan),
-    .ev_aborted         (ev_aborted)
+    .ev_aborted         (ev_aborted),
+    .held_event         (held_event)
   );
 
   // DESCRIPTOR INTAKE AND QUEUES
@@ -453,4 +455,15 @@
   assign llr_data                 = chain_data[NUM_COLUMNS];
   assign llr_tag                  = chain_tag[NUM_COLUMNS];
 
+  // HELD BEAT EVENT
+  // Registered in the reset region of the last merge stage, one stage ahead
+  // of the flag in the core.
+  always_ff @(posedge clk) begin
+    if (!column_rst_n[NUM_COLUMNS - 1]) begin
+      held_event <= 1'b0;
+    end else begin
+      held_event <= llr_valid && !llr_ready;
+    end
+  end
+
 endmodule
