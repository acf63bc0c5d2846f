module nbrx_demod_rot (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [5:0] angle,
  input  logic [7:0] in_i,
  input  logic [7:0] in_q,
  output logic [4:0] out_i,
  output logic [4:0] out_q
);

  // quarter-wave sine table, index 0 to 16
  function automatic logic [6:0] quarter(input logic [4:0] index);
    case (index)
      5'd0:    quarter = 7'd0;
      5'd1:    quarter = 7'd12;
      5'd2:    quarter = 7'd25;
      5'd3:    quarter = 7'd37;
      5'd4:    quarter = 7'd49;
      5'd5:    quarter = 7'd60;
      5'd6:    quarter = 7'd71;
      5'd7:    quarter = 7'd81;
      5'd8:    quarter = 7'd90;
      5'd9:    quarter = 7'd98;
      5'd10:   quarter = 7'd106;
      5'd11:   quarter = 7'd112;
      5'd12:   quarter = 7'd117;
      5'd13:   quarter = 7'd122;
      5'd14:   quarter = 7'd125;
      5'd15:   quarter = 7'd126;
      default: quarter = 7'd127;
    endcase
  endfunction

  function automatic logic [4:0] fold(input logic [4:0] a);
    fold = a[4] ? 5'd16 - {1'b0, a[3:0]} : {1'b0, a[3:0]};
  endfunction

  function automatic logic [4:0] clip(input logic [5:0] high);
    logic signed [5:0] shifted;
    shifted = high;
    if (shifted > 6'sd15) begin
      clip = 5'sd15;
    end else if (shifted < -6'sd15) begin
      clip = -5'sd15;
    end else begin
      clip = shifted[4:0];
    end
  endfunction

  logic [5:0]  cos_angle;
  logic [6:0]  cos_mag;
  logic        cos_neg;
  logic [6:0]  sin_mag;
  logic        sin_neg;
  logic [7:0]  hold_i;
  logic [7:0]  hold_q;
  logic [6:0]  seq;

  assign cos_angle = angle + 6'd16;

  // table lookup and operand hold
  always_ff @(posedge clk) begin
    if (rst) begin
      cos_mag <= '0;
      cos_neg <= 1'b0;
      sin_mag <= '0;
      sin_neg <= 1'b0;
      hold_i <= '0;
      hold_q <= '0;
      seq <= '0;
    end else begin
      seq <= {seq[5:0], start};
      if (start) begin
        cos_mag <= quarter(fold(cos_angle[4:0]));
        cos_neg <= cos_angle[5];
        sin_mag <= quarter(fold(angle[4:0]));
        sin_neg <= angle[5];
        hold_i <= in_i;
        hold_q <= in_q;
      end
    end
  end

  // products in the order IC, QS, QC, IS
  logic [7:0]  mul_x;
  logic [6:0]  mul_m;
  logic        mul_neg;
  logic signed [11:0] part_lo;
  logic signed [10:0] part_hi;
  logic        part_neg;
  logic signed [15:0] product;
  logic        product_neg;

  always_comb begin
    mul_x = hold_i;
    mul_m = cos_mag;
    mul_neg = cos_neg;
    if (seq[1]) begin
      mul_x = hold_q;
      mul_m = sin_mag;
      mul_neg = sin_neg;
    end else if (seq[2]) begin
      mul_x = hold_q;
      mul_m = cos_mag;
      mul_neg = cos_neg;
    end else if (seq[3]) begin
      mul_x = hold_i;
      mul_m = sin_mag;
      mul_neg = !sin_neg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_lo <= '0;
      part_hi <= '0;
      part_neg <= 1'b0;
      product <= '0;
      product_neg <= 1'b0;
    end else begin
      part_lo <= $signed(mul_x) * $signed({1'b0, mul_m[3:0]});
      part_hi <= $signed(mul_x) * $signed({1'b0, mul_m[6:4]});
      part_neg <= mul_neg;
      product <= 16'(part_lo) + (16'(part_hi) <<< 4);
      product_neg <= part_neg;
    end
  end

  // sums and saturation
  logic signed [15:0] sum;
  logic signed [15:0] sum_next;
  logic signed [15:0] base;

  // the sign goes in as an inverted operand and a carry
  assign base = (seq[3] || seq[5]) ? sum : 16'sd0;
  assign sum_next = base + (product ^ {16{product_neg}}) + 16'(product_neg);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum <= '0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      if (seq[2] || seq[3] || seq[4] || seq[5]) begin
        sum <= sum_next;
      end
      if (seq[4]) begin
        out_i <= clip(sum[15:10]);
      end
      if (seq[6]) begin
        out_q <= clip(sum[15:10]);
      end
    end
  end

endmodule
