# ---------------------------------------------------------------------------
# checks.mk
# Four-state and scan shift checks
# ---------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: xcheck xcheck-selftest xcheck-fix1 xcheck-fix1-selftest scan-shift scan-shift-selftest

# Four-state simulation of the RTL from unknown registers and memories
xcheck:
	$(PYTHON) tests/xcheck/xcheck.py

xcheck-selftest:
	$(PYTHON) tests/xcheck/xcheck_selftest.py

# The same on the repaired RTL of release 1.4
FIX1_DESIGN := designs/selenga_cfe_fix1.json

xcheck-fix1:
	$(MAKE) -C flow/fix1 rtl
	$(PYTHON) tests/xcheck/xcheck.py --design $(FIX1_DESIGN) --out build/checks/xcheck_fix1

xcheck-fix1-selftest:
	$(MAKE) -C flow/fix1 rtl
	$(PYTHON) tests/xcheck/xcheck_selftest.py --design $(FIX1_DESIGN) --out build/checks/xcheck_selftest_fix1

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
GRID_ODB         ?= build/selenga_cfe/6_1_global_place.odb
COMPACT_GRID_ODB ?= build/selenga_cfe_compact/base/6_1_global_place.odb
SOURCES          := signoff/selenga_cfe_sources.toml
COMPACT_SOURCES  := signoff/selenga_cfe_compact_sources.toml
POWER_SOURCES    := openroad -python -exit flow/power_sources.py
SOURCES_SCRATCH  := build/checks/power_sources

# Rewrites the generated [power] sections of the block and of the compact
# derivative
power-sources:
	$(POWER_SOURCES) $(GRID_ODB) $(SOURCES)
	$(POWER_SOURCES) $(COMPACT_GRID_ODB) $(COMPACT_SOURCES)

power-sources-check:
	$(POWER_SOURCES) $(GRID_ODB) $(SOURCES) --check
	$(POWER_SOURCES) $(COMPACT_GRID_ODB) $(COMPACT_SOURCES) --check

# One feed point moved by half a micron must fail the check of either file,
# and with the mismatch message, so that a missing database is no pass
MOVE_FEED_POINT = sed '0,/^  \["TopMetal1", \([0-9.]*\), \([0-9]*\)\.500\]/s//  ["TopMetal1", \1, \2.000]/'
CATCH_MOVED     = $(MOVE_FEED_POINT) $(2) > $(SOURCES_SCRATCH)/$(3).toml; \
                  ! cmp -s $(2) $(SOURCES_SCRATCH)/$(3).toml || exit 1; \
                  ! $(POWER_SOURCES) $(1) $(SOURCES_SCRATCH)/$(3).toml --check > $(SOURCES_SCRATCH)/$(3).log 2>&1 || exit 1; \
                  grep "^FAIL: the power sources in .* differ from the grid" $(SOURCES_SCRATCH)/$(3).log

power-sources-selftest:
	mkdir -p $(SOURCES_SCRATCH)
	$(call CATCH_MOVED,$(GRID_ODB),$(SOURCES),moved)
	$(call CATCH_MOVED,$(COMPACT_GRID_ODB),$(COMPACT_SOURCES),moved_compact)
	@echo "power-sources selftest: the moved feed point is caught in both files"

# ===========================================================================
# Mutant equivalence proofs
# ===========================================================================
.PHONY: formal formal-selftest formal-fix1 formal-fix1-selftest
FORMAL_BUILD ?= build/formal

# Surviving mutants proved equivalent under the specification's input rules
formal:
	$(MAKE) -f tests/formal/Makefile formal FORMAL_BUILD=$(FORMAL_BUILD)

# Each proof must find a counterexample once its input rule is dropped
formal-selftest:
	$(MAKE) -f tests/formal/Makefile formal-selftest FORMAL_BUILD=$(FORMAL_BUILD)

# The vote proof again on the repaired RTL of release 1.4
formal-fix1 formal-fix1-selftest:
	$(MAKE) -C flow/fix1 rtl
	$(MAKE) -f tests/formal/Makefile $@ FORMAL_BUILD=$(FORMAL_BUILD)

# ===========================================================================
# Activation delay of release 1.4
# ===========================================================================
# The delayed activation must meet the vote entry with the first result of
# its generation in every testbench run. One cycle less or more must be
# caught.
.PHONY: activation-probe activation-probe-selftest
ACTIVATION_OUT ?= build/checks/activation_probe

activation-probe:
	$(MAKE) -C flow/fix1 rtl
	$(PYTHON) tests/activation/activation_probe.py --out $(ACTIVATION_OUT)

activation-probe-selftest:
	$(MAKE) -C flow/fix1 rtl
	$(PYTHON) tests/activation/activation_probe.py --delay 21 --expect-fail --out $(ACTIVATION_OUT)_21
	$(PYTHON) tests/activation/activation_probe.py --delay 23 --expect-fail --out $(ACTIVATION_OUT)_23
