// Binds the BIST select check to every SRAM wrapper of the RTL.
bind sram_64x28_wrap sram_select_check u_select_check (
  .clk      (clk),
  .rst      (!dedup_tb.rst_n),
  .bist_sel (bist_sel),
  .fn_ce    (fn_ce),
  .bist_ce  (bist_ce)
);

bind sram_256x128_wrap sram_select_check u_select_check (
  .clk      (clk),
  .rst      (!dedup_tb.rst_n),
  .bist_sel (bist_sel),
  .fn_ce    (fn_ce),
  .bist_ce  (bist_ce)
);

bind sram_64x256_wrap sram_select_check u_select_check (
  .clk      (clk),
  .rst      (!dedup_tb.rst_n),
  .bist_sel (bist_sel),
  .fn_ce    (fn_ce),
  .bist_ce  (bist_ce)
);
