module nbrx_apb_nb (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_rst,

  // request from the pclk side, held while req differs from ack
  input  logic         req,
  input  logic [5:0]   addr,
  input  logic         write,
  input  logic [15:0]  wdata,
  output logic         ack,
  output logic [31:0]  rdata,

  // configuration
  output logic [7:0]   cfg_rx_enable,
  output logic [127:0] cfg_nco_freq,
  output logic [15:0]  cfg_bin_step,
  output logic [12:0]  cfg_thresh,
  output logic [15:0]  cfg_holdoff,

  // status sources
  input  logic         corr_update_inc,
  input  logic         corr_busy_inc,
  input  logic         corr_drop_inc,
  input  logic         frame_drop_inc,
  input  logic         frame_abort_inc,
  input  logic         event_drop_inc,
  input  logic         upd_valid,
  input  logic [2:0]   upd_chan,
  input  logic [2:0]   upd_bin,
  input  logic [23:0]  upd_lag0,
  input  logic         dec_valid,
  input  logic [2:0]   dec_chan,
  input  logic [2:0]   dec_bin,
  input  logic [12:0]  dec_metric,
  input  logic [31:0]  dec_stamp
);

  localparam logic [5:0] RX_CTRL      = 6'd4;
  localparam logic [5:0] PDET_THRESH  = 6'd5;
  localparam logic [5:0] PDET_HOLDOFF = 6'd6;
  localparam logic [5:0] BIN_STEP     = 6'd7;
  localparam logic [5:0] LAG0_SEL     = 6'd16;
  localparam logic [5:0] COUNT_CLEAR  = 6'd40;

  // request detection
  logic req_sync;
  logic link_reset;
  logic access;
  logic write_en;

  nbrx_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign link_reset = rst | link_rst;
  assign access = (req_sync != ack) & ~link_reset;
  assign write_en = access & write;

  // configuration registers
  logic [15:0] nco_freq [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rx_enable <= 8'hff;
      cfg_thresh <= 13'h400;
      cfg_holdoff <= 16'h100;
      cfg_bin_step <= 16'h100;
      for (int c = 0; c < 8; c++) begin
        nco_freq[c] <= '0;
      end
    end else if (write_en) begin
      case (addr)
        RX_CTRL:      cfg_rx_enable <= wdata[7:0];
        PDET_THRESH:  cfg_thresh <= wdata[12:0];
        PDET_HOLDOFF: cfg_holdoff <= wdata[15:0];
        BIN_STEP:     cfg_bin_step <= wdata[15:0];
        default: begin
          if (addr[5:3] == 3'd1) begin
            nco_freq[addr[2:0]] <= wdata[15:0];
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      cfg_nco_freq[16*c +: 16] = nco_freq[c];
    end
  end

  // lag-0 monitor
  logic [5:0]  lag0_sel;
  logic [23:0] lag0_data;
  logic [7:0]  lag0_count;
  logic        lag0_hit;

  assign lag0_hit = upd_valid & (upd_chan == lag0_sel[2:0]) & (upd_bin == lag0_sel[5:3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      lag0_sel <= '0;
      lag0_data <= '0;
      lag0_count <= '0;
    end else if (write_en && addr == LAG0_SEL) begin
      lag0_sel <= wdata[5:0];
      lag0_count <= '0;
    end else if (lag0_hit) begin
      lag0_data <= upd_lag0;
      lag0_count <= lag0_count + 8'd1;
    end
  end

  // event counters
  logic [5:0]  count_inc;
  logic [5:0]  count_clear;
  logic [31:0] count [6];

  assign count_inc = {event_drop_inc, frame_abort_inc, frame_drop_inc,
                      corr_drop_inc, corr_busy_inc, corr_update_inc};
  assign count_clear = (write_en && addr == COUNT_CLEAR) ? wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (rst || count_clear[i]) begin
        count[i] <= '0;
      end else if (count_inc[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // last decision per channel
  logic [31:0] last_stamp [8];
  logic [16:0] last_metric [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        last_stamp[c] <= '0;
        last_metric[c] <= '0;
      end
    end else if (dec_valid) begin
      last_stamp[dec_chan] <= dec_stamp;
      last_metric[dec_chan] <= {1'b1, dec_bin, dec_metric};
    end
  end

  // read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (addr[5:3])
      3'd0: begin
        case (addr[2:0])
          3'd4:    read_word = {24'd0, cfg_rx_enable};
          3'd5:    read_word = {19'd0, cfg_thresh};
          3'd6:    read_word = {16'd0, cfg_holdoff};
          3'd7:    read_word = {16'd0, cfg_bin_step};
          default: read_word = '0;
        endcase
      end
      3'd1: read_word = {16'd0, nco_freq[addr[2:0]]};
      3'd2: begin
        case (addr[2:0])
          3'd0:    read_word = {26'd0, lag0_sel};
          3'd1:    read_word = {lag0_count, lag0_data};
          3'd2:    read_word = count[0];
          3'd3:    read_word = count[1];
          3'd4:    read_word = count[2];
          3'd5:    read_word = count[3];
          3'd6:    read_word = count[4];
          default: read_word = count[5];
        endcase
      end
      3'd3:    read_word = last_stamp[addr[2:0]];
      3'd4:    read_word = {15'd0, last_metric[addr[2:0]]};
      default: read_word = '0;
    endcase
  end

  // answer
  always_ff @(posedge clk) begin
    if (link_reset) begin
      ack <= 1'b0;
      rdata <= '0;
    end else if (access) begin
      ack <= req_sync;
      rdata <= read_word;
    end
  end

endmodule
