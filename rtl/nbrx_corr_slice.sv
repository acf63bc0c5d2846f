module nbrx_corr_slice #(
  parameter int SLICE = 0,
  parameter int CORR_TAPS = 64
) (
  input  logic         clk,
  input  logic [255:0] rdata,
  // a slice may use only some of the sums, and one above CORR_TAPS none at all
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  sums,
  input  logic         keep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]  above,
  output logic [23:0]  old_low,
  output logic [255:0] wdata
);

  localparam int BASE = 256 * SLICE;
  localparam int KEEP_COPIES = 4;
  // symbol 0 chips, c0 in bit 0
  localparam logic [31:0] CHIPS = 32'b01110100010010101100001110011011;

  // register r
  logic [255:0] old_word;

  // a slice wholly above CORR_TAPS reads none of these
  /* verilator lint_off UNUSEDSIGNAL */
  logic [KEEP_COPIES-1:0] keep_copy;
  logic [279:0]           old_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    old_word <= rdata;
  end

  assign old_low = old_word[23:0];

  // keep copies, one per group of about 70 adder inputs
  for (genvar group = 0; group < KEEP_COPIES; group++) begin : g_keep
    if (BASE < 24 * CORR_TAPS) begin : g_copy
      logic held;

      (* keep *) always_ff @(posedge clk) begin
        held <= keep;
      end

      assign keep_copy[group] = held;
    end else begin : g_none
      assign keep_copy[group] = 1'b0;
    end
  end

  // lag fields
  logic [255:0] new_bits;

  assign old_bits = {above, old_word};

  for (genvar field = 0; field < 128; field++) begin : g_field
    localparam int LOW = 12 * field - BASE;
    localparam int LAG = field / 2;
    localparam int POSITION = 63 - LAG;
    localparam bit REF_I = CHIPS[2 * (POSITION / 4)];
    localparam bit REF_Q = CHIPS[(2 * ((POSITION + 62) / 4) + 1) % 32];
    localparam int SELECT_I = (REF_I ? 0 : 2) + (REF_Q ? 0 : 1);
    localparam int SELECT_Q = (REF_Q ? 2 : 0) + (REF_I ? 0 : 1);
    localparam int SELECT = (field % 2 == 0) ? SELECT_I : SELECT_Q;
    localparam int GROUP = (LOW + 30) / 72;

    if (LOW + 11 >= 0 && LOW <= 255) begin : g_used
      if (LAG < CORR_TAPS) begin : g_tap
        logic [11:0] prior;
        logic [5:0]  tap;
        // a field cut by the slice edge keeps only the bits on this side
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0] sum;
        /* verilator lint_on UNUSEDSIGNAL */

        // old lag k+1
        // bits above the neighbour's low 24 are read as zero, because they only reach
        // sum bits that belong to the next slice
        for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_prior
          if (LAG + 1 < CORR_TAPS && LOW + 24 + bit_index <= 279) begin : g_read
            assign prior[bit_index] = old_bits[LOW + 24 + bit_index] & keep_copy[GROUP];
          end else begin : g_zero
            assign prior[bit_index] = 1'b0;
          end
        end

        assign tap = sums[6 * SELECT +: 6];
        assign sum = prior + {{6{tap[5]}}, tap};

        for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_bit
          if (LOW + bit_index >= 0 && LOW + bit_index <= 255) begin : g_keep
            assign new_bits[LOW + bit_index] = sum[bit_index];
          end
        end
      end else begin : g_unused
        for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_bit
          if (LOW + bit_index >= 0 && LOW + bit_index <= 255) begin : g_keep
            assign new_bits[LOW + bit_index] = 1'b0;
          end
        end
      end
    end
  end

  // register w
  logic [255:0] new_word;

  always_ff @(posedge clk) begin
    new_word <= new_bits;
  end

  assign wdata = new_word;

endmodule
