// Binds the reset release check to each handshake output of the top.
bind top_ingest reset_release_check u_release_check (
  .clk        (clk),
  .port_rst_n (port_rst_n),
  .handshake  (ready)
);

bind top_desc_out reset_release_check u_release_check (
  .clk        (clk),
  .port_rst_n (port_rst_n),
  .handshake  (out_valid)
);

bind top_cfg_port reset_release_check u_release_check (
  .clk        (cfg_clk),
  .port_rst_n (port_rst_n),
  .handshake  (ack_q)
);
