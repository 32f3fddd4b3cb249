// ============================================================================
// normalize_index2.sv : normalizer with count[0] stuck after index 2
// ============================================================================

// A mutant that the adder does show, for the proof to fail on. After the loop
// has looked at value[2], bit 0 of the count is forced to 0, so a leading one
// at bit 2 gives WIDTH - 4 instead of WIDTH - 3.
module cgra_fp_normalize #(
  parameter int WIDTH = 75,
  parameter int COUNT_WIDTH = 7
) (
  input  logic [WIDTH-1:0]       value,
  output logic [WIDTH-1:0]       shifted,
  output logic [COUNT_WIDTH-1:0] count
);

  always_comb begin
    count = COUNT_WIDTH'(WIDTH - 1);
    for (int index = 0; index < WIDTH; index++) begin
      if (value[index]) begin
        count = COUNT_WIDTH'(WIDTH - 1 - index);
      end
      if (index == 2) begin
        count[0] = 1'b0;
      end
    end
  end

  assign shifted = value << count;

endmodule
