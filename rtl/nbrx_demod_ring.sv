module nbrx_demod_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [2:0]  load_chan,
  input  logic [4:0]  load_i,
  input  logic [4:0]  load_q,
  input  logic [5:0]  load_pos,
  input  logic        load_fresh,
  input  logic        load_last,
  output logic [3:0]  step,
  output logic        pair_valid,
  output logic [2:0]  pair_index,
  output logic [21:0] pair_a,
  output logic [21:0] pair_b
);

  // even chips c0, c2, .. c30 and odd chips c1, .. c31 of symbol 0, index k in bit k
  localparam logic [15:0] CHIP_EVEN = 16'b1110_1000_1001_0101;
  localparam logic [15:0] CHIP_ODD  = 16'b0100_0011_1001_1011;

  // slot counter and running job
  logic        run;
  logic [2:0]  chan;
  logic [4:0]  job_i;
  logic [4:0]  job_q;
  logic [5:0]  job_pos;
  logic        fresh;
  logic        last;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      run <= 1'b0;
      chan <= '0;
      job_i <= '0;
      job_q <= '0;
      job_pos <= '0;
      fresh <= 1'b0;
      last <= 1'b0;
    end else begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        run <= load;
        chan <= load_chan;
        job_i <= load_i;
        job_q <= load_q;
        job_pos <= load_pos;
        fresh <= load_fresh;
        last <= load_last;
      end
    end
  end

  // accumulator rings, word w = 2s + rail at the head in step w
  // no reset, because every window writes all 16 words before any of them is read
  logic [7:0][15:0][21:0] ring;
  logic [21:0] sum;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int w = 0; w < 15; w++) begin
        ring[c][w] <= ring[c][w + 1];
      end
      ring[c][15] <= (run && chan == 3'(c)) ? sum : ring[c][0];
    end
  end

  // chip of the word after this one
  logic [2:0]  read_chan;
  logic [5:0]  next_pos;
  logic [3:0]  next_word;
  logic [3:0]  rail_index;
  logic [3:0]  chip_index;
  logic        chip;

  assign read_chan = (step == 4'd15) ? load_chan : chan;
  assign next_pos = (step == 4'd15) ? load_pos : job_pos;
  assign next_word = step + 4'd1;
  assign rail_index = next_word[0] ? 4'((next_pos - 6'd2) >> 2) : next_pos[5:2];
  assign chip_index = rail_index - {next_word[3:1], 1'b0};
  assign chip = next_word[0] ? CHIP_ODD[chip_index] : CHIP_EVEN[chip_index];

  // operand select and prefetch
  logic [21:0] head;
  logic        re_use_q;
  logic        re_neg;
  logic        im_use_q;
  logic        im_neg;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      re_use_q <= 1'b0;
      re_neg <= 1'b0;
      im_use_q <= 1'b0;
      im_neg <= 1'b0;
    end else begin
      head <= ring[read_chan][1];
      re_use_q <= next_word[0];
      re_neg <= !chip;
      im_use_q <= !next_word[0];
      im_neg <= next_word[0] ? chip : !chip;
    end
  end

  // accumulate
  logic signed [4:0]  re_pick;
  logic signed [4:0]  im_pick;
  logic signed [10:0] re_op;
  logic signed [10:0] im_op;
  logic signed [10:0] re_old;
  logic signed [10:0] im_old;

  assign re_pick = re_use_q ? job_q : job_i;
  assign im_pick = im_use_q ? job_q : job_i;
  assign re_op = re_neg ? -11'(re_pick) : 11'(re_pick);
  assign im_op = im_neg ? -11'(im_pick) : 11'(im_pick);
  assign re_old = fresh ? 11'sd0 : head[10:0];
  assign im_old = fresh ? 11'sd0 : head[21:11];
  assign sum = {im_old + im_op, re_old + re_op};

  // finished pairs of the window's last sample
  logic [21:0] first_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_word <= '0;
      pair_valid <= 1'b0;
      pair_index <= '0;
      pair_a <= '0;
      pair_b <= '0;
    end else begin
      pair_valid <= run && last && step[0];
      if (!step[0]) begin
        first_word <= sum;
      end else begin
        pair_a <= first_word;
        pair_b <= sum;
        pair_index <= step[3:1];
      end
    end
  end

endmodule
