.PHONY: taps32

TAPS32 := build/taps32
TAPS32_THREADS ?= 4

# the rate run, which ends with the bench's phases frames, on a copy of the rtl whose CORR_TAPS default is 32.
# the bench's own detector model takes the same count from +corr_taps
taps32:
	rm -rf $(TAPS32)
	mkdir -p $(TAPS32)
	sed 's/^  parameter int CORR_TAPS = 64$$/  parameter int CORR_TAPS = 32/' rtl/nbrx.sv > $(TAPS32)/nbrx.sv
	grep -q "CORR_TAPS = 32" $(TAPS32)/nbrx.sv
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --Mdir $(TAPS32)/obj --cc --main --exe --prefix Vbench --top-module nbrx_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Itb -Irtl macros/*.sv sim/kit_cells.sv $(filter-out rtl/nbrx.sv,$(RTL)) $(TAPS32)/nbrx.sv tb/nbrx_tb.sv \
	  > $(TAPS32)/build.log 2>&1 || { tail -20 $(TAPS32)/build.log; exit 1; }
	$(MAKE) -s -C $(TAPS32)/obj -f Vbench.mk -j $(TAPS32_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(TAPS32)/compile.log 2>&1 || { tail -20 $(TAPS32)/compile.log; exit 1; }
	$(TAPS32)/obj/bench +verilator+seed+1 +test=rate +corr_taps=32 +period_ns=1 > $(TAPS32)/rate.log 2>&1; \
	  grep "BENCH\|^phases\|^frames:\|^decisions:" $(TAPS32)/rate.log | tail -30; \
	  grep "^BENCH" $(TAPS32)/rate.log | tail -n 1 | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $(TAPS32)/rate.log
