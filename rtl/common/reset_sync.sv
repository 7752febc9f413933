// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic functional;   // test_mode low

  // These two flops need an asynchronous clear, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // BYPASS
  // A kit cell, because synthesis adds a consensus term to a mux written
  // here, and through that term the reset pin would reach registers outside
  // test mode, as far as a structural crossing check can tell.
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
