// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;
  logic functional;   // test_mode low

  // STAGES
  // Kit flops whose clear acts on its level, so that the output is low from
  // the first instant of a reset that is asserted at power-up. A flop written
  // in RTL is cleared only on an edge of the reset, which a reset held from
  // time zero never gives. The stages stay out of the scan chains.
  sync_2ff_clear u_stages (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // BYPASS
  // A kit cell, because synthesis adds a consensus term to a mux written
  // here, and through that term the reset pin would reach registers outside
  // test mode, as far as a structural crossing check can tell.
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (released),
    .Y  (rst_out_n)
  );

endmodule
