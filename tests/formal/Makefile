# ---------------------------------------------------------------------------
# Makefile
# Equivalence proofs of surviving mutants
# ---------------------------------------------------------------------------

# Run from the project root: make -f tests/formal/Makefile [FORMAL_BUILD=...]
FORMAL       := tests/formal
FORMAL_BUILD ?= build/formal

PROOFS    := neighbor_read vote_in_order status_release
SELFTESTS := $(addsuffix -selftest,$(PROOFS))

.PHONY: formal formal-selftest $(PROOFS) $(SELFTESTS)

formal: $(PROOFS)

formal-selftest: $(SELFTESTS)

# ---------------------------------------------------------------------------
# Sources of each proof
# ---------------------------------------------------------------------------

neighbor_read_RTL      := rtl/cfe_sram_2p_512x32.sv
neighbor_read_MUTATED  := cfe_sram_2p_512x32
neighbor_read_HARNESS  := $(FORMAL)/neighbor_read/neighbor_read_miter.sv $(FORMAL)/neighbor_read/macro_read_port.sv

vote_in_order_RTL      := rtl/cfe_vote.sv
vote_in_order_MUTATED  := cfe_vote
vote_in_order_HARNESS  := $(FORMAL)/vote_in_order/vote_in_order_miter.sv

status_release_RTL     := rtl/cfe_sync.sv rtl/cfe_reset_sync.sv rtl/cfe_config_cdc.sv
status_release_MUTATED := cfe_config_cdc
status_release_HARNESS := $(FORMAL)/status_release/status_release_miter.sv

# ---------------------------------------------------------------------------
# Work folder: the RTL, the mutated copy under its own module name, the
# harness and the SBY file
# ---------------------------------------------------------------------------

define prepare
	rm -rf $(2)
	mkdir -p $(2)
	cp $($(1)_RTL) $($(1)_HARNESS) $(FORMAL)/$(1)/$(1).sby $(2)/
	patch -s -o $(2)/$($(1)_MUTATED)_mutant.sv rtl/$($(1)_MUTATED).sv $(FORMAL)/$(1)/mutant.patch
	! cmp -s rtl/$($(1)_MUTATED).sv $(2)/$($(1)_MUTATED)_mutant.sv
	sed -i 's/^module $($(1)_MUTATED) /module $($(1)_MUTATED)_mutant /' $(2)/$($(1)_MUTATED)_mutant.sv
	grep -q '^module $($(1)_MUTATED)_mutant ' $(2)/$($(1)_MUTATED)_mutant.sv
endef

# SBY returns 0 only for the expected status: PASS for a proof, a
# counterexample for a selftest. UNKNOWN, TIMEOUT and ERROR fail both.
$(PROOFS):
	$(call prepare,$@,$(FORMAL_BUILD)/$@)
	cd $(FORMAL_BUILD)/$@ && sby -f $@.sby proof
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/$@/$@_proof/logfile.txt
	@echo "$@: mutant proved equivalent"

$(SELFTESTS): %-selftest:
	$(call prepare,$*,$(FORMAL_BUILD)/$*-selftest)
	cd $(FORMAL_BUILD)/$*-selftest && sby -f $*.sby selftest
	grep -q 'DONE (FAIL, rc=0)' $(FORMAL_BUILD)/$*-selftest/$*_selftest/logfile.txt
	@echo "$*: proof fails without its input rule"
