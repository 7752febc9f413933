// Gretna-DEDUP top level with ingest, dispatch, context store, descriptor merge, registers and BIST around the partitions.
module dedup_top
  import dedup_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [63:0]            s_axis_tdata,
  input  logic [5:0]             s_axis_tid,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tuser,
  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [DESC_BITS-1:0]   desc_data,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_SCAN_LSB = CHUNKER_CHAINS;
  localparam int TOP_SCAN_LSB = CHUNKER_CHAINS + LANES * LANE_CHAINS;

  // RESETS
  logic                                 core_rst_n;
  logic                                 core_rst;
  logic                                 cfg_port_rst_n;
  logic                                 partition_rst_n;
  logic                                 partition_pin_rst_n;   // as the partitions' own pin flops hold it
  logic                                 core_ready;
  logic                                 core_ready_n;
  logic                                 core_ready_cfg;

  // INGEST AND PAGE BUS
  logic                                 credit_any;
  logic                                 credits_full;
  logic                                 ingest_stopped;
  logic                                 beat_valid;
  logic [63:0]                          beat_data;
  logic [5:0]                           beat_ctx;
  logic                                 beat_first;
  logic                                 beat_last;
  logic                                 beat_bad;
  logic                                 beat_close;
  logic                                 page_valid;
  logic [LANES-1:0]                     lane_page_valid;
  logic [63:0]                          page_data;
  logic [5:0]                           page_ctx;
  logic                                 page_first;
  logic                                 page_last;
  logic                                 page_close;
  logic                                 page_bad;
  logic [4:0]                           page_seq;
  logic [31:0]                          page_count;
  logic [31:0]                          malformed_count;
  logic [LANES-1:0][31:0]               lane_pages;
  logic                                 page_dropped;

  // MARKS
  logic                                 chunk_mark_valid;
  logic [11:0]                          chunk_mark_offset;
  logic                                 chunk_mark_page_end;
  logic [LANES-1:0]                     lane_mark_valid;
  logic [LANES-1:0]                     lane_mark_page_end;
  logic [11:0]                          mark_offset;

  // LANE PORTS
  logic [LANES-1:0]                     lane_page_free;
  logic [LANES-1:0]                     lane_grant_req;
  logic [LANES-1:0][5:0]                lane_grant_ctx;
  logic [LANES-1:0][4:0]                lane_grant_seq;
  logic [LANES-1:0]                     lane_grant_busy;
  logic [LANES-1:0]                     lane_ld_valid;
  logic [LANES-1:0][255:0]              ld_data;
  logic [LANES-1:0]                     lane_st_req;
  logic [LANES-1:0][5:0]                lane_st_ctx;
  logic [LANES-1:0]                     lane_st_close;
  logic [LANES-1:0]                     lane_st_ack;
  logic [LANES-1:0]                     lane_st_valid;
  logic [LANES-1:0][255:0]              lane_st_data;
  logic [LANES-1:0]                     lane_desc_req;
  logic [LANES-1:0]                     lane_desc_grant;
  logic [LANES-1:0]                     lane_desc_valid;
  logic [LANES-1:0][DESC_BEAT_BITS-1:0] lane_desc_data;

  // DESCRIPTOR PATH
  logic                                 merge_busy;
  logic                                 east_valid;
  logic [DESC_BEAT_BITS-1:0]            east_data;
  logic                                 desc_sent;

  // BIST
  logic                                 bist_request;
  logic                                 bist_start;
  logic                                 bist_clear;
  logic                                 bist_busy;
  logic                                 bist_done;
  logic [21:0]                          bist_result;
  logic [31:0]                          bist_cycles;
  logic                                 chunk_lost_set;
  logic                                 any_granted;
  logic                                 any_open;
  logic                                 chunk_bist_done;
  logic [1:0]                           chunk_bist_fail;
  logic [LANES-1:0]                     lane_bist_done;
  logic [LANES-1:0][3:0]                lane_bist_fail;
  logic                                 store_bist_done;
  logic [3:0]                           store_bist_fail;
  logic                                 march_active;

  // REGISTER PORT
  logic                                 cross_req;
  logic                                 cross_we;
  logic [11:0]                          cross_addr;
  logic [4:0]                           cross_wdata;
  logic                                 cross_done;
  logic [31:0]                          cross_rdata;
  logic                                 unused_inputs;

  // RESETS
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_port_rst_n)
  );

  // The partitions flop partition_rst_n at their pins, so their logic leaves
  // reset two edges after it rises. The top's own reset is held over the same
  // two edges, so that the top and the partitions come out of every reset
  // together, even a pulse with no clk edge inside it. A request line of a
  // partition is then never answered from state that the other side cleared.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
    partition_pin_rst_n <= partition_rst_n;
  end

  assign core_rst = !core_rst_n || !partition_rst_n || !partition_pin_rst_n;

  // CORE READY
  // Falls with rst_n and rises once the core is out of reset. The register
  // port completes no access until this has crossed to cfg_clk, so an answer
  // from before a reset is never acknowledged.
  DFFASRHQNx1_ASAP7_75t_R u_core_ready (
    .CLK    (clk),
    .D      (!core_rst),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (core_ready_n)
  );

  assign core_ready = !core_ready_n;

  sync_2ff_clear u_core_ready_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_cfg)
  );

  // INGEST
  top_ingest u_ingest (
    .clk           (clk),
    .rst           (core_rst),
    .port_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .credit_any    (credit_any),
    .bist_hold     (bist_busy),
    .stopped       (ingest_stopped),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ctx      (beat_ctx),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_bad      (beat_bad),
    .beat_close    (beat_close)
  );

  // DISPATCH
  top_dispatch u_dispatch (
    .clk             (clk),
    .rst             (core_rst),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_ctx        (beat_ctx),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_bad        (beat_bad),
    .beat_close      (beat_close),
    .lane_page_free  (lane_page_free),
    .credit_any      (credit_any),
    .credits_full    (credits_full),
    .page_valid      (page_valid),
    .lane_page_valid (lane_page_valid),
    .page_data       (page_data),
    .page_ctx        (page_ctx),
    .page_first      (page_first),
    .page_last       (page_last),
    .page_close      (page_close),
    .page_bad        (page_bad),
    .page_seq        (page_seq),
    .page_count      (page_count),
    .malformed_count (malformed_count),
    .lane_pages      (lane_pages),
    .page_dropped    (page_dropped)
  );

  // MARK FORWARDING
  top_mark_forward u_mark_forward (
    .clk                 (clk),
    .rst                 (core_rst),
    .lane_page_valid     (lane_page_valid),
    .chunk_mark_valid    (chunk_mark_valid),
    .chunk_mark_offset   (chunk_mark_offset),
    .chunk_mark_page_end (chunk_mark_page_end),
    .lane_mark_valid     (lane_mark_valid),
    .lane_mark_page_end  (lane_mark_page_end),
    .mark_offset         (mark_offset)
  );

  // CONTEXT STORE
  top_context_store u_context_store (
    .clk          (clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .grant_req    (lane_grant_req),
    .grant_ctx    (lane_grant_ctx),
    .grant_seq    (lane_grant_seq),
    .grant_busy   (lane_grant_busy),
    .ld_valid     (lane_ld_valid),
    .ld_data      (ld_data),
    .st_req       (lane_st_req),
    .st_ctx       (lane_st_ctx),
    .st_close     (lane_st_close),
    .st_ack       (lane_st_ack),
    .st_valid     (lane_st_valid),
    .st_data      (lane_st_data),
    .bist_start   (bist_start),
    .bist_clear   (bist_clear),
    .bist_done    (store_bist_done),
    .bist_fail    (store_bist_fail),
    .march_active (march_active),
    .any_granted  (any_granted),
    .any_open     (any_open)
  );

  // DESCRIPTOR MERGE
  top_desc_merge u_desc_merge (
    .clk        (clk),
    .rst        (core_rst),
    .desc_req   (lane_desc_req),
    .desc_grant (lane_desc_grant),
    .desc_valid (lane_desc_valid),
    .desc_data  (lane_desc_data),
    .out_valid  (east_valid),
    .out_data   (east_data),
    .out_sent   (desc_sent),
    .busy       (merge_busy)
  );

  // EAST OUTPUT STAGE
  top_desc_out u_desc_out (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .port_rst_n  (core_rst_n),
    .beat_valid  (east_valid),
    .beat_data   (east_data),
    .sent        (desc_sent),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data)
  );

  // REGISTER PORT
  top_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .rst         (!cfg_port_rst_n),
    .port_rst_n  (cfg_port_rst_n),
    .core_ready  (core_ready_cfg),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata[4:0]),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_done  (cross_done),
    .cross_rdata (cross_rdata)
  );

  top_regs u_regs (
    .clk             (clk),
    .rst             (core_rst),
    .cross_req       (cross_req),
    .cross_we        (cross_we),
    .cross_addr      (cross_addr),
    .cross_wdata     (cross_wdata),
    .cross_done      (cross_done),
    .cross_rdata     (cross_rdata),
    .bist_request    (bist_request),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_result     (bist_result),
    .bist_cycles     (bist_cycles),
    .chunk_lost_set  (chunk_lost_set),
    .page_dropped    (page_dropped),
    .page_count      (page_count),
    .malformed_count (malformed_count),
    .lane_pages      (lane_pages),
    .desc_sent       (desc_sent)
  );

  // BIST SEQUENCER
  top_bist u_bist (
    .clk            (clk),
    .rst            (core_rst),
    .request        (bist_request),
    .ingest_stopped (ingest_stopped),
    .credits_full   (credits_full),
    .any_granted    (any_granted),
    .merge_busy     (merge_busy),
    .start          (bist_start),
    .clear          (bist_clear),
    .any_open       (any_open),
    .chunk_lost_set (chunk_lost_set),
    .chunk_done     (chunk_bist_done),
    .chunk_fail     (chunk_bist_fail),
    .lane_done      (lane_bist_done),
    .lane_fail      (lane_bist_fail),
    .store_done     (store_bist_done),
    .store_fail     (store_bist_fail),
    .march_active   (march_active),
    .busy           (bist_busy),
    .done           (bist_done),
    .result         (bist_result),
    .cycles         (bist_cycles)
  );

  // CHUNKER
  chunker u_chunker (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[CHUNKER_CHAINS-1:0]),
    .scan_out      (scan_out[CHUNKER_CHAINS-1:0]),
    .bist_start    (bist_start),
    .bist_done     (chunk_bist_done),
    .bist_fail     (chunk_bist_fail),
    .page_valid    (page_valid),
    .page_data     (page_data),
    .page_ctx      (page_ctx),
    .page_first    (page_first),
    .page_last     (page_last),
    .page_close    (page_close),
    .page_bad      (page_bad),
    .mark_valid    (chunk_mark_valid),
    .mark_offset   (chunk_mark_offset),
    .mark_page_end (chunk_mark_page_end)
  );

  // HASH LANES
  hash_lane u_lane0 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN_LSB + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN_LSB + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .bist_start    (bist_start),
    .bist_done     (lane_bist_done[0]),
    .bist_fail     (lane_bist_fail[0]),
    .page_valid    (lane_page_valid[0]),
    .page_data     (page_data),
    .page_ctx      (page_ctx),
    .page_first    (page_first),
    .page_last     (page_last),
    .page_close    (page_close),
    .page_bad      (page_bad),
    .page_seq      (page_seq),
    .mark_valid    (lane_mark_valid[0]),
    .mark_offset   (mark_offset),
    .mark_page_end (lane_mark_page_end[0]),
    .page_free     (lane_page_free[0]),
    .grant_req     (lane_grant_req[0]),
    .grant_ctx     (lane_grant_ctx[0]),
    .grant_seq     (lane_grant_seq[0]),
    .grant_busy    (lane_grant_busy[0]),
    .ctx_ld_valid  (lane_ld_valid[0]),
    .ctx_ld_data   (ld_data[0]),
    .ctx_st_req    (lane_st_req[0]),
    .ctx_st_ctx    (lane_st_ctx[0]),
    .ctx_st_close  (lane_st_close[0]),
    .ctx_st_ack    (lane_st_ack[0]),
    .ctx_st_valid  (lane_st_valid[0]),
    .ctx_st_data   (lane_st_data[0]),
    .desc_req      (lane_desc_req[0]),
    .desc_grant    (lane_desc_grant[0]),
    .desc_valid    (lane_desc_valid[0]),
    .desc_data     (lane_desc_data[0])
  );

  hash_lane u_lane1 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN_LSB + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN_LSB + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .bist_start    (bist_start),
    .bist_done     (lane_bist_done[1]),
    .bist_fail     (lane_bist_fail[1]),
    .page_valid    (lane_page_valid[1]),
    .page_data     (page_data),
    .page_ctx      (page_ctx),
    .page_first    (page_first),
    .page_last     (page_last),
    .page_close    (page_close),
    .page_bad      (page_bad),
    .page_seq      (page_seq),
    .mark_valid    (lane_mark_valid[1]),
    .mark_offset   (mark_offset),
    .mark_page_end (lane_mark_page_end[1]),
    .page_free     (lane_page_free[1]),
    .grant_req     (lane_grant_req[1]),
    .grant_ctx     (lane_grant_ctx[1]),
    .grant_seq     (lane_grant_seq[1]),
    .grant_busy    (lane_grant_busy[1]),
    .ctx_ld_valid  (lane_ld_valid[1]),
    .ctx_ld_data   (ld_data[1]),
    .ctx_st_req    (lane_st_req[1]),
    .ctx_st_ctx    (lane_st_ctx[1]),
    .ctx_st_close  (lane_st_close[1]),
    .ctx_st_ack    (lane_st_ack[1]),
    .ctx_st_valid  (lane_st_valid[1]),
    .ctx_st_data   (lane_st_data[1]),
    .desc_req      (lane_desc_req[1]),
    .desc_grant    (lane_desc_grant[1]),
    .desc_valid    (lane_desc_valid[1]),
    .desc_data     (lane_desc_data[1])
  );

  hash_lane u_lane2 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN_LSB + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN_LSB + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .bist_start    (bist_start),
    .bist_done     (lane_bist_done[2]),
    .bist_fail     (lane_bist_fail[2]),
    .page_valid    (lane_page_valid[2]),
    .page_data     (page_data),
    .page_ctx      (page_ctx),
    .page_first    (page_first),
    .page_last     (page_last),
    .page_close    (page_close),
    .page_bad      (page_bad),
    .page_seq      (page_seq),
    .mark_valid    (lane_mark_valid[2]),
    .mark_offset   (mark_offset),
    .mark_page_end (lane_mark_page_end[2]),
    .page_free     (lane_page_free[2]),
    .grant_req     (lane_grant_req[2]),
    .grant_ctx     (lane_grant_ctx[2]),
    .grant_seq     (lane_grant_seq[2]),
    .grant_busy    (lane_grant_busy[2]),
    .ctx_ld_valid  (lane_ld_valid[2]),
    .ctx_ld_data   (ld_data[2]),
    .ctx_st_req    (lane_st_req[2]),
    .ctx_st_ctx    (lane_st_ctx[2]),
    .ctx_st_close  (lane_st_close[2]),
    .ctx_st_ack    (lane_st_ack[2]),
    .ctx_st_valid  (lane_st_valid[2]),
    .ctx_st_data   (lane_st_data[2]),
    .desc_req      (lane_desc_req[2]),
    .desc_grant    (lane_desc_grant[2]),
    .desc_valid    (lane_desc_valid[2]),
    .desc_data     (lane_desc_data[2])
  );

  hash_lane u_lane3 (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN_LSB + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN_LSB + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .bist_start    (bist_start),
    .bist_done     (lane_bist_done[3]),
    .bist_fail     (lane_bist_fail[3]),
    .page_valid    (lane_page_valid[3]),
    .page_data     (page_data),
    .page_ctx      (page_ctx),
    .page_first    (page_first),
    .page_last     (page_last),
    .page_close    (page_close),
    .page_bad      (page_bad),
    .page_seq      (page_seq),
    .mark_valid    (lane_mark_valid[3]),
    .mark_offset   (mark_offset),
    .mark_page_end (lane_mark_page_end[3]),
    .page_free     (lane_page_free[3]),
    .grant_req     (lane_grant_req[3]),
    .grant_ctx     (lane_grant_ctx[3]),
    .grant_seq     (lane_grant_seq[3]),
    .grant_busy    (lane_grant_busy[3]),
    .ctx_ld_valid  (lane_ld_valid[3]),
    .ctx_ld_data   (ld_data[3]),
    .ctx_st_req    (lane_st_req[3]),
    .ctx_st_ctx    (lane_st_ctx[3]),
    .ctx_st_close  (lane_st_close[3]),
    .ctx_st_ack    (lane_st_ack[3]),
    .ctx_st_valid  (lane_st_valid[3]),
    .ctx_st_data   (lane_st_data[3]),
    .desc_req      (lane_desc_req[3]),
    .desc_grant    (lane_desc_grant[3]),
    .desc_valid    (lane_desc_valid[3]),
    .desc_data     (lane_desc_data[3])
  );

  // TOP SCAN CHAINS
  // Stitched after the first global placement. Until then the top's own
  // chain outputs are tied low and their inputs are unread.
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_LSB] = '0;

  // INPUTS WITHOUT LOADS
  assign unused_inputs = ^{scan_in[SCAN_CHAINS-1:TOP_SCAN_LSB], cfg_wdata[31:5]};

endmodule
