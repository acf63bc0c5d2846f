module nbrx_icg (
  input  logic clk,
  input  logic en,
  output logic gclk
);

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
