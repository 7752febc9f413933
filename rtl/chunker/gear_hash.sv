// Gear hashes of the eight byte positions of a beat and their mask matches.
module gear_hash
  import gear_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] data,          // beat at the pin flops
  input  logic        valid,         // beat in the hash stage
  input  logic        first,
  input  logic [27:0] load_hash,     // hash bits 27:0 loaded for the page
  output logic [30:0] hash,          // hash after the last beat
  output logic [7:0]  strict_match,  // mask 0xFFF00000
  output logic [7:0]  loose_match,   // mask 0xFFE00000
  output logic [8:0]  top_need       // positions 0 to 2, see below
);

  logic [31:0] gear [8];
  logic [31:0] partial [8];
  logic [31:0] partial_sum [8];
  logic [30:0] start;
  logic [31:0] position [8];

  // GEAR LOOKUP
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      gear[k] <= GEAR[data[8*k +: 8]];
    end
  end

  // PARTIAL SUMS
  // partial_sum[k] is the hash of bytes 0 to k from a zero start. It does not
  // depend on the running hash, so it is formed a stage ahead of it.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      partial_sum[k] = '0;
      for (int j = 0; j <= k; j++) begin
        partial_sum[k] = partial_sum[k] + (gear[j] << (k - j));
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_sum;
  end

  // RUNNING HASH
  // Bit 31 of a hash never reaches a later position, so it is not kept.
  assign start = first ? {3'b000, load_hash} : hash;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      position[k] = ({1'b0, start} << (k + 1)) + partial[k];
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      hash <= position[7][30:0];
    end
  end

  // MATCH BITS
  // At a page's first beat, hash bits 30:28 arrive a cycle later from the
  // second state SRAM. They only reach bits 31:29 of positions 0 to 2, so those
  // positions leave out bits 31:29 here and pass on the value that the missing
  // bits must have for a zero top (top_need), which the boundary select checks.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      strict_match[k] <= position[k][28:20] == '0;
      loose_match[k] <= position[k][28:21] == '0;
      top_need[3*k +: 3] <= 3'b000 - position[k][31:29];
    end
    for (int k = 3; k < 8; k++) begin
      strict_match[k] <= position[k][31:20] == '0;
      loose_match[k] <= position[k][31:21] == '0;
    end
  end

endmodule
