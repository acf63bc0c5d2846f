FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3

export PROJECT_DIR := $(CURDIR)
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/asap7/nbrx/base
STAGES := $(FLOW_DIR)/stages
OPENROAD := openroad -no_init -threads $(THREADS) -exit

# the platform's list is replaced here because it is set after the design's config
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

RTL := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' design.json)

.PHONY: all cases model-test bench synth floorplan pdn scan place cts trial-cts check-floorplan early ci clean

all: place

# reference model and test cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest model -q

# synthesis (ORFS, slow corner)
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(RTL) constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc flow/config.mk
	$(ORFS) synth

# own stages, each from the database of the one before
floorplan: $(STAGES)/2_floorplan.odb
pdn: $(STAGES)/3_pdn.odb
scan: $(STAGES)/4_scan.odb
place: $(STAGES)/5_place.odb

$(STAGES)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/common.tcl flow/floorplan.tcl
	mkdir -p $(STAGES)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGES)/2_floorplan.log

$(STAGES)/3_pdn.odb: $(STAGES)/2_floorplan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(STAGES)/3_pdn.log

$(STAGES)/4_scan.odb: $(STAGES)/3_pdn.odb flow/scan_swap.tcl
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(STAGES)/4_scan.log

$(STAGES)/5_place.odb: $(STAGES)/4_scan.odb flow/place.tcl
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGES)/5_place.log

clean:
	rm -rf $(FLOW_DIR)
