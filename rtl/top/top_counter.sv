// Event counter of 32 bits whose carry into the upper half is prepared a cycle ahead.
module top_counter #(
  parameter bit SATURATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;   // low half is all ones
  logic        step;

  assign step = count && !(SATURATE && low_full && &high);

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (step) begin
      low <= low + 16'd1;
      high <= high + 16'(low_full);
      low_full <= low == 16'hFFFE;
    end
  end

  assign value = {high, low};

endmodule
