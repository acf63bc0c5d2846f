.PHONY: views views-check views-bad

VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_DIR ?= build/flow/views
VIEWS_PARASITICS ?= extract
VIEWS_THREADS ?= 1
VIEWS_OPENROAD := openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_ENV := VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_PARASITICS=$(VIEWS_PARASITICS)
VIEWS := nbrx.lef nbrx.v nbrx_pg.v nbrx.spef nbrx_slow.lib nbrx_fast.lib

# hand-off views of the final layout, then their check and the check's test on damaged copies
views: $(addprefix $(VIEWS_DIR)/,$(VIEWS))
	$(MAKE) --no-print-directory views-check views-bad

# abstract, netlists and parasitics in one session
$(VIEWS_DIR)/nbrx.lef $(VIEWS_DIR)/nbrx.v $(VIEWS_DIR)/nbrx_pg.v $(VIEWS_DIR)/nbrx.spef &: $(VIEWS_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/nbrx.lef $(VIEWS_DIR)/nbrx.v $(VIEWS_DIR)/nbrx_pg.v $(VIEWS_DIR)/nbrx.spef
	$(VIEWS_ENV) VIEWS_STEP=layout $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/layout.log; rm -f $(VIEWS_DIR)/nbrx.lef $(VIEWS_DIR)/nbrx.v $(VIEWS_DIR)/nbrx_pg.v $(VIEWS_DIR)/nbrx.spef; exit 1; }

# timing models, one session a corner
$(VIEWS_DIR)/nbrx_%.lib: $(VIEWS_DIR)/nbrx.spef constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc flow/views.tcl
	rm -f $@
	$(VIEWS_ENV) VIEWS_STEP=$* $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/$*.log; rm -f $@; exit 1; }

views-check:
	tclsh flow/views_check.tcl $(VIEWS_DIR)

views-bad:
	tclsh flow/views_bad.tcl $(VIEWS_DIR) build/views_dev/bad
