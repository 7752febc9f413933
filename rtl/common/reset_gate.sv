// Enable of a handshake output, low while the reset pin or its synchronized copy is low.
module reset_gate (
  input  logic pin_rst_n,
  input  logic sync_rst_n,
  output logic enable
);

  // A kit cell, so that synthesis cannot fold the pin into the synchronizer's
  // bypass mux, where the reset would reach registers without a synchronizer.
  AND2x2_ASAP7_75t_R u_and (
    .A (pin_rst_n),
    .B (sync_rst_n),
    .Y (enable)
  );

endmodule
