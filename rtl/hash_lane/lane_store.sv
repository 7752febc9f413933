// Context store port: sends one engine's record to the top once its descriptors have left.
module lane_store #(
  parameter int ENGINES = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [ENGINES-1:0]        store_req,
  input  logic [ENGINES-1:0]        pending,
  input  logic [ENGINES-1:0][5:0]   engine_ctx,
  input  logic [ENGINES-1:0]        engine_close,
  input  logic [ENGINES-1:0][1:0]   engine_buffer,
  input  logic [ENGINES-1:0][3:0][255:0] record,
  output logic [ENGINES-1:0]        store_done,
  output logic                      release_valid,
  output logic [1:0]                release_buffer,
  input  logic                      ctx_st_ack,
  output logic                      ctx_st_req,
  output logic [5:0]                ctx_st_ctx,
  output logic                      ctx_st_close,
  output logic                      ctx_st_valid,
  output logic [255:0]              ctx_st_data
);

  localparam int ENGINE_BITS = $clog2(ENGINES);

  logic [ENGINE_BITS-1:0] store_engine;

  // ENGINE SELECT
  logic                   engine_found;
  logic [ENGINE_BITS-1:0] engine_pick;

  lane_first_set #(
    .WIDTH (ENGINES)
  ) u_engine_pick (
    .request (store_req & ~pending),
    .found   (engine_found),
    .index   (engine_pick)
  );

  // ENGINE FIELDS
  logic [5:0] pick_ctx;
  logic       pick_close;
  logic [1:0] store_buffer;
  always_comb begin
    pick_ctx = '0;
    pick_close = 1'b0;
    store_buffer = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_pick == ENGINE_BITS'(e)) begin
        pick_ctx = engine_ctx[e];
        pick_close = engine_close[e];
      end
      if (store_engine == ENGINE_BITS'(e)) begin
        store_buffer = engine_buffer[e];
      end
    end
  end

  // REQUEST AND WORDS
  logic       idle;
  logic       ask;
  logic       last_word;
  logic [1:0] beat_next;
  assign ask = idle && engine_found;

  lane_transfer u_transfer (
    .clk       (clk),
    .rst       (rst),
    .ask       (ask),
    .answer    (ctx_st_ack),
    .idle      (idle),
    .request   (ctx_st_req),
    .valid     (ctx_st_valid),
    .last      (last_word),
    .beat_next (beat_next)
  );

  always_ff @(posedge clk) begin
    if (ask) begin
      store_engine <= engine_pick;
      ctx_st_ctx <= pick_ctx;
      ctx_st_close <= pick_close;
    end
  end

  // RECORD WORDS
  logic [ENGINE_BITS-1:0] engine_next;
  assign engine_next = ask ? engine_pick : store_engine;

  lane_word_mux #(
    .SOURCES (ENGINES),
    .WORDS   (4),
    .WIDTH   (256)
  ) u_word_mux (
    .clk         (clk),
    .source_next (engine_next),
    .word_next   (beat_next),
    .words       (record),
    .data        (ctx_st_data)
  );

  // RELEASE
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      store_done[e] = last_word && store_engine == ENGINE_BITS'(e);
    end
  end

  assign release_valid = last_word;
  assign release_buffer = store_buffer;

endmodule
