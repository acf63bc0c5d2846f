FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3

export PROJECT_DIR := $(CURDIR)
export FLOW_HOME
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/asap7/nbrx/base
STAGES := $(FLOW_DIR)/stages
STAMPS := $(FLOW_DIR)/stamps
OPENROAD := openroad -no_init -threads $(THREADS) -exit
HASH := scripts/content_hash.sh

# the platform's list is replaced here because it is set after the design's config
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

RTL := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' design.json)
SDC := $(wildcard constraints/*.sdc)

.PHONY: all cases model-test lint occ-sim bench bench-checks synth floorplan pdn scan place cts grt route final gds signoff check-stage check-floorplan picture trial-cts early ci clean eco FORCE

all: place

# check and simulation targets, one file each
include $(wildcard mk/*.mk)

# reference model and test cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest model -q

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl sim/lint.vlt $(RTL) macros/*.sv sim/kit_cells.sv --top-module nbrx

# zero-delay occ and test multiplexer simulation, and a broken occ that it must reject
occ-sim:
	bash scripts/occ_sim.sh

# signoff's function checks on the sources, coverage included
bench:
	signoff run signoff/nbrx.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(THREADS)

# content stamps of each stage's sources
$(STAMPS)/synth: FORCE
	@$(HASH) $@ $(RTL) $(SDC) flow/config.mk flow/synth.tcl flow/synth_gates.tcl design.json
$(STAMPS)/cts: FORCE
	@$(HASH) $@ flow/common.tcl flow/cts.tcl flow/scan_order.tcl $(SDC)
$(STAMPS)/grt $(STAMPS)/eco: FORCE
	@$(HASH) $@ flow/common.tcl flow/$(notdir $@).tcl $(SDC)
$(STAMPS)/%: FORCE
	@$(HASH) $@ flow/common.tcl flow/$*.tcl

# synthesis (ORFS, slow corner)
synth: $(RESULTS)/1_synth.odb

# ORFS tracks only the verilog files, so its results are cleared first to make a changed setting count
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) clean_synth
	TMPDIR=/tmp $(ORFS) synth

# own stages, each from the database of the one before
floorplan: $(STAGES)/2_floorplan.odb
pdn: $(STAGES)/3_pdn.odb
scan: $(STAGES)/4_scan.odb
place: $(STAGES)/5_place.odb

$(STAGES)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	mkdir -p $(STAGES)
	rm -f $@
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGES)/2_floorplan.log; test -f $@

$(STAGES)/3_pdn.odb: $(STAGES)/2_floorplan.odb $(STAMPS)/pdn
	rm -f $@
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(STAGES)/3_pdn.log; test -f $@

$(STAGES)/4_scan.odb: $(STAGES)/3_pdn.odb $(STAMPS)/scan_swap
	rm -f $@
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(STAGES)/4_scan.log; test -f $@

$(STAGES)/5_place.odb: $(STAGES)/4_scan.odb $(STAMPS)/place
	rm -f $@
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGES)/5_place.log; test -f $@

# the placed stage's own checks: constraints that match nothing, unconstrained endpoints, supplies, legality
check-stage: $(STAGES)/5_place.odb
	set -e; for mode in flow func shift capture; do \
	  CHECK_MODE=$$mode $(OPENROAD) flow/check_stage.tcl > $(STAGES)/check_$$mode.log 2>&1 || { grep -E "FAIL|Error" $(STAGES)/check_$$mode.log; exit 1; }; \
	  grep "check_stage:" $(STAGES)/check_$$mode.log; \
	done
	bash scripts/check_stage_bad/run.sh

REPORTS := $(FLOW_DIR)/reports/stages

# floorplan and scan targets, and the check seen to fail on a damaged copy
check-floorplan: $(STAGES)/5_place.odb
	mkdir -p $(REPORTS)
	$(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; status=$$?; cat $(REPORTS)/check_floorplan.log | grep -v "^\[INFO\|^\[WARNING STA"; exit $$status
	bash scripts/check_floorplan_bad/run.sh

picture: $(REPORTS)/5_place.png

$(REPORTS)/5_place.png: $(STAGES)/5_place.odb flow/write_def.tcl flow/picture.py
	mkdir -p $(REPORTS)
	PICTURE_DEF=$(CURDIR)/$(STAGES)/picture.def $(OPENROAD) flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd def=$(STAGES)/picture.def -rd out=$@ 2>/dev/null

# clock trees, global and detailed routing, fill and hand-off views
cts: $(STAGES)/6_cts.odb
grt: $(STAGES)/7_grt.odb
route: $(STAGES)/8_route.odb
eco: $(STAGES)/8_eco.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(STAGES)/6_cts.odb: $(STAGES)/5_place.odb $(STAMPS)/cts
	rm -f $@
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(STAGES)/6_cts.log; test -f $@

$(STAGES)/7_grt.odb: $(STAGES)/6_cts.odb $(STAMPS)/grt
	rm -f $@
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(STAGES)/7_grt.log; test -f $@

$(STAGES)/8_route.odb: $(STAGES)/7_grt.odb $(STAMPS)/route
	rm -f $@
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(STAGES)/8_route.log; test -f $@

# parasitics of the routed database, extracted in a session of their own
$(STAGES)/8_route.spef: $(STAGES)/8_route.odb flow/extract.tcl
	rm -f $@
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(STAGES)/8_extract.log; test -f $@

# repair on extracted parasitics, then global and detailed routing of what the repair touched
$(STAGES)/8_eco.odb: $(STAGES)/8_route.odb $(STAGES)/8_route.spef $(STAMPS)/eco
	rm -f $@
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(STAGES)/8_eco.log; test -f $@

$(RESULTS)/6_final.odb: $(STAGES)/8_eco.odb $(STAMPS)/final
	rm -f $@
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(STAGES)/9_final.log; test -f $@

# the macros have no layout of their own in the kit, so the merge leaves them empty
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds GDS_ALLOW_EMPTY="fakeram.*"
	test -f $@

# the whole sign-off: every check of the signoff command on the final layout, with the project's own checks beside it.
# each own check runs even when one before it fails, and the target fails if any check did
OWN_CHECKS := xcheck xcheck-netlist occ-sim occ-sim-netlist scan-sim check-clock-tree check-cells
# --record renews runs/signoff.csv, the figures that later runs are held to
SIGNOFF_FLAGS ?=

# the pin order of the final layout is built first, because sign-off holds the committed one equal to it
signoff: $(RESULTS)/6_final.gds $(VIEWS_DIR)/pin_order.csv
	mkdir -p build/signoff
	status=0; \
	( own=0; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; own=1; }; \
	  done; \
	  exit $$own ) > build/signoff/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/nbrx.toml --out build/signoff/nbrx -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/own_checks.log; \
	exit $$status

trial-cts: $(STAGES)/5_place.odb
	$(OPENROAD) flow/trial_cts.tcl > $(STAGES)/trial_cts.log 2>&1; status=$$?; tail -20 $(STAGES)/trial_cts.log; exit $$status

# signoff's constraint and tap checks on the placed database
early: $(STAGES)/5_place.odb
	signoff run signoff/nbrx.toml --early $(STAGES)/5_place.odb --out build/signoff/early

# the reset sweep's damaged case runs the bench binary that the function checks build
bench-checks: bench
	$(MAKE) --no-print-directory reset-sweep-bad

ci: model-test occ-sim xcheck bench-checks place check-stage check-floorplan early

clean:
	rm -rf $(FLOW_DIR)
