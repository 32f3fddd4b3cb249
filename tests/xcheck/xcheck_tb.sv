// ============================================================================
// xcheck_tb.sv : control outputs known after reset, four-state netlist
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int  RESET_CYCLES   = 24;
  localparam int  KNOWN_FROM     = 12;
  localparam int  IDLE_CYCLES    = 64;

  logic clk = 1'b0;
  logic reset_n;
  bit   reset_unknown;
  int   cycle = 0;
  int   passed = 0;
  int   failed = 0;

  // Unknown on purpose: every input that a valid qualifies
  wire unknown = 1'bx;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

`ifdef XCHECK_ARRAY

  localparam int CONTROL_WIDTH = 9;
  localparam string CONTROL_NAMES [CONTROL_WIDTH] = '{
    "jtag_tdo", "irq", "axi_rvalid", "axi_arready", "axi_bvalid",
    "axi_wready", "axi_awready", "result_valid", "load_ready"};

  logic        axi_clk = 1'b0;
  logic        load_ready;
  logic        result_valid;
  logic [63:0] result_data;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic        axi_arready;
  logic        axi_rvalid;
  logic        irq;
  logic        jtag_tdo;

  // axi_clk is clk divided by 2. Both change in one step of one process,
  // so that no register sees one edge ahead of the other.
  always #(HALF_PERIOD_NS) begin
    if (!clk) axi_clk = ~axi_clk;
    clk = ~clk;
  end

  cgra_array dut (
    .clk          (clk),
    .rst_n        (reset_n),
    .load_valid   (1'b0),
    .load_data    ({128{unknown}}),
    .load_ready   (load_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (1'b1),
    .axi_clk      (axi_clk),
    .axi_rst_n    (reset_n),
    .axi_awaddr   ({12{unknown}}),
    .axi_awprot   ({3{unknown}}),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_wdata    ({32{unknown}}),
    .axi_wstrb    ({4{unknown}}),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_bresp    (),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_araddr   ({12{unknown}}),
    .axi_arprot   ({3{unknown}}),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .irq          (irq),
    .jtag_tck     (1'b0),
    .jtag_trst_n  (reset_n),
    .jtag_tms     (1'b1),
    .jtag_tdi     (unknown),
    .jtag_tdo     (jtag_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ({16{unknown}}),
    .scan_out     ()
  );

  wire [CONTROL_WIDTH-1:0] control = {
    load_ready, result_valid, axi_awready, axi_wready, axi_bvalid,
    axi_arready, axi_rvalid, irq, jtag_tdo};
  wire        idle_in_reset = !load_ready && !axi_awready && !axi_wready && !axi_arready;
  wire        zero_data     = result_valid || result_data == 64'd0;
  localparam string ZERO_DATA_NAME = "result_data while result_valid is low";

`else

  always #(HALF_PERIOD_NS) clk = ~clk;

  localparam int CONTROL_WIDTH = 8;
  localparam string CONTROL_NAMES [CONTROL_WIDTH] = '{
    "status_flags[0]", "status_flags[1]", "status_flags[2]", "cfg_rvalid",
    "nbr_out_valid", "chain_out_last", "chain_out_valid", "chain_in_ready"};

  logic        chain_in_ready;
  logic        chain_out_valid;
  logic        chain_out_last;
  logic        nbr_out_valid;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [2:0]  status_flags;

  cgra_tile dut (
    .clk             (clk),
    .rst_n           (reset_n),
    .chain_head      (1'b0),
    .chain_in_valid  (1'b0),
    .chain_in_last   (unknown),
    .chain_in_data   ({32{unknown}}),
    .chain_in_flags  ({3{unknown}}),
    .chain_in_ready  (chain_in_ready),
    .nbr_in_valid    (1'b0),
    .nbr_in_data     ({32{unknown}}),
    .chain_out_valid (chain_out_valid),
    .chain_out_last  (chain_out_last),
    .chain_out_data  (),
    .chain_out_flags (),
    .chain_out_ready (1'b1),
    .nbr_out_valid   (nbr_out_valid),
    .nbr_out_data    (),
    .bank_data       ({64{unknown}}),
    .bcast_data      ({32{unknown}}),
    .issue_valid     (1'b0),
    .issue_first     (unknown),
    .issue_last      (unknown),
    .issue_context   ({4{unknown}}),
    .issue_mode      ({2{unknown}}),
    .issue_count     ({9{unknown}}),
    .cfg_valid       (1'b0),
    .cfg_write       (unknown),
    .cfg_addr        ({8{unknown}}),
    .cfg_wdata       ({32{unknown}}),
    .cfg_rdata       (cfg_rdata),
    .cfg_rvalid      (cfg_rvalid),
    .status_flags    (status_flags),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ({2{unknown}}),
    .scan_out        ()
  );

  wire [CONTROL_WIDTH-1:0] control = {
    chain_in_ready, chain_out_valid, chain_out_last, nbr_out_valid, cfg_rvalid, status_flags};
  wire        idle_in_reset = !chain_in_ready && !chain_out_valid;
  wire        zero_data     = cfg_rvalid || cfg_rdata == 32'd0;
  localparam string ZERO_DATA_NAME = "cfg_rdata while cfg_rvalid is low";

`endif

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int unknown_cycles [CONTROL_WIDTH];
  int first_unknown [CONTROL_WIDTH];
  int busy_in_reset = 0;
  int nonzero_data = 0;
  int unknown_at_start = 0;
  int known_from = 0;

  // Before the first edge, to show that the netlist starts unknown
  initial begin
    #1;
    for (int index = 0; index < CONTROL_WIDTH; index++) begin
      if ($isunknown(control[index])) unknown_at_start++;
    end
  end

  // Sampled at the falling edge, half a cycle after the last update
  always @(negedge clk) begin
    if ($isunknown(control)) known_from = cycle + 1;
    if (cycle >= KNOWN_FROM) begin
      for (int index = 0; index < CONTROL_WIDTH; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
      if (zero_data !== 1'b1) nonzero_data++;
      if (cycle < RESET_CYCLES && idle_in_reset !== 1'b1) busy_in_reset++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endtask

  task automatic finish;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Every reset input is low from time 0 with the clocks running, while
  // jtag_tck stays low. +reset_unknown holds the resets at X instead, which
  // must fail.
  initial begin
    foreach (unknown_cycles[index]) unknown_cycles[index] = 0;
    reset_unknown = $test$plusargs("reset_unknown");
    reset_n = reset_unknown ? 1'bx : 1'b0;
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    if (!reset_unknown) reset_n = 1'b1;
    wait (cycle == RESET_CYCLES + IDLE_CYCLES);
    @(negedge clk);

    for (int index = CONTROL_WIDTH - 1; index >= 0; index--) begin
      check(unknown_cycles[index] == 0,
            $sformatf("%s unknown in %0d cycles, first at cycle %0d",
                      CONTROL_NAMES[index], unknown_cycles[index], first_unknown[index]));
    end
    check(busy_in_reset == 0, $sformatf("ready or valid high in %0d cycles of reset", busy_in_reset));
    check(nonzero_data == 0, $sformatf("%s not zero in %0d cycles", ZERO_DATA_NAME, nonzero_data));
    $display("%0d of %0d control outputs unknown before the first edge, all known from cycle %0d", unknown_at_start,
             CONTROL_WIDTH, known_from);
    $display("reset in cycles 0 to %0d, checked from cycle %0d to %0d", RESET_CYCLES - 1, KNOWN_FROM,
             RESET_CYCLES + IDLE_CYCLES);
    finish();
  end

  initial begin
    #((RESET_CYCLES + IDLE_CYCLES + 100) * 2 * HALF_PERIOD_NS);
    failed++;
    $error("time-out");
    finish();
  end

endmodule
