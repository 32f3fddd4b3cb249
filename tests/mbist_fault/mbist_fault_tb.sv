// ============================================================================
// mbist_fault_tb.sv : MBIST run through the TAP with given SRAM models
// ============================================================================

`timescale 1ns / 1ps

module mbist_fault_tb;

  localparam logic [31:0] IDCODE_VALUE     = 32'h0C6A_0001;
  localparam logic [3:0]  IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;
  localparam real         TCK_HALF_NS      = 10.0;

  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic         jtag_tck;
  logic         jtag_trst_n;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         load_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         irq;
  logic [15:0]  scan_out;

  cgra_array dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_valid   (1'b0),
    .load_data    (128'd0),
    .load_ready   (load_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (1'b1),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .axi_awaddr   (12'd0),
    .axi_awprot   (3'd0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_araddr   (12'd0),
    .axi_arprot   (3'd0),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .irq          (irq),
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.556;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.555;
      clk = 1'b0;
    end
  end

  initial begin
    jtag_tck = 1'b0;
    forever #(TCK_HALF_NS) jtag_tck = !jtag_tck;
  end

  // ==========================================================================
  // Checks and TAP access
  // ==========================================================================

  int passed;
  int failed;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    #(TCK_HALF_NS - 1.0);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) tap_step(index == 3, instruction[index], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = 32'd0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < width; index++) begin
      tap_step(index == width - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // ==========================================================================
  // MBIST run
  // ==========================================================================

  initial begin
    logic [31:0] out;
    logic [7:0]  expect_fail;
    int          polls;
    logic        tdo;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) expect_fail = 8'h00;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    #40;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #40;

    // Test-Logic-Reset leaves IDCODE selected
    tap_step(1'b0, 1'b0, tdo);
    tap_dr(32, 32'd0, out);
    check(out === IDCODE_VALUE, $sformatf("IDCODE %h", out));

    // Start March C- and poll until done
    tap_ir(IR_MBIST_CONTROL);
    tap_dr(1, 32'd1, out);
    tap_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_dr(10, 32'd0, out);
      polls++;
    end while (!(out[0] === 1'b1 && out[1] === 1'b0) && polls < 60);
    check(out[0] === 1'b1 && out[1] === 1'b0, $sformatf("MBIST done after %0d polls, status %b", polls, out[9:0]));
    check(out[9:2] === expect_fail, $sformatf("fail flags %b, expected %b", out[9:2], expect_fail));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
