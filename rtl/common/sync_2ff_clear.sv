// Two-flop synchronizer whose stages an asynchronous reset clears at once.
module sync_2ff_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_n;
  logic stage2_n;
  logic stage1;

  // STAGES
  // Kit cells with an asynchronous clear, so that the output falls with the
  // reset and not at the next clock edge.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (d),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  assign stage1 = !stage1_n;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  assign q = !stage2_n;

endmodule
