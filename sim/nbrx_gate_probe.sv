// counting stand-in for the clock gate that synthesis infers, in the netlist that GATING_PROBE writes

module nbrx_gate_probe (
  input  logic CLK,
  input  logic ENA,
  output logic GCLK
);

  logic enable_latched;
  longint edges = 0;
  longint loads = 0;
  string counts_file;
  int counts_handle;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA;
    end
  end

  assign GCLK = CLK & enable_latched;

  // edge counts
  always @(posedge CLK) begin
    edges++;
    if (enable_latched === 1'b1) begin
      loads++;
    end
  end

  // every instance appends its own line, so the file is removed before each run
  initial begin
    if (!$value$plusargs("gating_counts=%s", counts_file)) begin
      $fatal(1, "nbrx_gate_probe: no +gating_counts=FILE given");
    end
  end

  final begin
    counts_handle = $fopen(counts_file, "a");
    if (counts_handle == 0) begin
      $fatal(1, "nbrx_gate_probe: cannot open %s", counts_file);
    end
    $fdisplay(counts_handle, "%m %0d %0d", edges, loads);
    $fclose(counts_handle);
  end

endmodule
