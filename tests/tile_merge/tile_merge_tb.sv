// ============================================================================
// tile_merge_tb.sv : chain merge of one tile off the chain head
// ============================================================================

`timescale 1ns / 1ps

module tile_merge_tb;

  import cgra_tb_fp::*;

  localparam int MAXC         = 4096;
  localparam int JOB_GAP      = 48;
  localparam int SWEEP        = 4;

  // Latest upstream word of job A, in cycles after job B's last issue. The
  // next job's sums may be written only once the pending sum has left, which
  // for reduce is when the chain addition on A's word starts, one cycle after
  // the word is at chain_in. From the tile latencies, B's own sums are written
  // at the edge that ends cycle 22 (reduce) or 19 (collect) after its last
  // issue, so A's addition starts one cycle before that at the latest. B's
  // sums are then pending in the second cycle of A's addition.
  localparam int DMAX_REDUCE  = 20;
  localparam int DMAX_COLLECT = 17;

  // Switchbox sources
  localparam int LANE0 = 0;
  localparam int LANE1 = 1;
  localparam int BCAST = 2;
  localparam int PREV  = 3;
  localparam int NBR   = 4;
  localparam int OWN   = 5;
  localparam int CONST = 6;
  localparam int ZERO  = 7;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        chain_in_valid;
  logic        chain_in_last;
  logic [31:0] chain_in_data;
  logic [2:0]  chain_in_flags;
  logic        chain_in_ready;
  logic        chain_out_valid;
  logic        chain_out_last;
  logic [31:0] chain_out_data;
  logic [2:0]  chain_out_flags;
  logic        chain_out_ready;
  logic        nbr_out_valid;
  logic [31:0] nbr_out_data;
  logic [63:0] bank_data;
  logic [31:0] bcast_data;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [3:0]  issue_context;
  logic [1:0]  issue_mode;
  logic [8:0]  issue_count;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_rvalid;
  logic [2:0]  status_flags;
  logic [1:0]  scan_out;

  cgra_tile dut (
    .chain_in_valid  (chain_in_valid),
    .chain_in_last   (chain_in_last),
    .chain_in_data   (chain_in_data),
    .chain_in_flags  (chain_in_flags),
    .chain_in_ready  (chain_in_ready),
    .nbr_in_valid    (1'b0),
    .nbr_in_data     (32'd0),
    .chain_out_valid (chain_out_valid),
    .chain_out_last  (chain_out_last),
    .chain_out_data  (chain_out_data),
    .chain_out_flags (chain_out_flags),
    .chain_out_ready (chain_out_ready),
    .nbr_out_valid   (nbr_out_valid),
    .nbr_out_data    (nbr_out_data),
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_head      (1'b0),
    .bank_data       (bank_data),
    .bcast_data      (bcast_data),
    .issue_valid     (issue_valid),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_context   (issue_context),
    .issue_mode      (issue_mode),
    .issue_count     (issue_count),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_rvalid      (cfg_rvalid),
    .status_flags    (status_flags),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // ==========================================================================
  // Checks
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

  // ==========================================================================
  // Schedule by pin cycle
  // ==========================================================================

  logic        s_rst_n       [MAXC];
  logic        s_issue_valid [MAXC];
  logic        s_issue_first [MAXC];
  logic        s_issue_last  [MAXC];
  logic [3:0]  s_issue_ctx   [MAXC];
  logic [1:0]  s_issue_mode  [MAXC];
  logic [8:0]  s_issue_count [MAXC];
  logic [63:0] s_bank        [MAXC];
  logic [31:0] s_bcast       [MAXC];
  logic        s_cfg_valid   [MAXC];
  logic        s_cfg_write   [MAXC];
  logic [7:0]  s_cfg_addr    [MAXC];
  logic [31:0] s_cfg_wdata   [MAXC];
  logic        s_out_ready   [MAXC];

  typedef struct {
    logic [31:0] data;
    logic [2:0]  flags;
    logic        last;
    int          earliest;   // first pin cycle in which it may be offered
    string       name;
  } word_t;

  word_t upstream[$];        // words the upstream tile offers, in order
  word_t expected[$];        // words chain_out must carry, in order

  // Context words by context and PE
  logic [31:0] ctx_word0 [2][2];
  logic [31:0] ctx_word1 [2][2];

  function automatic logic [31:0] control(int even_a, int even_b, bit even_neg,
                                          int odd_a, int odd_b, bit odd_neg);
    return {17'd0, odd_neg, 3'(odd_b), 3'(odd_a), 1'b0, even_neg, 3'(even_b), 3'(even_a)};
  endfunction

  // ==========================================================================
  // Reference sums
  // ==========================================================================

  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // A finite normal value between about 2^-7 and 2^7, either sign
  function automatic logic [31:0] operand();
    logic [31:0] r;
    r = next_random();
    return {r[31], 8'(120 + (r[26:23] % 15)), r[22:0]};
  endfunction

  typedef struct {
    logic [31:0] sum0;
    logic [2:0]  flags0;
    logic [31:0] sum1;
    logic [2:0]  flags1;
    logic [31:0] tile_sum;
    logic [2:0]  tile_flags;
  } job_result_t;

  function automatic void pe_sum(input int pe, input int context_index, input int n, input int first_cycle,
                                 output logic [31:0] sum, output logic [2:0] flags);
    logic [31:0] partial [5];
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] result;
    logic [31:0] s01;
    logic [31:0] s23;
    logic [31:0] s0123;
    logic [2:0]  f;
    logic [31:0] w0;
    int          code_a;
    int          code_b;
    bit          negate;
    for (int j = 0; j < 5; j++) partial[j] = 32'd0;
    flags = 3'd0;
    w0 = ctx_word0[context_index][pe];
    for (int k = 0; k < n; k++) begin
      code_a = (k % 2 == 0) ? w0[2:0] : w0[10:8];
      code_b = (k % 2 == 0) ? w0[5:3] : w0[13:11];
      negate = (k % 2 == 0) ? w0[6] : w0[14];
      value_a = source(code_a, k, first_cycle, context_index, pe);
      value_b = source(code_b, k, first_cycle, context_index, pe);
      fma(value_a, value_b, (k < 5) ? 32'd0 : partial[k % 5], negate, result, f);
      partial[k % 5] = result;
      flags |= f;
    end
    add(partial[0], partial[1], s01, f);   flags |= f;
    add(partial[2], partial[3], s23, f);   flags |= f;
    add(s01, s23, s0123, f);               flags |= f;
    add(s0123, partial[4], sum, f);        flags |= f;
  endfunction

  // Operands reach the pins one cycle after the term's issue signals
  function automatic logic [31:0] source(int code, int k, int first_cycle, int context_index, int pe);
    case (code)
      LANE0: return s_bank[first_cycle + k + 1][31:0];
      LANE1: return s_bank[first_cycle + k + 1][63:32];
      BCAST: return s_bcast[first_cycle + k + 1];
      PREV:  return (k == 0) ? 32'd0 : s_bcast[first_cycle + k];
      CONST: return ctx_word1[context_index][pe];
      default: return 32'd0;   // NBR with nbr_in_valid = 0, ZERO; OWN unused
    endcase
  endfunction

  // ==========================================================================
  // Building the stimulus
  // ==========================================================================

  int job_count = 0;

  // One job, ending at last_cycle
  function automatic job_result_t add_job(input int last_cycle, input int n, input bit collect,
                                          input int context_index);
    job_result_t r;
    int first_cycle;
    logic [2:0] f;
    first_cycle = last_cycle - n + 1;
    for (int k = 0; k < n; k++) begin
      s_issue_valid[first_cycle + k] = 1'b1;
      s_issue_first[first_cycle + k] = (k == 0);
      s_issue_last[first_cycle + k]  = (k == n - 1);
      s_issue_ctx[first_cycle + k]   = 4'(context_index);
      s_issue_mode[first_cycle + k]  = {1'(job_count % 2), collect};
      s_issue_count[first_cycle + k] = 9'(n);
      s_bank[first_cycle + k + 1]    = {operand(), operand()};
      s_bcast[first_cycle + k + 1]   = operand();
    end
    job_count++;
    pe_sum(0, context_index, n, first_cycle, r.sum0, r.flags0);
    pe_sum(1, context_index, n, first_cycle, r.sum1, r.flags1);
    add(r.sum0, r.sum1, r.tile_sum, f);
    r.tile_flags = r.flags0 | r.flags1 | f;
    return r;
  endfunction

  // Reduce words
  function automatic void reduce_word(input job_result_t r, input int earliest, input logic [2:0] in_flags,
                                      input string name);
    word_t up;
    word_t down;
    logic [2:0] f;
    up.data = operand();
    up.flags = in_flags;
    up.last = 1'b1;
    up.earliest = earliest;
    up.name = {name, " upstream"};
    upstream.push_back(up);
    add(up.data, r.tile_sum, down.data, f);
    down.flags = in_flags | r.tile_flags | f;
    down.last = 1'b1;
    down.name = {name, " chain word"};
    expected.push_back(down);
  endfunction

  // Collect words
  function automatic void collect_words(input job_result_t r, input int earliest, input string name);
    word_t up;
    word_t down;
    for (int i = 0; i < 2; i++) begin
      up.data = operand();
      up.flags = 3'(1 << i);
      up.last = (i == 1);
      up.earliest = earliest + i;
      up.name = $sformatf("%s upstream %0d", name, i);
      upstream.push_back(up);
      down = up;
      down.last = 1'b0;
      down.name = $sformatf("%s pass %0d", name, i);
      expected.push_back(down);
    end
    down.data = r.sum0;
    down.flags = r.flags0;
    down.last = 1'b0;
    down.name = {name, " PE0 sum"};
    expected.push_back(down);
    down.data = r.sum1;
    down.flags = r.flags1;
    down.last = 1'b1;
    down.name = {name, " PE1 sum"};
    expected.push_back(down);
  endfunction

  // Reduce then collect
  function automatic int scenario_rc(input int a_last, input int d, input int late, input int ctx);
    job_result_t ra;
    job_result_t rb;
    int b_last;
    string name;
    b_last = a_last + JOB_GAP;
    name = $sformatf("RC d=%0d%s", d + late, (d == DMAX_COLLECT) ? " limit" : "");
    ra = add_job(a_last, 8, 1'b0, ctx);
    rb = add_job(b_last, 6, 1'b1, 1 - ctx);
    reduce_word(ra, b_last + d + late, 3'b100, {name, " A"});
    collect_words(rb, b_last + d + late + 1, {name, " B"});
    $display("scenario %s: A last issue %0d, B last issue %0d, A upstream offered from %0d",
             name, a_last, b_last, b_last + d + late);
    return b_last;
  endfunction

  // Three reduce jobs behind a stalled output. Z's word waits at chain_out, so
  // A's chain sum takes the last free entry of the output buffer.
  function automatic int scenario_rrs(input int z_last, input int d, input int late, input int ctx);
    job_result_t rz;
    job_result_t ra;
    job_result_t rb;
    int a_last;
    int b_last;
    string name;
    a_last = z_last + JOB_GAP;
    b_last = a_last + JOB_GAP;
    name = $sformatf("RRS d=%0d%s", d + late, (d == DMAX_REDUCE) ? " limit" : "");
    rz = add_job(z_last, 5, 1'b0, ctx);
    ra = add_job(a_last, 7, 1'b0, 1 - ctx);
    rb = add_job(b_last, 9, 1'b0, ctx);
    reduce_word(rz, z_last + 5, 3'b001, {name, " Z"});
    reduce_word(ra, b_last + d + late, 3'b010, {name, " A"});
    reduce_word(rb, b_last + d + late + 1, 3'b100, {name, " B"});
    for (int c = z_last + 10; c < b_last + d + late + 16; c++) s_out_ready[c] = 1'b0;
    $display("scenario %s: Z, A, B last issues %0d, %0d, %0d, A upstream offered from %0d, chain_out_ready low %0d to %0d",
             name, z_last, a_last, b_last, b_last + d + late, z_last + 10, b_last + d + late + 15);
    return b_last;
  endfunction

  // ==========================================================================
  // Pin drivers and the chain monitor
  // ==========================================================================

  int cycle;           // number of the edge that ends the current pin cycle
  int received;
  int last_cycle;

  always @(posedge clk) begin
    word_t front;
    word_t want;

    // Chain output
    if (chain_out_valid === 1'b1 && chain_out_ready === 1'b1) begin
      received++;
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("cycle %0d: unexpected word %h flags %b last %b", cycle,
                              chain_out_data, chain_out_flags, chain_out_last));
      end else begin
        want = expected.pop_front();
        check(chain_out_data === want.data && chain_out_flags === want.flags && chain_out_last === want.last,
              $sformatf("cycle %0d: %s, got %h flags %b last %b, expected %h flags %b last %b", cycle, want.name,
                        chain_out_data, chain_out_flags, chain_out_last, want.data, want.flags, want.last));
      end
    end
    if (cycle > 10 && chain_out_valid !== 1'b1 && chain_out_valid !== 1'b0) begin
      check(1'b0, $sformatf("cycle %0d: chain_out_valid is %b", cycle, chain_out_valid));
    end

    // Chain input
    if (chain_in_valid === 1'b1 && chain_in_ready === 1'b1) begin
      front = upstream.pop_front();
      $display("cycle %0d: chain_in took %s", cycle, front.name);
    end

    // Pins for the next cycle
    cycle <= cycle + 1;
    if (upstream.size() != 0 && upstream[0].earliest <= cycle + 1) begin
      front = upstream[0];
      chain_in_valid <= 1'b1;
      chain_in_data  <= front.data;
      chain_in_flags <= front.flags;
      chain_in_last  <= front.last;
    end else begin
      chain_in_valid <= 1'b0;
      chain_in_data  <= 32'd0;
      chain_in_flags <= 3'd0;
      chain_in_last  <= 1'b0;
    end
    if (cycle + 1 < MAXC) begin
      rst_n           <= s_rst_n[cycle + 1];
      issue_valid     <= s_issue_valid[cycle + 1];
      issue_first     <= s_issue_first[cycle + 1];
      issue_last      <= s_issue_last[cycle + 1];
      issue_context   <= s_issue_ctx[cycle + 1];
      issue_mode      <= s_issue_mode[cycle + 1];
      issue_count     <= s_issue_count[cycle + 1];
      bank_data       <= s_bank[cycle + 1];
      bcast_data      <= s_bcast[cycle + 1];
      cfg_valid       <= s_cfg_valid[cycle + 1];
      cfg_write       <= s_cfg_write[cycle + 1];
      cfg_addr        <= s_cfg_addr[cycle + 1];
      cfg_wdata       <= s_cfg_wdata[cycle + 1];
      chain_out_ready <= s_out_ready[cycle + 1];
    end
  end

  // Read data two cycles after the request
  logic [31:0] read_expect [MAXC];
  bit          read_due    [MAXC];
  always @(posedge clk) begin
    if (cycle < MAXC && read_due[cycle]) begin
      check(cfg_rvalid === 1'b1 && cfg_rdata === read_expect[cycle],
            $sformatf("cycle %0d: cfg read back %h valid %b, expected %h", cycle, cfg_rdata, cfg_rvalid,
                      read_expect[cycle]));
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int c;
    int t;
    int late;
    int address;

    passed = 0;
    failed = 0;
    received = 0;
    cycle = 0;
    // +late=K moves every upstream word K cycles past its slot, beyond the rule
    if (!$value$plusargs("late=%d", late)) late = 0;
    rst_n = 1'b0;
    chain_in_valid = 1'b0;
    chain_in_last = 1'b0;
    chain_in_data = 32'd0;
    chain_in_flags = 3'd0;
    chain_out_ready = 1'b1;
    issue_valid = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_context = 4'd0;
    issue_mode = 2'd0;
    issue_count = 9'd0;
    bank_data = 64'd0;
    bcast_data = 32'd0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;

    for (int i = 0; i < MAXC; i++) begin
      s_rst_n[i] = (i > 6);
      s_issue_valid[i] = 1'b0;
      s_issue_first[i] = 1'b0;
      s_issue_last[i] = 1'b0;
      s_issue_ctx[i] = 4'd0;
      s_issue_mode[i] = 2'd0;
      s_issue_count[i] = 9'd0;
      s_bank[i] = 64'd0;
      s_bcast[i] = 32'd0;
      s_cfg_valid[i] = 1'b0;
      s_cfg_write[i] = 1'b0;
      s_cfg_addr[i] = 8'd0;
      s_cfg_wdata[i] = 32'd0;
      s_out_ready[i] = 1'b1;
      read_due[i] = 1'b0;
    end

    // Contexts
    ctx_word0[0][0] = control(LANE0, BCAST, 1'b0, LANE1, BCAST, 1'b1);
    ctx_word1[0][0] = 32'h3FC0_0000;                      // 1.5
    ctx_word0[0][1] = control(LANE1, CONST, 1'b0, LANE0, PREV, 1'b0);
    ctx_word1[0][1] = 32'hBF20_0000;                      // -0.625
    ctx_word0[1][0] = control(CONST, LANE0, 1'b0, LANE1, LANE0, 1'b0);
    ctx_word1[1][0] = 32'h4040_0000;                      // 3.0
    ctx_word0[1][1] = control(BCAST, LANE1, 1'b1, LANE1, BCAST, 1'b0);
    ctx_word1[1][1] = 32'h3E80_0000;                      // 0.25

    // Context writes and read-back
    c = 12;
    for (int ctx = 0; ctx < 2; ctx++) begin
      for (int pe = 0; pe < 2; pe++) begin
        for (int w = 0; w < 2; w++) begin
          address = (pe << 5) | (ctx << 1) | w;
          s_cfg_valid[c] = 1'b1;
          s_cfg_write[c] = 1'b1;
          s_cfg_addr[c] = 8'(address);
          s_cfg_wdata[c] = w ? ctx_word1[ctx][pe] : ctx_word0[ctx][pe];
          s_cfg_valid[c + 8] = 1'b1;
          s_cfg_write[c + 8] = 1'b0;
          s_cfg_addr[c + 8] = 8'(address);
          read_due[c + 8 + 2] = 1'b1;
          read_expect[c + 8 + 2] = w ? ctx_word1[ctx][pe] : ctx_word0[ctx][pe];
          c++;
        end
      end
    end

    // Scenarios, each with one early arrival and a sweep up to the limit
    t = 60;
    t = scenario_rc(t, DMAX_COLLECT - 36, late, 0) + JOB_GAP + 8;   // array-like: A_last + 29
    for (int d = DMAX_COLLECT - SWEEP; d <= DMAX_COLLECT; d++) begin
      t = scenario_rc(t, d, late, d % 2) + JOB_GAP + 8;
    end
    t = scenario_rrs(t, DMAX_REDUCE - 39, late, 0) + JOB_GAP + 24;  // array-like: A_last + 29
    for (int d = DMAX_REDUCE - SWEEP; d <= DMAX_REDUCE; d++) begin
      t = scenario_rrs(t, d, late, d % 2) + JOB_GAP + 24;
    end
    last_cycle = t;
    $display("%0d words expected on chain_out, run ends at cycle %0d", expected.size(), last_cycle);
    if (last_cycle + 2 >= MAXC) $fatal(1, "schedule longer than MAXC");

    wait (cycle >= last_cycle);
    check(expected.size() == 0, $sformatf("every expected chain word arrived (%0d missing, %0d received)",
                                          expected.size(), received));
    for (int i = 0; i < expected.size(); i++) $display("  missing: %s", expected[i].name);
    check(upstream.size() == 0, $sformatf("every upstream word was taken (%0d left)", upstream.size()));
    check(status_flags === 3'd0, $sformatf("status_flags %b with finite operands", status_flags));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "tile_merge_tb: FAIL");
    end
  end

  // Watchdog
  initial begin
    #(MAXC * 1.0 + 100.0);
    $display("FAIL watchdog at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("FAIL");
    $fatal(1, "tile_merge_tb: FAIL (watchdog)");
  end

endmodule
