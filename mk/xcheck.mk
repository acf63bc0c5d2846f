.PHONY: xcheck xcheck-bad

# icarus 13 takes a variable index only on the last packed dimension, so it simulates a copy
# with four packed arrays declared unpacked
XCHECK_OPTIONS ?= --icarus-compat

# four-state simulation: no control output unknown after reset
xcheck:
	bash scripts/xcheck.sh $(XCHECK_OPTIONS)

# the same check on a copy without one reset, which it must reject
xcheck-bad:
	bash scripts/xcheck_bad/run.sh $(XCHECK_OPTIONS)
