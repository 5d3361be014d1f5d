# ---------------------------------------------------------------------------
# checks.mk
# Four-state and scan shift checks
# ---------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: xcheck xcheck-selftest scan-shift scan-shift-selftest

# Four-state simulation of the RTL from unknown registers and memories
xcheck:
	$(PYTHON) tests/xcheck/xcheck.py

xcheck-selftest:
	$(PYTHON) tests/xcheck/xcheck_selftest.py

# Flush of every scan chain on the final netlist of release 1.2. An empty
# SCAN_NETLIST takes the newest netlist of the block flow instead, as the
# sign-off of 1.1 does.
SCAN_NETLIST ?= build/selenga_cfe_power1/7_final.v
SCAN_OPTIONS  = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

scan-shift:
	$(PYTHON) tests/scan/scan_shift.py $(SCAN_OPTIONS)

scan-shift-selftest:
	$(PYTHON) tests/scan/scan_shift_selftest.py $(SCAN_OPTIONS)

# ===========================================================================
# IR-drop feed points
# ===========================================================================
.PHONY: power-sources power-sources-check power-sources-selftest
GRID_ODB ?= build/selenga_cfe/6_1_global_place.odb

# Rewrites the generated [power] section of the block sign-off
power-sources:
	openroad -python -exit flow/power_sources.py $(GRID_ODB) signoff/selenga_cfe_block.toml

power-sources-check:
	openroad -python -exit flow/power_sources.py $(GRID_ODB) signoff/selenga_cfe_block.toml --check

# One feed point moved by half a micron must fail the check
power-sources-selftest:
	mkdir -p build/checks/power_sources
	sed '0,/^  \["TopMetal1", \([0-9.]*\), \([0-9]*\)\.500\]/s//  ["TopMetal1", \1, \2.000]/' \
	  signoff/selenga_cfe_block.toml > build/checks/power_sources/moved.toml
	! cmp -s signoff/selenga_cfe_block.toml build/checks/power_sources/moved.toml
	! openroad -python -exit flow/power_sources.py $(GRID_ODB) build/checks/power_sources/moved.toml --check
	@echo "power-sources selftest: the moved feed point is caught"

# ===========================================================================
# Mutant equivalence proofs
# ===========================================================================
.PHONY: formal formal-selftest
FORMAL_BUILD ?= build/formal

# Surviving mutants proved equivalent under the specification's input rules
formal:
	$(MAKE) -f tests/formal/Makefile formal FORMAL_BUILD=$(FORMAL_BUILD)

# Each proof must find a counterexample once its input rule is dropped
formal-selftest:
	$(MAKE) -f tests/formal/Makefile formal-selftest FORMAL_BUILD=$(FORMAL_BUILD)
