module nbrx_fe_sincos (
  input  logic [5:0]        angle,
  output logic signed [7:0] cos_val,
  output logic signed [7:0] sin_val
);

  function automatic logic signed [7:0] sine(input logic [5:0] a);
    logic [4:0] fold;
    logic [6:0] magnitude;
    fold = (a[4:0] > 5'd16) ? 5'd0 - a[4:0] : a[4:0];
    case (fold)
      5'd0:    magnitude = 7'd0;
      5'd1:    magnitude = 7'd12;
      5'd2:    magnitude = 7'd25;
      5'd3:    magnitude = 7'd37;
      5'd4:    magnitude = 7'd49;
      5'd5:    magnitude = 7'd60;
      5'd6:    magnitude = 7'd71;
      5'd7:    magnitude = 7'd81;
      5'd8:    magnitude = 7'd90;
      5'd9:    magnitude = 7'd98;
      5'd10:   magnitude = 7'd106;
      5'd11:   magnitude = 7'd112;
      5'd12:   magnitude = 7'd117;
      5'd13:   magnitude = 7'd122;
      5'd14:   magnitude = 7'd125;
      5'd15:   magnitude = 7'd126;
      default: magnitude = 7'd127;
    endcase
    return a[5] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  assign sin_val = sine(angle);
  assign cos_val = sine(angle + 6'd16);

endmodule
