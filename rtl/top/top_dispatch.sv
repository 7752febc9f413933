// Page dispatch in the spine, with lane choice, staging credits, sequence numbers and page counters.
module top_dispatch
  import dedup_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        beat_valid,
  input  logic [63:0]                 beat_data,
  input  logic [5:0]                  beat_ctx,
  input  logic                        beat_first,
  input  logic                        beat_last,
  input  logic                        beat_bad,
  input  logic                        beat_close,
  input  logic [LANES-1:0]            lane_page_free,
  output logic                        credit_any,
  output logic                        credits_full,
  output logic                        page_valid,
  output logic [LANES-1:0]            lane_page_valid,
  output logic [63:0]                 page_data,
  output logic [5:0]                  page_ctx,
  output logic                        page_first,
  output logic                        page_last,
  output logic                        page_close,
  output logic                        page_bad,
  output logic [4:0]                  page_seq,
  output logic [31:0]                 page_count,
  output logic [31:0]                 malformed_count,
  output logic [LANES-1:0][31:0]      lane_pages,
  output logic                        page_dropped
);

  localparam logic [2:0] BUFFERS = 3'd4;   // staging buffers per lane

  logic [LANES-1:0]       free_pulse;
  logic [LANES-1:0][2:0]  credits;
  logic [LANES-1:0]       has_credit;
  logic [LANES-1:0]       full;
  logic [1:0]             last_lane;
  logic [1:0]             page_lane;
  logic [1:0]             pick_lane;
  logic [1:0]             beat_lane;
  logic [4:0]             next_seq [CONTEXTS];
  logic                   good_end;
  logic                   bad_end;
  logic                   page_done;
  logic [LANES-1:0]       lane_done;

  // LANE CHOICE
  top_round_robin u_pick (
    .request (has_credit),
    .last    (last_lane),
    .found   (credit_any),
    .winner  (pick_lane)
  );

  assign beat_lane = beat_first ? pick_lane : page_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= 2'd3;
      page_lane <= '0;
    end else if (beat_valid && beat_first) begin
      last_lane <= pick_lane;
      page_lane <= pick_lane;
    end
  end

  // STAGING CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      free_pulse <= '0;
    end else begin
      free_pulse <= lane_page_free;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic spend;

    assign spend = beat_valid && beat_first && pick_lane == 2'(lane);
    assign has_credit[lane] = credits[lane] != '0;
    assign full[lane] = credits[lane] == BUFFERS;

    always_ff @(posedge clk) begin
      if (rst) begin
        credits[lane] <= BUFFERS;
      end else if (free_pulse[lane] != spend) begin
        credits[lane] <= spend ? credits[lane] - 3'd1 : credits[lane] + 3'd1;
      end
    end
  end

  assign credits_full = &full;

  // PAGE BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      page_valid <= 1'b0;
      lane_page_valid <= '0;
      page_first <= 1'b0;
      page_last <= 1'b0;
      page_close <= 1'b0;
      page_bad <= 1'b0;
    end else begin
      page_valid <= beat_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_page_valid[lane] <= beat_valid && beat_lane == 2'(lane);
      end
      page_first <= beat_valid && beat_first;
      page_last <= beat_valid && beat_last;
      page_close <= beat_valid && beat_close;
      page_bad <= beat_valid && beat_bad;
    end
  end

  always_ff @(posedge clk) begin
    page_data <= beat_data;
    page_ctx <= beat_ctx;
    page_seq <= next_seq[beat_ctx];
  end

  // SEQUENCE NUMBERS
  // A count advances in the cycle after its page end, from the page bus
  // registers. Good pages end at least 512 cycles apart, so the next read
  // never sees a stale count.
  assign good_end = beat_valid && beat_last && !beat_bad;
  assign bad_end = beat_valid && beat_last && beat_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        next_seq[context_index] <= '0;
      end
    end else if (page_done) begin
      next_seq[page_ctx] <= page_seq + 5'd1;
    end
  end

  // PAGE COUNTERS
  // The page end is registered first, which keeps the counter carries off
  // the ingest release path.
  always_ff @(posedge clk) begin
    if (rst) begin
      page_done <= 1'b0;
      page_dropped <= 1'b0;
      lane_done <= '0;
    end else begin
      page_done <= good_end;
      page_dropped <= bad_end;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_done[lane] <= good_end && beat_lane == 2'(lane);
      end
    end
  end

  top_counter u_page_count (
    .clk   (clk),
    .rst   (rst),
    .count (page_done),
    .value (page_count)
  );

  top_counter #(
    .SATURATE (1'b1)
  ) u_malformed_count (
    .clk   (clk),
    .rst   (rst),
    .count (page_dropped),
    .value (malformed_count)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_pages
    top_counter u_count (
      .clk   (clk),
      .rst   (rst),
      .count (lane_done[lane]),
      .value (lane_pages[lane])
    );
  end

endmodule
