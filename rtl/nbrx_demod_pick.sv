module nbrx_demod_pick (
  input  logic        clk,
  input  logic        rst,
  input  logic        pair_valid,
  input  logic [2:0]  pair_index,
  input  logic [21:0] pair_a,
  input  logic [21:0] pair_b,
  output logic        win_valid,
  output logic [3:0]  win_sym,
  output logic        win_re_neg,
  output logic        win_im_neg,
  output logic [10:0] win_re_abs,
  output logic [10:0] win_im_abs
);

  // candidate s from a + b, then candidate s + 8 from a - b
  logic        diff_turn;
  logic        cand_valid;
  logic        cand_first;
  logic        cand_last;
  logic [3:0]  cand_sym;
  logic signed [11:0] cand_re;
  logic signed [11:0] cand_im;
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;

  assign a_re = 12'($signed(pair_a[10:0]));
  assign a_im = 12'($signed(pair_a[21:11]));
  assign b_re = 12'($signed(pair_b[10:0]));
  assign b_im = 12'($signed(pair_b[21:11]));

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_turn <= 1'b0;
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
      cand_sym <= '0;
      cand_re <= '0;
      cand_im <= '0;
    end else begin
      diff_turn <= pair_valid;
      cand_valid <= pair_valid || diff_turn;
      cand_first <= pair_valid && pair_index == 3'd0;
      cand_last <= diff_turn && pair_index == 3'd7;
      cand_sym <= {diff_turn, pair_index};
      cand_re <= diff_turn ? a_re - b_re : a_re + b_re;
      cand_im <= diff_turn ? a_im - b_im : a_im + b_im;
    end
  end

  // magnitudes
  logic        abs_valid;
  logic        abs_first;
  logic        abs_last;
  logic [3:0]  abs_sym;
  logic        abs_re_neg;
  logic        abs_im_neg;
  logic [10:0] abs_re;
  logic [10:0] abs_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      abs_valid <= 1'b0;
      abs_first <= 1'b0;
      abs_last <= 1'b0;
      abs_sym <= '0;
      abs_re_neg <= 1'b0;
      abs_im_neg <= 1'b0;
      abs_re <= '0;
      abs_im <= '0;
    end else begin
      abs_valid <= cand_valid;
      abs_first <= cand_first;
      abs_last <= cand_last;
      abs_sym <= cand_sym;
      abs_re_neg <= cand_re[11];
      abs_im_neg <= cand_im[11];
      abs_re <= cand_re[11] ? 11'(-cand_re) : cand_re[10:0];
      abs_im <= cand_im[11] ? 11'(-cand_im) : cand_im[10:0];
    end
  end

  logic        mag_valid;
  logic        mag_first;
  logic        mag_last;
  logic [3:0]  mag_sym;
  logic        mag_re_neg;
  logic        mag_im_neg;
  logic [10:0] mag_re;
  logic [10:0] mag_im;
  logic [11:0] mag;

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
      mag_first <= 1'b0;
      mag_last <= 1'b0;
      mag_sym <= '0;
      mag_re_neg <= 1'b0;
      mag_im_neg <= 1'b0;
      mag_re <= '0;
      mag_im <= '0;
      mag <= '0;
    end else begin
      mag_valid <= abs_valid;
      mag_first <= abs_first;
      mag_last <= abs_last;
      mag_sym <= abs_sym;
      mag_re_neg <= abs_re_neg;
      mag_im_neg <= abs_im_neg;
      mag_re <= abs_re;
      mag_im <= abs_im;
      mag <= 12'(abs_re) + 12'(abs_im);
    end
  end

  // running best, ties keep the earlier candidate
  logic [11:0] best;
  logic [3:0]  best_sym;
  logic        best_re_neg;
  logic        best_im_neg;
  logic [10:0] best_re;
  logic [10:0] best_im;
  logic        take;

  assign take = mag_first || mag > best;

  always_ff @(posedge clk) begin
    if (rst) begin
      best <= '0;
      best_sym <= '0;
      best_re_neg <= 1'b0;
      best_im_neg <= 1'b0;
      best_re <= '0;
      best_im <= '0;
      win_valid <= 1'b0;
      win_sym <= '0;
      win_re_neg <= 1'b0;
      win_im_neg <= 1'b0;
      win_re_abs <= '0;
      win_im_abs <= '0;
    end else begin
      if (mag_valid && take) begin
        best <= mag;
        best_sym <= mag_sym;
        best_re_neg <= mag_re_neg;
        best_im_neg <= mag_im_neg;
        best_re <= mag_re;
        best_im <= mag_im;
      end
      win_valid <= mag_valid && mag_last;
      if (mag_valid && mag_last) begin
        win_sym <= take ? mag_sym : best_sym;
        win_re_neg <= take ? mag_re_neg : best_re_neg;
        win_im_neg <= take ? mag_im_neg : best_im_neg;
        win_re_abs <= take ? mag_re : best_re;
        win_im_abs <= take ? mag_im : best_im;
      end
    end
  end

endmodule
