module nbrx_clkmux (
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  // pclk branch
  logic pclk_open;
  logic pclk_gated;
  logic pclk_branch;

  nbrx_sync #(
    .WIDTH (1)
  ) u_pclk_open (
    .clk (pclk),
    .d   (test_mode_n),
    .q   (pclk_open)
  );

  nbrx_icg u_pclk_gate (
    .clk  (pclk),
    .en   (pclk_open),
    .gclk (pclk_gated)
  );

  AND2x2_ASAP7_75t_SL u_pclk_and (
    .A (pclk_gated),
    .B (test_mode_n),
    .Y (pclk_branch)
  );

  // scan branch
  logic scan_open;
  logic scan_gated;
  logic scan_branch;

  always_ff @(negedge scan_clk) begin
    scan_open <= test_mode;
  end

  nbrx_icg u_scan_gate (
    .clk  (scan_clk),
    .en   (scan_open),
    .gclk (scan_gated)
  );

  AND2x2_ASAP7_75t_SL u_scan_and (
    .A (scan_gated),
    .B (test_mode),
    .Y (scan_branch)
  );

  OR2x2_ASAP7_75t_SL u_out_or (
    .A (pclk_branch),
    .B (scan_branch),
    .Y (clk_out)
  );

endmodule
