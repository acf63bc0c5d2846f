module nbrx_pdet (
  input  logic        clk,
  input  logic        rst,
  input  logic        upd_valid,
  input  logic [2:0]  upd_chan,
  input  logic [2:0]  upd_bin,
  input  logic [5:0]  upd_idx,
  input  logic [23:0] upd_lag0,
  input  logic        upd_last,
  input  logic [31:0] nb_time,
  input  logic [7:0]  dm_busy,
  input  logic [12:0] cfg_thresh,
  input  logic [15:0] cfg_holdoff,
  output logic        dec_valid,
  output logic [2:0]  dec_chan,
  output logic [2:0]  dec_bin,
  output logic [5:0]  dec_idx,
  output logic [12:0] dec_metric,
  output logic [31:0] dec_stamp
);

  // magnitudes of the lag-0 sums
  logic [11:0] lag_i;
  logic [11:0] lag_q;
  logic [11:0] mag_i;
  logic [11:0] mag_q;
  logic        mag_valid;
  logic        mag_last;
  logic [2:0]  mag_chan;
  logic [2:0]  mag_bin;
  logic [5:0]  mag_idx;

  assign lag_i = upd_lag0[11:0];
  assign lag_q = upd_lag0[23:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= upd_valid;
    end
    mag_i <= lag_i[11] ? 12'd0 - lag_i : lag_i;
    mag_q <= lag_q[11] ? 12'd0 - lag_q : lag_q;
    mag_last <= upd_last;
    mag_chan <= upd_chan;
    mag_bin <= upd_bin;
    mag_idx <= upd_idx;
  end

  // bin metric
  logic [12:0] metric;
  logic        metric_valid;
  logic        metric_last;
  logic [2:0]  metric_chan;
  logic [2:0]  metric_bin;
  logic [5:0]  metric_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= mag_valid;
    end
    metric <= 13'(mag_i) + 13'(mag_q);
    metric_last <= mag_last;
    metric_chan <= mag_chan;
    metric_bin <= mag_bin;
    metric_idx <= mag_idx;
  end

  // best bin of the sample, larger metric first and then lower bin
  logic        first;
  logic        better;
  logic [12:0] best_metric;
  logic [2:0]  best_bin;
  logic        done;
  logic [2:0]  done_chan;
  logic [5:0]  done_idx;

  assign better = first || {metric, ~metric_bin} > {best_metric, ~best_bin};

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b1;
      done <= 1'b0;
    end else begin
      if (metric_valid) begin
        first <= metric_last;
      end
      done <= metric_valid && metric_last;
    end
    if (metric_valid && better) begin
      best_metric <= metric;
      best_bin <= metric_bin;
    end
    done_chan <= metric_chan;
    done_idx <= metric_idx;
  end

  // hold-off state of the channel
  logic [15:0] holdoff_left [8];
  logic        blocked;
  logic [15:0] holdoff_less;

  always_ff @(posedge clk) begin
    blocked <= holdoff_left[metric_chan] != 16'd0;
    holdoff_less <= holdoff_left[metric_chan] - 16'd1;
  end

  // decision
  logic decide;

  assign decide = done && best_metric >= cfg_thresh && !blocked && !dm_busy[done_chan];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        holdoff_left[c] <= 16'd0;
      end
    end else if (decide) begin
      holdoff_left[done_chan] <= cfg_holdoff;
    end else if (done && blocked) begin
      holdoff_left[done_chan] <= holdoff_less;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_chan <= 3'd0;
      dec_bin <= 3'd0;
      dec_idx <= 6'd0;
      dec_metric <= 13'd0;
      dec_stamp <= 32'd0;
    end else begin
      dec_valid <= decide;
      if (decide) begin
        dec_chan <= done_chan;
        dec_bin <= best_bin;
        dec_idx <= done_idx;
        dec_metric <= best_metric;
        dec_stamp <= nb_time;
      end
    end
  end

endmodule
