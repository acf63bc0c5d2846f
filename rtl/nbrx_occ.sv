module nbrx_occ (
  input  logic       pll_clk,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] mask,
  output logic       clk_out
);

  // scan branch
  logic scan_open;
  logic scan_gated;
  logic scan_branch;

  // the enable changes just after the falling edge, while the gate's latch is open
  always_ff @(negedge scan_clk) begin
    scan_open <= scan_en;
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

  // sequencer inputs
  logic test_sync;
  logic closed_sync;

  nbrx_sync #(
    .WIDTH (1)
  ) u_test_sync (
    .clk (pll_clk),
    .d   (test_mode),
    .q   (test_sync)
  );

  nbrx_sync #(
    .WIDTH (1)
  ) u_closed_sync (
    .clk (pll_clk),
    .d   (~scan_open),
    .q   (closed_sync)
  );

  // pulse sequencer
  // no reset: with test_sync low every register loads a constant, so the
  // state is defined from the third pll edge after power-up
  logic [3:0] step;
  logic       pll_open;

  always_ff @(posedge pll_clk) begin
    if (!test_sync) begin
      step <= 4'd0;
      pll_open <= 1'b1;
    end else if (!closed_sync) begin
      step <= 4'd0;
      pll_open <= 1'b0;
    end else begin
      if (step != 4'd8) begin
        step <= step + 4'd1;
      end
      case (step)
        4'd3:    pll_open <= mask[0];
        4'd4:    pll_open <= mask[1];
        4'd5:    pll_open <= mask[2];
        4'd6:    pll_open <= mask[3];
        default: pll_open <= 1'b0;
      endcase
    end
  end

  // pll branch and output
  logic pll_gated;

  nbrx_icg u_pll_gate (
    .clk  (pll_clk),
    .en   (pll_open),
    .gclk (pll_gated)
  );

  OR2x2_ASAP7_75t_SL u_out_or (
    .A (pll_gated),
    .B (scan_branch),
    .Y (clk_out)
  );

endmodule
