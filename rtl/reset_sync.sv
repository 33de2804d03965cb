// Reset synchronizer, asynchronous assert and clocked release
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic srst_n
);

  logic stage1_qn;

  // The first stage presets (QN high) and the second clears (QN low) on rst_n,
  // so QN of the first feeds the second directly and srst_n rises on the second edge after release.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .D      (1'b1),
    .CLK    (clk),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .D      (stage1_qn),
    .CLK    (clk),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (srst_n)
  );

endmodule
