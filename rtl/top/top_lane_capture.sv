// Pin registers for a bus that only the lane named by a one-hot owner drives.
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

  logic [LANES-1:0]            pin_valid;
  logic [LANES-1:0][WIDTH-1:0] pin_data;
  logic [WIDTH-1:0]            merged;

  // LANE PIN REGISTERS
  // Each lane's bus is registered at that lane's pins first, because the
  // lanes sit at the four corners and one register could not be near them all.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= lane_valid & owner;
    end
  end

  // The data registers load every cycle, because the merge below reads a
  // lane's only in the cycle after its valid.
  always_ff @(posedge clk) begin
    pin_data <= lane_data;
  end

  // MERGE
  // Only the owner sends while it is selected, and the owner stays selected
  // until its last beat has left this register.
  always_comb begin
    merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged |= pin_data[lane] & {WIDTH{pin_valid[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= |pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    data <= merged;
  end

endmodule
