// ============================================================================
// normalize_index1.sv : normalizer with count[0] stuck after index 1
// ============================================================================

// Mutant 22 of the array's draw. After the loop has looked at value[1],
// bit 0 of the count is forced to 0, so a leading one at bit 0 (or no one at
// all) gives WIDTH - 2 instead of WIDTH - 1.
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
      if (index == 1) begin
        count[0] = 1'b0;
      end
    end
  end

  assign shifted = value << count;

endmodule
