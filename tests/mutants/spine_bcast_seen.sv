// ============================================================================
// spine_bcast_seen.sv : spine with broadcast data shown when tiles read it
// ============================================================================

// A tile registers bcast_data every cycle, and its PEs use that copy only in
// the second cycle after an issue_valid. The broadcast output is therefore
// compared in the two cycles that follow any issue_valid, and read as 0
// otherwise. Every other output of the spine is compared as it is.
module spine_bcast_seen (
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
  output logic [31:0]           bcast_seen,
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

  logic [31:0] bcast_data;
  logic [1:0]  issue_seen;

  cgra_spine u_spine (.*);

  always_ff @(posedge clk) begin
    issue_seen <= {issue_seen[0], |issue_valid};
  end

  assign bcast_seen = (|issue_seen) ? bcast_data : '0;

endmodule
