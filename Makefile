# ---------------------------------------------------------------------------
# Makefile
# Selenga-CFE build, test and sign-off targets
# ---------------------------------------------------------------------------

PYTHON     ?= python3
CANDIDATES ?= 9
BLOCK      := selenga_cfe
PAIR       := selenga_cfe_pair
BUILD      := build

.PHONY: ci test model-test cases cases-check function flow-ci early check-floorplan \
        synth place pair-synth eco1 views views-1.0 antenna-probe-release antenna-probe-eco1 \
        antenna-probe-pair-eco1 signoff signoff-steps-selftest clean

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

test: ci

.PHONY: function-block function-pair early-block early-pair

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

flow-ci:
	$(MAKE) -C flow ci-place CANDIDATES=$(CANDIDATES)

early: early-block early-pair

early-block:
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/$(BLOCK)/6_1_global_place.odb $(CORES_OPTION)

early-pair: pair-synth
	signoff run signoff/$(PAIR).toml --early $(BUILD)/$(PAIR)/1_synth.v $(CORES_OPTION)

check-floorplan:
	$(MAKE) -C flow check-floorplan check-floorplan-selftest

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

# Hand-off views of release 1.1 from the ECO's database, and of release 1.0
# from the block flow's, with the file-set and Liberty checks
VIEW_CHECKS := all check-views check-views-selftest check-liberty

views:
	$(MAKE) -C flow/views $(VIEW_CHECKS) BLOCK_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK)_eco1

views-1.0:
	$(MAKE) -C flow/views $(VIEW_CHECKS) BLOCK_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK) \
	  VIEWS_RESULTS=$(CURDIR)/$(BUILD)/$(BLOCK)_views_1.0 VIEWS_SCRATCH=$(CURDIR)/$(BUILD)/views_scratch_1.0

# Strict antenna probe: it must fail on release 1.0 and pass on the ECO and
# on the pair built from the views of 1.1
include flow/antenna_probe.mk

antenna-probe-release:
	$(MAKE) antenna-probe-selftest ANTENNA_OUT=$(BUILD)/antenna_probe/release

antenna-probe-eco1:
	$(MAKE) antenna-probe-block ANTENNA_OUT=$(BUILD)/antenna_probe/eco1 \
	  ANTENNA_BLOCK_GDS=$(BUILD)/$(BLOCK)_eco1/7_final.gds ANTENNA_BLOCK_ODB=$(BUILD)/$(BLOCK)_eco1/7_final.odb

antenna-probe-pair-eco1:
	$(MAKE) antenna-probe-pair ANTENNA_OUT=$(BUILD)/antenna_probe/pair \
	  ANTENNA_PAIR_BLOCK_ODB=$(BUILD)/$(BLOCK)_eco1/7_final.odb

# Both levels from RTL to GDS, then sign-off and the own checks. Every step
# runs whose inputs were built, and the summary lists those that failed.
signoff:
	$(PYTHON) tests/signoff_steps.py

# The rule for an accepted OPEN verdict refuses bad pending lists
signoff-steps-selftest:
	$(PYTHON) tests/signoff_steps.py --selftest

clean:
	rm -rf $(BUILD)/$(BLOCK) $(BUILD)/$(BLOCK)_eco1 $(BUILD)/$(PAIR) $(BUILD)/cases $(BUILD)/signoff
