# ---------------------------------------------------------------------------
# Makefile
# Release 1.4 flow, repaired RTL to GDS
# ---------------------------------------------------------------------------
FIX1_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR    := $(abspath $(FIX1_DIR)/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# Results
FIX1_RTL_DIR     ?= $(PROJECT_DIR)/build/selenga_cfe_fix1_rtl
FIX1_BASE_DIR    ?= $(PROJECT_DIR)/build/selenga_cfe_fix1_base
FIX1_RESULTS_DIR ?= $(PROJECT_DIR)/build/selenga_cfe_fix1
RTL_PATCH        := $(PROJECT_DIR)/eco/fix1_rtl.patch
RTL_LIST         := $(FIX1_RTL_DIR)/rtl_files.txt

# The block flow of 1.0 up to the tie cells on the repaired netlist, then
# the stages of release 1.2 with their own settings
BASE_MAKE   = $(MAKE) -C $(FLOW_DIR) RESULTS_DIR=$(FIX1_BASE_DIR) RTL_FILES_LIST=$(RTL_LIST) \
              CLOCK_GATE_FILE=$(FIX1_RTL_DIR)/rtl/cfe_clock_gate.sv
POWER1_MAKE = $(MAKE) -C $(FLOW_DIR)/power1 BASE_RESULTS_DIR=$(FIX1_BASE_DIR) POWER1_RESULTS_DIR=$(FIX1_RESULTS_DIR) \
              ECO_INPUT_HOLD_EXTRA=$(ECO_INPUT_HOLD_EXTRA)

# Routed hold repair of the bm_in inputs to 0.10 ns beyond the others, for
# the pair's flat timing (flow/power1/config.mk)
ECO_INPUT_HOLD_EXTRA := 0.10

.PHONY: rtl synth ties all place cts global_route detail_route balance final gds vote-loop \
        clock-slew clock-slew-selftest ci-place check-floorplan check-floorplan-selftest
.DEFAULT_GOAL := all

# Repaired RTL
# The patch is applied to a copy of the frozen RTL. Only files whose content
# changed are replaced, so that a new checkout of the same sources rebuilds
# nothing after synthesis, and checks that start together share the copy.
rtl:
	mkdir -p $(FIX1_RTL_DIR)
	staging=$$(mktemp -d $(FIX1_RTL_DIR).XXXXXX) && \
	cp -r $(PROJECT_DIR)/rtl $$staging/ && \
	patch -s -d $$staging -p1 < $(RTL_PATCH) && \
	sed -e 's|^rtl/|$(FIX1_RTL_DIR)/rtl/|' $(FLOW_DIR)/rtl_files.txt > $$staging/rtl_files.txt && \
	rsync -rc --delete $$staging/ $(FIX1_RTL_DIR)/ && \
	rm -rf $$staging

synth ties ci-place: rtl
	$(BASE_MAKE) $@ $(if $(CI_ODB),CI_ODB=$(CI_ODB))

all place cts global_route detail_route balance final gds: ties
	$(POWER1_MAKE) $@

vote-loop clock-slew clock-slew-selftest:
	$(POWER1_MAKE) $@

# ===========================================================================
# Checks
# ===========================================================================
PYROAD     := openroad -python -exit
CHECKS_DIR ?= $(PROJECT_DIR)/build/checks

# Floorplan and scan rules on the placed database, or with ROUTED=1 the
# final one, against the scan database and chain list of its base
FLOORPLAN_ODB = $(if $(ROUTED),$(FIX1_RESULTS_DIR)/7_final.odb,$(FIX1_RESULTS_DIR)/6_6_detail_place.odb)
SELFTEST_DIR ?= $(CHECKS_DIR)/fix1_floorplan$(if $(ROUTED),_routed)

check-floorplan:
	RESULTS_DIR=$(FIX1_BASE_DIR) $(PYROAD) $(FLOW_DIR)/check_floorplan.py $(FIX1_BASE_DIR)/3_scan.odb $(FLOORPLAN_ODB) \
	  --chains $(FIX1_BASE_DIR)/scan_chains.txt $(if $(ROUTED),--routed)

check-floorplan-selftest:
	RESULTS_DIR=$(FIX1_BASE_DIR) $(PYROAD) $(FLOW_DIR)/check_floorplan_selftest.py $(FIX1_BASE_DIR)/3_scan.odb \
	  $(FLOORPLAN_ODB) --scratch $(SELFTEST_DIR)
