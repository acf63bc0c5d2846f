module nbrx_binrot (
  input  logic        clk,
  input  logic        rst,
  input  logic        fe_valid,
  input  logic [2:0]  fe_chan,
  input  logic [5:0]  fe_idx,
  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic [15:0] cfg_bin_step,
  output logic        rot_valid,
  output logic [2:0]  rot_chan,
  output logic [5:0]  rot_idx,
  output logic [79:0] rot_iq
);

  // channel bin phase
  logic [15:0] bin_phase [8];
  logic [15:0] phase_now;
  logic [7:0]  in_i;
  logic [7:0]  in_q;

  // sample tags, stages 1 to 6
  logic [6:1] valid_pipe;
  logic [2:0] chan_pipe [6:1];
  logic [5:0] idx_pipe [6:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 6'd0;
      rot_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], fe_valid};
      rot_valid <= valid_pipe[6];
    end
    chan_pipe[1] <= fe_chan;
    idx_pipe[1] <= fe_idx;
    for (int s = 2; s <= 6; s++) begin
      chan_pipe[s] <= chan_pipe[s - 1];
      idx_pipe[s] <= idx_pipe[s - 1];
    end
    rot_chan <= chan_pipe[6];
    rot_idx <= idx_pipe[6];
  end

  always_ff @(posedge clk) begin
    phase_now <= bin_phase[fe_chan];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        bin_phase[c] <= 16'd0;
      end
    end else if (valid_pipe[1]) begin
      bin_phase[chan_pipe[1]] <= phase_now + cfg_bin_step;
    end
  end

  // bin angles (2b - 7) * A
  logic [15:0] turn [8];
  logic [5:0]  angle [8];
  logic [7:0]  mid_i;
  logic [7:0]  mid_q;

  assign turn[0] = phase_now - (phase_now << 3);
  assign turn[1] = 16'd0 - phase_now - (phase_now << 2);
  assign turn[2] = phase_now - (phase_now << 2);
  assign turn[3] = 16'd0 - phase_now;
  assign turn[4] = phase_now;
  assign turn[5] = phase_now + (phase_now << 1);
  assign turn[6] = phase_now + (phase_now << 2);
  assign turn[7] = (phase_now << 3) - phase_now;

  always_ff @(posedge clk) begin
    in_i <= fe_i;
    in_q <= fe_q;
    mid_i <= in_i;
    mid_q <= in_q;
    for (int b = 0; b < 8; b++) begin
      angle[b] <= turn[b][15:10];
    end
  end

  // eight rotations
  for (genvar b = 0; b < 8; b++) begin : g_bin
    logic signed [7:0] cos_val;
    logic signed [7:0] sin_val;
    logic signed [4:0] bin_i;
    logic signed [4:0] bin_q;

    nbrx_fe_sincos u_table (
      .angle   (angle[b]),
      .cos_val (cos_val),
      .sin_val (sin_val)
    );

    nbrx_fe_rotate #(
      .SHIFT (10),
      .WIDTH (5)
    ) u_rotate (
      .clk     (clk),
      .in_i    (mid_i),
      .in_q    (mid_q),
      .cos_val (cos_val),
      .sin_val (sin_val),
      .out_i   (bin_i),
      .out_q   (bin_q)
    );

    assign rot_iq[10 * b +: 5] = bin_i;
    assign rot_iq[10 * b + 5 +: 5] = bin_q;
  end

endmodule
