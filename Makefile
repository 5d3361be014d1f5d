# ---------------------------------------------------------------------------
# Makefile
# Selenga-CFE build, test and sign-off targets
# ---------------------------------------------------------------------------

PYTHON     ?= python3
CANDIDATES ?= 9
BLOCK      := selenga_cfe
PAIR       := selenga_cfe_pair
POWER1     := selenga_cfe_power1
COMPACT    := selenga_cfe_compact
FIX1       := selenga_cfe_fix1
BUILD      := build
PYROAD     := openroad -python -exit

.PHONY: ci test model-test cases cases-check function flow-ci early check-floorplan \
        synth place pair-synth eco1 power1 compact fix1 fix1-rtl views views-compact views-1.4 views-1.1 views-1.0 \
        antenna-probe-release antenna-probe-eco1 antenna-probe-pair-eco1 antenna-probe-power1 \
        antenna-probe-pair-power1 antenna-probe-compact antenna-probe-pair-compact antenna-probe-fix1 \
        antenna-probe-pair-fix1 pair-fix1 signoff signoff-1.2 signoff-1.1 signoff-compact signoff-steps-selftest clean

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

test: ci

.PHONY: function-block function-pair early-block early-pair flow-ci-compact early-compact \
        check-floorplan-compact function-fix1 flow-ci-fix1 early-fix1 check-floorplan-fix1

# The steps below run side by side, each with its own log under build/ci
ci:
	$(PYTHON) tests/ci_steps.py

model-test:
	$(PYTHON) -m pytest model -q

cases:
	$(PYTHON) tests/gen_cases.py

# The committed cases must be exactly what the generator writes
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) tests/gen_cases.py --out $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# A signoff run takes every core unless SIGNOFF_CORES is set
SIGNOFF_CORES ?=
CORES_OPTION   = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

function: function-block function-pair

function-block:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants $(CORES_OPTION)

function-pair:
	signoff run signoff/$(PAIR).toml --only design,bench,coverage $(CORES_OPTION)

function-fix1: fix1-rtl
	signoff run signoff/$(FIX1).toml --only lock,design,bench,coverage,mutants $(CORES_OPTION)

# Release 1.2 through detailed placement, from the tie cells of the block
# flow. The ties are built first, so that the 1.2 flow finds them in place.
PLACED_ODB := $(BUILD)/$(POWER1)/6_6_detail_place.odb

flow-ci:
	$(MAKE) -C flow ties CANDIDATES=$(CANDIDATES)
	$(MAKE) -C flow/power1 place CANDIDATES=$(CANDIDATES)
	$(MAKE) -C flow ci-place CANDIDATES=$(CANDIDATES) CI_ODB=$(CURDIR)/$(PLACED_ODB)

# The compact derivative through detailed placement, with its ci-place
# check. It starts from the netlist of the block flow, which flow-ci builds.
COMPACT_PLACED := $(BUILD)/$(COMPACT)/6_6_detail_place.odb

flow-ci-compact:
	$(MAKE) -C flow/compact place CANDIDATES=$(CANDIDATES)
	$(MAKE) -C flow/compact ci-place CANDIDATES=$(CANDIDATES) CI_ODB=$(CURDIR)/$(COMPACT_PLACED)

# Release 1.4 through detailed placement, from its repaired RTL
FIX1_PLACED := $(BUILD)/$(FIX1)/6_6_detail_place.odb

flow-ci-fix1:
	$(MAKE) -C flow/fix1 place CANDIDATES=$(CANDIDATES)
	$(MAKE) -C flow/fix1 ci-place CANDIDATES=$(CANDIDATES) CI_ODB=$(CURDIR)/$(FIX1_PLACED)

early: early-block early-pair

early-block:
	signoff run signoff/$(POWER1).toml --early $(PLACED_ODB) $(CORES_OPTION)

early-compact:
	signoff run signoff/$(COMPACT).toml --early $(COMPACT_PLACED) $(CORES_OPTION)

early-fix1:
	signoff run signoff/$(FIX1).toml --early $(FIX1_PLACED) $(CORES_OPTION)

early-pair: pair-synth
	signoff run signoff/$(PAIR).toml --early $(BUILD)/$(PAIR)/1_synth.v $(CORES_OPTION)

# The placed database of 1.2 against the floorplan and chain list of the
# block flow, which 1.2 keeps
check-floorplan:
	$(PYROAD) flow/check_floorplan.py $(BUILD)/$(BLOCK)/3_scan.odb $(PLACED_ODB) \
	  --chains $(BUILD)/$(BLOCK)/scan_chains.txt
	$(PYROAD) flow/check_floorplan_selftest.py $(BUILD)/$(BLOCK)/3_scan.odb $(PLACED_ODB) \
	  --scratch $(BUILD)/checks/floorplan_placed

# The placed database of 1.4 against its own floorplan and chain list
check-floorplan-fix1:
	$(MAKE) -C flow/fix1 check-floorplan check-floorplan-selftest SELFTEST_DIR=$(CURDIR)/$(BUILD)/checks/floorplan_fix1

# The derivative's placed database against its own settings, scan database
# and chain list
check-floorplan-compact:
	$(MAKE) -C flow/compact check-floorplan check-floorplan-selftest \
	  SELFTEST_DIR=$(CURDIR)/$(BUILD)/checks/floorplan_compact

include tests/checks.mk

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------

synth:
	$(MAKE) -C flow synth CANDIDATES=$(CANDIDATES)

place:
	$(MAKE) -C flow place CANDIDATES=$(CANDIDATES)

pair-synth:
	$(MAKE) -C flow/pair synth

# ECO 1 on the routed block of release 1.0
eco1:
	$(MAKE) -C eco all

# Release 1.2, clock power recovery, from the tie cells of the block flow
power1:
	$(MAKE) -C flow/power1 all CANDIDATES=$(CANDIDATES)

# The compact derivative, from the synthesized netlist of the block flow
compact:
	$(MAKE) -C flow/compact all CANDIDATES=$(CANDIDATES)

# Release 1.4, the RTL repair: the patch of eco/ on a copy of the RTL, then
# the block flow to the tie cells and the stages of 1.2
fix1:
	$(MAKE) -C flow/fix1 all CANDIDATES=$(CANDIDATES)

fix1-rtl:
	$(MAKE) -C flow/fix1 rtl

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Release 1.2 and the compact derivative from their own flows, 1.1 from the
# ECO's database and 1.0 from the block flow's, each with the file-set and
# Liberty checks. The outline that the pin-order check expects is the
# derivative's own.
VIEW_CHECKS    := all check-views check-views-selftest check-liberty
COMPACT_DIE_UM := 1646.88 2056.32
VIEWS_COMPACT  := BLOCK_RESULTS=$(CURDIR)/$(BUILD)/$(COMPACT) VIEWS_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK)_views_compact \
                  VIEWS_SCRATCH=$(CURDIR)/$(BUILD)/views_scratch_compact DIE_UM="$(COMPACT_DIE_UM)"

views:
	$(MAKE) -C flow/views $(VIEW_CHECKS) BLOCK_RESULTS=$(CURDIR)/$(BUILD)/$(POWER1)

views-compact:
	$(MAKE) -C flow/views $(VIEW_CHECKS) $(VIEWS_COMPACT)

views-1.4:
	$(MAKE) -C flow/views $(VIEW_CHECKS) BLOCK_RESULTS=$(CURDIR)/$(BUILD)/$(FIX1) \
	  VIEWS_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK)_views_1.4 VIEWS_SCRATCH=$(CURDIR)/$(BUILD)/views_scratch_1.4

# The pair of two 1.4 macros on their views, from the repaired RTL
PAIR_FIX1 := BLOCK_VIEWS=$(CURDIR)/$(BUILD)/$(BLOCK)_views_1.4 RESULTS_DIR=$(CURDIR)/$(BUILD)/$(PAIR)_1.4 \
             SCRATCH_DIR=$(CURDIR)/$(BUILD)/pair_scratch_1.4 DESIGN_JSON=$(CURDIR)/designs/$(PAIR)_fix1.json

pair-fix1: fix1-rtl
	$(MAKE) -C flow/pair all $(PAIR_FIX1)

views-1.1:
	$(MAKE) -C flow/views $(VIEW_CHECKS) BLOCK_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK)_eco1 \
	  VIEWS_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK)_views_1.1 VIEWS_SCRATCH=$(CURDIR)/$(BUILD)/views_scratch_1.1

views-1.0:
	$(MAKE) -C flow/views $(VIEW_CHECKS) BLOCK_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK) \
	  VIEWS_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK)_views_1.0 VIEWS_SCRATCH=$(CURDIR)/$(BUILD)/views_scratch_1.0

# ---------------------------------------------------------------------------
# Antenna probes
# ---------------------------------------------------------------------------
# The strict deck must fail on release 1.0 and pass on 1.1, 1.2 and the
# compact derivative, block and pair alike. The pairs of 1.1 and of the
# derivative are built on their own views in folders of their own.
include flow/antenna_probe.mk

antenna-probe-release:
	$(MAKE) antenna-probe-selftest ANTENNA_OUT=$(BUILD)/antenna_probe/release

antenna-probe-eco1:
	$(MAKE) antenna-probe-block ANTENNA_OUT=$(BUILD)/antenna_probe/eco1 \
	  ANTENNA_BLOCK_GDS=$(BUILD)/$(BLOCK)_eco1/7_final.gds ANTENNA_BLOCK_ODB=$(BUILD)/$(BLOCK)_eco1/7_final.odb

antenna-probe-pair-eco1:
	$(MAKE) antenna-probe-pair ANTENNA_OUT=$(BUILD)/antenna_probe/pair \
	  ANTENNA_PAIR_GDS=$(BUILD)/$(PAIR)_1.1/6_final.gds ANTENNA_PAIR_ODB=$(BUILD)/$(PAIR)_1.1/6_final.odb \
	  ANTENNA_PAIR_BLOCK_ODB=$(BUILD)/$(BLOCK)_eco1/7_final.odb

antenna-probe-power1:
	$(MAKE) antenna-probe-block ANTENNA_OUT=$(BUILD)/antenna_probe/power1 \
	  ANTENNA_BLOCK_GDS=$(BUILD)/$(POWER1)/7_final.gds ANTENNA_BLOCK_ODB=$(BUILD)/$(POWER1)/7_final.odb

antenna-probe-pair-power1:
	$(MAKE) antenna-probe-pair ANTENNA_OUT=$(BUILD)/antenna_probe/pair_power1 \
	  ANTENNA_PAIR_BLOCK_ODB=$(BUILD)/$(POWER1)/7_final.odb

antenna-probe-compact:
	$(MAKE) antenna-probe-block ANTENNA_OUT=$(BUILD)/antenna_probe/compact \
	  ANTENNA_BLOCK_GDS=$(BUILD)/$(COMPACT)/7_final.gds ANTENNA_BLOCK_ODB=$(BUILD)/$(COMPACT)/7_final.odb

antenna-probe-pair-compact:
	$(MAKE) antenna-probe-pair ANTENNA_OUT=$(BUILD)/antenna_probe/compact_pair \
	  ANTENNA_PAIR_GDS=$(BUILD)/$(PAIR)_compact/6_final.gds ANTENNA_PAIR_ODB=$(BUILD)/$(PAIR)_compact/6_final.odb \
	  ANTENNA_PAIR_BLOCK_ODB=$(BUILD)/$(COMPACT)/7_final.odb

antenna-probe-fix1:
	$(MAKE) antenna-probe-block ANTENNA_OUT=$(BUILD)/antenna_probe/fix1 \
	  ANTENNA_BLOCK_GDS=$(BUILD)/$(FIX1)/7_final.gds ANTENNA_BLOCK_ODB=$(BUILD)/$(FIX1)/7_final.odb

antenna-probe-pair-fix1:
	$(MAKE) antenna-probe-pair ANTENNA_OUT=$(BUILD)/antenna_probe/fix1_pair \
	  ANTENNA_PAIR_GDS=$(BUILD)/$(PAIR)_1.4/6_final.gds ANTENNA_PAIR_ODB=$(BUILD)/$(PAIR)_1.4/6_final.odb \
	  ANTENNA_PAIR_BLOCK_ODB=$(BUILD)/$(FIX1)/7_final.odb

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Release 1.4 from RTL to GDS at both levels, with release 1.2, from which
# its [frozen] table starts, then sign-off and the own checks. Every step
# runs whose inputs were built, and the summary lists those that failed.
# signoff-1.2 and signoff-1.1 repeat the sign-off of the earlier releases,
# and signoff-compact that of the compact derivative beside release 1.2.
signoff:
	$(PYTHON) tests/signoff_steps.py --release 1.4

signoff-compact:
	$(PYTHON) tests/signoff_steps.py --release compact

signoff-1.2:
	$(PYTHON) tests/signoff_steps.py --release 1.2

signoff-1.1:
	$(PYTHON) tests/signoff_steps.py --release 1.1

# The rule for an accepted OPEN verdict refuses bad pending lists
signoff-steps-selftest:
	$(PYTHON) tests/signoff_steps.py --selftest

clean:
	rm -rf $(BUILD)/$(BLOCK) $(BUILD)/$(BLOCK)_eco1 $(BUILD)/$(POWER1) $(BUILD)/$(PAIR) $(BUILD)/$(PAIR)_1.1 \
	  $(BUILD)/$(BLOCK)_views $(BUILD)/views_scratch $(BUILD)/cases $(BUILD)/signoff \
	  $(BUILD)/$(COMPACT) $(BUILD)/$(BLOCK)_views_compact $(BUILD)/views_scratch_compact \
	  $(BUILD)/$(PAIR)_compact $(BUILD)/pair_scratch_compact $(BUILD)/antenna_probe/compact \
	  $(BUILD)/antenna_probe/compact_pair $(BUILD)/$(FIX1) $(BUILD)/$(FIX1)_base $(BUILD)/$(FIX1)_rtl \
	  $(BUILD)/$(BLOCK)_views_1.4 $(BUILD)/views_scratch_1.4 $(BUILD)/$(PAIR)_1.4 $(BUILD)/pair_scratch_1.4 \
	  $(BUILD)/antenna_probe/fix1 $(BUILD)/antenna_probe/fix1_pair
