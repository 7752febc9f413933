// Pin flops for the lanes' request lines, each request answered once.
module top_request_track (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request_pin,
  input  logic [3:0] answer,
  output logic [3:0] pending
);

  logic [3:0] request;
  logic [3:0] answered;

  // An answered line stays ignored until it has been seen low, because the
  // lane's request falls only a few cycles after the answer reaches it.
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
      answered <= '0;
    end else begin
      request <= request_pin;
      answered <= (answered | answer) & request;
    end
  end

  assign pending = request & ~answered;

endmodule
