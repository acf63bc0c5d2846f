module nbrx_fe_rotate #(
  parameter int SHIFT = 7,
  parameter int WIDTH = 8
) (
  input  logic                    clk,
  input  logic signed [7:0]       in_i,
  input  logic signed [7:0]       in_q,
  input  logic signed [7:0]       cos_val,
  input  logic signed [7:0]       sin_val,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  localparam int KEEP = 16 - SHIFT;
  localparam logic signed [KEEP-1:0] HIGH = KEEP'(2 ** (WIDTH - 1) - 1);
  localparam logic signed [KEEP-1:0] LOW = -HIGH;

  function automatic logic signed [WIDTH-1:0] clip(input logic signed [KEEP-1:0] value);
    if (value > HIGH) begin
      return HIGH[WIDTH-1:0];
    end
    if (value < LOW) begin
      return LOW[WIDTH-1:0];
    end
    return value[WIDTH-1:0];
  endfunction

  // operands
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [7:0]  c;
  logic signed [7:0]  s;

  always_ff @(posedge clk) begin
    x_i <= 12'(in_i);
    x_q <= 12'(in_q);
    c <= cos_val;
    s <= sin_val;
  end

  // nibble products, high nibble signed and low nibble unsigned
  logic signed [11:0] c_high;
  logic signed [11:0] c_low;
  logic signed [11:0] s_high;
  logic signed [11:0] s_low;

  assign c_high = 12'($signed(c[7:4]));
  assign c_low = {8'd0, c[3:0]};
  assign s_high = 12'($signed(s[7:4]));
  assign s_low = {8'd0, s[3:0]};

  logic signed [11:0] ic_high;
  logic signed [11:0] ic_low;
  logic signed [11:0] qs_high;
  logic signed [11:0] qs_low;
  logic signed [11:0] qc_high;
  logic signed [11:0] qc_low;
  logic signed [11:0] is_high;
  logic signed [11:0] is_low;

  always_ff @(posedge clk) begin
    ic_high <= x_i * c_high;
    ic_low <= x_i * c_low;
    qs_high <= x_q * s_high;
    qs_low <= x_q * s_low;
    qc_high <= x_q * c_high;
    qc_low <= x_q * c_low;
    is_high <= x_i * s_high;
    is_low <= x_i * s_low;
  end

  // nibble sums
  logic signed [11:0] high_i;
  logic signed [11:0] high_q;
  logic signed [12:0] low_i;
  logic signed [12:0] low_q;

  always_ff @(posedge clk) begin
    high_i <= ic_high + qs_high;
    high_q <= qc_high - is_high;
    low_i <= 13'(ic_low) + 13'(qs_low);
    low_q <= 13'(qc_low) - 13'(is_low);
  end

  // full sums, of which only the bits above the shift are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [KEEP-1:0] top_i;
  logic signed [KEEP-1:0] top_q;

  assign sum_i = {high_i, 4'd0} + 16'(low_i);
  assign sum_q = {high_q, 4'd0} + 16'(low_q);

  always_ff @(posedge clk) begin
    top_i <= sum_i[15:SHIFT];
    top_q <= sum_q[15:SHIFT];
  end

  // saturation
  always_ff @(posedge clk) begin
    out_i <= clip(top_i);
    out_q <= clip(top_q);
  end

endmodule
