// ============================================================================
// cgra_fma_tb.sv : FP32 fused multiply-add unit testbench from vector file
// ============================================================================

module cgra_fma_tb;

  localparam int SIDE_WIDTH = 32;
  localparam int STAGES = 5;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  advance = 1'b0;
  logic                  in_valid = 1'b0;
  logic [31:0]           in_a = '0;
  logic [31:0]           in_b = '0;
  logic                  in_negate = 1'b0;
  logic                  in_addend_zero = 1'b0;
  logic [SIDE_WIDTH-1:0] in_side = '0;
  logic                  out_valid;
  logic [31:0]           out_result;
  logic [2:0]            out_flags;
  logic [SIDE_WIDTH-1:0] out_side;

  cgra_fma #(
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_a          (in_a),
    .in_b          (in_b),
    .in_negate     (in_negate),
    .in_addend_zero(in_addend_zero),
    .in_side       (in_side),
    .out_valid     (out_valid),
    .out_result    (out_result),
    .out_flags     (out_flags),
    .out_side      (out_side)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] vector_a[$];
  logic [31:0] vector_b[$];
  logic [31:0] vector_c[$];
  logic        vector_negate[$];
  logic [31:0] vector_result[$];
  logic [2:0]  vector_flags[$];
  logic [2:0]  load_flags[$];
  logic        checked[$];

  task automatic read_vectors(input string path);
    int          file;
    int          fields;
    string       line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] negate;
    logic [31:0] result;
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
      fields = $sscanf(line, "%h %h %h %h %h %h", a, b, c, negate, result, flags);
      if (fields != 6) begin
        $display("bad vector line: %s", line);
        $fatal(1);
      end
      vector_a.push_back(a);
      vector_b.push_back(b);
      vector_c.push_back(c);
      vector_negate.push_back(negate[0]);
      vector_result.push_back(result);
      vector_flags.push_back(flags[2:0]);
      load_flags.push_back(3'd0);
      checked.push_back(1'b0);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  // side[31] marks a computing term, side[30:0] is the vector index. A term
  // without that mark loads the addend of its vector into the result register.
  int   passed = 0;
  int   failed = 0;
  logic advanced = 1'b0;

  always @(posedge clk) begin
    advanced <= advance | !rst_n;
  end

  always @(negedge clk) begin
    int       index;
    logic [2:0] flags;

    if (rst_n && advanced && out_valid) begin
      index = int'(out_side[30:0]);
      if (!out_side[31]) begin
        load_flags[index] = out_flags;
      end else begin
        flags = out_flags;

        // The loop never holds a signaling NaN, so the load term raises the
        // invalid flag of such an addend
        if (vector_c[index][30:23] == 8'hFF && vector_c[index][22:0] != 0 && !vector_c[index][22]) begin
          flags = flags | load_flags[index];
        end

        if (checked[index]) begin
          failed++;
          $display("FAIL vector %0d came out twice", index);
        end else if (out_result !== vector_result[index] || flags !== vector_flags[index]) begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL fma(%s%08h, %08h, %08h): got %08h flags %0d, expected %08h flags %0d",
                     vector_negate[index] ? "-" : "", vector_a[index], vector_b[index],
                     vector_c[index], out_result, flags, vector_result[index], vector_flags[index]);
          end
        end else begin
          passed++;
        end
        checked[index] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Random hold cycles with scrambled inputs, which the stages must ignore
  task automatic hold_cycles();
    while ($urandom_range(3) == 0) begin
      advance = 1'b0;
      in_valid = 1'($urandom_range(1));
      in_a = $urandom();
      in_b = $urandom();
      in_negate = 1'($urandom_range(1));
      in_addend_zero = 1'($urandom_range(1));
      in_side = $urandom();
      @(negedge clk);
    end
  endtask

  task automatic issue(input logic valid, input logic [31:0] a, input logic [31:0] b,
                       input logic negate, input logic addend_zero, input logic [SIDE_WIDTH-1:0] side);
    hold_cycles();
    advance = 1'b1;
    in_valid = valid;
    in_a = a;
    in_b = b;
    in_negate = negate;
    in_addend_zero = addend_zero;
    in_side = side;
    @(negedge clk);
  endtask

  initial begin
    string path;
    int    seed;
    int    base;
    int    index;
    logic [31:0] c;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma_vectors.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_vectors(path);

    // Reset
    @(negedge clk);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Load terms for five vectors, then their computing terms five advances later
    for (base = 0; base < vector_a.size(); base += STAGES) begin
      for (int slot = 0; slot < STAGES; slot++) begin
        index = base + slot;
        if (index >= vector_a.size()) begin
          issue(1'b0, $urandom(), $urandom(), 1'b0, 1'b1, '1);
        end else begin
          c = vector_c[index];

          // A plain +0 addend needs no load term
          if (c == 32'd0 && $urandom_range(1) == 1) begin
            issue(1'b0, $urandom(), $urandom(), 1'b0, 1'b1, '1);

          // Negative zero comes only from a tiny negative product
          end else if (c[31] && c[30:23] == 8'd0) begin
            issue(1'b1, 32'h8080_0000, 32'h0080_0000, 1'b0, 1'b1, SIDE_WIDTH'(index));

          end else begin
            issue(1'b1, c, 32'h3F80_0000, 1'b0, 1'b1, SIDE_WIDTH'(index));
          end
        end
      end
      for (int slot = 0; slot < STAGES; slot++) begin
        index = base + slot;
        if (index >= vector_a.size()) begin
          issue(1'b0, $urandom(), $urandom(), 1'b0, 1'b1, '1);
        end else begin
          issue(1'b1, vector_a[index], vector_b[index], vector_negate[index],
                vector_c[index] == 32'd0, {1'b1, 31'(index)});
        end
      end
    end

    // Drain
    repeat (STAGES + 1) begin
      issue(1'b0, 32'd0, 32'd0, 1'b0, 1'b1, '1);
    end
    advance = 1'b0;
    repeat (2) @(negedge clk);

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
