// Content-defined chunker: gear hash over eight bytes a cycle and chunk end marks.
module chunker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  input  logic        page_valid,
  input  logic [63:0] page_data,
  input  logic [5:0]  page_ctx,
  input  logic        page_first,
  input  logic        page_last,
  input  logic        page_close,
  input  logic        page_bad,
  output logic        mark_valid,
  output logic [11:0] mark_offset,
  output logic        mark_page_end
);

  // PIN FLOPS
  logic        rst_n_q;
  logic        bist_start_q;
  logic        in_valid;
  logic [63:0] in_data;
  logic [5:0]  in_ctx;
  logic        in_first;
  logic        in_last;
  logic        in_close;
  logic        in_bad;
  logic        reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    bist_start_q <= bist_start;
    in_valid <= page_valid;
    in_data <= page_data;
    in_ctx <= page_ctx;
    in_first <= page_first;
    in_last <= page_last;
    in_close <= page_close;
    in_bad <= page_bad;
  end

  assign reset = !rst_n_q;

  // BEAT PIPELINE
  // Stage 1 is the pin flops and the gear lookup, stage 2 the partial sums,
  // stage 3 the running hash and stage 4 the cut. keep marks the last beat of a
  // good page that does not close its context.
  logic        in_keep;
  logic [4:2]  valid;
  logic [4:2]  first;
  logic [4:2]  last;
  logic [4:2]  keep;
  logic [4:2]  loaded;         // the context held state at the page's load
  logic [63:0] context_valid;
  logic        bist_busy;

  assign in_keep = in_last && !in_bad && !in_close;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:2], in_valid};
    end
    first <= {first[3:2], in_first};
    last <= {last[3:2], in_last};
    keep <= {keep[3:2], in_keep};
    loaded <= {loaded[3:2], context_valid[in_ctx]};
  end

  // CONTEXT VALID BITS
  // A bit is set before its page's store lands. That is safe because the next
  // load of any context waits for the store.
  always_ff @(posedge clk) begin
    if (reset || bist_busy) begin
      context_valid <= '0;
    end else if (in_valid && in_last && !in_bad) begin
      context_valid[in_ctx] <= !in_close;
    end
  end

  // STATE SRAM CONTROL
  // The hash SRAM is read while a page's first beat is in stage 2 and written
  // as its last beat leaves stage 3. The length SRAM follows one cycle later in
  // both. With two idle cycles between pages, every store is written before the
  // next page's read and no read meets a write, so no forwarding is needed. The
  // address is taken at the read and held for the page's store.
  logic       hash_ce;
  logic       hash_we;
  logic [5:0] hash_addr;
  logic       length_ce;
  logic       length_we;
  logic [5:0] length_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_ce <= 1'b0;
      length_ce <= 1'b0;
    end else begin
      hash_ce <= (in_valid && in_first) || (valid[3] && keep[3]);
      length_ce <= (valid[2] && first[2]) || (valid[4] && keep[4]);
    end
    hash_we <= valid[3] && keep[3];
    length_we <= valid[4] && keep[4];
    if (in_valid && in_first) begin
      hash_addr <= in_ctx;
    end
    if (valid[2] && first[2]) begin
      length_addr <= hash_addr;
    end
  end

  // STATE SRAMS
  // hash_ram holds hash bits 27:0, length_ram the length and hash bits 30:28.
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [5:0]  bist_addr;
  logic [27:0] bist_wdata;
  logic [27:0] hash_rdata;
  logic [27:0] length_rdata;
  logic [30:0] hash;
  logic [13:0] length;

  sram_64x28_wrap u_hash_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .fn_ce      (hash_ce),
    .fn_we      (hash_we),
    .fn_addr    (hash_addr),
    .fn_wdata   (hash[27:0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (hash_rdata)
  );

  sram_64x28_wrap u_length_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_sel   (bist_sel),
    .fn_ce      (length_ce),
    .fn_we      (length_we),
    .fn_addr    (length_addr),
    .fn_wdata   ({11'd0, hash[30:28], length}),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (length_rdata)
  );

  // HASH AND CUT
  logic [27:0] load_hash;
  logic [2:0]  load_top;
  logic [13:0] load_length;
  logic [7:0]  strict_match;
  logic [7:0]  loose_match;
  logic [8:0]  top_need;

  assign load_hash = loaded[3] ? hash_rdata : '0;
  assign load_top = loaded[4] ? length_rdata[16:14] : '0;
  assign load_length = loaded[4] ? length_rdata[13:0] : '0;

  gear_hash u_hash (
    .clk          (clk),
    .data         (in_data),
    .valid        (valid[3]),
    .first        (first[3]),
    .load_hash    (load_hash),
    .hash         (hash),
    .strict_match (strict_match),
    .loose_match  (loose_match),
    .top_need     (top_need)
  );

  boundary_select u_select (
    .clk           (clk),
    .rst           (reset),
    .valid         (valid[4]),
    .first         (first[4]),
    .last          (last[4]),
    .strict_match  (strict_match),
    .loose_match   (loose_match),
    .top_need      (top_need),
    .load_top      (load_top),
    .load_length   (load_length),
    .length        (length),
    .mark_valid    (mark_valid),
    .mark_offset   (mark_offset),
    .mark_page_end (mark_page_end)
  );

  // MEMORY BIST
  logic bist_clk;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (reset || bist_start_q || bist_busy),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  mbist_march #(
    .RAMS         (2),
    .ADDR_BITS    (6),
    .DATA_BITS    (28),
    .READ_LATENCY (1)
  ) u_bist (
    .clk          (bist_clk),
    .rst          (reset),
    .start        (bist_start_q),
    .done         (bist_done),
    .fail         (bist_fail),
    .busy         (bist_busy),
    .march_active (),
    .bist_sel     (bist_sel),
    .ram_ce       (bist_ce),
    .ram_we       (bist_we),
    .ram_addr     (bist_addr),
    .ram_wdata    (bist_wdata),
    .ram_rdata    ({length_rdata, hash_rdata})
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
