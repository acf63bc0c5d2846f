module nbrx_vit (
  input  logic       clk,
  input  logic       rst,
  input  logic       dm_sb_valid,
  input  logic [2:0] dm_sb_chan,
  input  logic       dm_sb_first,
  input  logic [7:0] dm_sb,
  output logic       vit_valid,
  output logic [2:0] vit_chan,
  output logic       vit_bit
);

  localparam logic [7:0] INIT_PENALTY = 8'd32;

  // input fifo
  logic [11:0] fifo_mem [8];
  logic [2:0]  fifo_wr_ptr;
  logic [2:0]  fifo_rd_ptr;
  logic [3:0]  fifo_count;
  logic        fifo_pop;

  always_ff @(posedge clk) begin
    if (dm_sb_valid && !fifo_count[3]) begin
      fifo_mem[fifo_wr_ptr] <= {dm_sb_first, dm_sb_chan, dm_sb};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (dm_sb_valid && !fifo_count[3]) begin
        fifo_wr_ptr <= fifo_wr_ptr + 3'd1;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= fifo_rd_ptr + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, dm_sb_valid && !fifo_count[3]} - {3'd0, fifo_pop};
    end
  end

  // step sequencer
  logic       busy;
  logic [3:0] phase;

  assign fifo_pop = !busy && (fifo_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= '0;
    end else if (fifo_pop) begin
      busy <= 1'b1;
      phase <= 4'd1;
    end else if (busy) begin
      busy <= (phase != 4'd14);
      phase <= phase + 4'd1;
    end
  end

  logic       in_first;
  logic [2:0] in_chan;
  logic [7:0] in_sb;

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {in_first, in_chan, in_sb} <= fifo_mem[fifo_rd_ptr];
    end
  end

  // branch metrics, one per code pair {c0, c1}
  logic [3:0] cost0_bit0;
  logic [3:0] cost0_bit1;
  logic [4:0] bm [4];

  assign cost0_bit0 = {~in_sb[3], in_sb[2:0]};
  assign cost0_bit1 = {~in_sb[7], in_sb[6:4]};

  always_ff @(posedge clk) begin
    if (busy && phase == 4'd1) begin
      bm[0] <= {1'b0, cost0_bit0} + {1'b0, cost0_bit1};
      bm[1] <= {1'b0, cost0_bit0} + {1'b0, ~cost0_bit1};
      bm[2] <= {1'b0, ~cost0_bit0} + {1'b0, cost0_bit1};
      bm[3] <= {1'b0, ~cost0_bit0} + {1'b0, ~cost0_bit1};
    end
  end

  // per-channel store
  logic [7:0]  store_pm [8][8];
  logic [7:0][15:0] store_part;
  logic [1:0]  store_phase [8];
  logic [2:0]  store_word [8];
  logic [4:0]  store_steps [8];

  logic [2:0]  chan;
  logic [15:0] part;
  logic [1:0]  word_phase;
  logic [2:0]  word_ptr;
  logic [4:0]  steps;

  always_ff @(posedge clk) begin
    if (busy && phase == 4'd1) begin
      chan <= in_chan;
      part <= store_part[in_chan];
      if (in_first) begin
        word_phase <= '0;
        word_ptr <= '0;
        steps <= '0;
      end else begin
        word_phase <= store_phase[in_chan];
        word_ptr <= store_word[in_chan];
        steps <= store_steps[in_chan];
      end
    end
  end

  // metrics wrap, and a - b is taken as negative when its top bit is set
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic below(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = a - b;
    return diff[7];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // add-compare-select
  logic [7:0] pm [8];
  logic [7:0] pm_acs [8];
  logic [7:0] decide;

  always_comb begin
    for (int ns = 0; ns < 8; ns++) begin
      logic [1:0] sel0;
      logic [7:0] cand0;
      logic [7:0] cand1;
      sel0 = {ns[2] ^ ns[1] ^ ns[0], ns[2] ^ ns[1]};
      cand0 = pm[{ns[1:0], 1'b0}] + {3'd0, bm[sel0]};
      cand1 = pm[{ns[1:0], 1'b1}] + {3'd0, bm[~sel0]};
      decide[ns] = below(cand1, cand0);
      pm_acs[ns] = decide[ns] ? cand1 : cand0;
    end
  end

  // the acs result takes the last mux ahead of the register, which keeps the store load out of the single-cycle loop
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (busy && phase == 4'd2) begin
        pm[s] <= pm_acs[s];
      end else if (busy && phase == 4'd1) begin
        if (in_first) begin
          pm[s] <= (s == 0) ? 8'd0 : INIT_PENALTY;
        end else begin
          pm[s] <= store_pm[in_chan][s];
        end
      end
    end
  end

  logic [7:0] dec;

  always_ff @(posedge clk) begin
    if (busy && phase == 4'd2) begin
      dec <= decide;
    end
  end

  // write back
  always_ff @(posedge clk) begin
    if (busy && phase == 4'd3) begin
      for (int s = 0; s < 8; s++) begin
        store_pm[chan][s] <= pm[s];
      end
      if (word_phase == 2'd2) begin
        store_phase[chan] <= 2'd0;
        store_word[chan] <= word_ptr + 3'd1;
      end else begin
        store_phase[chan] <= word_phase + 2'd1;
        store_word[chan] <= word_ptr;
      end
      if (word_phase == 2'd0) begin
        store_part[chan][7:0] <= dec;
      end
      if (word_phase == 2'd1) begin
        store_part[chan][15:8] <= dec;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        store_steps[c] <= '0;
      end
    end else if (busy && phase == 4'd3) begin
      store_steps[chan] <= (steps == 5'd24) ? steps : steps + 5'd1;
    end
  end

  logic emit;

  assign emit = (steps == 5'd24);

  // survivor memory
  logic        sram_ce;
  logic        sram_we;
  logic [5:0]  sram_addr;
  logic [27:0] sram_wdata;
  // bits 27:24 are written zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else if (busy && phase == 4'd3) begin
      sram_ce <= (word_phase == 2'd2);
      sram_we <= 1'b1;
    end else if (busy && phase >= 4'd4 && phase <= 4'd10) begin
      sram_ce <= emit;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && phase == 4'd3) begin
      sram_addr <= {chan, word_ptr};
      sram_wdata <= {4'd0, dec, part};
      read_ptr <= word_ptr - 3'd1;
    end else if (busy && phase >= 4'd4 && phase <= 4'd10) begin
      sram_addr <= {chan, read_ptr};
      read_ptr <= read_ptr - 3'd1;
    end
  end

  nbrx_sram_64x28 u_surv (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  logic [23:0] read_word;

  always_ff @(posedge clk) begin
    if (busy && phase >= 4'd6 && phase <= 4'd12) begin
      read_word <= sram_rdata[23:0];
    end
  end

  // best state, lowest index on ties
  logic [7:0] best1_pm [4];
  logic       best1_idx [4];
  logic [7:0] best2_pm [2];
  logic [1:0] best2_idx [2];

  always_ff @(posedge clk) begin
    if (busy && phase == 4'd3) begin
      for (int i = 0; i < 4; i++) begin
        best1_idx[i] <= below(pm[2 * i + 1], pm[2 * i]);
        best1_pm[i] <= below(pm[2 * i + 1], pm[2 * i]) ? pm[2 * i + 1] : pm[2 * i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && phase == 4'd4) begin
      for (int i = 0; i < 2; i++) begin
        if (below(best1_pm[2 * i + 1], best1_pm[2 * i])) begin
          best2_idx[i] <= {1'b1, best1_idx[2 * i + 1]};
          best2_pm[i] <= best1_pm[2 * i + 1];
        end else begin
          best2_idx[i] <= {1'b0, best1_idx[2 * i]};
          best2_pm[i] <= best1_pm[2 * i];
        end
      end
    end
  end

  // traceback
  logic [23:0] cur_word;
  logic [2:0]  state;
  logic [2:0]  state_cur1;
  logic [2:0]  state_cur2;
  logic [2:0]  state_cur3;
  logic [2:0]  state_rd1;
  logic [2:0]  state_rd2;
  logic [2:0]  state_rd3;

  always_ff @(posedge clk) begin
    if (busy && phase == 4'd3) begin
      cur_word[7:0] <= (word_phase == 2'd0) ? dec : part[7:0];
      cur_word[15:8] <= (word_phase == 2'd1) ? dec : part[15:8];
      cur_word[23:16] <= dec;
    end
  end

  function automatic logic [2:0] back(input logic [2:0] s, input logic [7:0] d);
    return {s[1:0], d[s]};
  endfunction

  // current word, step 3g+word_phase down to step 3g
  assign state_cur1 = (word_phase == 2'd2) ? back(state, cur_word[23:16]) : state;
  assign state_cur2 = (word_phase != 2'd0) ? back(state_cur1, cur_word[15:8]) : state_cur1;
  assign state_cur3 = back(state_cur2, cur_word[7:0]);

  // stored word, newest step first
  assign state_rd1 = back(state, read_word[23:16]);
  assign state_rd2 = back(state_rd1, read_word[15:8]);
  assign state_rd3 = back(state_rd2, read_word[7:0]);

  always_ff @(posedge clk) begin
    if (busy && phase == 4'd5) begin
      if (below(best2_pm[1], best2_pm[0])) begin
        state <= {1'b1, best2_idx[1]};
      end else begin
        state <= {1'b0, best2_idx[0]};
      end
    end else if (busy && phase == 4'd6) begin
      state <= state_cur3;
    end else if (busy && phase >= 4'd7 && phase <= 4'd13) begin
      state <= state_rd3;
    end
  end

  // output
  always_ff @(posedge clk) begin
    if (rst) begin
      vit_valid <= 1'b0;
      vit_chan <= '0;
      vit_bit <= 1'b0;
    end else begin
      vit_valid <= busy && phase == 4'd14 && emit;
      if (busy && phase == 4'd14) begin
        vit_chan <= chan;
        vit_bit <= state[word_phase];
      end
    end
  end

endmodule
