# ---------------------------------------------------------------------------
# Makefile
# Released views of the routed selenga_cfe block
# ---------------------------------------------------------------------------
VIEWS_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR    := $(abspath $(VIEWS_DIR)/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export VIEWS_DIR FLOW_DIR PROJECT_DIR

include $(FLOW_DIR)/config.mk

# Settings
export THREADS        = 4
export BLOCK_RESULTS ?= $(RESULTS_DIR)
export VIEWS_RESULTS ?= $(PROJECT_DIR)/build/selenga_cfe_views
export VIEWS_SCRATCH ?= $(PROJECT_DIR)/build/views_scratch
export VIEW_SDC      ?= $(PROJECT_DIR)/constraints/selenga_cfe_views.sdc
export ARC_TOLERANCE ?= 0.100

# The newest final database, else the routed one
BLOCK_ODB ?= $(firstword $(shell ls -t $(BLOCK_RESULTS)/7_*final*.odb 2>/dev/null) \
               $(BLOCK_RESULTS)/7_4_detail_route.odb)
BLOCK_GDS ?= $(BLOCK_RESULTS)/7_final.gds
export BLOCK_ODB BLOCK_GDS

OPENROAD := openroad -no_init -exit
PYROAD   := openroad -python -exit
PYTHON   ?= python3
V        := $(VIEWS_RESULTS)
S        := $(VIEWS_SCRATCH)

CORNERS     := slow typ fast
CORNER_slow := $(SLOW_CORNER)
CORNER_typ  := $(TYP_CORNER)
CORNER_fast := $(FAST_CORNER)
LIBS        := $(foreach corner,$(CORNERS),$(V)/$(DESIGN)_$(CORNER_$(corner)).lib)
SPEFS       := $(foreach corner,$(CORNERS),$(V)/$(DESIGN)_$(CORNER_$(corner)).spef)
SDCS        := $(V)/$(DESIGN).sdc $(V)/$(DESIGN)_func.sdc $(V)/$(DESIGN)_shift.sdc
VIEW_SET    := $(V)/$(DESIGN).gds $(V)/$(DESIGN).lef $(V)/$(DESIGN).v $(LIBS) $(SPEFS) $(SDCS) \
               $(V)/$(DESIGN)_pins.txt
PREPARED    := $(S)/$(DESIGN).odb

.PHONY: all lef liberty netlist check-views check-views-selftest check-liberty check-liberty-selftest clean
.DELETE_ON_ERROR:

all: $(VIEW_SET)
lef:     $(V)/$(DESIGN).lef
netlist: $(V)/$(DESIGN).v
liberty: $(LIBS)

$(V) $(S)/logs:
	mkdir -p $@

# ===========================================================================
# Routed block
# ===========================================================================
$(PREPARED): $(BLOCK_ODB) $(VIEWS_DIR)/prepare.tcl $(VIEWS_DIR)/common.tcl | $(S)/logs $(V)
	@echo "block database: $(BLOCK_ODB)"
	$(OPENROAD) $(VIEWS_DIR)/prepare.tcl > $(S)/logs/prepare.log 2>&1 || (tail -20 $(S)/logs/prepare.log; exit 1)
	@grep "Instances renamed" $(S)/logs/prepare.log

# ===========================================================================
# Physical views
# ===========================================================================
$(V)/$(DESIGN).v: $(V)/$(DESIGN).lef

$(V)/$(DESIGN).lef: $(PREPARED) $(VIEWS_DIR)/abstract.tcl
	$(OPENROAD) $(VIEWS_DIR)/abstract.tcl > $(S)/logs/abstract.log 2>&1 || (tail -20 $(S)/logs/abstract.log; exit 1)

$(V)/$(DESIGN)_pins.txt: $(PREPARED) $(VIEWS_DIR)/pin_order.py
	$(PYROAD) $(VIEWS_DIR)/pin_order.py $(PREPARED) $@ > $(S)/logs/pin_order.log 2>&1 || \
	  (tail -20 $(S)/logs/pin_order.log; exit 1)
	@grep "^pin_order:" $(S)/logs/pin_order.log

$(V)/$(DESIGN).gds: $(BLOCK_GDS) | $(V)
	cp $(BLOCK_GDS) $@

$(V)/$(DESIGN).sdc: $(VIEW_SDC) | $(V)
	cp $(VIEW_SDC) $@

$(V)/$(DESIGN)_func.sdc: $(SDC_FUNC) | $(V)
	cp $(SDC_FUNC) $@

$(V)/$(DESIGN)_shift.sdc: $(SDC_SHIFT) | $(V)
	cp $(SDC_SHIFT) $@

# ===========================================================================
# Timing views, one session a corner
# ===========================================================================
# Each session reads the cell and SRAM libraries of its own corner alone, so
# that no model is timed with the delays of another corner.
define corner_rule
$(V)/$(DESIGN)_$(CORNER_$(1)).lib $(V)/$(DESIGN)_$(CORNER_$(1)).spef &: $(PREPARED) $(VIEW_SDC) $(VIEWS_DIR)/timing.tcl
	CORNER=$(1) $(OPENROAD) $(VIEWS_DIR)/timing.tcl > $(S)/logs/timing_$(1).log 2>&1 || \
	  (tail -20 $(S)/logs/timing_$(1).log; exit 1)
endef
$(foreach corner,$(CORNERS),$(eval $(call corner_rule,$(corner))))

# ===========================================================================
# Checks
# ===========================================================================
check-views: $(VIEW_SET) $(VIEWS_DIR)/check_views.py
	$(PYTHON) $(VIEWS_DIR)/check_views.py $(V)

# The set with each file removed in turn, one emptied and one model of the
# wrong corner must fail the check
check-views-selftest: $(VIEW_SET) $(VIEWS_DIR)/check_views.py
	$(PYTHON) $(VIEWS_DIR)/check_views.py $(V) --selftest $(S)/views_selftest

check-liberty: $(LIBS) $(SPEFS) $(V)/$(DESIGN).v $(VIEWS_DIR)/check_liberty.py $(VIEWS_DIR)/block_arcs.tcl
	$(PYTHON) $(VIEWS_DIR)/check_liberty.py --corners $(CORNERS) --report-dir $(S)/liberty

# One setup arc of the slow model moved by 150 ps must fail the check
check-liberty-selftest: $(LIBS) $(SPEFS) $(V)/$(DESIGN).v $(VIEWS_DIR)/check_liberty.py $(VIEWS_DIR)/block_arcs.tcl
	$(PYTHON) $(VIEWS_DIR)/check_liberty.py --selftest --report-dir $(S)/selftest

clean:
	rm -rf $(V) $(S)
