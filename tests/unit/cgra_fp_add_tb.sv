// ============================================================================
// cgra_fp_add_tb.sv : FP32 adder unit testbench from vector file
// ============================================================================

module cgra_fp_add_tb;

  localparam int SIDE_WIDTH = 32;
  localparam int LATENCY = 3;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic [31:0]           in_a = '0;
  logic [31:0]           in_b = '0;
  logic [SIDE_WIDTH-1:0] in_side = '0;
  logic                  out_valid;
  logic [31:0]           out_sum;
  logic [2:0]            out_flags;
  logic [SIDE_WIDTH-1:0] out_side;

  cgra_fp_add #(
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_a     (in_a),
    .in_b     (in_b),
    .in_side  (in_side),
    .out_valid(out_valid),
    .out_sum  (out_sum),
    .out_flags(out_flags),
    .out_side (out_side)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] vector_a[$];
  logic [31:0] vector_b[$];
  logic [31:0] vector_sum[$];
  logic [2:0]  vector_flags[$];

  task automatic read_vectors(input string path);
    int    file;
    int    fields;
    string line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
    logic [31:0] flags;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", a, b, sum, flags);
      if (fields != 4) begin
        $display("bad vector line: %s", line);
        $fatal(1);
      end
      vector_a.push_back(a);
      vector_b.push_back(b);
      vector_sum.push_back(sum);
      vector_flags.push_back(flags[2:0]);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int expected_index = 0;
  int pipeline_count[LATENCY + 1];

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (out_side != SIDE_WIDTH'(expected_index)) begin
        failed++;
        $display("FAIL order: vector %0d came out, expected %0d", out_side, expected_index);
      end else if (out_sum !== vector_sum[expected_index] || out_flags !== vector_flags[expected_index]) begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL %08h + %08h: got %08h flags %0d, expected %08h flags %0d",
                   vector_a[expected_index], vector_b[expected_index], out_sum, out_flags,
                   vector_sum[expected_index], vector_flags[expected_index]);
        end
      end else begin
        passed++;
      end
      expected_index = int'(out_side) + 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    string path;
    int    seed;
    int    index;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/add_vectors.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_vectors(path);

    // Reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Stream with random bubbles
    index = 0;
    while (index < vector_a.size()) begin
      @(negedge clk);
      if ($urandom_range(7) == 0) begin
        in_valid = 1'b0;
        in_a = $urandom();
        in_b = $urandom();
        in_side = '1;
      end else begin
        in_valid = 1'b1;
        in_a = vector_a[index];
        in_b = vector_b[index];
        in_side = SIDE_WIDTH'(index);
        index++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    // Every vector must have come out
    if (passed + failed != vector_a.size()) begin
      $display("FAIL %0d of %0d vectors came out", passed + failed, vector_a.size());
      failed += vector_a.size() - passed - failed;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
