.PHONY: check-clock-tree check-cells check-layout-bad

FINAL_ODB ?= build/flow/results/asap7/nbrx/base/6_final.odb
LAYOUT_CHECKS := build/layout_checks
LAYOUT_OPENROAD := openroad -no_init -threads 2 -exit

# insertion delay and skew of clk_nb and clk_uwb, slow corner, func and capture
check-clock-tree:
	mkdir -p $(LAYOUT_CHECKS)
	CHECK_ODB=$(FINAL_ODB) $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl > $(LAYOUT_CHECKS)/check_clock_tree.log 2>&1; status=$$?; \
	grep -v "^\[INFO\|^\[WARNING" $(LAYOUT_CHECKS)/check_clock_tree.log; \
	test $$status -eq 0 && grep -q "^PASS check_clock_tree" $(LAYOUT_CHECKS)/check_clock_tree.log

# slvt share, outline and utilization
check-cells:
	mkdir -p $(LAYOUT_CHECKS)
	CHECK_ODB=$(FINAL_ODB) $(LAYOUT_OPENROAD) scripts/check_cells.tcl > $(LAYOUT_CHECKS)/check_cells.log 2>&1; status=$$?; \
	grep -v "^\[INFO\|^\[WARNING" $(LAYOUT_CHECKS)/check_cells.log; \
	test $$status -eq 0 && grep -q "^PASS check_cells" $(LAYOUT_CHECKS)/check_cells.log

# both checks on damaged copies, which they must reject
check-layout-bad:
	CHECK_ODB=$(FINAL_ODB) bash scripts/check_cells_bad/run.sh; cells=$$?; \
	CHECK_ODB=$(FINAL_ODB) bash scripts/check_clock_tree_bad/run.sh; tree=$$?; \
	test $$cells -eq 0 && test $$tree -eq 0
