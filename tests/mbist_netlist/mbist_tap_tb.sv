// ============================================================================
// mbist_tap_tb.sv : March C- run through the TAP on the array netlist
// ============================================================================

`timescale 1ns / 1ps

module mbist_tap_tb;

`ifdef CORE_PERIOD_NS
  localparam real         CLK_PERIOD_NS    = `CORE_PERIOD_NS;
`else
  localparam real         CLK_PERIOD_NS    = 1.111;
`endif
  localparam real         TCK_HALF_NS      = 10.0;
  localparam int          RESET_CYCLES     = 32;
  localparam int          POLL_LIMIT       = 100;
  localparam logic [31:0] IDCODE_VALUE     = 32'h0C6A_0001;
  localparam logic [3:0]  IR_CAPTURE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire  jtag_tdo;

  int passed = 0;
  int failed = 0;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

  cgra_array dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_valid   (1'b0),
    .load_data    (128'd0),
    .load_ready   (),
    .result_valid (),
    .result_data  (),
    .result_ready (1'b1),
    .axi_clk      (axi_clk),
    .axi_rst_n    (rst_n),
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
    .axi_bready   (1'b1),
    .axi_araddr   (12'd0),
    .axi_arprot   (3'd0),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (1'b1),
    .irq          (),
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk is clk divided by 2, changed in the same step as clk
  always #(CLK_PERIOD_NS / 2.0) begin
    if (!clk) axi_clk = ~axi_clk;
    clk = ~clk;
  end

  // ==========================================================================
  // TAP access
  // ==========================================================================

  // One jtag_tck period: TMS and TDI change after the falling edge, and TDO
  // is sampled just before the rising edge.
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tck = 1'b0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF_NS);
  endtask

  task automatic tap_move(input logic tms);
    logic ignored;
    tap_cycle(tms, 1'b0, ignored);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, code[index], captured[index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic shift_data(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < width; index++) begin
      tap_cycle(index == width - 1, data_in[index], data_out[index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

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

  logic [3:0]  captured;
  logic [31:0] idcode;
  logic [31:0] status;
  logic        busy_seen = 1'b0;
  int          polls = 0;

  initial begin
    // Resets with jtag_tck stopped
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);

    // IDCODE is selected by the reset
    shift_data(32, 32'd0, idcode);
    check(idcode === IDCODE_VALUE, $sformatf("IDCODE 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE));

    // Request a run
    load_instruction(IR_MBIST_CONTROL, captured);
    check(captured === IR_CAPTURE, $sformatf("instruction capture %b, expected %b", captured, IR_CAPTURE));
    shift_data(1, 32'd1, status);

    // Poll until done
    load_instruction(IR_MBIST_STATUS, captured);
    do begin
      shift_data(10, 32'd0, status);
      polls++;
      if (status[1] === 1'b1) busy_seen = 1'b1;
    end while (status[0] !== 1'b1 && !$isunknown(status[9:0]) && polls < POLL_LIMIT);
    $display("MBIST_STATUS 0b%010b after %0d polls", status[9:0], polls);

    check(busy_seen, "busy never seen");
    check(status[0] === 1'b1 && status[1] === 1'b0,
          $sformatf("done %b busy %b after %0d polls", status[0], status[1], polls));
    check(status[9:2] === 8'd0, $sformatf("fail flags of SRAM 7 to 0: %b", status[9:2]));

    // Drop the request, as the host does after a run
    load_instruction(IR_MBIST_CONTROL, captured);
    shift_data(1, 32'd0, status);
    finish();
  end

  initial begin
    #(1_000_000.0);
    failed++;
    $error("time-out");
    finish();
  end

endmodule
