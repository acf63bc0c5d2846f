module nbrx_apb_uwb (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,

  // request from the pclk side, held while req differs from ack
  input  logic        req,
  input  logic [9:0]  addr,
  input  logic        write,
  input  logic [31:0] wdata,
  input  logic [31:0] low_word,
  output logic        ack,
  output logic [31:0] rdata,

  // timing engine
  output logic [47:0] cfg_start,
  output logic [7:0]  cfg_ch_ctrl_we,
  output logic [8:0]  cfg_ch_ctrl_data,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic        tbl_sched,
  output logic [7:0]  tbl_addr,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata,
  input  logic        epoch_drop_inc,
  input  logic [7:0]  te_running
);

  localparam logic [2:0] TE_START_LO = 3'd0;
  localparam logic [2:0] TE_START_HI = 3'd1;
  localparam logic [2:0] EPOCH_DROPS = 3'd2;
  localparam logic [2:0] TE_STATUS   = 3'd3;
  localparam logic [2:0] EPOCH_CLEAR = 3'd4;

  // request detection
  logic req_sync;
  logic seen;
  logic link_reset;
  logic access;
  logic table_access;
  logic reg_access;
  logic write_en;
  logic ch_ctrl_en;

  nbrx_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // a table access still running after a link reset holds off the next request
  assign link_reset = rst | link_rst;
  assign access = (req_sync != seen) & ~link_reset & ~tbl_req;
  assign table_access = access & (addr[9:8] != 2'd0);
  assign reg_access = access & (addr[9:8] == 2'd0);
  assign write_en = reg_access & write;
  assign ch_ctrl_en = write_en & addr[3];

  // configuration registers
  logic [8:0] ch_ctrl [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_start <= '0;
      cfg_ch_ctrl_we <= '0;
      cfg_ch_ctrl_data <= '0;
      for (int c = 0; c < 8; c++) begin
        ch_ctrl[c] <= '0;
      end
    end else begin
      cfg_ch_ctrl_we <= '0;
      if (ch_ctrl_en) begin
        cfg_ch_ctrl_we[addr[2:0]] <= 1'b1;
        cfg_ch_ctrl_data <= wdata[8:0];
        ch_ctrl[addr[2:0]] <= wdata[8:0];
      end
      if (write_en && addr[3:0] == {1'b0, TE_START_LO}) begin
        cfg_start[31:0] <= wdata;
      end
      if (write_en && addr[3:0] == {1'b0, TE_START_HI}) begin
        cfg_start[47:32] <= wdata[15:0];
      end
    end
  end

  // epoch drop counter
  logic [31:0] epoch_drops;
  logic        epoch_clear;

  assign epoch_clear = write_en && addr[3:0] == {1'b0, EPOCH_CLEAR} && wdata[0];

  always_ff @(posedge clk) begin
    if (rst || epoch_clear) begin
      epoch_drops <= '0;
    end else if (epoch_drop_inc) begin
      epoch_drops <= epoch_drops + 32'd1;
    end
  end

  // table request
  logic upper_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
    end else if (table_access) begin
      tbl_req <= 1'b1;
    end else if (tbl_ack) begin
      tbl_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_access) begin
      tbl_we <= write;
      tbl_sched <= addr[9];
      tbl_addr <= addr[9] ? addr[8:1] : addr[7:0];
      tbl_wdata[63:32] <= wdata;
      tbl_wdata[31:0] <= addr[9] ? low_word : wdata;
      upper_half <= addr[9] & addr[0];
    end
  end

  // read data
  logic [31:0] read_word;
  logic [31:0] table_word;

  always_comb begin
    read_word = '0;
    if (addr[3]) begin
      read_word = {23'd0, ch_ctrl[addr[2:0]]};
    end else begin
      case (addr[2:0])
        TE_START_LO: read_word = cfg_start[31:0];
        TE_START_HI: read_word = {16'd0, cfg_start[47:32]};
        EPOCH_DROPS: read_word = epoch_drops;
        TE_STATUS:   read_word = {24'd0, te_running};
        default:     read_word = '0;
      endcase
    end
  end

  assign table_word = upper_half ? tbl_rdata[63:32] : tbl_rdata[31:0];

  // answer
  always_ff @(posedge clk) begin
    if (link_reset) begin
      seen <= 1'b0;
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      if (access) begin
        seen <= req_sync;
      end
      if (reg_access) begin
        ack <= req_sync;
        rdata <= read_word;
      end else if (tbl_req && tbl_ack) begin
        ack <= seen;
        rdata <= table_word;
      end
    end
  end

endmodule
