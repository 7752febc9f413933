// Hash lane partition: stages pages and fingerprints their chunks with SHA-256.
module hash_lane
  import dedup_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic         page_valid,
  input  logic [63:0]  page_data,
  input  logic [5:0]   page_ctx,
  input  logic         page_first,
  input  logic         page_last,
  input  logic         page_close,
  input  logic         page_bad,
  input  logic [4:0]   page_seq,
  input  logic         mark_valid,
  input  logic [11:0]  mark_offset,
  input  logic         mark_page_end,
  output logic         page_free,
  output logic         grant_req,
  output logic [5:0]   grant_ctx,
  output logic [4:0]   grant_seq,
  input  logic         grant_busy,
  input  logic         ctx_ld_valid,
  input  logic [255:0] ctx_ld_data,
  output logic         ctx_st_req,
  output logic [5:0]   ctx_st_ctx,
  output logic         ctx_st_close,
  input  logic         ctx_st_ack,
  output logic         ctx_st_valid,
  output logic [255:0] ctx_st_data,
  output logic         desc_req,
  input  logic         desc_grant,
  output logic         desc_valid,
  output logic [79:0]  desc_data
);

  localparam int ENGINES = SHA_ENGINES;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // INPUT PIN FLOPS
  logic         rst;
  logic         bist_start_q;
  logic         page_valid_q;
  logic [63:0]  page_data_q;
  logic [5:0]   page_ctx_q;
  logic         page_first_q;
  logic         page_last_q;
  logic         page_close_q;
  logic         page_bad_q;
  logic [4:0]   page_seq_q;
  logic         mark_valid_q;
  logic [11:0]  mark_offset_q;
  logic         mark_page_end_q;
  logic         grant_busy_q;
  logic         ctx_ld_valid_q;
  logic [255:0] ctx_ld_data_q;
  logic         ctx_st_ack_q;
  logic         desc_grant_q;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
    bist_start_q <= bist_start;
    page_valid_q <= page_valid;
    page_data_q <= page_data;
    page_ctx_q <= page_ctx;
    page_first_q <= page_first;
    page_last_q <= page_last;
    page_close_q <= page_close;
    page_bad_q <= page_bad;
    page_seq_q <= page_seq;
    mark_valid_q <= mark_valid;
    mark_offset_q <= mark_offset;
    mark_page_end_q <= mark_page_end;
    grant_busy_q <= grant_busy;
    ctx_ld_valid_q <= ctx_ld_valid;
    ctx_ld_data_q <= ctx_ld_data;
    ctx_st_ack_q <= ctx_st_ack;
    desc_grant_q <= desc_grant;
  end

  // PAGE STAGING
  logic [3:0]       write_valid;
  logic [7:0]       write_addr;
  logic [127:0]     write_data;
  logic [3:0]       ready;
  logic [3:0][5:0]  buffer_ctx;
  logic [3:0][4:0]  buffer_seq;
  logic [3:0]       buffer_close;
  logic [3:0][47:0] buffer_marks;
  logic [3:0][2:0]  buffer_mark_count;
  logic             take_valid;
  logic [1:0]       take_buffer;
  logic             release_valid;
  logic [1:0]       release_buffer;

  lane_staging u_staging (
    .clk               (clk),
    .rst               (rst),
    .page_valid        (page_valid_q),
    .page_data         (page_data_q),
    .page_ctx          (page_ctx_q),
    .page_first        (page_first_q),
    .page_last         (page_last_q),
    .page_close        (page_close_q),
    .page_bad          (page_bad_q),
    .page_seq          (page_seq_q),
    .mark_valid        (mark_valid_q),
    .mark_offset       (mark_offset_q),
    .mark_page_end     (mark_page_end_q),
    .take_valid        (take_valid),
    .take_buffer       (take_buffer),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .write_valid       (write_valid),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .ready             (ready),
    .buffer_ctx        (buffer_ctx),
    .buffer_seq        (buffer_seq),
    .buffer_close      (buffer_close),
    .buffer_marks      (buffer_marks),
    .buffer_mark_count (buffer_mark_count),
    .page_free         (page_free)
  );

  // ENGINE SCHEDULER
  logic [ENGINES-1:0]      engine_busy;
  logic [ENGINES-1:0]      claim;
  logic [ENGINES-1:0]      load_valid;
  logic [1:0]              load_beat;
  logic [ENGINES-1:0][1:0] engine_buffer;

  lane_scheduler #(
    .ENGINES (ENGINES)
  ) u_scheduler (
    .clk           (clk),
    .rst           (rst),
    .ready         (ready),
    .buffer_ctx    (buffer_ctx),
    .buffer_seq    (buffer_seq),
    .engine_busy   (engine_busy),
    .grant_busy    (grant_busy_q),
    .ctx_ld_valid  (ctx_ld_valid_q),
    .grant_req     (grant_req),
    .grant_ctx     (grant_ctx),
    .grant_seq     (grant_seq),
    .claim         (claim),
    .load_valid    (load_valid),
    .load_beat     (load_beat),
    .take_valid    (take_valid),
    .take_buffer   (take_buffer),
    .engine_buffer (engine_buffer)
  );

  // PAGE BUFFERS
  logic         bist_sel;
  logic         bist_busy;
  logic         march_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;

  logic [ENGINES-1:0]        read_valid;
  logic [ENGINES-1:0][7:0]   read_addr;
  logic [3:0]                ram_ce;
  logic [3:0][7:0]           ram_addr;
  logic [3:0]                read_pending;
  logic [3:0][127:0]         ram_rdata;
  logic [3:0][127:0]         read_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ram_ce[b] = write_valid[b];
      ram_addr[b] = write_addr;
      for (int e = 0; e < ENGINES; e++) begin
        if (read_valid[e] && engine_buffer[e] == 2'(b)) begin
          ram_ce[b] = 1'b1;
          ram_addr[b] = read_addr[e];
        end
      end
    end
  end

  // The read registers also capture during March writes, which the
  // controller ignores, so one enable serves both users.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read_pending[b] <= (ram_ce[b] && !write_valid[b]) || march_active;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic         read_clk;
    logic [127:0] read_word;

    sram_256x128_wrap u_page (
      .clk        (clk),
      .test_mode  (test_mode),
      .bist_sel   (bist_sel),
      .fn_ce      (ram_ce[b]),
      .fn_we      (write_valid[b]),
      .fn_addr    (ram_addr[b]),
      .fn_wdata   (write_data),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (ram_rdata[b])
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= ram_rdata[b];
    end

    assign read_q[b] = read_word;
  end

  // SHA ENGINES
  logic [ENGINES-1:0]             desc_push;
  logic [ENGINES-1:0][317:0]      desc_entry;
  logic [ENGINES-1:0]             desc_taken;
  logic [ENGINES-1:0]             desc_pending;
  logic [ENGINES-1:0]             store_req;
  logic [ENGINES-1:0][3:0][255:0] record;
  logic [ENGINES-1:0]             store_done;
  logic [ENGINES-1:0][5:0]        engine_ctx;
  logic [ENGINES-1:0]             engine_close;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic engine_clk;

    assign engine_ctx[e] = buffer_ctx[engine_buffer[e]];
    assign engine_close[e] = buffer_close[engine_buffer[e]];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || claim[e] || engine_busy[e]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk)
    );

    sha_engine u_engine (
      .clk             (engine_clk),
      .rst             (rst),
      .load_valid      (load_valid[e]),
      .load_beat       (load_beat),
      .load_data       (ctx_ld_data_q),
      .page_marks      (buffer_marks[engine_buffer[e]]),
      .page_mark_count (buffer_mark_count[engine_buffer[e]]),
      .page_close      (engine_close[e]),
      .page_ctx        (engine_ctx[e]),
      .read_valid      (read_valid[e]),
      .read_addr       (read_addr[e]),
      .read_data       (read_q[engine_buffer[e]]),
      .desc_valid      (desc_push[e]),
      .desc_ready      (desc_taken[e]),
      .desc_data       (desc_entry[e]),
      .store_req       (store_req[e]),
      .record          (record[e]),
      .store_done      (store_done[e]),
      .busy            (engine_busy[e])
    );
  end

  // DESCRIPTOR QUEUE
  lane_desc_queue #(
    .ENGINES (ENGINES)
  ) u_desc_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .push_valid  (desc_push),
    .push_data   (desc_entry),
    .push_ready  (desc_taken),
    .pending     (desc_pending),
    .desc_grant  (desc_grant_q),
    .desc_req    (desc_req),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data)
  );

  // CONTEXT STORE
  lane_store #(
    .ENGINES (ENGINES)
  ) u_store (
    .clk            (clk),
    .rst            (rst),
    .store_req      (store_req),
    .pending        (desc_pending),
    .engine_ctx     (engine_ctx),
    .engine_close   (engine_close),
    .engine_buffer  (engine_buffer),
    .record         (record),
    .store_done     (store_done),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .ctx_st_ack     (ctx_st_ack_q),
    .ctx_st_req     (ctx_st_req),
    .ctx_st_ctx     (ctx_st_ctx),
    .ctx_st_close   (ctx_st_close),
    .ctx_st_valid   (ctx_st_valid),
    .ctx_st_data    (ctx_st_data)
  );

  // MEMORY BIST
  logic       bist_clk;
  logic       march_done;
  logic [3:0] march_fail;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (rst || bist_start_q || bist_busy),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  mbist_march #(
    .RAMS         (4),
    .ADDR_BITS    (8),
    .DATA_BITS    (128),
    .READ_LATENCY (2)
  ) u_bist (
    .clk          (bist_clk),
    .rst          (rst),
    .start        (bist_start_q),
    .done         (march_done),
    .fail         (march_fail),
    .busy         (bist_busy),
    .march_active (march_active),
    .bist_sel     (bist_sel),
    .ram_ce       (bist_ce),
    .ram_we       (bist_we),
    .ram_addr     (bist_addr),
    .ram_wdata    (bist_wdata),
    .ram_rdata    (read_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= march_done;
      bist_fail <= march_fail;
    end
  end

endmodule
