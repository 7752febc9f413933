// Descriptor merge that takes one lane descriptor at a time and passes its beats to the east output stage.
module top_desc_merge
  import dedup_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [LANES-1:0]                      desc_req,
  output logic [LANES-1:0]                      desc_grant,
  input  logic [LANES-1:0]                      desc_valid,
  input  logic [LANES-1:0][DESC_BEAT_BITS-1:0]  desc_data,
  output logic                                  out_valid,
  output logic [DESC_BEAT_BITS-1:0]             out_data,
  input  logic                                  out_sent,
  output logic                                  busy
);

  localparam logic [1:0] OUT_SLOTS = 2'd2;   // descriptors the east stage holds

  logic [LANES-1:0]          pending;
  logic [LANES-1:0]          answer;
  logic [1:0]                last_lane;
  logic                      found;
  logic [1:0]                winner;
  logic [LANES-1:0]          owner;
  logic [1:0]                beats_in;
  logic [1:0]                out_credits;

  // LANE CHOICE
  top_request_track u_requests (
    .clk         (clk),
    .rst         (rst),
    .request_pin (desc_req),
    .answer      (answer),
    .pending     (pending)
  );

  top_round_robin u_pick (
    .request (pending),
    .last    (last_lane),
    .found   (found),
    .winner  (winner)
  );

  // The east stage's two descriptor slots are the merge queue. A lane is
  // granted only against a free slot, so its four beats never wait here.
  always_comb begin
    answer = '0;
    if (!busy && out_credits != '0) begin
      answer[winner] = found;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_grant <= '0;
      owner <= '0;
      last_lane <= 2'd3;
      beats_in <= '0;
      out_credits <= OUT_SLOTS;
    end else begin
      desc_grant <= answer;
      if (|answer) begin
        owner <= answer;
        last_lane <= winner;
      end else if (out_valid && beats_in == 2'd3) begin
        owner <= '0;
      end
      if (out_valid) begin
        beats_in <= beats_in + 2'd1;
      end
      out_credits <= out_credits + 2'(out_sent) - 2'(|answer);
    end
  end

  assign busy = |owner;

  // BEAT CAPTURE
  top_lane_capture #(
    .WIDTH (DESC_BEAT_BITS)
  ) u_beat_capture (
    .clk        (clk),
    .rst        (rst),
    .owner      (owner),
    .lane_valid (desc_valid),
    .lane_data  (desc_data),
    .valid      (out_valid),
    .data       (out_data)
  );

endmodule
