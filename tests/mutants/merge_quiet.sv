// ============================================================================
// merge_quiet.sv : merge with chain_flight[1] left out of quiet
// ============================================================================

// Mutant 101 of the tile's control draw, a copy of the merge in which the
// second cycle of a chain add in flight no longer holds off other output.

module cgra_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             chain_head,

  // Finished partials of both PEs
  input  logic [4:0][31:0] pe0_partial,
  input  logic [4:0][31:0] pe1_partial,
  input  logic             job_done,
  input  logic             job_collect,
  input  logic [2:0]       pe0_job_flags,
  input  logic [2:0]       pe1_job_flags,

  // Chain input
  input  logic             in_valid,
  input  logic             in_last,
  input  logic [31:0]      in_data,
  input  logic [2:0]       in_flags,
  output logic             in_ready,

  // Chain output
  output logic             out_valid,
  output logic             out_last,
  output logic [31:0]      out_data,
  output logic [2:0]       out_flags,
  input  logic             out_ready,

  output logic [2:0]       flag_event
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Step s is s cycles after the partials are complete. PE1 runs one step behind PE0.
  //   step 0, 1   adders X and Y: p0 + p1 and p2 + p3 of PE0, then PE1
  //   step 3, 4   adder Z: (p0 + p1) + (p2 + p3) of PE0, then PE1
  //   step 6, 7   adder X: + p4 of PE0, then PE1
  //   step 10     adder Y: PE0 sum + PE1 sum (reduce)
  //   other       adder Z: chain input + tile sum (reduce, not head)
  logic [13:0] step;
  logic [13:1] step_delay;
  logic        merge_collect;
  logic        set_collect;
  logic        set_reduce;

  assign step = {step_delay, job_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_delay <= '0;
    end else begin
      step_delay <= step[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (job_done) begin
      merge_collect <= job_collect;
    end
  end

  // Sums are complete after step 10 (collect) or step 13 (reduce)
  assign set_collect = step[10] & merge_collect;
  assign set_reduce = step[13] & !merge_collect;

  // ==========================================================================
  // Adders
  // ==========================================================================

  logic        x_valid;
  logic [31:0] x_a;
  logic [31:0] x_b;
  logic        x_out_valid;
  logic [31:0] x_sum;
  logic [2:0]  x_flags;

  logic        y_valid;
  logic [31:0] y_a;
  logic [31:0] y_b;
  logic        y_out_valid;
  logic [31:0] y_sum;
  logic [2:0]  y_flags;

  logic        z_merge;
  logic        z_valid;
  logic [31:0] z_a;
  logic [31:0] z_b;
  logic        z_out_valid;
  logic        z_out_chain;
  logic [31:0] z_sum;
  logic [2:0]  z_flags;

  logic        chain_launch;
  logic [31:0] pe0_sum;
  logic [31:0] tile_sum;

  // Adder X
  logic x_tail;
  logic z_merge_select;

  // Registered selects keep the adder inputs to one AND-OR level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_tail         <= 1'b0;
      z_merge_select <= 1'b0;
    end else begin
      x_tail         <= step[5] | step[6];
      z_merge_select <= step[2] | step[3];
    end
  end

  assign x_valid = step[0] | step[1] | x_tail;
  assign x_a = ({32{step[0]}} & pe0_partial[0])
             | ({32{step[1]}} & pe1_partial[0])
             | ({32{x_tail}} & z_sum);
  assign x_b = ({32{step[0]}} & pe0_partial[1])
             | ({32{step[1]}} & pe1_partial[1])
             | ({32{step[6]}} & pe0_partial[4])
             | ({32{step[7]}} & pe1_partial[4]);

  cgra_fp_add #(
    .SIDE_WIDTH (1)
  ) u_add_x (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (x_valid),
    .in_a      (x_a),
    .in_b      (x_b),
    .in_side   (1'b0),
    .out_valid (x_out_valid),
    .out_sum   (x_sum),
    .out_flags (x_flags),
    .out_side  ()
  );

  // Adder Y
  assign y_valid = step[0] | step[1] | (step[10] & !merge_collect);

  assign y_a = ({32{step[0]}} & pe0_partial[2])
             | ({32{step[1]}} & pe1_partial[2])
             | ({32{step[10]}} & pe0_sum);
  assign y_b = ({32{step[0]}} & pe0_partial[3])
             | ({32{step[1]}} & pe1_partial[3])
             | ({32{step[10]}} & x_sum);

  cgra_fp_add #(
    .SIDE_WIDTH (1)
  ) u_add_y (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (y_valid),
    .in_a      (y_a),
    .in_b      (y_b),
    .in_side   (1'b0),
    .out_valid (y_out_valid),
    .out_sum   (y_sum),
    .out_flags (y_flags),
    .out_side  ()
  );

  // Adder Z
  assign z_merge = z_merge_select;
  assign z_valid = z_merge | chain_launch;
  assign z_a = z_merge ? x_sum : in_data;
  assign z_b = z_merge ? y_sum : tile_sum;

  cgra_fp_add #(
    .SIDE_WIDTH (1)
  ) u_add_z (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (z_valid),
    .in_a      (z_a),
    .in_b      (z_b),
    .in_side   (chain_launch),
    .out_valid (z_out_valid),
    .out_sum   (z_sum),
    .out_flags (z_flags),
    .out_side  (z_out_chain)
  );

  assign flag_event = (x_out_valid ? x_flags : 3'd0)
                    | (y_out_valid ? y_flags : 3'd0)
                    | (z_out_valid ? z_flags : 3'd0);

  // ==========================================================================
  // Sums and flags
  // ==========================================================================

  logic [2:0]  merge_flags0;
  logic [2:0]  merge_flags1;
  logic [2:0]  pe0_flags;
  logic [31:0] pe1_sum;
  logic [2:0]  pe1_flags;
  logic [2:0]  tile_flags;

  always_ff @(posedge clk) begin
    if (step[3]) begin
      merge_flags0 <= x_flags | y_flags;
    end else if (step[6]) begin
      merge_flags0 <= merge_flags0 | z_flags;
    end
    if (step[4]) begin
      merge_flags1 <= x_flags | y_flags;
    end else if (step[7]) begin
      merge_flags1 <= merge_flags1 | z_flags;
    end
    if (step[9]) begin
      pe0_sum   <= x_sum;
      pe0_flags <= pe0_job_flags | merge_flags0 | x_flags;
    end
    if (step[10]) begin
      pe1_sum   <= x_sum;
      pe1_flags <= pe1_job_flags | merge_flags1 | x_flags;
    end
    if (set_reduce) begin
      tile_sum   <= y_sum;
      tile_flags <= pe0_flags | pe1_flags | y_flags;
    end
  end

  // ==========================================================================
  // Chain
  // ==========================================================================

  logic       pending_valid;
  logic       pending_collect;
  logic       upstream_done;
  logic       own_second;
  logic [1:0] chain_flight;
  logic [2:0] chain_flags;
  logic       chain_result;
  logic       quiet;
  logic       reduce_pending;
  logic       collect_pending;
  logic       head_emit;
  logic       pass_emit;
  logic       own_emit;

  assign reduce_pending = pending_valid & !pending_collect;
  assign collect_pending = pending_valid & pending_collect;

  // A chain add starts only when the output buffer has room and nothing else
  // is sent until its result arrives, because the adder cannot be stalled.
  assign chain_result = z_out_valid & z_out_chain;
  assign quiet = !chain_flight[0] & 1'b1 & !chain_result;

  assign chain_launch = reduce_pending & !chain_head & in_valid & out_ready & quiet & !z_merge;
  assign head_emit = reduce_pending & chain_head & out_ready & quiet;
  assign pass_emit = collect_pending & !chain_head & !upstream_done & in_valid & out_ready & quiet;
  assign own_emit = collect_pending & (chain_head | upstream_done) & out_ready & quiet;

  assign in_ready = chain_launch | pass_emit;

  // Output word
  assign out_valid = chain_result | head_emit | pass_emit | own_emit;
  assign out_last = chain_result | head_emit | (own_emit & own_second);

  always_comb begin
    if (chain_result) begin
      out_data  = z_sum;
      out_flags = chain_flags | z_flags;
    end else if (head_emit) begin
      out_data  = tile_sum;
      out_flags = tile_flags;
    end else if (pass_emit) begin
      out_data  = in_data;
      out_flags = in_flags;
    end else if (own_second) begin
      out_data  = pe1_sum;
      out_flags = pe1_flags;
    end else begin
      out_data  = pe0_sum;
      out_flags = pe0_flags;
    end
  end

  // Pending sums of one job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid   <= 1'b0;
      pending_collect <= 1'b0;
      upstream_done   <= 1'b0;
      own_second      <= 1'b0;
      chain_flight    <= '0;
    end else begin
      chain_flight <= {chain_flight[0], chain_launch};
      if (pass_emit && in_last) begin
        upstream_done <= 1'b1;
      end
      if (own_emit) begin
        own_second <= !own_second;
      end
      if (own_emit && own_second) begin
        upstream_done <= 1'b0;
      end
      if (set_collect || set_reduce) begin
        pending_valid   <= 1'b1;
        pending_collect <= set_collect;
      end else if (chain_launch || head_emit || (own_emit && own_second)) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_launch) begin
      chain_flags <= in_flags | tile_flags;
    end
  end

endmodule
