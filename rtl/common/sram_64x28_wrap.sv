// 28-bit by 64-word SRAM with its BIST input muxes and scan bypass of the read data.
module sram_64x28_wrap (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        bist_sel,
  input  logic        fn_ce,
  input  logic        fn_we,
  input  logic [5:0]  fn_addr,
  input  logic [27:0] fn_wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [27:0] bist_wdata,
  output logic [27:0] rdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;
  logic [27:0] wdata_q;  // observes the write data in scan

  // INPUT MUXES
  assign ram_ce = bist_sel ? bist_ce : fn_ce;
  assign ram_we = bist_sel ? bist_we : fn_we;
  assign ram_addr = bist_sel ? bist_addr : fn_addr;
  assign ram_wdata = bist_sel ? bist_wdata : fn_wdata;

  always_ff @(posedge clk) begin
    wdata_q <= ram_wdata;
  end

  fakeram7_64x28 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // READ MUX
  assign rdata = test_mode ? wdata_q : ram_rdata;

endmodule
