module nbrx_nbtime (
  input  logic        clk,
  input  logic        rst,
  output logic [31:0] nb_time,
  output logic [31:0] nb_gray
);

  // reset two cycles late
  logic rst_late1;
  logic rst_late2;

  always_ff @(posedge clk) begin
    rst_late1 <= rst;
    rst_late2 <= rst_late1;
  end

  // count in two halves, the upper half steps on a carry flag registered a cycle ahead
  logic        low_full;
  logic [31:0] time_next;

  assign time_next[15:0] = nb_time[15:0] + 16'd1;
  assign time_next[31:16] = low_full ? nb_time[31:16] + 16'd1 : nb_time[31:16];

  always_ff @(posedge clk) begin
    if (rst_late2) begin
      nb_time <= 32'd0;
      nb_gray <= 32'd0;
      low_full <= 1'b0;
    end else begin
      nb_time <= time_next;
      nb_gray <= time_next ^ (time_next >> 1);
      low_full <= nb_time[15:0] == 16'hfffe;
    end
  end

endmodule
