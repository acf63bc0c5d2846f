module nbrx_fe (
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  dfe_i,
  input  logic [63:0]  dfe_q,
  input  logic [7:0]   dfe_strobe,
  input  logic [7:0]   cfg_rx_enable,
  input  logic [127:0] cfg_nco_freq,
  output logic         fe_valid,
  output logic [2:0]   fe_chan,
  output logic [5:0]   fe_idx,
  output logic [7:0]   fe_i,
  output logic [7:0]   fe_q
);

  // port capture, one sample per channel
  logic [7:0] accept;
  logic [7:0] held_i [8];
  logic [7:0] held_q [8];
  logic [7:0] pending;

  assign accept = dfe_strobe & cfg_rx_enable;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (accept[c]) begin
        held_i[c] <= dfe_i[8 * c +: 8];
        held_q[c] <= dfe_q[8 * c +: 8];
      end
    end
  end

  // lowest pending channel first
  logic [7:0] served;
  logic [2:0] pick;

  assign served = pending & (~pending + 8'd1);

  always_comb begin
    pick = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (served[c]) begin
        pick = 3'(c);
      end
    end
  end

  logic       grant_valid;
  logic [2:0] grant_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 8'd0;
      grant_valid <= 1'b0;
    end else begin
      pending <= (pending & ~served) | accept;
      grant_valid <= |pending;
    end
    grant_chan <= pick;
  end

  // nco lookup and derotation
  logic [15:0]       phase [8];
  logic signed [7:0] cos_val;
  logic signed [7:0] sin_val;
  logic signed [7:0] x_i;
  logic signed [7:0] x_q;

  nbrx_fe_sincos u_nco_table (
    .angle   (phase[grant_chan][15:10]),
    .cos_val (cos_val),
    .sin_val (sin_val)
  );

  nbrx_fe_rotate #(
    .SHIFT (7),
    .WIDTH (8)
  ) u_derotate (
    .clk     (clk),
    .in_i    (held_i[grant_chan]),
    .in_q    (held_q[grant_chan]),
    .cos_val (cos_val),
    .sin_val (sin_val),
    .out_i   (x_i),
    .out_q   (x_q)
  );

  // sample tags beside the rotation, stages 2 to 7
  logic [7:2] valid_pipe;
  logic [2:0] chan_pipe [7:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 6'd0;
    end else begin
      valid_pipe <= {valid_pipe[6:2], grant_valid};
    end
    chan_pipe[2] <= grant_chan;
    for (int s = 3; s <= 7; s++) begin
      chan_pipe[s] <= chan_pipe[s - 1];
    end
  end

  // phase advance after the sample
  logic [15:0] phase_now;
  logic [15:0] phase_step;

  always_ff @(posedge clk) begin
    phase_now <= phase[grant_chan];
    phase_step <= cfg_nco_freq[16 * grant_chan +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        phase[c] <= 16'd0;
      end
    end else if (valid_pipe[2]) begin
      phase[chan_pipe[2]] <= phase_now + phase_step;
    end
  end

  // decimator state and triple sample
  logic signed [11:0] acc_now_i [8];
  logic signed [11:0] acc_now_q [8];
  logic signed [9:0]  acc_next_i [8];
  logic signed [9:0]  acc_next_q [8];
  logic [7:0]         count [8];

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [9:0]  triple_i;
  logic signed [9:0]  triple_q;
  logic signed [11:0] now_i;
  logic signed [11:0] now_q;
  logic signed [9:0]  next_i;
  logic signed [9:0]  next_q;
  logic [7:0]         count_now;

  always_ff @(posedge clk) begin
    sample_i <= x_i;
    sample_q <= x_q;
    triple_i <= 10'(x_i) + (10'(x_i) <<< 1);
    triple_q <= 10'(x_q) + (10'(x_q) <<< 1);
    now_i <= acc_now_i[chan_pipe[6]];
    now_q <= acc_now_q[chan_pipe[6]];
    next_i <= acc_next_i[chan_pipe[6]];
    next_q <= acc_next_q[chan_pipe[6]];
    count_now <= count[chan_pipe[6]];
  end

  // polyphase cic accumulation
  logic [1:0]         slot;
  logic signed [11:0] base_a_i;
  logic signed [11:0] base_a_q;
  logic signed [11:0] base_b_i;
  logic signed [11:0] base_b_q;
  logic signed [11:0] weight_a_i;
  logic signed [11:0] weight_a_q;
  logic signed [11:0] weight_b_i;
  logic signed [11:0] weight_b_q;
  logic signed [11:0] sum_a_i;
  logic signed [11:0] sum_a_q;
  logic signed [11:0] sum_b_i;
  logic signed [11:0] sum_b_q;
  logic signed [11:0] single_i;
  logic signed [11:0] single_q;
  logic signed [11:0] double_i;
  logic signed [11:0] double_q;
  logic signed [11:0] quad_i;
  logic signed [11:0] quad_q;

  assign slot = count_now[1:0];
  assign single_i = 12'(sample_i);
  assign single_q = 12'(sample_q);
  assign double_i = single_i <<< 1;
  assign double_q = single_q <<< 1;
  assign quad_i = single_i <<< 2;
  assign quad_q = single_q <<< 2;

  always_comb begin
    base_a_i = now_i;
    base_a_q = now_q;
    base_b_i = now_i;
    base_b_q = now_q;
    weight_a_i = 12'(triple_i);
    weight_a_q = 12'(triple_q);
    weight_b_i = single_i;
    weight_b_q = single_q;
    case (slot)
      2'd0: begin
        weight_a_i = quad_i;
        weight_a_q = quad_q;
      end
      2'd1: begin
        base_b_i = 12'd0;
        base_b_q = 12'd0;
      end
      2'd2: begin
        weight_a_i = double_i;
        weight_a_q = double_q;
        base_b_i = 12'(next_i);
        base_b_q = 12'(next_q);
        weight_b_i = double_i;
        weight_b_q = double_q;
      end
      default: begin
        base_a_i = 12'(next_i);
        base_a_q = 12'(next_q);
      end
    endcase
  end

  assign sum_a_i = base_a_i + weight_a_i;
  assign sum_a_q = base_a_q + weight_a_q;
  assign sum_b_i = base_b_i + weight_b_i;
  assign sum_b_q = base_b_q + weight_b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        acc_now_i[c] <= 12'd0;
        acc_now_q[c] <= 12'd0;
        acc_next_i[c] <= 10'd0;
        acc_next_q[c] <= 10'd0;
        count[c] <= 8'd0;
      end
    end else if (valid_pipe[7]) begin
      acc_now_i[chan_pipe[7]] <= sum_a_i;
      acc_now_q[chan_pipe[7]] <= sum_a_q;
      if (slot == 2'd1 || slot == 2'd2) begin
        acc_next_i[chan_pipe[7]] <= sum_b_i[9:0];
        acc_next_q[chan_pipe[7]] <= sum_b_q[9:0];
      end
      count[chan_pipe[7]] <= count_now + 8'd1;
    end
  end

  // output after input 4m+3
  always_ff @(posedge clk) begin
    if (rst) begin
      fe_valid <= 1'b0;
    end else begin
      fe_valid <= valid_pipe[7] && slot == 2'd3;
    end
    if (valid_pipe[7] && slot == 2'd3) begin
      fe_chan <= chan_pipe[7];
      fe_idx <= count_now[7:2];
      fe_i <= sum_b_i[11:4];
      fe_q <= sum_b_q[11:4];
    end
  end

endmodule
