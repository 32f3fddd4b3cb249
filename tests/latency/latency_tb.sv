// ============================================================================
// latency_tb.sv : bank read to FMA operand cycle count
// ============================================================================

`timescale 1ns / 1ps

module latency_tb;

  localparam int          TILES      = 8;
  localparam int          TERMS      = 16;
  localparam int          START      = 8'h30;
  localparam int          STRIDE     = 3;
  localparam int          TIMEOUT    = 2000;
  localparam logic [11:0] REG_DESC0  = 12'h020;
  localparam logic [11:0] REG_DESC1  = 12'h024;
  localparam logic [11:0] REG_PUSH   = 12'h02C;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         axi_clk;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_arready;
  logic         load_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         irq;
  logic         jtag_tdo;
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
    .axi_awaddr   (axi_awaddr),
    .axi_awprot   (3'd0),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (4'hF),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (12'd0),
    .axi_arprot   (3'd0),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .irq          (irq),
    .jtag_tck     (1'b0),
    .jtag_trst_n  (1'b0),
    .jtag_tms     (1'b0),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (jtag_tdo),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk rises with every other clk edge, in the same time step
  initial begin
    forever begin
      clk = 1'b1;
      axi_clk = 1'b1;
      #0.5 clk = 1'b0;
      #0.5 clk = 1'b1;
      axi_clk = 1'b0;
      #0.5 clk = 1'b0;
      #0.5;
    end
  end

  int unsigned edge_number = 0;
  always @(posedge clk) edge_number <= edge_number + 1;

  // --------------------------------------------------------------------------
  // Bank contents and probes
  // --------------------------------------------------------------------------

  // Lane 0 of every word is unique, so an operand names its address and bank
  function automatic logic [63:0] pattern(int bank, int address);
    return {8'h5A, 8'(bank), 8'(address), 8'hC3, 8'h40 + 8'(bank), 8'(address), 16'h1234};
  endfunction

  int read_edge [TILES][256];
  int load_edge [TILES][256];

  for (genvar bank = 0; bank < TILES; bank++) begin : g_probe
    wire       ram_ce   = dut.g_bank[bank].u_sram.u_ram.ce_in;
    wire       ram_we   = dut.g_bank[bank].u_sram.u_ram.we_in;
    wire [7:0] ram_addr = dut.g_bank[bank].u_sram.u_ram.addr_in;
    wire [31:0] operand = dut.g_tile[bank].u_tile.u_pe0.operand_a;
    wire        operand_valid = dut.g_tile[bank].u_tile.u_pe0.operand_valid;

    initial begin
      for (int address = 0; address < 256; address++) begin
        dut.g_bank[bank].u_sram.u_ram.memory[address] = pattern(bank, address);
      end
    end

    // The read edge is the next one to sample ce_in high and we_in low
    always @(negedge clk) begin
      if (rst_n && ram_ce === 1'b1 && ram_we === 1'b0 && read_edge[bank][ram_addr] < 0) begin
        read_edge[bank][ram_addr] = edge_number + 1;
      end
    end

    // An operand is seen after the edge that loaded it
    always @(negedge clk) begin
      logic [63:0] expected;
      expected = pattern(bank, operand[23:16]);
      if (operand_valid === 1'b1 && operand === expected[31:0] && load_edge[bank][operand[23:16]] < 0) begin
        load_edge[bank][operand[23:16]] = edge_number;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI write
  // --------------------------------------------------------------------------

  // Signals are driven and sampled at the falling edge, where every output
  // of the slave is stable
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_pending = 1;
    bit data_pending = 1;
    bit address_taken;
    bit data_taken;

    @(negedge axi_clk);
    axi_awaddr  <= address;
    axi_awvalid <= 1'b1;
    axi_wdata   <= data;
    axi_wvalid  <= 1'b1;
    while (address_pending || data_pending) begin
      address_taken = address_pending && axi_awready;
      data_taken    = data_pending && axi_wready;
      @(posedge axi_clk);
      @(negedge axi_clk);
      if (address_taken) begin
        axi_awvalid <= 1'b0;
        address_pending = 0;
      end
      if (data_taken) begin
        axi_wvalid <= 1'b0;
        data_pending = 0;
      end
    end

    while (!axi_bvalid) @(negedge axi_clk);
    if (axi_bresp != 2'b00) $fatal(1, "write to 0x%03h answered 0x%0h", address, axi_bresp);
    @(negedge axi_clk);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int limit = 5;

  initial begin
    #(20.0 * TIMEOUT);
    $fatal(1, "no result within %0d ns", 20 * TIMEOUT);
  end

  initial begin
    int worst;
    int best;
    int counted;

    void'($value$plusargs("max_cycles=%d", limit));
    foreach (read_edge[bank, address]) begin
      read_edge[bank][address] = -1;
      load_edge[bank][address] = -1;
    end

    repeat (8) @(posedge clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (16) @(posedge clk);

    // One job of TERMS terms, lane 0 into both operands, no broadcast
    axi_write(REG_DESC0, 32'(TERMS) << 16);
    axi_write(REG_DESC1, 32'(STRIDE << 8 | START));
    axi_write(REG_PUSH, 32'd0);

    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      @(posedge clk);
      if (result_valid) break;
    end
    if (!result_valid) $fatal(1, "no result within %0d cycles", TIMEOUT);
    repeat (2) @(posedge clk);

    // Every term of every tile
    worst   = 0;
    best    = 1 << 30;
    counted = 0;
    for (int bank = 0; bank < TILES; bank++) begin
      for (int term = 0; term < TERMS; term++) begin
        int address = (START + STRIDE * term) % 256;
        int cycles;
        if (read_edge[bank][address] < 0) $fatal(1, "bank %0d never read address 0x%02h", bank, address);
        if (load_edge[bank][address] < 0) $fatal(1, "tile %0d never loaded the operand of address 0x%02h", bank, address);
        cycles = load_edge[bank][address] - read_edge[bank][address];
        if (cycles > worst) worst = cycles;
        if (cycles < best) best = cycles;
        counted++;
      end
    end

    $display("bank read to operand: %0d to %0d cycles over %0d terms (target at most %0d)", best, worst, counted, limit);
    if (worst > limit) $fatal(1, "bank read to operand takes %0d cycles, above %0d", worst, limit);
    $display("PASS");
    $finish;
  end

endmodule
