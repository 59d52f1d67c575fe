module lff_async_flop (
  input  logic clk,
  input  logic d,
  input  logic clear_n,
  output logic q
);

  logic q_n;

  // RESETN drives QN high, which the inverter turns into a cleared q
  DFFASRHQNx1_ASAP7_75t_L u_flop (
    .CLK   (clk),
    .D     (d),
    .RESETN(clear_n),
    .SETN  (1'b1),
    .QN    (q_n)
  );

  assign q = ~q_n;

endmodule
