# ---------------------------------------------------------------------------
# Makefile
# Equivalence proofs of surviving mutants
# ---------------------------------------------------------------------------

# Run from the project root: make -f tests/formal/Makefile [FORMAL_BUILD=...]
FORMAL       := tests/formal
FORMAL_BUILD ?= build/formal

PROOFS      := neighbor_read vote_in_order status_release
PROOFS_FIX1 := vote_in_order_fix1
SELFTESTS   := $(addsuffix -selftest,$(PROOFS) $(PROOFS_FIX1))

.PHONY: formal formal-selftest formal-fix1 formal-fix1-selftest $(PROOFS) $(PROOFS_FIX1) $(SELFTESTS)

formal: $(PROOFS)

formal-selftest: $(addsuffix -selftest,$(PROOFS))

# The repaired RTL of release 1.4 changes only the vote among the proved
# modules, so the other proofs hold for it unchanged
formal-fix1: $(PROOFS_FIX1)

formal-fix1-selftest: $(addsuffix -selftest,$(PROOFS_FIX1))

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

FIX1_RTL ?= build/selenga_cfe_fix1_rtl/rtl

vote_in_order_fix1_RTL      := $(FIX1_RTL)/cfe_vote.sv
vote_in_order_fix1_MUTATED  := cfe_vote
vote_in_order_fix1_HARNESS  := $(FORMAL)/vote_in_order_fix1/vote_in_order_fix1_miter.sv

# The mutated file is the proof's own copy of its RTL
$(foreach proof,$(PROOFS) $(PROOFS_FIX1),$(eval $(proof)_SOURCE := $(filter %/$($(proof)_MUTATED).sv,$($(proof)_RTL))))

# ---------------------------------------------------------------------------
# Work folder: the RTL, the mutated copy under its own module name, the
# harness and the SBY file
# ---------------------------------------------------------------------------

define prepare
	rm -rf $(2)
	mkdir -p $(2)
	cp $($(1)_RTL) $($(1)_HARNESS) $(FORMAL)/$(1)/$(1).sby $(2)/
	test -f $($(1)_SOURCE)
	patch -s -o - $($(1)_SOURCE) $(FORMAL)/$(1)/mutant.patch > $(2)/$($(1)_MUTATED)_mutant.sv
	! cmp -s $($(1)_SOURCE) $(2)/$($(1)_MUTATED)_mutant.sv
	sed -i 's/^module $($(1)_MUTATED) /module $($(1)_MUTATED)_mutant /' $(2)/$($(1)_MUTATED)_mutant.sv
	grep -q '^module $($(1)_MUTATED)_mutant ' $(2)/$($(1)_MUTATED)_mutant.sv
endef

# SBY returns 0 only for the expected status: PASS for a proof, a
# counterexample for a selftest. UNKNOWN, TIMEOUT and ERROR fail both.
$(PROOFS) $(PROOFS_FIX1):
	$(call prepare,$@,$(FORMAL_BUILD)/$@)
	cd $(FORMAL_BUILD)/$@ && sby -f $@.sby proof
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/$@/$@_proof/logfile.txt
	@echo "$@: mutant proved equivalent"

$(SELFTESTS): %-selftest:
	$(call prepare,$*,$(FORMAL_BUILD)/$*-selftest)
	cd $(FORMAL_BUILD)/$*-selftest && sby -f $*.sby selftest
	grep -q 'DONE (FAIL, rc=0)' $(FORMAL_BUILD)/$*-selftest/$*_selftest/logfile.txt
	@echo "$*: proof fails without its input rule"
