module nbrx_corr #(
  parameter int CORR_TAPS = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rot_valid,
  input  logic [2:0]  rot_chan,
  input  logic [5:0]  rot_idx,
  input  logic [79:0] rot_iq,
  output logic        upd_valid,
  output logic [2:0]  upd_chan,
  output logic [2:0]  upd_bin,
  output logic [5:0]  upd_idx,
  output logic [23:0] upd_lag0,
  output logic        upd_last,
  output logic        corr_update_inc,
  output logic        corr_busy_inc,
  output logic        corr_drop_inc
);

  // sample queue
  logic [2:0]  queue_chan [8];
  logic [5:0]  queue_idx [8];
  logic [79:0] queue_iq [8];
  logic [2:0]  tail;
  logic [2:0]  head;
  logic [2:0]  head_copy [4];
  logic [3:0]  count;
  logic [2:0]  bin;
  logic        read_slot;
  logic        full;
  logic        push;
  logic        issue;
  logic        pop;

  assign full = count[3];
  assign push = rot_valid && !full;
  assign issue = !read_slot && count != 4'd0;
  assign pop = issue && bin == 3'd7;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_chan[tail] <= rot_chan;
      queue_idx[tail] <= rot_idx;
      queue_iq[tail] <= rot_iq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
      tail <= 3'd0;
      head <= 3'd0;
      head_copy <= '{default: 3'd0};
      bin <= 3'd0;
      count <= 4'd0;
    end else begin
      read_slot <= !read_slot;
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
        head_copy <= '{default: head + 3'd1};
      end
      if (issue) begin
        bin <= bin + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // bin select; each head copy drives a quarter of the 80-bit entry mux
  logic [79:0] head_iq;
  logic [5:0]  head_word;

  for (genvar group = 0; group < 4; group++) begin : g_head
    assign head_iq[20 * group +: 20] = queue_iq[head_copy[group]][20 * group +: 20];
  end

  assign head_word = {queue_chan[head], bin};

  // issue stage, read command in the column registers
  logic       issue_valid;
  logic [5:0] issue_word;
  logic [5:0] issue_idx;
  logic [9:0] issue_iq;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
    issue_word <= head_word;
    issue_idx <= queue_idx[head];
    issue_iq <= head_iq[10 * bin +: 10];
  end

  // bin sums and word valid bits
  logic signed [5:0]  issue_i;
  logic signed [5:0]  issue_q;
  logic [63:0]        word_valid;
  logic               prep_valid;
  logic [5:0]         prep_word;
  logic [5:0]         prep_idx;
  logic [23:0]        prep_sums;
  logic               prep_keep;

  assign issue_i = {issue_iq[4], issue_iq[4:0]};
  assign issue_q = {issue_iq[9], issue_iq[9:5]};

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      word_valid <= 64'd0;
    end else begin
      prep_valid <= issue_valid;
      if (issue_valid) begin
        word_valid[issue_word] <= 1'b1;
      end
    end
    prep_word <= issue_word;
    prep_idx <= issue_idx;
    prep_keep <= word_valid[issue_word];
    prep_sums[5:0] <= issue_i + issue_q;
    prep_sums[11:6] <= issue_i - issue_q;
    prep_sums[17:12] <= issue_q - issue_i;
    prep_sums[23:18] <= -issue_i - issue_q;
  end

  // fetch and store stages
  logic       fetch_valid;
  logic [5:0] fetch_word;
  logic [5:0] fetch_idx;
  logic       store_valid;
  logic [5:0] store_word;
  logic [5:0] store_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      fetch_valid <= prep_valid;
      store_valid <= fetch_valid;
    end
    fetch_word <= prep_word;
    fetch_idx <= prep_idx;
    store_word <= fetch_word;
    store_idx <= fetch_idx;
  end

  // column registers: macro command and a copy of the bin sums
  logic        column_ce [3];
  logic        column_we [3];
  logic [5:0]  column_addr [3];
  logic [23:0] column_sums [3];

  for (genvar column = 0; column < 3; column++) begin : g_column
    always_ff @(posedge clk) begin
      if (rst) begin
        column_ce[column] <= 1'b0;
        column_we[column] <= 1'b0;
      end else begin
        column_ce[column] <= read_slot ? fetch_valid : issue;
        column_we[column] <= read_slot;
      end
      column_addr[column] <= read_slot ? fetch_word : head_word;
      column_sums[column] <= prep_sums;
    end
  end

  // slices; slice m takes bits 256m to 256m+255 and the low 24 bits of slice m+1
  logic [255:0] slice_rdata [6];
  logic [255:0] slice_wdata [6];
  logic [23:0]  slice_low [7];

  assign slice_low[6] = 24'd0;

  for (genvar m = 0; m < 6; m++) begin : u_slice
    nbrx_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (column_ce[m / 2]),
      .we    (column_we[m / 2]),
      .addr  (column_addr[m / 2]),
      .wdata (slice_wdata[m]),
      .rdata (slice_rdata[m])
    );

    nbrx_corr_slice #(
      .SLICE     (m),
      .CORR_TAPS (CORR_TAPS)
    ) u_update (
      .clk     (clk),
      .rdata   (slice_rdata[m]),
      .sums    (column_sums[m / 2]),
      .keep    (prep_keep),
      .above   (slice_low[m + 1]),
      .old_low (slice_low[m]),
      .wdata   (slice_wdata[m])
    );
  end

  // outputs
  assign corr_update_inc = issue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      upd_last <= 1'b0;
      corr_busy_inc <= 1'b0;
      corr_drop_inc <= 1'b0;
    end else begin
      upd_valid <= store_valid;
      upd_last <= store_valid && store_word[2:0] == 3'd7;
      corr_busy_inc <= issue || issue_valid;
      corr_drop_inc <= rot_valid && full;
    end
    if (store_valid) begin
      upd_chan <= store_word[5:3];
      upd_bin <= store_word[2:0];
      upd_idx <= store_idx;
      upd_lag0 <= slice_wdata[0][23:0];
    end
  end

endmodule
