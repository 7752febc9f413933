// Round-robin choice among four requests, starting one place after the last winner.
module top_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic       found,
  output logic [1:0] winner
);

  logic [2:0] next;     // the three lanes after the last winner, nearest in bit 0
  logic [1:0] offset;

  always_comb begin
    case (last)
      2'd0:    next = {request[3], request[2], request[1]};
      2'd1:    next = {request[0], request[3], request[2]};
      2'd2:    next = {request[1], request[0], request[3]};
      default: next = {request[2], request[1], request[0]};
    endcase
  end

  always_comb begin
    if (next[0]) begin
      offset = 2'd0;
    end else if (next[1]) begin
      offset = 2'd1;
    end else if (next[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign found = |request;
  assign winner = last + offset + 2'd1;

endmodule
