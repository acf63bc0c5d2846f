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

  // 64 is the one allowed value: with fewer taps the lag-0 sum spans less than
  // a symbol, and a clean frame can be decided on a neighbouring bin, a whole
  // bin more offset than the demodulator tracks
  if (CORR_TAPS != 64) begin : g_taps_not_allowed
    $fatal(1, "nbrx_corr: CORR_TAPS is %0d, and only 64 is allowed", CORR_TAPS);
  end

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
  logic        dispatch;
  logic        pop;

  assign full = count[3];
  assign push = rot_valid && !full;
  assign dispatch = !read_slot && count != 4'd0;
  assign pop = dispatch && bin == 3'd7;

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
      bin <= 3'd0;
      count <= 4'd0;
    end else begin
      read_slot <= !read_slot;
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      if (dispatch) begin
        bin <= bin + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // head entry and bin
  // the head pointer has four copies, each selecting 20 bits of the entry, because one
  // copy would drive more than 300 mux inputs
  logic [79:0] head_iq;
  logic [5:0]  head_word;

  for (genvar group = 0; group < 4; group++) begin : g_head
    logic [2:0] pointer;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        pointer <= 3'd0;
      end else if (pop) begin
        pointer <= head + 3'd1;
      end
    end

    assign head_copy[group] = pointer;
    assign head_iq[20 * group +: 20] = queue_iq[head_copy[group]][20 * group +: 20];
  end

  assign head_word = {queue_chan[head], bin};

  // request stage, read command in the column registers
  logic       request_valid;
  logic [5:0] request_word;
  logic [5:0] request_idx;
  logic [9:0] request_iq;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= dispatch;
    end
    request_word <= head_word;
    request_idx <= queue_idx[head];
    request_iq <= head_iq[10 * bin +: 10];
  end

  // bin sums and word valid bits
  logic signed [5:0]  request_i;
  logic signed [5:0]  request_q;
  logic [63:0]        word_valid;
  logic               prep_valid;
  logic [5:0]         prep_word;
  logic [5:0]         prep_idx;
  logic [23:0]        prep_sums;
  logic               prep_keep;

  assign request_i = {request_iq[4], request_iq[4:0]};
  assign request_q = {request_iq[9], request_iq[9:5]};

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      word_valid <= 64'd0;
    end else begin
      prep_valid <= request_valid;
      if (request_valid) begin
        word_valid[request_word] <= 1'b1;
      end
    end
    prep_word <= request_word;
    prep_idx <= request_idx;
    prep_keep <= word_valid[request_word];
    prep_sums[5:0] <= request_i + request_q;
    prep_sums[11:6] <= request_i - request_q;
    prep_sums[17:12] <= request_q - request_i;
    prep_sums[23:18] <= -request_i - request_q;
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

  // column registers
  logic        column_ce [3];
  logic        column_we [3];
  logic [5:0]  column_addr [3];
  logic [23:0] column_sums [3];

  // each column has its own command and sums registers, and keep stops synthesis from
  // merging them again
  for (genvar column = 0; column < 3; column++) begin : g_column
    logic       ce;
    logic       we;
    logic [5:0] addr;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= read_slot ? fetch_valid : dispatch;
        we <= read_slot;
      end
      addr <= read_slot ? fetch_word : head_word;
    end

    assign column_ce[column] = ce;
    assign column_we[column] = we;
    assign column_addr[column] = addr;

    if (512 * column < 24 * CORR_TAPS) begin : g_sums
      logic [23:0] sums;

      (* keep *) always_ff @(posedge clk) begin
        sums <= prep_sums;
      end

      assign column_sums[column] = sums;
    end else begin : g_no_sums
      assign column_sums[column] = 24'd0;
    end
  end

  // slices
  // slice m also reads the low 24 bits of r in slice m+1, because lags straddle the macros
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
  assign corr_update_inc = request_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      upd_last <= 1'b0;
      corr_busy_inc <= 1'b0;
      corr_drop_inc <= 1'b0;
    end else begin
      upd_valid <= store_valid;
      upd_last <= store_valid && store_word[2:0] == 3'd7;
      corr_busy_inc <= dispatch || request_valid;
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
