.PHONY: xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad xcheck-sram-mask

# icarus 13 takes a variable index only on the last packed dimension, so it simulates a copy
# with four packed arrays declared unpacked
XCHECK_OPTIONS ?= --icarus-compat

# four-state simulation: no control output unknown after reset
xcheck:
	bash scripts/xcheck.sh $(XCHECK_OPTIONS)

# the same check on a copy without one reset, which it must reject
xcheck-bad:
	bash scripts/xcheck_bad/run.sh $(XCHECK_OPTIONS)

# the gated netlist: four-state on icarus, then two power-up states compared on verilator.
# both run, and the target fails if either does
XCHECK_NETLIST ?= $(RESULTS)/1_2_yosys.v

xcheck-netlist:
	status=0; \
	bash scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --out build/xcheck/netlist || status=1; \
	bash scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --two-state --out build/xcheck/netlist_two_state || status=1; \
	exit $$status

# both forms on a copy whose count[0] clock gate in u_apb.u_nb no longer opens for the reset, and the
# four-state form on a copy in which u_demod.a_step[1] keeps a 1 through the reset and on one in which an
# undriven net reaches hop_strobe[5]
xcheck-netlist-bad:
	status=0; \
	NETLIST=$(XCHECK_NETLIST) bash scripts/xcheck_bad/netlist.sh gate || status=1; \
	NETLIST=$(XCHECK_NETLIST) bash scripts/xcheck_bad/netlist.sh reset || status=1; \
	NETLIST=$(XCHECK_NETLIST) bash scripts/xcheck_bad/netlist.sh load || status=1; \
	exit $$status

# the correlator update of the synthesized netlist and of the rtl ignores a stale sram word while its valid bit is 0
xcheck-sram-mask:
	python3 scripts/xcheck_sram_mask.py --netlist $(XCHECK_NETLIST) --out build/xcheck/sram_mask
