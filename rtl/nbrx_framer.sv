module nbrx_framer (
  input  logic        clk,
  input  logic        rst,
  input  logic        dm_sym_valid,
  input  logic [2:0]  dm_sym_chan,
  input  logic [3:0]  dm_sym,
  input  logic        vit_valid,
  input  logic [2:0]  vit_chan,
  input  logic        vit_bit,
  input  logic        dec_valid,
  input  logic [2:0]  dec_chan,
  input  logic [2:0]  dec_bin,
  input  logic [31:0] dec_stamp,
  output logic [63:0] frame_data,
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [7:0]  fr_coded,
  output logic [7:0]  fr_done,
  output logic        frame_drop_inc,
  output logic        frame_abort_inc
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SEARCH = 3'd1;
  localparam logic [2:0] PHR_LOW = 3'd2;
  localparam logic [2:0] PHR_HIGH = 3'd3;
  localparam logic [2:0] PAYLOAD = 3'd4;

  localparam int SFD_TIMEOUT = 12;
  localparam int WORD_BYTES = 7;

  // channel state
  logic [2:0]  state [8];
  logic        coded [8];
  logic        live [8];
  logic [7:0]  acc [8];
  logic [2:0]  bit_count [8];
  logic [6:0]  count [8];
  logic [2:0]  byte_index [8];
  logic [2:0]  hdr_bin [8];
  logic [31:0] hdr_stamp [8];

  // channel word buffer
  logic [7:0][55:0] buf_data;
  logic [2:0]  buf_count [8];
  logic        buf_last [8];
  logic        buf_pend [8];
  logic        buf_abort [8];

  // input events per channel
  logic [7:0] dec_hit;
  logic [7:0] restart_abort;
  logic [7:0] event_hit;
  logic [7:0] acc_next [8];
  logic [2:0] bit_next [8];
  logic [7:0] phr_done;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      dec_hit[c] = dec_valid && dec_chan == 3'(c);
      restart_abort[c] = dec_hit[c] && state[c] == PAYLOAD && live[c];
      if (state[c] == PAYLOAD && coded[c]) begin
        event_hit[c] = vit_valid && vit_chan == 3'(c);
        acc_next[c] = {vit_bit, acc[c][7:1]};
        bit_next[c] = bit_count[c] + 3'd1;
      end else begin
        event_hit[c] = dm_sym_valid && dm_sym_chan == 3'(c);
        acc_next[c] = {dm_sym, acc[c][7:4]};
        bit_next[c] = bit_count[c] + 3'd4;
      end
      phr_done[c] = !dec_hit[c] && event_hit[c] && state[c] == PHR_HIGH && acc_next[c][6:0] != 7'd0;
    end
  end

  // fifo fill and arbitration
  logic [4:0]  fill;
  logic        space;
  logic        hdr_valid;
  logic        hdr_blocked;
  logic [2:0]  hdr_chan;
  logic [7:0]  hdr_phr;
  logic        hdr_admit;
  logic        hdr_drop;
  logic [7:0]  request;
  logic [7:0]  grant;
  logic [7:0]  grant_write;
  logic [7:0]  grant_abort;
  logic [63:0] hdr_word;
  logic [63:0] buf_word;

  assign space = !fill[4];
  assign hdr_admit = hdr_valid && space && !hdr_blocked;
  assign hdr_drop = hdr_valid && !hdr_admit;

  // when full, only data words are offered so that one of them aborts per cycle
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (space) begin
        request[c] = buf_pend[c];
      end else begin
        request[c] = buf_pend[c] && !buf_abort[c];
      end
    end
  end

  assign grant = request & (~request + 8'd1);
  assign grant_write = (space && !hdr_admit) ? grant : 8'd0;
  assign grant_abort = space ? 8'd0 : grant;

  assign hdr_word = {8'd0, hdr_stamp[hdr_chan], 4'd0, hdr_phr[7], hdr_bin[hdr_chan], 1'b0, hdr_phr[6:0], 3'd0, 1'b0, 1'b1, hdr_chan};

  always_comb begin
    buf_word = '0;
    for (int c = 0; c < 8; c++) begin
      if (grant[c]) begin
        buf_word = buf_word | {buf_data[c], buf_count[c], buf_last[c], 1'b0, 3'(c)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= |phr_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (phr_done[c]) begin
        hdr_chan <= 3'(c);
        hdr_phr <= acc_next[c];
        hdr_blocked <= buf_pend[c] && buf_abort[c];
      end
    end
  end

  // channel state machines
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        state[c] <= IDLE;
        buf_pend[c] <= 1'b0;
        fr_coded[c] <= 1'b0;
        fr_done[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        fr_coded[c] <= 1'b0;
        fr_done[c] <= 1'b0;

        // arbitration results
        if (grant_write[c]) begin
          buf_pend[c] <= 1'b0;
        end
        if (hdr_admit && hdr_chan == 3'(c)) begin
          live[c] <= 1'b1;
        end

        // a data word that finds the fifo full, or an admitted frame cut short by a new decision
        if (grant_abort[c] || restart_abort[c]) begin
          live[c] <= 1'b0;
          buf_pend[c] <= 1'b1;
          buf_abort[c] <= 1'b1;
          buf_last[c] <= 1'b1;
          buf_count[c] <= 3'd0;
          buf_data[c] <= '0;
        end

        if (dec_hit[c]) begin
          state[c] <= SEARCH;
          count[c] <= '0;
          acc[c] <= '0;
          hdr_bin[c] <= dec_bin;
          hdr_stamp[c] <= dec_stamp;
        end else if (event_hit[c]) begin
          acc[c] <= acc_next[c];
          case (state[c])
            SEARCH: begin
              count[c] <= count[c] + 7'd1;
              if (acc_next[c] == 8'hA7) begin
                state[c] <= PHR_LOW;
              end else if (count[c] == 7'(SFD_TIMEOUT - 1)) begin
                state[c] <= IDLE;
                fr_done[c] <= 1'b1;
              end
            end

            PHR_LOW: begin
              state[c] <= PHR_HIGH;
            end

            PHR_HIGH: begin
              coded[c] <= acc_next[c][7];
              count[c] <= acc_next[c][6:0];
              bit_count[c] <= '0;
              byte_index[c] <= '0;
              live[c] <= 1'b0;
              if (acc_next[c][6:0] == 7'd0) begin
                state[c] <= IDLE;
                fr_done[c] <= 1'b1;
              end else begin
                state[c] <= PAYLOAD;
                fr_coded[c] <= acc_next[c][7];
              end
            end

            PAYLOAD: begin
              bit_count[c] <= bit_next[c];
              if (bit_next[c] == 3'd0) begin
                count[c] <= count[c] - 7'd1;
                if (count[c] == 7'd1) begin
                  state[c] <= IDLE;
                  fr_done[c] <= 1'b1;
                end
                if (live[c]) begin
                  // lane by lane with constant selects: a variable part-select write here simulated wrongly once read by yosys (only lane 0 kept)
                  if (byte_index[c] == 3'd0) begin
                    buf_data[c] <= {48'd0, acc_next[c]};
                  end
                  for (int lane = 1; lane < WORD_BYTES; lane++) begin
                    if (byte_index[c] == 3'(lane)) begin
                      buf_data[c][8 * lane +: 8] <= acc_next[c];
                    end
                  end
                  if (count[c] == 7'd1 || byte_index[c] == 3'(WORD_BYTES - 1)) begin
                    buf_pend[c] <= 1'b1;
                    buf_abort[c] <= 1'b0;
                    buf_last[c] <= (count[c] == 7'd1);
                    buf_count[c] <= byte_index[c] + 3'd1;
                    byte_index[c] <= '0;
                  end else begin
                    byte_index[c] <= byte_index[c] + 3'd1;
                  end
                end
              end
            end

            default: begin
            end
          endcase
        end
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_drop_inc <= 1'b0;
      frame_abort_inc <= 1'b0;
    end else begin
      frame_drop_inc <= hdr_drop;
      frame_abort_inc <= (|grant_abort) || (|restart_abort);
    end
  end

  // write stage
  logic        wr_valid;
  logic [63:0] wr_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= hdr_admit || (|grant_write);
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_admit) begin
      wr_data <= hdr_word;
    end else if (|grant_write) begin
      wr_data <= buf_word;
    end
  end

  // output fifo
  logic [63:0] fifo_mem [16];
  logic [4:0]  wr_ptr;
  logic [4:0]  rd_ptr;
  logic        out_load;

  assign out_load = (wr_ptr != rd_ptr) && (!frame_valid || frame_ready);

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      fifo_mem[wr_ptr[3:0]] <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fill <= '0;
      frame_valid <= 1'b0;
      frame_data <= '0;
    end else begin
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 5'd1;
      end
      if (out_load) begin
        rd_ptr <= rd_ptr + 5'd1;
        frame_data <= fifo_mem[rd_ptr[3:0]];
        frame_valid <= 1'b1;
      end else if (frame_ready) begin
        frame_valid <= 1'b0;
      end
      fill <= fill + {4'd0, hdr_admit || (|grant_write)} - {4'd0, out_load};
    end
  end

endmodule
