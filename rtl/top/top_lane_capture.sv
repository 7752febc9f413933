// Pin register for a bus that only the lane named by a one-hot owner drives.
module top_lane_capture
  import dedup_pkg::*;
#(
  parameter int WIDTH = 80
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [LANES-1:0]             owner,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][WIDTH-1:0]  lane_data,
  output logic                         valid,
  output logic [WIDTH-1:0]             data
);

  logic [WIDTH-1:0] merged;

  // The four buses are merged before the register, which saves three
  // registers per bit. Only the owner sends while it is selected.
  always_comb begin
    merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged |= lane_data[lane] & {WIDTH{owner[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= |(lane_valid & owner);
    end
  end

  always_ff @(posedge clk) begin
    data <= merged;
  end

endmodule
