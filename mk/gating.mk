.PHONY: gating-activity gating-bad

GATING := build/gating
GATING_THREADS ?= 4
GATING_TABLE := $(PYTHON) scripts/gating_table.py
GATING_INPUTS := --netlist $(GATING)/probe.v --counts $(GATING)/sim/counts.txt
GATING_GATES := --gates $(GATING)/flow/reports/asap7/nbrx/base/synth_clock_gates.txt

# load share of every enable group on the workload, from a synthesis of its own that writes the probe netlist.
# the synthesis stamp is removed first, so that the probe netlist is always rewritten from the current sources
gating-activity:
	mkdir -p $(GATING)
	rm -f $(GATING)/probe.v $(GATING)/flow/stamps/synth
	GATING_PROBE=$(CURDIR)/$(GATING)/probe.v $(MAKE) --no-print-directory FLOW_DIR=$(GATING)/flow THREADS=$(GATING_THREADS) synth
	GATING_THREADS=$(GATING_THREADS) bash scripts/gating_activity.sh $(GATING)/probe.v $(GATING)/sim
	$(GATING_TABLE) $(GATING_INPUTS) $(GATING_GATES) --csv $(GATING)/groups.csv --summary $(GATING)/summary.txt

# one damaged input: name, arguments of the table script, and the message that it must fail with
define gating_reject
	$(GATING_TABLE) $(2) --csv $(GATING)/bad/$(1).csv --summary $(GATING)/bad/$(1).summary > $(GATING)/bad/$(1).log 2>&1; \
	  status=$$?; tail -n 1 $(GATING)/bad/$(1).log; \
	  test $$status -ne 0 && grep -q "$(3)" $(GATING)/bad/$(1).log && test ! -s $(GATING)/bad/$(1).csv
endef

# the scripts on damaged copies of the measurement's files, each of which they must reject
gating-bad:
	rm -rf $(GATING)/bad
	mkdir -p $(GATING)/bad
	sed '1s/ [0-9]* \([0-9]*\)$$/ 0 0/' $(GATING)/sim/counts.txt > $(GATING)/bad/no_edge.txt
	sed '2s/^/probe counts follow /' $(GATING)/sim/counts.txt > $(GATING)/bad/unparsed.txt
	sed 's/nbrx_gate_probe/nbrx_gate_test/' $(GATING)/probe.v > $(GATING)/bad/no_probe.v
	sed '$$d' $(GATING)/sim/counts.txt > $(GATING)/bad/short.txt
	$(call gating_reject,missing,--netlist $(GATING)/probe.v --counts $(GATING)/bad/absent.txt,cannot read the probe counts)
	$(call gating_reject,no_edge,--netlist $(GATING)/probe.v --counts $(GATING)/bad/no_edge.txt,saw no clock edge)
	$(call gating_reject,unparsed,--netlist $(GATING)/probe.v --counts $(GATING)/bad/unparsed.txt,unparsed line)
	$(call gating_reject,no_probe,--netlist $(GATING)/bad/no_probe.v --counts $(GATING)/sim/counts.txt,has no nbrx_gate_probe)
	$(call gating_reject,short,--netlist $(GATING)/probe.v --counts $(GATING)/bad/short.txt,has no line in)
	bash scripts/gating_activity.sh $(GATING)/bad/no_probe.v $(GATING)/bad/sim > $(GATING)/bad/activity.log 2>&1; \
	  status=$$?; cat $(GATING)/bad/activity.log; test $$status -ne 0 && grep -q "no nbrx_gate_probe" $(GATING)/bad/activity.log
	@echo "gating-bad: every damaged input was rejected"
