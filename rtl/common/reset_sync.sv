// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage1;
  logic stage2;
  logic functional;   // test_mode low

  // STAGES
  // Kit cells, whose clear acts on its level, so that the outputs are low
  // from the first instant of a reset that is asserted at power-up. A flop
  // written here is cleared only on an edge of the reset, which a reset held
  // from time zero never gives. These two stay out of the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  assign stage1 = !stage1_n;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  assign stage2 = !stage2_n;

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
