// BIST sequencer that drains ingest, starts March C- on every level and collects the results.
module top_bist
  import dedup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  request,
  input  logic                  ingest_stopped,
  input  logic                  credits_full,
  input  logic                  any_granted,
  input  logic                  merge_busy,
  output logic                  start,
  output logic                  clear,
  input  logic                  any_open,
  output logic                  chunk_lost_set,
  input  logic                  chunk_done,
  input  logic [1:0]            chunk_fail,
  input  logic [LANES-1:0]      lane_done,
  input  logic [LANES-1:0][3:0] lane_fail,
  input  logic                  store_done,
  input  logic [3:0]            store_fail,
  input  logic                  march_active,
  output logic                  busy,
  output logic                  done,
  output logic [21:0]           result,
  output logic [31:0]           cycles
);

  localparam int LEVELS = LANES + 2;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN
  } bist_state_t;

  bist_state_t       state;
  logic [LEVELS-1:0] level_done;
  logic [LEVELS-1:0] seen_low;
  logic              drained;
  logic [3:0]        quiet;     // cycles the block has been drained
  logic              finished;
  logic              counting;

  // DONE PINS
  // A level's done is still high from the last run for a few cycles after
  // the start, so each one must be seen low before its rise counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      level_done <= '0;
    end else begin
      level_done <= {store_done, lane_done, chunk_done};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != BIST_RUN) begin
      seen_low <= '0;
    end else begin
      seen_low <= seen_low | ~level_done;
    end
  end

  assign drained = ingest_stopped && credits_full && !any_granted && !merge_busy;

  // DRAIN WAIT
  // The last context store can be written in the cycle the drain is seen, and
  // no SRAM may be enabled within eight cycles of a BIST select change, so the
  // start waits until the block has been drained for fifteen cycles.
  always_ff @(posedge clk) begin
    if (rst || state != BIST_DRAIN || !drained) begin
      quiet <= '0;
    end else if (quiet != 4'd15) begin
      quiet <= quiet + 4'd1;
    end
  end
  assign finished = state == BIST_RUN && &seen_low && &level_done;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BIST_IDLE;
      start <= 1'b0;
      clear <= 1'b0;
      chunk_lost_set <= 1'b0;
      done <= 1'b0;
    end else begin
      start <= 1'b0;
      clear <= 1'b0;
      chunk_lost_set <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (request) begin
            state <= BIST_DRAIN;
            done <= 1'b0;
          end
        end

        BIST_DRAIN: begin
          if (drained && quiet == 4'd15) begin
            state <= BIST_RUN;
            start <= 1'b1;
          end
        end

        default: begin
          if (finished) begin
            state <= BIST_IDLE;
            clear <= 1'b1;
            chunk_lost_set <= any_open;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = state != BIST_IDLE;

  // RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else if (finished) begin
      result <= {store_fail, lane_fail, chunk_fail};
    end
  end

  // CYCLE COUNT
  // Counts from the first March operation of the top's own controller, which
  // starts in step with the partitions', until every level reports done.
  always_ff @(posedge clk) begin
    if (rst || start || finished) begin
      counting <= 1'b0;
    end else if (march_active) begin
      counting <= 1'b1;
    end
  end

  top_counter #(
    .SATURATE (1'b1)
  ) u_cycles (
    .clk   (clk),
    .rst   (rst || start),
    .count ((counting || march_active) && !finished),
    .value (cycles)
  );

endmodule
