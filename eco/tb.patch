diff --git a/tb/cgra_array_tb.sv b/tb/cgra_array_tb.sv
index 8a09d5a..56ae02e 100644
--- a/tb/cgra_array_tb.sv
+++ b/tb/cgra_array_tb.sv
@@ -243,6 +243,10 @@ module cgra_array_tb;
 
   logic [63:0]  bank_word [TILES][256];
   bit           bank_known [TILES][256];
+  int           stuck_bank;
+  int           stuck_address;
+  int           stuck_bit;
+  int           stuck_value;
   logic [31:0]  context_word [TILES][2][16][2];
   logic [2:0]   tile_flags_model [TILES];
   logic [2:0]   flags_model;
@@ -291,6 +295,12 @@ module cgra_array_tb;
       end
   endfunction
 
+  // The word that the SRAM model's +stuck_bank option spoils reads with its
+  // stuck bit, whatever was written
+  function automatic void model_stuck_bit();
+    if (stuck_bank >= 0 && stuck_bank < TILES) bank_word[stuck_bank][stuck_address & 255][stuck_bit & 63] = stuck_value[0];
+  endfunction
+
   function automatic logic [31:0] negated(logic [31:0] value);
     return {!value[31], value[30:0]};
   endfunction
@@ -730,6 +740,7 @@ module cgra_array_tb;
   bit           read_abandoned;
   int           core_resets;
   longint       last_w_edge;
+  longint       last_b_edge;
   event         ar_accepted;
   event         w_accepted;
   logic [31:0]  desc_cache [3];
@@ -781,8 +792,12 @@ module cgra_array_tb;
       if (axi_bvalid === 1'b1 && !(aw_done && w_done))
         fail($sformatf("write %h: B valid before both AW and W were taken", address));
       if (axi_bvalid === 1'b1) begin
-        if (!b_seen) held_response = axi_bresp;
-        else if (axi_bresp !== held_response) fail($sformatf("write %h: bresp changed while bready was low", address));
+        if (!b_seen) begin
+          held_response = axi_bresp;
+          last_b_edge = cycle - 1;
+        end else if (axi_bresp !== held_response) begin
+          fail($sformatf("write %h: bresp changed while bready was low", address));
+        end
         b_seen = 1'b1;
       end else if (b_seen) begin
         fail($sformatf("write %h: bvalid fell before the response was taken", address));
@@ -1116,6 +1131,7 @@ module cgra_array_tb;
       beat.address = address;
       load_beats.push_back(beat);
     end
+    model_stuck_bit();
     axi_write(REG_PUSH, $urandom, response);
     if (!write_abandoned && response !== OKAY) fail($sformatf("load %0d push: response %0d", id, response));
   endtask
@@ -2965,6 +2981,685 @@ module cgra_array_tb;
     check_counters();
   endtask
 
+  // ==========================================================================
+  // MBIST over AXI4-Lite: fields and helpers
+  // ==========================================================================
+
+  localparam logic [11:0] REG_MBIST_CONTROL = 12'h060;
+  localparam logic [11:0] REG_MBIST_RESULT  = 12'h064;
+  localparam logic [31:0] RESULT_DONE       = 32'h0000_0001;
+  localparam logic [31:0] RESULT_BUSY       = 32'h0000_0002;
+  localparam logic [31:0] RESULT_PENDING    = 32'h0000_0400;
+  localparam logic [31:0] RESULT_TAP        = 32'h0000_0800;
+  localparam logic [31:0] RESULT_RUN        = 32'h0000_0403;
+  localparam int          MBIST_CYCLES      = 2563;
+  localparam int          POLL_GAP          = 20;
+
+  logic [7:0]   fail_expected;
+  logic [31:0]  result_done;
+  longint       irq_rise [$];
+  bit           irq_last;
+
+  // Rising edges of irq, by the clk edge that raised it
+  always begin : irq_monitor
+    @(clk_sample);
+    if (irq === 1'b1 && !irq_last) irq_rise.push_back(cycle);
+    irq_last = (irq === 1'b1);
+    @(posedge clk);
+  end
+
+  // Runs are counted at the irq pin with IRQ_ENABLE[2] set, one rise for each
+  // start that finds IRQ_STATUS[2] clear. A case therefore clears that bit
+  // after every start it expects and before its next step.
+  task automatic mark_starts();
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    repeat (4) @(posedge clk);
+    irq_rise.delete();
+  endtask
+
+  function automatic void check_starts(int expect_count, string what);
+    if (irq_rise.size() != expect_count)
+      fail($sformatf("%s: %0d runs started, expected %0d", what, irq_rise.size(), expect_count));
+  endfunction
+
+  // Banks after a completed run
+  function automatic void model_after_mbist();
+    model_zero_banks();
+    model_stuck_bit();
+  endfunction
+
+  task automatic wait_irq(input int count, input string what, input int limit = MBIST_CYCLES + 400);
+    int waited;
+    waited = 0;
+    while (irq_rise.size() < count && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (irq_rise.size() < count) fail($sformatf("%s: irq did not rise within %0d cycles", what, limit));
+  endtask
+
+  // The CPU's poll. MBIST_CONTROL is read ahead of MBIST_RESULT, so a 0
+  // there must come with the run finished.
+  task automatic mbist_poll(input string what, input int limit = 12000);
+    logic [31:0] control;
+    logic [31:0] result;
+    longint      begun;
+    begun = cycle;
+    forever begin
+      reg_read(REG_MBIST_CONTROL, control);
+      reg_read(REG_MBIST_RESULT, result);
+      if (control !== 32'd0 && control !== 32'd1) fail($sformatf("%s: MBIST_CONTROL read %h", what, control));
+      if (control === 32'd0 && (result & RESULT_RUN) !== RESULT_DONE)
+        fail($sformatf("%s: MBIST_CONTROL read 0 before the run finished, MBIST_RESULT %h", what, result));
+      if ((result & RESULT_RUN) === RESULT_DONE) break;
+      if (cycle - begun > limit) begin
+        fail($sformatf("%s: no result after %0d cycles, MBIST_RESULT %h", what, limit, result));
+        break;
+      end
+      repeat (POLL_GAP) @(posedge clk);
+    end
+    if (result[9:2] !== fail_expected) fail($sformatf("%s: FAIL %b, expected %b", what, result[9:2], fail_expected));
+    if (result[31:12] !== 20'd0) fail($sformatf("%s: MBIST_RESULT %h has bits above TAP_REQUEST", what, result));
+    reg_check(REG_MBIST_CONTROL, 32'd0, 32'hFFFF_FFFF, {what, ", MBIST_CONTROL after the run"});
+    reg_check(REG_IRQ_STATUS, 32'h8, 32'h8, {what, ", BIST_DONE after the run"});
+  endtask
+
+  // CPU start-up on an idle array
+  task automatic mbist_sequence(input string what);
+    logic [31:0] result;
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_read(REG_MBIST_RESULT, result);
+    if ((result & RESULT_RUN) !== RESULT_BUSY)
+      fail($sformatf("%s: MBIST_RESULT %h after the write of 1, expected BUSY alone", what, result));
+    mbist_poll(what);
+    reg_check(REG_IRQ_STATUS, 32'hC, 32'hC, {what, ", IRQ_STATUS after the run"});
+    model_after_mbist();
+  endtask
+
+  task automatic wait_control_clear(input string what, input int limit = 12000);
+    logic [31:0] control;
+    longint      begun;
+    begun = cycle;
+    forever begin
+      reg_read(REG_MBIST_CONTROL, control);
+      if (control === 32'd0) break;
+      if (cycle - begun > limit) begin
+        fail($sformatf("%s: MBIST_CONTROL still %h after %0d cycles", what, control, limit));
+        break;
+      end
+      repeat (POLL_GAP) @(posedge clk);
+    end
+  endtask
+
+  // A load held back by the bench keeps the array busy
+  task automatic hold_array();
+    logic [127:0] beats [$];
+    int           id;
+    load_pause = 1'b1;
+    for (int index = 0; index < 8; index++) beats.push_back(sample_beat());
+    submit_load(0, 40, 1, beats, id);
+    repeat (20) @(posedge clk);
+    reg_check(REG_STATUS, 32'h8, 32'h18, "array busy with a load held back");
+  endtask
+
+  task automatic release_array();
+    load_pause = 1'b0;
+    wait_drained(8000, 1'b0);
+    repeat (40) @(posedge clk);
+  endtask
+
+  task automatic check_banks(input int bank);
+    int id;
+    set_dot_context(1);
+    submit_job(make_job(FROM_LANE0, bank, 1'b1, 1'b0, 1, 32, 0, 1), id, no_stream);
+    submit_job(make_job(FROM_ALTERNATE, (bank + 3) % TILES, 1'b1, 1'b0, 1, 24, 100, 5), id, no_stream);
+    wait_drained();
+  endtask
+
+  // Core, AXI and TAP resets between two parts, so that each part starts
+  // from the power-up state
+  task automatic part_reset();
+    tap_reset();
+    core_reset(12);
+    axi_reset(6);
+    repeat (12) @(posedge clk);
+  endtask
+
+  // ==========================================================================
+  // Run mbist_cpu, part 1: start-up sequence and BIST_DONE
+  // ==========================================================================
+
+  task automatic check_startup();
+    logic [9:0] status;
+
+    tap_idle(1);
+    load_banks(16);
+    set_dot_context(1);
+    wait_drained();
+
+    // Registers at rest
+    reg_check(REG_MBIST_CONTROL, 32'd0, 32'hFFFF_FFFF, "MBIST_CONTROL after reset");
+    reg_check(REG_MBIST_RESULT, 32'd0, 32'hFFFF_FFFF, "MBIST_RESULT after reset");
+    reg_write(REG_MBIST_RESULT, 32'h1, SLVERR);
+    reg_write(REG_MBIST_CONTROL, 32'hFFFF_FFFF, OKAY, 4'hE);
+    repeat (20) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, 32'd0, 32'hFFFF_FFFF, "MBIST_RESULT after a write without byte 0");
+    reg_check(REG_MBIST_CONTROL, 32'd0, 32'hFFFF_FFFF, "MBIST_CONTROL after a write without byte 0");
+    reg_check(REG_IRQ_STATUS, 32'd0, 32'hC, "no BIST event from a write without byte 0");
+
+    // Start-up sequence, every bit of the write set
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_write(REG_MBIST_CONTROL, 32'hFFFF_FFFF);
+    reg_check(REG_MBIST_CONTROL, 32'h1, 32'hFFFF_FFFF, "MBIST_CONTROL while running");
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, "MBIST_RESULT while running");
+    reg_check(REG_STATUS, 32'h50, 32'h50, "STATUS while running");
+    reg_check(REG_IRQ_STATUS, 32'h4, 32'hC, "IRQ_STATUS while running");
+    mbist_poll("first run");
+    reg_check(REG_MBIST_RESULT, result_done, 32'hFFFF_FFFF, "MBIST_RESULT after the first run");
+    reg_check(REG_IRQ_STATUS, 32'hC, 32'hF, "IRQ_STATUS after the first run");
+    reg_check(REG_STATUS, 32'h40, 32'h5F, "STATUS after the first run");
+    if (irq !== 1'b0) fail("irq high with every enable clear");
+
+    // Same result through the TAP
+    tap_instruction(IR_MBIST_STATUS);
+    mbist_status(status);
+    if (status !== {fail_expected, 2'b01}) fail($sformatf("MBIST_STATUS %b after the CPU's run, expected %b", status, {fail_expected, 2'b01}));
+
+    model_after_mbist();
+    check_banks((stuck_bank >= 0 && stuck_bank < TILES) ? stuck_bank : 2);
+
+    // BIST_DONE enabled
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    irq_rise.delete();
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    wait_irq(1, "BIST_DONE enabled");
+    reg_check(REG_MBIST_RESULT, result_done, 32'hFFFF_FFFF, "MBIST_RESULT at the BIST_DONE interrupt");
+    reg_check(REG_IRQ_STATUS, 32'hC, 32'hF, "IRQ_STATUS at the BIST_DONE interrupt");
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    reg_write(REG_IRQ_STATUS, 32'h8, OKAY, 4'hE);
+    repeat (4) @(posedge axi_clk);
+    if (irq !== 1'b1) fail("irq fell on writes that do not clear BIST_DONE");
+    reg_check(REG_IRQ_STATUS, 32'h8, 32'hF, "IRQ_STATUS after clearing the other bits");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    repeat (4) @(posedge axi_clk);
+    if (irq !== 1'b0) fail("irq high after BIST_DONE was cleared");
+    reg_check(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing BIST_DONE");
+    model_after_mbist();
+
+    // BIST_DONE disabled
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    irq_rise.delete();
+    mbist_sequence("run with BIST_DONE disabled");
+    repeat (4) @(posedge axi_clk);
+    if (irq_rise.size() != 0 || irq !== 1'b0) fail("irq rose with BIST_DONE disabled");
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    repeat (4) @(posedge axi_clk);
+    if (irq !== 1'b1) fail("irq low after enabling a set BIST_DONE");
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    repeat (4) @(posedge axi_clk);
+    if (irq !== 1'b0) fail("irq high with BIST_DONE set and only bits 0 and 1 enabled");
+
+    // An aborted run sets no BIST_DONE
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    irq_rise.delete();
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    repeat (300) @(posedge clk);
+    reg_write(REG_MBIST_CONTROL, 32'h0);
+    reg_check(REG_MBIST_RESULT, 32'd0, 32'hFFFF_FFFF, "MBIST_RESULT after the CPU's abort");
+    reg_check(REG_MBIST_CONTROL, 32'd0, 32'hFFFF_FFFF, "MBIST_CONTROL after the CPU's abort");
+    model_forget_banks();
+    repeat (MBIST_CYCLES + 100) @(posedge clk);
+    reg_check(REG_IRQ_STATUS, 32'h4, 32'hC, "IRQ_STATUS after an aborted run");
+    if (irq_rise.size() != 0 || irq !== 1'b0) fail("irq rose after an aborted run");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // ==========================================================================
+  // Run mbist_meet, part 1: the CPU's and the TAP's requests
+  // ==========================================================================
+
+  task automatic check_meeting();
+    logic [9:0]  status;
+    logic        previous;
+    bit          busy_seen;
+    longint      finished;
+
+    tap_idle(1);
+    // AXI then TAP: the TAP's run follows the CPU's
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    mark_starts();
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, "AXI then TAP, the CPU's run");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    mbist_request(1'b1, previous);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "AXI then TAP, TAP raised in the CPU's run");
+    reg_check(REG_MBIST_CONTROL, 32'h1, 32'hFFFF_FFFF, "AXI then TAP, the CPU's run still going");
+    reg_check(REG_IRQ_STATUS, 32'h0, 32'hC, "AXI then TAP, no start in the CPU's run");
+    check_starts(1, "AXI then TAP, in the CPU's run");
+    wait_control_clear("AXI then TAP");
+    reg_check(REG_IRQ_STATUS, 32'hC, 32'hC, "AXI then TAP, the CPU's run completed and the TAP's started");
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "AXI then TAP, the TAP's run");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    mbist_wait_done(status, busy_seen);
+    if (status !== {fail_expected, 2'b01}) fail($sformatf("AXI then TAP: MBIST_STATUS %b after the TAP's run", status));
+    check_starts(2, "AXI then TAP");
+    mbist_request(1'b0, previous);
+    model_after_mbist();
+
+    // AXI then TAP, the TAP falling in the CPU's run
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    mark_starts();
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    mbist_request(1'b1, previous);
+    mbist_request(1'b0, previous);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, "TAP raised and dropped in the CPU's run");
+    mbist_poll("TAP dropped in the CPU's run");
+    repeat (100) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, result_done, 32'hFFFF_FFFF, "TAP dropped in the CPU's run, no run after");
+    check_starts(1, "TAP dropped in the CPU's run");
+    model_after_mbist();
+
+    // TAP then AXI: the CPU's request waits for the TAP's run. The irq pin
+    // gives the TAP's BIST_DONE, and IRQ_STATUS[2], cleared after the TAP's
+    // start, the CPU's start.
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_ENABLE, 32'h8);
+    irq_rise.delete();
+    mbist_request(1'b1, previous);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "TAP then AXI, the TAP's run");
+    reg_check(REG_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "TAP then AXI, MBIST_CONTROL in the TAP's run");
+    reg_check(REG_IRQ_STATUS, 32'h4, 32'hC, "TAP then AXI, the TAP's start");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_check(REG_MBIST_RESULT, RESULT_PENDING | RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "TAP then AXI, the CPU's request");
+    mbist_poll("TAP then AXI");
+    finished = cycle;
+    reg_check(REG_IRQ_STATUS, 32'hC, 32'hC, "TAP then AXI, the CPU's start");
+    if (irq_rise.size() == 0) begin
+      fail("TAP then AXI: no BIST_DONE from the TAP's run");
+    end else begin
+      if (finished - irq_rise[0] < MBIST_CYCLES)
+        fail($sformatf("TAP then AXI: the CPU's run ended %0d cycles after the TAP's", finished - irq_rise[0]));
+      if (finished - irq_rise[0] >= 2 * MBIST_CYCLES)
+        fail($sformatf("TAP then AXI: %0d cycles from the TAP's BIST_DONE to the result, more than one run", finished - irq_rise[0]));
+    end
+    repeat (100) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, result_done | RESULT_TAP, 32'hFFFF_FFFF, "TAP then AXI, no run from the TAP still at 1");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    mbist_request(1'b0, previous);
+    model_after_mbist();
+
+    // CPU's write of 0 in the TAP's run cancels its request only
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    mark_starts();
+    mbist_request(1'b1, previous);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "the TAP's run before the CPU's request");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_check(REG_MBIST_RESULT, RESULT_PENDING | RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "CPU's request in the TAP's run");
+    reg_write(REG_MBIST_CONTROL, 32'h0);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "write of 0 in the TAP's run");
+    reg_check(REG_MBIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "MBIST_CONTROL after the cancel");
+    reg_write(REG_MBIST_CONTROL, 32'h0);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "second write of 0 in the TAP's run");
+    mbist_wait_done(status, busy_seen);
+    if (status !== {fail_expected, 2'b01}) fail($sformatf("MBIST_STATUS %b after writes of 0 in the TAP's run", status));
+    repeat (100) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, result_done | RESULT_TAP, 32'hFFFF_FFFF, "no CPU run after the cancel");
+    reg_check(REG_IRQ_STATUS, 32'h8, 32'hC, "IRQ_STATUS after the TAP's run");
+    check_starts(1, "cancel in the TAP's run");
+    mbist_request(1'b0, previous);
+    model_after_mbist();
+
+    // Both requests ready on one edge: one run, the CPU's
+    for (int ending = 0; ending < 3; ending++) begin
+      string what;
+      what = (ending == 0) ? "both requests, TAP held" : (ending == 1) ? "both requests, CPU's abort" : "both requests, TAP dropped";
+      hold_array();
+      mbist_request(1'b1, previous);
+      reg_write(REG_MBIST_CONTROL, 32'h1);
+      reg_check(REG_MBIST_RESULT, RESULT_PENDING | RESULT_TAP, RESULT_PENDING | RESULT_BUSY | RESULT_TAP, {what, ", waiting"});
+      reg_write(REG_IRQ_STATUS, 32'hF);
+      mark_starts();
+      release_array();
+      reg_check(REG_MBIST_RESULT, RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, {what, ", one run"});
+      reg_check(REG_MBIST_CONTROL, 32'h1, 32'hFFFF_FFFF, {what, ", run recorded as the CPU's"});
+      reg_write(REG_IRQ_STATUS, 32'h4);
+      if (ending == 0) begin
+        mbist_poll(what);
+        repeat (200) @(posedge clk);
+        reg_check(REG_MBIST_RESULT, result_done | RESULT_TAP, 32'hFFFF_FFFF, {what, ", no second run"});
+        model_after_mbist();
+      end else if (ending == 1) begin
+        reg_write(REG_MBIST_CONTROL, 32'h0);
+        reg_check(REG_MBIST_RESULT, RESULT_TAP, 32'hFFFF_FFFF, {what, ", aborted"});
+        model_forget_banks();
+        repeat (MBIST_CYCLES + 100) @(posedge clk);
+        reg_check(REG_MBIST_RESULT, RESULT_TAP, 32'hFFFF_FFFF, {what, ", no second run"});
+      end else begin
+        mbist_request(1'b0, previous);
+        reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, {what, ", run going"});
+        mbist_poll(what);
+        model_after_mbist();
+      end
+      reg_check(REG_IRQ_STATUS, (ending == 1) ? 32'h0 : 32'h8, 32'hC, {what, ", IRQ_STATUS"});
+      check_starts(1, what);
+      if (ending != 2) mbist_request(1'b0, previous);
+    end
+
+    // TAP at 1 from reset, never armed, while the CPU runs its sequence
+    fork
+      core_reset(700);
+      begin
+        repeat (20) @(posedge clk);
+        mbist_request(1'b1, previous);
+      end
+    join
+    repeat (40) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, RESULT_TAP, 32'hFFFF_FFFF, "TAP at 1 from reset starts no run");
+    reg_check(REG_IRQ_STATUS, 32'h0, 32'hF, "TAP at 1 from reset, IRQ_STATUS");
+    mark_starts();
+    mbist_sequence("CPU with the TAP at 1 from reset");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    repeat (200) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, result_done | RESULT_TAP, 32'hFFFF_FFFF, "TAP at 1 from reset, no run after the CPU's");
+    check_starts(1, "TAP at 1 from reset");
+    mbist_request(1'b0, previous);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // ==========================================================================
+  // Run mbist_cpu, part 2: a request behind running and queued jobs
+  // ==========================================================================
+
+  task automatic check_queue();
+    logic [31:0] result;
+    logic [31:0] status;
+    int          id;
+    int          pending_polls;
+    bit          started;
+    longint      begun;
+
+    mbist_sequence("earlier run");
+
+    // One long job running and three queued
+    load_banks(32, 0, 8);
+    set_dot_context(1);
+    wait_drained();
+    submit_job(make_job(FROM_LANE0, 1, 1'b0, 1'b1, 1, 256, 0, 8), id, no_stream);
+    submit_job(make_job(FROM_LANE1, 2, 1'b1, 1'b0, 1, 32, 0, 8), id, no_stream);
+    submit_job(make_job(FROM_ALTERNATE, 4, 1'b0, 1'b0, 1, 60, 0, 8), id, no_stream);
+    submit_job(make_job(FROM_LANE0, 6, 1'b1, 1'b1, 1, 200, 8, 8), id, no_stream);
+    reg_read(REG_STATUS, status);
+    if (status[3] !== 1'b1 || status[2:0] < 3'd2) fail($sformatf("STATUS %h: expected a job running and jobs queued", status));
+
+    // PENDING holds until the start, and no poll meets the earlier result
+    reg_write(REG_IRQ_STATUS, 32'hC);
+    mark_starts();
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    pending_polls = 0;
+    started = 1'b0;
+    begun = cycle;
+    forever begin
+      reg_read(REG_MBIST_RESULT, result);
+      reg_read(REG_STATUS, status);
+      if (status[4] === 1'b1 && status[3:0] !== 4'd0) fail($sformatf("STATUS %h: MBIST running beside jobs", status));
+      if (!started) begin
+        if (result[10] === 1'b1) begin
+          pending_polls++;
+          if (result[1] !== 1'b0) fail($sformatf("MBIST_RESULT %h: BUSY while the request is pending", result));
+        end else if ((result & RESULT_RUN) === RESULT_BUSY) begin
+          started = 1'b1;
+          if (expected.size() != 0) fail($sformatf("run started with %0d result beats of jobs still due", expected.size()));
+        end else begin
+          fail($sformatf("MBIST_RESULT %h: PENDING fell without the run", result));
+        end
+      end else if ((result & RESULT_RUN) === RESULT_DONE) begin
+        break;
+      end else if ((result & RESULT_RUN) !== RESULT_BUSY) begin
+        fail($sformatf("MBIST_RESULT %h while the run goes", result));
+      end
+      if (cycle - begun > 12000) begin
+        fail($sformatf("queued request: no result after 12000 cycles, MBIST_RESULT %h", result));
+        break;
+      end
+      repeat (POLL_GAP) @(posedge clk);
+    end
+    note($sformatf("request read pending in %0d polls, done %0d cycles after the write", pending_polls, cycle - begun));
+    if (pending_polls == 0) fail("the request never read as pending behind the jobs");
+    if (result[9:2] !== fail_expected) fail($sformatf("queued request: FAIL %b, expected %b", result[9:2], fail_expected));
+    reg_check(REG_MBIST_CONTROL, 32'd0, 32'hFFFF_FFFF, "queued request, MBIST_CONTROL after the run");
+    reg_check(REG_IRQ_STATUS, 32'hC, 32'hC, "queued request, IRQ_STATUS after the run");
+    check_starts(1, "queued request");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    wait_drained();
+    model_after_mbist();
+    check_banks(5);
+  endtask
+
+  // ==========================================================================
+  // Run mbist_meet, part 2: resets around a CPU request
+  // ==========================================================================
+
+  task automatic check_resets();
+    logic [9:0] status;
+    logic       previous;
+
+    tap_idle(1);
+    // Start-up twice with no write of 0 between
+    mbist_sequence("first start-up");
+    mbist_sequence("second start-up");
+
+    // AXI reset alone in mid-run
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, "before AXI reset in mid-run");
+    axi_reset(6);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, "after AXI reset in mid-run");
+    reg_check(REG_MBIST_CONTROL, 32'h1, 32'hFFFF_FFFF, "MBIST_CONTROL after AXI reset in mid-run");
+    mbist_poll("run across an AXI reset");
+    model_after_mbist();
+    mbist_sequence("start-up after an AXI reset in mid-run");
+
+    // AXI reset alone with the request pending
+    hold_array();
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_check(REG_MBIST_RESULT, RESULT_PENDING, RESULT_PENDING | RESULT_BUSY, "before AXI reset with the request pending");
+    axi_reset(6);
+    reg_check(REG_MBIST_RESULT, RESULT_PENDING, RESULT_PENDING | RESULT_BUSY, "after AXI reset with the request pending");
+    release_array();
+    mbist_poll("pending request across an AXI reset");
+    model_after_mbist();
+
+    // AXI reset alone after the run
+    axi_reset(6);
+    reg_check(REG_MBIST_RESULT, result_done, 32'hFFFF_FFFF, "result kept through an AXI reset");
+    mbist_sequence("start-up after an AXI reset after the run");
+
+    // Core reset in mid-run, then a read in its first cycle after
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, "before core reset in mid-run");
+    core_reset(12);
+    reg_check(REG_MBIST_RESULT, 32'd0, 32'hFFFF_FFFF, "MBIST_RESULT read in the first cycle after core reset");
+    reg_check(REG_MBIST_CONTROL, 32'd0, 32'hFFFF_FFFF, "MBIST_CONTROL after core reset in mid-run");
+    reg_check(REG_IRQ_STATUS, 32'd0, 32'hF, "IRQ_STATUS after core reset in mid-run");
+    model_forget_banks();
+    repeat (MBIST_CYCLES + 100) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, 32'd0, 32'hFFFF_FFFF, "no run after core reset in mid-run");
+    reg_check(REG_IRQ_STATUS, 32'd0, 32'hF, "no BIST event after core reset in mid-run");
+
+    // Core reset with the request pending, then a read in its first cycle after
+    hold_array();
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_check(REG_MBIST_RESULT, RESULT_PENDING, 32'hFFFF_FFFF, "before core reset with the request pending");
+    core_reset(12);
+    load_pause = 1'b0;
+    reg_check(REG_MBIST_RESULT, 32'd0, 32'hFFFF_FFFF, "MBIST_RESULT in the first cycle after core reset, request pending");
+    repeat (400) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, 32'd0, 32'hFFFF_FFFF, "no run from a request cut by core reset");
+    reg_check(REG_IRQ_STATUS, 32'd0, 32'hF, "no BIST event from a request cut by core reset");
+
+    // Core reset in mid-run, then a write of 1 in its first cycle after
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    repeat (200) @(posedge clk);
+    core_reset(12);
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, "run from a write in the first cycle after core reset");
+    mbist_poll("run from a write in the first cycle after core reset");
+    model_after_mbist();
+
+    // TAP reset in the CPU's run, the TAP's level at 1
+    reg_write(REG_IRQ_STATUS, 32'hC);
+    reg_write(REG_MBIST_CONTROL, 32'h1);
+    mbist_request(1'b1, previous);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY | RESULT_TAP, 32'hFFFF_FFFF, "TAP raised in the CPU's run");
+    tap_reset();
+    repeat (10) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, RESULT_BUSY, 32'hFFFF_FFFF, "the CPU's run after a TAP reset");
+    mbist_poll("the CPU's run across a TAP reset");
+    repeat (100) @(posedge clk);
+    reg_check(REG_MBIST_RESULT, result_done, 32'hFFFF_FFFF, "no run after the TAP reset");
+    tap_instruction(IR_MBIST_STATUS);
+    mbist_status(status);
+    if (status !== {fail_expected, 2'b01}) fail($sformatf("MBIST_STATUS %b after the CPU's run across a TAP reset", status));
+    model_after_mbist();
+    check_banks(4);
+  endtask
+
+  // ==========================================================================
+  // Run mbist_cpu, part 3: start and BIST_DONE delays at the ports
+  // ==========================================================================
+
+  // The register block takes a write two clk edges after its W handshake on
+  // an idle bus (edge E). IRQ_STATUS[2] is set at E + 2 and IRQ_STATUS[3] at
+  // E + 2565, and the irq pin follows each at the next axi_clk edge.
+  localparam int START_IRQ_DELAY  = 6;
+  localparam int DONE_IRQ_DELAY   = 2568;
+  localparam int DONE_IRQ_AFTER_B = 2564;
+
+  longint       idle_start_delay;
+  longint       idle_response_delay;
+
+  // Ahead 0 writes on an idle bus, 1 after a STATUS read, 2 after a window
+  // read. The irq pin moves only at axi_clk edges, so one write fixes the
+  // 2563 cycles from start to DONE to within one cycle. The STATUS read holds
+  // the write back by exactly one clk cycle, so its write is taken at the
+  // other clk phase, and the two runs together fix the distance exactly.
+  task automatic timed_run(input int ahead);
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      write_edge;
+    longint      response_edge;
+    longint      start_delay;
+    longint      done_delay;
+    longint      response_delay;
+    longint      distance;
+    longint      expected_distance;
+    longint      phase;
+    string       what;
+
+    what = (ahead == 0) ? "idle bus" : (ahead == 1) ? "STATUS read ahead" : "window read ahead";
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_ENABLE, 32'hC);
+    repeat (4) @(posedge clk);
+    irq_rise.delete();
+    fork
+      begin
+        if (ahead == 1) axi_read(REG_STATUS, data, response);
+        if (ahead == 2) axi_read(TILE_WINDOW | 12'h204, data, response);
+      end
+      begin
+        if (ahead != 0) @(posedge axi_clk);
+        reg_write(REG_MBIST_CONTROL, 32'h1);
+        write_edge = last_w_edge;
+        response_edge = last_b_edge;
+      end
+    join
+    wait_irq(1, {what, ", start"}, 200);
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    wait_irq(2, {what, ", BIST_DONE"});
+    reg_check(REG_MBIST_RESULT, result_done, 32'hFFFF_FFFF, {what, ", MBIST_RESULT"});
+    reg_check(REG_IRQ_STATUS, 32'h8, 32'hF, {what, ", IRQ_STATUS"});
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    model_after_mbist();
+    if (irq_rise.size() < 2) return;
+
+    start_delay = irq_rise[0] - write_edge;
+    done_delay = irq_rise[1] - write_edge;
+    response_delay = response_edge - write_edge;
+    distance = irq_rise[1] - irq_rise[0];
+    phase = irq_rise[0] - response_edge;
+    note($sformatf("%s: B at W + %0d, irq for the start at W + %0d, for BIST_DONE at W + %0d (%0d after the start)",
+                   what, response_delay, start_delay, done_delay, distance));
+
+    // Idle bus, write taken at an axi_clk edge
+    if (ahead == 0) begin
+      idle_start_delay = start_delay;
+      idle_response_delay = response_delay;
+      if (start_delay != START_IRQ_DELAY)
+        fail($sformatf("%s: irq for the start at W + %0d, expected W + %0d", what, start_delay, START_IRQ_DELAY));
+      if (done_delay != DONE_IRQ_DELAY)
+        fail($sformatf("%s: irq for BIST_DONE at W + %0d, expected W + %0d", what, done_delay, DONE_IRQ_DELAY));
+    end
+
+    // STATUS read ahead, write taken one clk cycle later
+    if (ahead == 1) begin
+      if (start_delay != START_IRQ_DELAY)
+        fail($sformatf("%s: irq for the start at W + %0d, expected W + %0d", what, start_delay, START_IRQ_DELAY));
+      if (done_delay != DONE_IRQ_DELAY + 2)
+        fail($sformatf("%s: irq for BIST_DONE at W + %0d, expected W + %0d", what, done_delay, DONE_IRQ_DELAY + 2));
+    end
+
+    // Any read ahead
+    if (ahead != 0) begin
+      if (start_delay < idle_start_delay)
+        fail($sformatf("%s: irq for the start at W + %0d, earlier than on an idle bus", what, start_delay));
+      if (response_delay <= idle_response_delay)
+        fail($sformatf("%s: B at W + %0d, the read did not hold the write back", what, response_delay));
+    end
+
+    // The start's irq follows bvalid by 2 cycles when the write is taken at
+    // an axi_clk edge and comes with it otherwise, which gives the phase of E.
+    // BIST_DONE's irq follows bvalid by 2564 cycles at either phase.
+    expected_distance = (phase == 2) ? MBIST_CYCLES - 1 : MBIST_CYCLES + 1;
+    if (phase != 0 && phase != 2)
+      fail($sformatf("%s: irq for the start %0d cycles after bvalid, expected 0 or 2", what, phase));
+    else if (distance != expected_distance)
+      fail($sformatf("%s: irq for BIST_DONE %0d cycles after the start's, expected %0d", what, distance, expected_distance));
+    if (irq_rise[1] - response_edge != DONE_IRQ_AFTER_B)
+      fail($sformatf("%s: irq for BIST_DONE %0d cycles after bvalid, expected %0d", what, irq_rise[1] - response_edge, DONE_IRQ_AFTER_B));
+  endtask
+
+  task automatic check_delays();
+    for (int ahead = 0; ahead < 3; ahead++) timed_run(ahead);
+  endtask
+
+  // ==========================================================================
+  // Runs mbist_cpu and mbist_meet
+  // ==========================================================================
+
+  task automatic run_mbist_cpu();
+    check_startup();
+    part_reset();
+    check_queue();
+    part_reset();
+    check_delays();
+  endtask
+
+  task automatic run_mbist_meet();
+    check_meeting();
+    part_reset();
+    check_resets();
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -3020,6 +3715,7 @@ module cgra_array_tb;
     read_abandoned = 1'b0;
     core_resets = 0;
     last_w_edge = 0;
+    last_b_edge = 0;
     entry_count = 0;
     jobs_completed = 0;
     traffic_stop = 1'b1;
@@ -3033,7 +3729,17 @@ module cgra_array_tb;
       int seed;
       if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     end
-    watchdog_us = (test_name == "mbist") ? 60.0 : 30.0;
+    if (!$value$plusargs("stuck_bank=%d", stuck_bank)) stuck_bank = -1;
+    if (!$value$plusargs("stuck_address=%d", stuck_address)) stuck_address = 17;
+    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 30;
+    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1;
+    fail_expected = (stuck_bank >= 0 && stuck_bank < TILES) ? 8'(1 << stuck_bank) : 8'd0;
+    result_done = {22'd0, fail_expected, 2'b01};
+    case (test_name)
+      "mbist", "mbist_cpu": watchdog_us = 60.0;
+      "mbist_meet":         watchdog_us = 120.0;
+      default:              watchdog_us = 30.0;
+    endcase
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -3065,6 +3771,8 @@ module cgra_array_tb;
       "mbist":       run_mbist();
       "axi":         run_axi();
       "fpspecial":   run_fpspecial();
+      "mbist_cpu":   run_mbist_cpu();
+      "mbist_meet":  run_mbist_meet();
       default:       fail($sformatf("no run named %s", test_name));
     endcase
 
diff --git a/tb/fakeram_256x64.v b/tb/fakeram_256x64.v
index 6b16377..9fba4e2 100644
--- a/tb/fakeram_256x64.v
+++ b/tb/fakeram_256x64.v
@@ -13,10 +13,64 @@ module fakeram_256x64 (
 
   reg [63:0] memory [0:255];
 
+  // ==========================================================================
+  // Stuck bit
+  // ==========================================================================
+
+  // +stuck_bank=N makes one data bit of one word read a fixed value in the
+  // instance whose path carries bank index N (g_bank[N] in the RTL, the same
+  // text or g_bank_N_ in a netlist). +stuck_address, +stuck_bit and
+  // +stuck_value move it from bit 30 of word 17, stuck at 1.
+  reg [8*256-1:0] instance_name;
+  reg             stuck;
+  integer         stuck_bank;
+  integer         stuck_address;
+  integer         stuck_bit;
+  integer         stuck_value;
+  integer         bank_index;
+  integer         position;
+  integer         cursor;
+
+  initial begin
+    stuck = 1'b0;
+    if ($value$plusargs("stuck_bank=%d", stuck_bank)) begin
+      if (!$value$plusargs("stuck_address=%d", stuck_address)) stuck_address = 17;
+      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 30;
+      if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1;
+      $sformat(instance_name, "%m");
+
+      // Index after the last "bank" of the path; the text is right-aligned
+      bank_index = -1;
+      for (position = 252; position >= 0; position = position - 1) begin
+        if (instance_name[8*position +: 32] == "bank") begin
+          cursor = position - 1;
+          while (cursor >= 0 && (instance_name[8*cursor +: 8] == "[" || instance_name[8*cursor +: 8] == "_"))
+            cursor = cursor - 1;
+          if (cursor >= 0 && instance_name[8*cursor +: 8] >= "0" && instance_name[8*cursor +: 8] <= "9") begin
+            bank_index = 0;
+            while (cursor >= 0 && instance_name[8*cursor +: 8] >= "0" && instance_name[8*cursor +: 8] <= "9") begin
+              bank_index = 10 * bank_index + (instance_name[8*cursor +: 8] - "0");
+              cursor = cursor - 1;
+            end
+          end
+        end
+      end
+
+      stuck = (bank_index == stuck_bank);
+      if (stuck)
+        $display("fakeram_256x64 %m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_address, stuck_value);
+    end
+  end
+
+  // ==========================================================================
+  // Port
+  // ==========================================================================
+
   // Read returns the word as it was before a write at the same edge
   always @(posedge clk) begin
     if (ce_in) begin
       rd_out <= memory[addr_in];
+      if (stuck && addr_in == stuck_address) rd_out[stuck_bit] <= stuck_value[0];
       if (we_in) memory[addr_in] <= wd_in;
     end else begin
       rd_out <= 64'bx;
