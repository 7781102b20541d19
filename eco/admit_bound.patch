diff --git a/rtl/par.sv b/rtl/par.sv
index a540a01..538b60c 100644
--- a/rtl/par.sv
+++ b/rtl/par.sv
@@ -196,7 +196,7 @@ module par
   logic                   cfg_bubble;
   logic                   clear_active;
   logic [7:0]             clear_row;
-  logic [COUNT_WIDTH-1:0] count_limit;
+  logic [COUNT_WIDTH-1:0] admit_limit;
   logic                   underflow_event;
   logic [9:0]             underflow_flow;
 
@@ -226,7 +226,7 @@ module par
     .clear_active    (clear_active),
     .clear_row       (clear_row),
     .core_ready      (core_ready),
-    .count_limit     (count_limit),
+    .admit_limit     (admit_limit),
     .underflow_event (underflow_event),
     .underflow_flow  (underflow_flow)
   );
@@ -347,7 +347,7 @@ module par
     .core_ready      (core_ready),
     .clear_active    (clear_active),
     .clear_row       (clear_row),
-    .count_limit     (count_limit),
+    .count_limit     (admit_limit),
     .cnt_read_valid  (cnt_read_valid),
     .cnt_read_flow   (cnt_read_flow),
     .admit_valid     (admit_valid),
diff --git a/rtl/par_config.sv b/rtl/par_config.sv
index 44f6cbf..051103e 100644
--- a/rtl/par_config.sv
+++ b/rtl/par_config.sv
@@ -32,7 +32,7 @@ module par_config
   output logic [7:0]             clear_row,
   output logic                   core_ready,
 
-  output logic [COUNT_WIDTH-1:0] count_limit,
+  output logic [COUNT_WIDTH-1:0] admit_limit,
   input  logic                   underflow_event,
   input  logic [9:0]             underflow_flow
 );
@@ -40,6 +40,7 @@ module par_config
   logic        register_access;
   logic        table_access;
   logic        write_limit;
+  logic [COUNT_WIDTH-1:0] count_limit;
   logic        clear_underflow;
   logic        underflow_sticky;
   logic [9:0]  underflow_last;
@@ -80,6 +81,17 @@ module par_config
     end
   end
 
+  // Limit that the admit compares with: LIMIT, at most ADMIT_LIMIT_MAX. It is written with LIMIT,
+  // which reads back as written.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      admit_limit <= ADMIT_LIMIT_MAX;
+    end else if (write_limit) begin
+      admit_limit <= (access_wdata[COUNT_WIDTH-1:0] > ADMIT_LIMIT_MAX) ? ADMIT_LIMIT_MAX
+                                                                     : access_wdata[COUNT_WIDTH-1:0];
+    end
+  end
+
   // Record underflows, letting a new one win over a clear in the same cycle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/par_pkg.sv b/rtl/par_pkg.sv
index f5b7e8f..202caf2 100644
--- a/rtl/par_pkg.sv
+++ b/rtl/par_pkg.sv
@@ -10,6 +10,11 @@ package par_pkg;
   localparam int COUNTER_BANKS = 4;
   localparam int COUNT_WIDTH = 24;
   localparam int SEG_COUNT_WIDTH = 19;
+  // Most segments of one chunk: a 30-bit length at a 4 KB grain
+  localparam int MAX_CHUNK_SEGMENTS = 2 ** 18 + 1;
+  // Highest limit that the admit compares with, so that an admit never takes a count past
+  // 2^24 - 1: a count below it plus the most segments of one chunk still fits (0xFBFFFF)
+  localparam logic [COUNT_WIDTH-1:0] ADMIT_LIMIT_MAX = COUNT_WIDTH'((2 ** COUNT_WIDTH) - MAX_CHUNK_SEGMENTS);
   localparam int CLEAR_CYCLES = 256;
   localparam int PORT_QUEUE_DEPTH = 3;
   localparam int CPL_QUEUE_DEPTH = 4;
