// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int  TIMEOUT_CYCLES = SHIFT_CYCLES + 1000;

  logic                   clk = 1'b0;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  logic [CHAIN_COUNT-1:0] stimulus [SHIFT_CYCLES];
  logic [CHAIN_COUNT-1:0] expected [SHIFT_CYCLES];
  logic [CHAIN_COUNT-1:0] observed [SHIFT_CYCLES];
  logic [CHAIN_COUNT-1:0] held [SHIFT_CYCLES];

  int passed = 0;
  int failed = 0;
  int position_errors [CHAIN_COUNT];
  int first_bad_position [CHAIN_COUNT];

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

`ifdef SCAN_ARRAY

  logic axi_clk = 1'b0;

  // Both clocks change in one step of one process
  always #(HALF_PERIOD_NS) begin
    axi_clk = ~axi_clk;
    clk = ~clk;
  end

  cgra_array dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .load_valid   (1'b0),
    .load_data    (128'd0),
    .load_ready   (),
    .result_valid (),
    .result_data  (),
    .result_ready (1'b0),
    .axi_clk      (axi_clk),
    .axi_rst_n    (1'b0),
    .axi_awaddr   (12'd0),
    .axi_awprot   (3'd0),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_araddr   (12'd0),
    .axi_arprot   (3'd0),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .irq          (),
    .jtag_tck     (1'b0),
    .jtag_trst_n  (1'b0),
    .jtag_tms     (1'b1),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`else

  cgra_tile dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .chain_head      (1'b0),
    .chain_in_valid  (1'b0),
    .chain_in_last   (1'b0),
    .chain_in_data   (32'd0),
    .chain_in_flags  (3'd0),
    .chain_in_ready  (),
    .nbr_in_valid    (1'b0),
    .nbr_in_data     (32'd0),
    .chain_out_valid (),
    .chain_out_last  (),
    .chain_out_data  (),
    .chain_out_flags (),
    .chain_out_ready (1'b0),
    .nbr_out_valid   (),
    .nbr_out_data    (),
    .bank_data       (64'd0),
    .bcast_data      (32'd0),
    .issue_valid     (1'b0),
    .issue_first     (1'b0),
    .issue_last      (1'b0),
    .issue_context   (4'd0),
    .issue_mode      (2'd0),
    .issue_count     (9'd0),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (8'd0),
    .cfg_wdata       (32'd0),
    .cfg_rdata       (),
    .cfg_rvalid      (),
    .status_flags    (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

`endif

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endtask

  task automatic check_position(input int chain, input int position, input logic stored,
                                input logic [SNAPSHOTS-1:0] code, input int snapshot);
    if (stored !== code[snapshot]) begin
      if (position_errors[chain] == 0 || position < first_bad_position[chain]) begin
        first_bad_position[chain] = position;
      end
      position_errors[chain]++;
    end
  endtask

  `include "scan_positions.svh"

  function automatic bit marker_at(int chain, int cycle, bit inverted);
    for (int bit_index = 0; bit_index < MARKER_WIDTH; bit_index++) begin
      if (observed[cycle + bit_index][chain] !== (stimulus[MARKER_START[chain] + bit_index][chain] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_chain(input int chain);
    int hits = 0;
    int measured_length = -1;
    bit measured_inversion = 0;
    int mismatches = 0;
    int first_mismatch = -1;
    int changes = 0;

    // Length and inversion from the marker
    for (int cycle = 0; cycle + MARKER_WIDTH <= SHIFT_CYCLES; cycle++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (marker_at(chain, cycle, inverted)) begin
          hits++;
          measured_length = cycle - MARKER_START[chain];
          measured_inversion = inverted;
        end
      end
    end
    check(hits == 1 && measured_length == LENGTH[chain],
          $sformatf("chain %0d: length %0d measured (%0d marker hits), %0d listed",
                    chain, measured_length, hits, LENGTH[chain]));
    check(hits == 1 && measured_inversion == INVERTED[chain],
          hits == 1 ? $sformatf("chain %0d: inversion %0d measured, %0d listed", chain, measured_inversion, INVERTED[chain])
                    : $sformatf("chain %0d: inversion not measured", chain));

    // Every bit after the listed length
    for (int cycle = LENGTH[chain]; cycle < SHIFT_CYCLES; cycle++) begin
      if (observed[cycle][chain] !== expected[cycle][chain]) begin
        if (first_mismatch < 0) first_mismatch = cycle;
        mismatches++;
      end
    end
    check(mismatches == 0,
          $sformatf("chain %0d: %0d of %0d bits at scan_out wrong, first before edge %0d (%b, expected %b)",
                    chain, mismatches, SHIFT_CYCLES - LENGTH[chain], first_mismatch,
                    first_mismatch < 0 ? 1'b0 : observed[first_mismatch][chain],
                    first_mismatch < 0 ? 1'b0 : expected[first_mismatch][chain]));

    // A chain that ends in a lockup latch holds scan_out through the rising
    // edge. One that ends in a flop changes it there, and the tester strobes
    // it before the edge.
    for (int cycle = LENGTH[chain]; cycle < SHIFT_CYCLES; cycle++) begin
      if (held[cycle][chain] !== observed[cycle][chain]) changes++;
    end
    if (ENDS_IN_LATCH[chain]) begin
      check(changes == 0,
            $sformatf("chain %0d: scan_out changed within 1 ns after %0d rising edges", chain, changes));
    end else begin
      check(changes > 0,
            $sformatf("chain %0d: ends in a flop, yet scan_out never changed within 1 ns after a rising edge", chain));
    end

    // Stored bit of every position
    check(position_errors[chain] == 0,
          $sformatf("chain %0d: %0d wrong stored bits over %0d edges, first at position %0d",
                    chain, position_errors[chain], SNAPSHOTS, first_bad_position[chain]));

    $display("chain %0d: %0d cells listed, %0d measured, inversion %0d", chain, LENGTH[chain],
             measured_length, measured_inversion);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  function automatic bit file_exists(string name);
    int handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic finish;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Each bit is driven at the falling edge (the first at time 0, ahead of
  // the first rising edge). scan_out is sampled 2 ns before the rising edge,
  // once the last cell or lockup latch has passed it on, and again 1 ns after it.
  initial begin
    foreach (position_errors[chain]) position_errors[chain] = 0;
    if (!file_exists("scan_stimulus.mem") || !file_exists("scan_expected.mem")) begin
      failed++;
      $error("scan_stimulus.mem or scan_expected.mem is missing");
      finish();
    end
    $readmemb("scan_stimulus.mem", stimulus);
    $readmemb("scan_expected.mem", expected);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (cycle > 0) @(negedge clk);
      if (cycle > SHIFT_CYCLES - SNAPSHOTS) check_positions(cycle - 1 - (SHIFT_CYCLES - SNAPSHOTS));
      scan_in = stimulus[cycle];
      #(HALF_PERIOD_NS - 2.0);
      observed[cycle] = scan_out;
      #3.0;
      held[cycle] = scan_out;
    end
    @(negedge clk);
    check_positions(SNAPSHOTS - 1);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      check_chain(chain);
    end
    finish();
  end

  initial begin
    #(TIMEOUT_CYCLES * 2 * HALF_PERIOD_NS);
    failed++;
    $error("time-out after %0d cycles", TIMEOUT_CYCLES);
    finish();
  end

endmodule
