.PHONY: taps32

TAPS32 := build/taps32
TAPS32_MESSAGE := CORR_TAPS is 32, and only 64 is allowed

# CORR_TAPS = 32, below the one value that the correlator allows: on a copy of the rtl whose default is 32, the
# synthesis front end and the simulator's elaboration must both stop with the correlator's message
taps32:
	rm -rf $(TAPS32)
	mkdir -p $(TAPS32)
	sed 's/^  parameter int CORR_TAPS = 64$$/  parameter int CORR_TAPS = 32/' rtl/nbrx.sv > $(TAPS32)/nbrx.sv
	grep -q "CORR_TAPS = 32" $(TAPS32)/nbrx.sv
	if yosys -p "read_slang $(filter-out rtl/nbrx.sv,$(RTL)) $(TAPS32)/nbrx.sv macros/*.sv sim/kit_cells.sv --top nbrx" \
	  > $(TAPS32)/slang.log 2>&1; then echo "taps32: synthesis read a design with CORR_TAPS = 32"; exit 1; fi
	grep -q "$(TAPS32_MESSAGE)" $(TAPS32)/slang.log || { tail -5 $(TAPS32)/slang.log; echo "taps32: synthesis stopped without the message"; exit 1; }
	if verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl sim/lint.vlt $(filter-out rtl/nbrx.sv,$(RTL)) $(TAPS32)/nbrx.sv \
	  macros/*.sv sim/kit_cells.sv --top-module nbrx > $(TAPS32)/verilator.log 2>&1; then \
	  echo "taps32: the simulator elaborated a design with CORR_TAPS = 32"; exit 1; fi
	grep -q "$(TAPS32_MESSAGE)" $(TAPS32)/verilator.log || { tail -5 $(TAPS32)/verilator.log; echo "taps32: the simulator stopped without the message"; exit 1; }
	@echo "taps32: pass, CORR_TAPS = 32 stops synthesis and simulation"
