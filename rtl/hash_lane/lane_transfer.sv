// Request, answer and four-beat transfer of a lane output port.
module lane_transfer (
  input  logic       clk,
  input  logic       rst,
  input  logic       ask,
  input  logic       answer,
  output logic       idle,
  output logic       request,
  output logic       valid,
  output logic       last,
  output logic [1:0] beat_next
);

  logic       sending;
  logic [1:0] beat;
  logic       start;

  assign idle = !request && !sending;
  assign start = request && answer;
  assign last = sending && beat == 2'd3;
  assign beat_next = start || sending ? beat + 2'd1 : beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      valid <= 1'b0;
      sending <= 1'b0;
      beat <= '0;
    end else begin
      if (ask) begin
        request <= 1'b1;
      end
      if (start) begin
        request <= 1'b0;
        sending <= 1'b1;
      end
      if (last) begin
        sending <= 1'b0;
      end
      valid <= start || sending;
      beat <= beat_next;
    end
  end

endmodule
