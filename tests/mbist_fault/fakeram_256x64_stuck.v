// ============================================================================
// fakeram_256x64_stuck.v : SRAM model with one stuck-at-1 data bit
// ============================================================================

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  // Bit 5 of word 17 reads 1 in every instance, since a model cannot tell
  // which macro it stands for
  localparam [7:0]  STUCK_ADDRESS = 8'd17;
  localparam [63:0] STUCK_MASK    = 64'h20;

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (addr_in == STUCK_ADDRESS) ? (memory[addr_in] | STUCK_MASK) : memory[addr_in];
      if (we_in) memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
