diff -ru a/rtl/cgra_array.sv b/rtl/cgra_array.sv
--- a/rtl/cgra_array.sv
+++ b/rtl/cgra_array.sv
@@ -165,6 +165,12 @@
   logic        mbist_busy;
   logic        mbist_done;
   logic [7:0]  mbist_fail;
+  logic        mbist_completed;
+  logic        mbist_pending;
+  logic        mbist_running;
+  logic        mbist_tap_request;
+  logic        mbist_write;
+  logic        mbist_run;
 
   cgra_registers u_registers (
     .clk             (clk),
@@ -192,6 +198,14 @@
     .mbist_busy      (mbist_busy),
     .core_in_reset   (core_in_reset),
     .bist_started    (mbist_started),
+    .bist_completed  (mbist_completed),
+    .mbist_done      (mbist_done),
+    .mbist_fail      (mbist_fail),
+    .mbist_pending   (mbist_pending),
+    .mbist_running   (mbist_running),
+    .mbist_tap_request(mbist_tap_request),
+    .mbist_write     (mbist_write),
+    .mbist_run       (mbist_run),
     .job_done        (job_done),
     .word_flags      (word_flags),
     .term_issued     (term_issued),
@@ -480,8 +494,14 @@
     .rst_n        (core_rst_n),
     .request_async(mbist_request),
     .array_idle   (array_idle),
+    .cpu_write    (mbist_write),
+    .cpu_run      (mbist_run),
     .active       (mbist_active),
     .started      (mbist_started),
+    .completed    (mbist_completed),
+    .cpu_pending  (mbist_pending),
+    .cpu_running  (mbist_running),
+    .tap_request  (mbist_tap_request),
     .busy         (mbist_busy),
     .done         (mbist_done),
     .fail         (mbist_fail),
diff -ru a/rtl/cgra_mbist.sv b/rtl/cgra_mbist.sv
--- a/rtl/cgra_mbist.sv
+++ b/rtl/cgra_mbist.sv
@@ -7,8 +7,14 @@
   input  logic        rst_n,
   input  logic        request_async,
   input  logic        array_idle,
+  input  logic        cpu_write,
+  input  logic        cpu_run,
   output logic        active,
   output logic        started,
+  output logic        completed,
+  output logic        cpu_pending,
+  output logic        cpu_running,
+  output logic        tap_request,
   output logic        busy,
   output logic        done,
   output logic [7:0]  fail,
@@ -34,10 +40,18 @@
   // Request and arming
   // ==========================================================================
 
+  // The TAP's level arms and aborts as before. The CPU's request is a command:
+  // a write of 1 leaves it pending until its run starts, and a write of 0
+  // cancels it or aborts the run that it started. The run records its source,
+  // so neither request aborts the other's run.
   logic request;
   logic armed;
   logic start;
   logic abort;
+  logic tap_start;
+  logic cpu_start;
+  logic cpu_cancel;
+  logic run_by_cpu;
 
   cgra_sync #(
     .WIDTH(1)
@@ -47,8 +61,32 @@
     .sync_out(request)
   );
 
-  assign start = request && armed && array_idle && !active;
-  assign abort = active && !request;
+  assign tap_request = request;
+  assign cpu_cancel = cpu_write && !cpu_run;
+  assign tap_start = request && armed && array_idle && !active;
+  assign cpu_start = cpu_pending && !cpu_cancel && array_idle && !active;
+  assign start = tap_start || cpu_start;
+  assign abort = active && (run_by_cpu ? cpu_cancel : !request);
+  assign cpu_running = active && run_by_cpu;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cpu_pending <= 1'b0;
+    end else if (cpu_cancel || cpu_start) begin
+      cpu_pending <= 1'b0;
+    end else if (cpu_write && cpu_run && !cpu_running) begin
+      cpu_pending <= 1'b1;
+    end
+  end
+
+  // both requests on one edge give one run, recorded as the CPU's
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      run_by_cpu <= 1'b0;
+    end else if (start) begin
+      run_by_cpu <= cpu_start;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -223,11 +261,13 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       started <= 1'b0;
+      completed <= 1'b0;
       busy <= 1'b0;
       done <= 1'b0;
       fail <= '0;
     end else begin
       started <= start;
+      completed <= finish && !abort;
       if (start) begin
         busy <= 1'b1;
         done <= 1'b0;
diff -ru a/rtl/cgra_registers.sv b/rtl/cgra_registers.sv
--- a/rtl/cgra_registers.sv
+++ b/rtl/cgra_registers.sv
@@ -36,6 +36,14 @@
   input  logic        mbist_busy,
   input  logic        core_in_reset,
   input  logic        bist_started,
+  input  logic        bist_completed,
+  input  logic        mbist_done,
+  input  logic [7:0]  mbist_fail,
+  input  logic        mbist_pending,
+  input  logic        mbist_running,
+  input  logic        mbist_tap_request,
+  output logic        mbist_write,
+  output logic        mbist_run,
   input  logic        job_done,
   input  logic [2:0]  word_flags,
   input  logic        term_issued,
@@ -65,6 +73,8 @@
   localparam logic [9:0] WORD_PERF_BUSY = 10'h012;
   localparam logic [9:0] WORD_PERF_STALL = 10'h013;
   localparam logic [9:0] WORD_PERF_CLEAR = 10'h014;
+  localparam logic [9:0] WORD_MBIST_CONTROL = 10'h018;
+  localparam logic [9:0] WORD_MBIST_RESULT = 10'h019;
 
   localparam logic [31:0] ID_VALUE = 32'h4347_5241;
   localparam int QUEUE_DEPTH = 4;
@@ -147,16 +157,16 @@
   // Interrupts and flags
   // ==========================================================================
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
   logic [2:0]  flags;
-  logic [2:0]  irq_set;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_set;
+  logic [3:0]  irq_clear;
   logic [2:0]  flags_clear;
   logic [23:0] tile_flags_held;
 
-  assign irq_set = {bist_started, push_reject, job_done};
-  assign irq_clear = (write_access && !window && (word == WORD_IRQ_STATUS) && reg_wstrb[0]) ? reg_wdata[2:0] : 3'd0;
+  assign irq_set = {bist_completed, bist_started, push_reject, job_done};
+  assign irq_clear = (write_access && !window && (word == WORD_IRQ_STATUS) && reg_wstrb[0]) ? reg_wdata[3:0] : 4'd0;
   assign flags_clear = (write_access && !window && (word == WORD_FLAGS) && reg_wstrb[0]) ? reg_wdata[2:0] : 3'd0;
 
   // A new event in the cycle of a write-one-to-clear is kept.
@@ -169,7 +179,7 @@
       irq_status <= (irq_status & ~irq_clear) | irq_set;
       flags <= (flags & ~flags_clear) | word_flags;
       if (write_access && !window && (word == WORD_IRQ_ENABLE) && reg_wstrb[0]) begin
-        irq_enable <= reg_wdata[2:0];
+        irq_enable <= reg_wdata[3:0];
       end
     end
   end
@@ -181,6 +191,13 @@
   end
 
   // ==========================================================================
+  // MBIST request
+  // ==========================================================================
+
+  assign mbist_write = write_access && !window && (word == WORD_MBIST_CONTROL) && reg_wstrb[0];
+  assign mbist_run = reg_wdata[0];
+
+  // ==========================================================================
   // Performance counters
   // ==========================================================================
 
@@ -240,8 +257,8 @@
     case (word)
       WORD_ID:          read_value = ID_VALUE;
       WORD_STATUS:      read_value = {25'd0, irq_status[2], core_in_reset, mbist_busy, busy, queue_entries};
-      WORD_IRQ_STATUS:  read_value = {29'd0, irq_status};
-      WORD_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
+      WORD_IRQ_STATUS:  read_value = {28'd0, irq_status};
+      WORD_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
       WORD_FLAGS:       read_value = {29'd0, flags};
       WORD_TILE_FLAGS:  read_value = {8'd0, tile_flags_held};
       WORD_DESC0:       read_value = desc0;
@@ -253,6 +270,8 @@
       WORD_PERF_BUSY:   read_value = perf_busy;
       WORD_PERF_STALL:  read_value = perf_stall;
       WORD_PERF_CLEAR:  read_value = '0;
+      WORD_MBIST_CONTROL: read_value = {31'd0, mbist_pending || mbist_running};
+      WORD_MBIST_RESULT:  read_value = {20'd0, mbist_tap_request, mbist_pending, mbist_fail, mbist_busy, mbist_done};
       default:          read_mapped = 1'b0;
     endcase
   end
@@ -260,7 +279,7 @@
   always_comb begin
     case (word)
       WORD_IRQ_STATUS, WORD_IRQ_ENABLE, WORD_FLAGS, WORD_DESC0, WORD_DESC1, WORD_DESC2,
-      WORD_PUSH, WORD_PERF_CLEAR: write_allowed = 1'b1;
+      WORD_PUSH, WORD_PERF_CLEAR, WORD_MBIST_CONTROL: write_allowed = 1'b1;
       default:                    write_allowed = 1'b0;
     endcase
   end
