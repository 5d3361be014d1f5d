# ---------------------------------------------------------------------------
# Makefile
# Selenga-CFE pair flow and layout checks
# ---------------------------------------------------------------------------
PAIR_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PAIR_DIR)/../..)
export PAIR_DIR PROJECT_DIR

include $(PAIR_DIR)/config.mk

OPENROAD := openroad -no_init -exit
PYROAD   := openroad -python -exit
YOSYS    := yosys
KLAYOUT  := klayout
PYTHON   ?= python3
R        := $(RESULTS_DIR)
S        := $(SCRATCH_DIR)
LOG       = $(R)/logs/$(notdir $(basename $@)).log

RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))

SYNTH     := $(R)/1_synth.v
OUTLINE   := $(R)/2_1_floorplan.odb
FLOORPLAN := $(R)/2_floorplan.odb
PDN       := $(R)/3_pdn.odb
PLACE     := $(R)/4_place.odb
CTS       := $(R)/5_cts.odb
ROUTE     := $(R)/6_1_route.odb
FINAL     := $(R)/6_final.odb
GDS       := $(R)/6_final.gds
CHECK_ODB ?= $(FINAL)
export SDC_FUNC ?= $(PROJECT_DIR)/constraints/selenga_cfe_pair_func.sdc

.PHONY: all synth abstract floorplan pdn place cts route final gds flat-timing scratch checks check-twins check-abutment \
        check-tm2-spacing selftest check-twins-selftest check-abutment-selftest \
        check-tm2-spacing-selftest flat-timing-selftest clean
.DELETE_ON_ERROR:

all: gds checks
synth:     $(SYNTH)
floorplan: $(FLOORPLAN)
pdn:       $(PDN)
place:     $(PLACE)
cts:       $(CTS)
route:     $(ROUTE)
final:     $(FINAL)
gds:       $(GDS) $(R)/layout.png

$(R)/logs $(S):
	mkdir -p $@

# ===========================================================================
# Synthesis
# ===========================================================================
$(SYNTH): $(RTL_FILES) $(DESIGN_JSON) $(PAIR_DIR)/synth.tcl $(PAIR_DIR)/config.mk | $(R)/logs
	@test -n "$(RTL_FILES)" || (echo "no RTL files in $(DESIGN_JSON)"; exit 1)
	$(YOSYS) -c $(PAIR_DIR)/synth.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)
	cat $(R)/synth_cells.txt

# ===========================================================================
# Abstract of the placed block
# ===========================================================================
# Stands in for the block's released LEF until the routed block exists
abstract: $(S)/selenga_cfe.lef

$(S)/selenga_cfe.lef: $(BLOCK_ODB) $(PAIR_DIR)/abstract.tcl | $(S)
	$(OPENROAD) $(PAIR_DIR)/abstract.tcl > $(S)/abstract.log 2>&1 || (tail -20 $(S)/abstract.log; exit 1)

# Floorplan, grid and checks of the pair on the stand-in abstract
scratch: $(S)/selenga_cfe.lef
	$(MAKE) -f $(PAIR_DIR)/Makefile pdn checks check-twins-selftest check-abutment-selftest \
	  check-tm2-spacing-selftest RESULTS_DIR=$(S) BLOCK_LEF=$(S)/selenga_cfe.lef CHECK_ODB=$(S)/3_pdn.odb

# ===========================================================================
# Floorplan and power grid
# ===========================================================================
$(OUTLINE): $(SYNTH) $(BLOCK_LEF) $(PAIR_DIR)/floorplan.tcl $(PAIR_DIR)/common.tcl | $(R)/logs
	$(OPENROAD) $(PAIR_DIR)/floorplan.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)

$(FLOORPLAN): $(OUTLINE) $(PAIR_DIR)/pins.py
	$(PYROAD) $(PAIR_DIR)/pins.py > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)
	cat $(R)/floorplan.txt

$(PDN): $(FLOORPLAN) $(PAIR_DIR)/pdn.tcl $(PAIR_DIR)/common.tcl
	$(OPENROAD) $(PAIR_DIR)/pdn.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)

# ===========================================================================
# Port buffers, clock tree and routing
# ===========================================================================
$(PLACE): $(PDN) $(PAIR_DIR)/place.tcl
	$(OPENROAD) $(PAIR_DIR)/place.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)
	@grep -E "^(Nets joined|Port buffers)" $(LOG)

$(CTS): $(PLACE) $(PAIR_DIR)/cts.tcl $(SDC_FUNC) $(wildcard $(BLOCK_VIEWS)/*.lib)
	$(OPENROAD) $(PAIR_DIR)/cts.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)
	@grep -E "^Antenna diodes" $(LOG)
	cat $(R)/clock_cts.txt

$(ROUTE): $(CTS) $(PAIR_DIR)/route.tcl
	$(OPENROAD) $(PAIR_DIR)/route.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)
	@grep -E "DRT-0199" $(LOG) | tail -1

# ===========================================================================
# Final database and GDS
# ===========================================================================
$(FINAL): $(ROUTE) $(PAIR_DIR)/final.tcl
	$(OPENROAD) $(PAIR_DIR)/final.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)

$(GDS): $(FINAL) $(BLOCK_GDS) $(PAIR_DIR)/gds.py
	$(KLAYOUT) -zz -r $(PAIR_DIR)/gds.py > $(R)/logs/6_final_gds.log 2>&1 || \
	  (tail -20 $(R)/logs/6_final_gds.log; exit 1)
	@tail -1 $(R)/logs/6_final_gds.log

$(R)/layout.png: $(GDS) $(PROJECT_DIR)/flow/layout_image.py
	LAYOUT_GDS=$(GDS) $(KLAYOUT) -zz -r $(PROJECT_DIR)/flow/layout_image.py > $(R)/logs/layout_image.log 2>&1 || \
	  (tail -20 $(R)/logs/layout_image.log; exit 1)

# ===========================================================================
# Flat timing of the link, the ports and every endpoint
# ===========================================================================
# The log of each corner must hold exactly four endpoint lines, setup and
# hold in both modes, each with a slack that is not negative
flat-timing: $(FINAL) $(PAIR_DIR)/flat_timing.tcl $(BLOCK_VIEWS)/$(BLOCK).v
	for corner in slow fast; do \
	  log=$(R)/logs/flat_timing_$$corner.log; \
	  CORNER=$$corner SDC_SHIFT=$(PROJECT_DIR)/constraints/$(DESIGN)_shift.sdc \
	    sta -no_init -exit $(PAIR_DIR)/flat_timing.tcl > $$log 2>&1 || \
	    { grep -E "^(FAIL|Error)" $$log; exit 1; }; \
	  grep -E "^(setup|hold|mean_clock_arrival|port|endpoints) " $$log; \
	  lines=$$(grep -cE "^endpoints (setup|hold) +$$corner +(func|shift) +timed +[0-9]+  worst slack +[0-9]+\.[0-9]+ ns  at " $$log); \
	  test "$$lines" -eq 4 || { echo "FAIL: $$lines of 4 endpoint lines with a slack at $$corner"; exit 1; }; \
	done

# ===========================================================================
# Checks
# ===========================================================================
checks: check-twins check-abutment check-tm2-spacing

check-twins: $(BLOCK_LEF)
	$(PYTHON) $(PAIR_DIR)/check_twins.py $(BLOCK_LEF)

check-abutment: $(CHECK_ODB)
	$(PYROAD) $(PAIR_DIR)/check_abutment.py $(CHECK_ODB)

check-tm2-spacing: $(CHECK_ODB)
	$(PYROAD) $(PAIR_DIR)/check_tm2_spacing.py $(CHECK_ODB)

selftest: check-twins-selftest check-abutment-selftest check-tm2-spacing-selftest flat-timing-selftest

check-twins-selftest: $(BLOCK_LEF) | $(S)
	$(PYTHON) $(PAIR_DIR)/selftest.py twins $(BLOCK_LEF) $(S)/selftest

check-abutment-selftest: $(CHECK_ODB) | $(S)
	$(PYROAD) $(PAIR_DIR)/selftest.py abutment $(CHECK_ODB) $(S)/selftest

check-tm2-spacing-selftest: $(CHECK_ODB) | $(S)
	$(PYROAD) $(PAIR_DIR)/selftest.py tm2_spacing $(CHECK_ODB) $(S)/selftest

# Reads the routed pair itself, and fails on a missing one instead of making it
flat-timing-selftest: $(PAIR_DIR)/flat_timing.tcl | $(S)
	SDC_SHIFT=$(PROJECT_DIR)/constraints/$(DESIGN)_shift.sdc \
	  $(PYTHON) $(PAIR_DIR)/selftest.py flat_timing $(R)/6_final.v $(S)/selftest

clean:
	rm -rf $(R)
