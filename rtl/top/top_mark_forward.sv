// Forwards the chunker's marks to the lane that received the page.
module top_mark_forward
  import dedup_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] lane_page_valid,
  input  logic             chunk_mark_valid,
  input  logic [11:0]      chunk_mark_offset,
  input  logic             chunk_mark_page_end,
  output logic [LANES-1:0] lane_mark_valid,
  output logic [LANES-1:0] lane_mark_page_end,
  output logic [11:0]      mark_offset
);

  localparam int MARK_DELAY = 5;   // page beat to its mark on the chunker pins

  logic [MARK_DELAY-1:0][LANES-1:0] beat_lane;

  // LANE OF EACH BEAT
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_lane <= '0;
    end else begin
      beat_lane <= {beat_lane[MARK_DELAY-2:0], lane_page_valid};
    end
  end

  // MARK REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_mark_valid <= '0;
      lane_mark_page_end <= '0;
    end else begin
      lane_mark_valid <= {LANES{chunk_mark_valid}} & beat_lane[MARK_DELAY-1];
      lane_mark_page_end <= {LANES{chunk_mark_page_end}} & beat_lane[MARK_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    mark_offset <= chunk_mark_offset;
  end

endmodule
