module nbrx_te_chan (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] time_now,
  input  logic        ctrl_we,
  input  logic [8:0]  ctrl_data,
  input  logic [47:0] cfg_start,
  input  logic        refill_taken,
  input  logic        sess_we,
  input  logic [7:0]  sess_link,
  input  logic [7:0]  sess_count,
  input  logic [8:0]  sess_hop_index,
  input  logic        bound_we,
  input  logic [47:0] bound_next,
  input  logic [47:0] bound_prev,
  input  logic        hop_we,
  input  logic [5:0]  hop_number,
  output logic        running,
  output logic        armed,
  output logic        refill_want,
  output logic [7:0]  entry,
  output logic [8:0]  hop_index,
  output logic [47:0] prev,
  output logic [47:0] next,
  output logic        hop_strobe,
  output logic [5:0]  hop_chan
);

  logic        starting;
  logic        ready;
  logic [47:0] next_after;
  logic [7:0]  link;
  logic [7:0]  count;
  logic [7:0]  taken;
  logic [5:0]  hop_up;
  // only the sign bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] high_same;
  logic [23:0] high_less;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        below_low;
  logic        sign_same;
  logic        sign_less;
  logic        reached;
  logic        take;
  logic        switch_entry;
  logic        start;

  // boundary compare, low half borrow and both high half signs
  assign high_same = time_now[47:24] - next[47:24];
  assign high_less = time_now[47:24] + ~next[47:24];

  always_ff @(posedge clk) begin
    below_low <= time_now[23:0] < next[23:0];
    sign_same <= high_same[23];
    sign_less <= high_less[23];
  end

  assign reached = !(below_low ? sign_less : sign_same);
  assign take = reached && armed && ready && !ctrl_we;
  assign start = ctrl_we && ctrl_data[8];
  assign switch_entry = (count != 8'd0) && (taken >= count);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      armed <= 1'b0;
      ready <= 1'b0;
      starting <= 1'b0;
      refill_want <= 1'b0;
      hop_strobe <= 1'b0;
      hop_chan <= '0;
    end else begin
      hop_strobe <= take;
      if (take) begin
        hop_chan <= hop_up;
      end
      if (ctrl_we) begin
        running <= ctrl_data[8];
        armed <= 1'b0;
        ready <= 1'b0;
        starting <= ctrl_data[8];
        refill_want <= ctrl_data[8];
      end else if (take) begin
        ready <= 1'b0;
        refill_want <= 1'b1;
      end else begin
        if (refill_taken) begin
          refill_want <= 1'b0;
        end
        if (hop_we) begin
          armed <= 1'b1;
          ready <= 1'b1;
          starting <= 1'b0;
        end
      end
    end
  end

  // working registers
  always_ff @(posedge clk) begin
    if (start) begin
      next <= cfg_start;
      entry <= ctrl_data[7:0];
      hop_index <= '0;
      taken <= 8'd1;
    end else if (take) begin
      prev <= next;
      next <= next_after;
      if (switch_entry) begin
        entry <= link;
        hop_index <= '0;
        taken <= 8'd1;
      end else begin
        hop_index <= hop_index + 9'd1;
        // stops at 255, the largest count, so that an entry rewritten in use meets its count however long it ran
        if (taken != 8'd255) begin
          taken <= taken + 8'd1;
        end
      end
    end else if (!ctrl_we) begin
      if (sess_we) begin
        link <= sess_link;
        count <= sess_count;
        hop_index <= sess_hop_index;
      end
      if (bound_we) begin
        next_after <= bound_next;
        if (starting) begin
          prev <= bound_prev;
        end
      end
      if (hop_we) begin
        hop_up <= hop_number;
      end
    end
  end

endmodule
