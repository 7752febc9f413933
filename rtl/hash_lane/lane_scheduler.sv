// Engine scheduler: asks the top for a context grant and hands the loaded record to a free engine.
module lane_scheduler #(
  parameter int ENGINES = 3
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [3:0]                  ready,
  input  logic [3:0][5:0]             buffer_ctx,
  input  logic [3:0][4:0]             buffer_seq,
  input  logic [ENGINES-1:0]          engine_busy,
  input  logic                        grant_busy,
  input  logic                        ctx_ld_valid,
  output logic                        grant_req,
  output logic [5:0]                  grant_ctx,
  output logic [4:0]                  grant_seq,
  output logic [ENGINES-1:0]          claim,
  output logic [ENGINES-1:0]          load_valid,
  output logic [1:0]                  load_beat,
  output logic                        take_valid,
  output logic [1:0]                  take_buffer,
  output logic [ENGINES-1:0][1:0]     engine_buffer
);

  localparam int ENGINE_BITS = $clog2(ENGINES);

  logic                   loading;
  logic [1:0]             beat;
  logic [1:0]             next_buffer;      // round-robin start
  logic [1:0]             request_buffer;
  logic [ENGINE_BITS-1:0] request_engine;

  // CANDIDATE PAGE
  // The ready vector is rotated so that the search starts at next_buffer.
  logic [3:0] ready_rotated;
  logic       page_found;
  logic [1:0] page_offset;
  logic [1:0] page_pick;
  assign ready_rotated = 4'({ready, ready} >> next_buffer);
  assign page_pick = next_buffer + page_offset;

  lane_first_set #(
    .WIDTH (4)
  ) u_page_pick (
    .request (ready_rotated),
    .found   (page_found),
    .index   (page_offset)
  );

  // FREE ENGINE
  logic                   engine_found;
  logic [ENGINE_BITS-1:0] engine_pick;

  lane_first_set #(
    .WIDTH (ENGINES)
  ) u_engine_pick (
    .request (~engine_busy & ~claim),
    .found   (engine_found),
    .index   (engine_pick)
  );

  // GRANT REQUEST
  logic ask;
  logic answered;
  logic load_first;
  assign ask = !grant_req && !loading && page_found && engine_found;
  assign load_first = grant_req && ctx_ld_valid;
  assign answered = grant_req && (grant_busy || ctx_ld_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_req <= 1'b0;
      loading <= 1'b0;
      claim <= '0;
      next_buffer <= '0;
    end else begin
      if (ask) begin
        grant_req <= 1'b1;
        claim[engine_pick] <= 1'b1;
      end

      if (answered) begin
        grant_req <= 1'b0;
        next_buffer <= request_buffer + 2'd1;
      end

      if (grant_req && grant_busy) begin
        claim[request_engine] <= 1'b0;
      end

      if (load_first) begin
        loading <= 1'b1;
      end

      if (loading && ctx_ld_valid && beat == 2'd3) begin
        loading <= 1'b0;
        claim[request_engine] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ask) begin
      grant_ctx <= buffer_ctx[page_pick];
      grant_seq <= buffer_seq[page_pick];
      request_buffer <= page_pick;
      request_engine <= engine_pick;
    end
    if (load_first) begin
      engine_buffer[request_engine] <= request_buffer;
    end
    if (ctx_ld_valid) begin
      beat <= load_beat + 2'd1;
    end
  end

  // RECORD LOAD
  assign load_beat = loading ? beat : 2'd0;
  assign take_valid = load_first;
  assign take_buffer = request_buffer;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      load_valid[e] = (load_first || loading) && ctx_ld_valid && request_engine == ENGINE_BITS'(e);
    end
  end

endmodule
