// ============================================================================
// spine_centre_valid.sv : spine whose centre valid line keeps stage 1 in reset
// ============================================================================

// Mutant 21 of the array's draw. A copy of the spine in which the delay line
// u_centre_valid does not clear its stage 1 in reset, so a term in that stage
// when reset comes loads the broadcast register once more after reset.
module cgra_spine (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // term stream
  input  logic                  term_valid,
  input  logic                  term_first,
  input  logic                  term_last,
  input  logic [3:0]            term_context,
  input  logic [1:0]            term_mode,
  input  logic [8:0]            term_count,
  input  logic                  term_repeat,
  input  logic [7:0]            term_start,
  input  logic [7:0]            term_stride,
  input  logic [1:0]            term_bcast_source,
  input  logic [2:0]            term_bcast_bank,
  input  logic                  term_bcast_lane,
  input  logic [31:0]           stream_word,

  // bank load beats
  input  logic                  beat_valid,
  input  logic [1:0]            beat_pair,
  input  logic                  beat_first,
  input  logic [7:0]            beat_start,
  input  logic [7:0]            beat_stride,
  input  logic [127:0]          beat_data,

  // configuration requests
  input  logic                  cfg_write_valid,
  input  logic [7:0]            cfg_write_mask,
  input  logic [7:0]            cfg_write_addr,
  input  logic [31:0]           cfg_write_data,
  input  logic                  cfg_read_valid,
  input  logic [2:0]            cfg_read_tile,
  input  logic [7:0]            cfg_read_addr,
  output logic                  cfg_read_grant,
  output logic                  cfg_return_valid,
  output logic [31:0]           cfg_return_data,

  // address generator commands, one set per column
  output logic [3:0]            read_valid,
  output logic [3:0]            read_first,
  output logic [3:0]            read_repeat,
  output logic [3:0][7:0]       read_start,
  output logic [3:0][7:0]       read_stride,
  output logic [3:0]            write_valid,
  output logic [3:0][1:0]       write_pair,
  output logic [3:0]            write_first,
  output logic [3:0][7:0]       write_start,
  output logic [3:0][7:0]       write_stride,
  output logic [3:0][127:0]     write_data,

  // bank read data
  input  logic [7:0][63:0]      bank_rdata,
  input  logic [7:0]            bank_read_done,

  // tile south edges, issue and configuration one set per column
  output logic [7:0][63:0]      bank_data,
  output logic [31:0]           bcast_data,
  output logic [3:0]            issue_valid,
  output logic [3:0]            issue_first,
  output logic [3:0]            issue_last,
  output logic [3:0][3:0]       issue_context,
  output logic [3:0][1:0]       issue_mode,
  output logic [3:0][8:0]       issue_count,
  output logic [7:0]            cfg_valid,
  output logic [3:0]            cfg_write,
  output logic [3:0][7:0]       cfg_addr,
  output logic [3:0][31:0]      cfg_wdata,
  input  logic [7:0]            tile_cfg_rvalid,
  input  logic [7:0][31:0]      tile_cfg_rdata
);

  import cgra_pkg::*;

  localparam int COLUMNS = 4;
  localparam int LAST_COLUMN = COLUMNS - 1;

  // Bank and tile t sit in column t (lower row) or 7 - t (upper row).
  function automatic int column_of(input int tile);
    return (tile < COLUMNS) ? tile : TILES - 1 - tile;
  endfunction

  // ==========================================================================
  // Read commands
  // ==========================================================================

  // One register per column, then matching registers, so that every column sees a command
  // LAST_COLUMN cycles after the term register and all eight banks read at the same edge.
  localparam int READ_WIDTH = 1 + 1 + 8 + 8;

  logic [COLUMNS-1:0]                 read_hop_valid;
  logic [COLUMNS-1:0][READ_WIDTH-1:0] read_hop_data;

  assign read_hop_valid[0] = term_valid;
  assign read_hop_data[0] = {term_first, term_repeat, term_start, term_stride};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hop_valid[LAST_COLUMN:1] <= '0;
    end else begin
      read_hop_valid[LAST_COLUMN:1] <= read_hop_valid[LAST_COLUMN-1:0];
    end
  end

  always_ff @(posedge clk) begin
    read_hop_data[LAST_COLUMN:1] <= read_hop_data[LAST_COLUMN-1:0];
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_read_match

    cgra_delay #(
      .WIDTH(1),
      .DEPTH(LAST_COLUMN - column),
      .RESET(1'b1)
    ) u_valid (
      .clk     (clk),
      .rst_n   (rst_n),
      .in_data (read_hop_valid[column]),
      .out_data(read_valid[column])
    );

    cgra_delay #(
      .WIDTH(READ_WIDTH),
      .DEPTH(LAST_COLUMN - column),
      .RESET(1'b0)
    ) u_data (
      .clk     (clk),
      .rst_n   (rst_n),
      .in_data (read_hop_data[column]),
      .out_data({read_first[column], read_repeat[column], read_start[column], read_stride[column]})
    );

  end

  // ==========================================================================
  // Issue stream
  // ==========================================================================

  // The issue fields leave three cycles after the read command (address register, SRAM read,
  // bank register), then follow the same matched path, so they reach every tile port one
  // cycle ahead of the operands.
  localparam int ISSUE_LEAD = 3;
  localparam int ISSUE_WIDTH = 1 + 1 + 1 + 4 + 2 + 9;

  logic [ISSUE_WIDTH-1:0]              issue_source;
  logic [COLUMNS-1:0][ISSUE_WIDTH-1:0] issue_hop;

  cgra_delay #(
    .WIDTH(ISSUE_WIDTH),
    .DEPTH(ISSUE_LEAD),
    .RESET(1'b1)
  ) u_issue_lead (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_data ({term_valid, term_first, term_last, term_context, term_mode, term_count}),
    .out_data(issue_source)
  );

  assign issue_hop[0] = issue_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_hop[LAST_COLUMN:1] <= '0;
    end else begin
      issue_hop[LAST_COLUMN:1] <= issue_hop[LAST_COLUMN-1:0];
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_issue_match

    cgra_delay #(
      .WIDTH(ISSUE_WIDTH),
      .DEPTH(LAST_COLUMN - column),
      .RESET(1'b1)
    ) u_issue (
      .clk     (clk),
      .rst_n   (rst_n),
      .in_data (issue_hop[column]),
      .out_data({issue_valid[column], issue_first[column], issue_last[column],
                 issue_context[column], issue_mode[column], issue_count[column]})
    );

  end

  // ==========================================================================
  // Bank registers and local lanes
  // ==========================================================================

  logic [7:0][63:0] bank_hold;
  logic [7:0]       bank_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= bank_read_done;
    end
  end

  for (genvar bank = 0; bank < TILES; bank++) begin : g_bank

    logic        bank_clk;
    logic        lane_clk;
    logic [63:0] bank_word;
    logic [63:0] lane_word;

    cgra_clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (bank_read_done[bank] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_word <= bank_rdata[bank];
    end

    assign bank_hold[bank] = bank_word;

    cgra_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (bank_valid[bank] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_word <= bank_word;
    end

    assign bank_data[bank] = lane_word;

  end

  // ==========================================================================
  // Broadcast select
  // ==========================================================================

  localparam logic [1:0] BCAST_ZERO = 2'd0;
  localparam logic [1:0] BCAST_STREAM = 2'd1;
  localparam logic [1:0] BCAST_BANK = 2'd2;

  // Select fields and the stream word travel to the centre in step with the bank registers.
  localparam int CENTRE_DELAY = ISSUE_LEAD + LAST_COLUMN;
  localparam int CENTRE_WIDTH = 2 + 3 + 1 + 32;

  logic        centre_valid;
  logic [1:0]  centre_source;
  logic [2:0]  centre_bank;
  logic        centre_lane;
  logic [31:0] centre_stream;
  logic [31:0] bcast_next;
  logic [63:0] bcast_word;
  logic        bcast_clk;

  cgra_delay_stage1_kept #(
    .WIDTH(1),
    .DEPTH(CENTRE_DELAY),
    .RESET(1'b1)
  ) u_centre_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_data (term_valid),
    .out_data(centre_valid)
  );

  cgra_delay #(
    .WIDTH(CENTRE_WIDTH),
    .DEPTH(CENTRE_DELAY),
    .RESET(1'b0)
  ) u_centre_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_data ({term_bcast_source, term_bcast_bank, term_bcast_lane, stream_word}),
    .out_data({centre_source, centre_bank, centre_lane, centre_stream})
  );

  assign bcast_word = bank_hold[centre_bank];

  always_comb begin
    case (centre_source)
      BCAST_STREAM: bcast_next = centre_stream;
      BCAST_BANK:   bcast_next = centre_lane ? bcast_word[63:32] : bcast_word[31:0];
      default:      bcast_next = FP_ZERO;
    endcase
  end

  cgra_clock_gate u_bcast_gate (
    .clk        (clk),
    .enable     (centre_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_data <= bcast_next;
  end

  // ==========================================================================
  // Bank load beats
  // ==========================================================================

  // Beats are not delay-matched, so the sequencer keeps loads clear of reads in time.
  localparam int BEAT_WIDTH = 2 + 1 + 8 + 8;

  logic [COLUMNS-1:0]                 beat_hop_valid;
  logic [COLUMNS-1:0][BEAT_WIDTH-1:0] beat_hop_control;
  logic [COLUMNS-1:0][127:0]          beat_hop_data;

  assign beat_hop_valid[0] = beat_valid;
  assign beat_hop_control[0] = {beat_pair, beat_first, beat_start, beat_stride};
  assign beat_hop_data[0] = beat_data;

  // No reset, so that a beat already taken reaches both banks of its pair through a core reset
  always_ff @(posedge clk) begin
    beat_hop_valid[LAST_COLUMN:1] <= beat_hop_valid[LAST_COLUMN-1:0];
  end

  always_ff @(posedge clk) begin
    beat_hop_control[LAST_COLUMN:1] <= beat_hop_control[LAST_COLUMN-1:0];
  end

  for (genvar column = 1; column < COLUMNS; column++) begin : g_beat_hop

    logic         beat_clk;
    logic [127:0] hop_data;

    cgra_clock_gate u_beat_gate (
      .clk        (clk),
      .enable     (beat_hop_valid[column-1] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      hop_data <= beat_hop_data[column-1];
    end

    assign beat_hop_data[column] = hop_data;

  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_beat_out
    assign write_valid[column] = beat_hop_valid[column];
    assign {write_pair[column], write_first[column], write_start[column], write_stride[column]} =
        beat_hop_control[column];
    assign write_data[column] = beat_hop_data[column];
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  // Tile writes from the sequencer take the bus first, window reads wait for a free cycle.
  logic [COLUMNS-1:0][7:0]  cfg_hop_mask;
  logic [COLUMNS-1:0]       cfg_hop_write;
  logic [COLUMNS-1:0][7:0]  cfg_hop_addr;
  logic [COLUMNS-1:0][31:0] cfg_hop_data;

  assign cfg_read_grant = cfg_read_valid && !cfg_write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hop_mask <= '0;
      cfg_hop_write <= '0;
      cfg_hop_addr <= '0;
    end else begin
      if (cfg_write_valid) begin
        cfg_hop_mask[0] <= cfg_write_mask;
        cfg_hop_write[0] <= 1'b1;
        cfg_hop_addr[0] <= cfg_write_addr;
      end else begin
        cfg_hop_mask[0] <= cfg_read_grant ? (8'd1 << cfg_read_tile) : 8'd0;
        cfg_hop_write[0] <= 1'b0;
        cfg_hop_addr[0] <= cfg_read_addr;
      end
      cfg_hop_mask[LAST_COLUMN:1] <= cfg_hop_mask[LAST_COLUMN-1:0];
      cfg_hop_write[LAST_COLUMN:1] <= cfg_hop_write[LAST_COLUMN-1:0];
      cfg_hop_addr[LAST_COLUMN:1] <= cfg_hop_addr[LAST_COLUMN-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_write_valid) begin
      cfg_hop_data[0] <= cfg_write_data;
    end
    cfg_hop_data[LAST_COLUMN:1] <= cfg_hop_data[LAST_COLUMN-1:0];
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_cfg_valid
    assign cfg_valid[tile] = cfg_hop_mask[column_of(tile)][tile];
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_cfg_out
    assign cfg_write[column] = cfg_hop_write[column];
    assign cfg_addr[column] = cfg_hop_addr[column];
    assign cfg_wdata[column] = cfg_hop_data[column];
  end

  // Read return, gathered from east to west. A tile drives zero unless it answers.
  logic [COLUMNS-1:0]       return_valid;
  logic [COLUMNS-1:0][31:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_data <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        return_valid[column] <= tile_cfg_rvalid[column] || tile_cfg_rvalid[TILES-1-column] ||
            ((column < LAST_COLUMN) && return_valid[(column + 1) % COLUMNS]);
        return_data[column] <= tile_cfg_rdata[column] | tile_cfg_rdata[TILES-1-column] |
            ((column < LAST_COLUMN) ? return_data[(column + 1) % COLUMNS] : 32'd0);
      end
    end
  end

  assign cfg_return_valid = return_valid[0];
  assign cfg_return_data = return_data[0];

endmodule

module cgra_delay_stage1_kept #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 0) begin : g_wire

    assign out_data = in_data;

  end else begin : g_stages

    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      if (RESET && !rst_n) begin
        for (int index = 0; index < DEPTH; index++) begin
          if (index != 1) begin
            stage[index] <= '0;
          end
        end
      end else begin
        stage[0] <= in_data;
        for (int index = 1; index < DEPTH; index++) begin
          stage[index] <= stage[index-1];
        end
      end
    end

    assign out_data = stage[DEPTH-1];

  end

endmodule
