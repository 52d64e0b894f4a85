// Two-stage reset synchronizer, asserted asynchronously by rst_n
module vbs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_sync_n
);

  logic first_stage_n;

  // The kit's only flop with an asynchronous clear has an inverting output, so the
  // first stage is preset (QN = 1 in reset) and samples 1, and the second is
  // cleared (QN = 0 in reset) and samples the first stage's QN.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (reset_sync_n)
  );

endmodule
