module nbrx_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  nbrx_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst)
  );

endmodule
