# ---------------------------------------------------------------------------
# antenna_probe.mk
# Strict antenna deck on the block and the pair
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================
.PHONY: antenna-probe-block antenna-probe-pair antenna-probe-selftest antenna-probe-parser-selftest

ANTENNA_PYTHON         ?= $(or $(PYTHON_EXE),python3)
ANTENNA_OUT            ?= build/antenna_probe
ANTENNA_THREADS        ?= 8
ANTENNA_TIMEOUT        ?= 5400
ANTENNA_BLOCK_GDS      ?= build/selenga_cfe/7_final.gds
ANTENNA_BLOCK_ODB      ?= build/selenga_cfe/7_final.odb
ANTENNA_PAIR_GDS       ?= build/selenga_cfe_pair/6_final.gds
ANTENNA_PAIR_ODB       ?= build/selenga_cfe_pair/6_final.odb
ANTENNA_PAIR_BLOCK_ODB ?= build/selenga_cfe/7_final.odb
ANTENNA_RELEASE_GDS    ?= build/selenga_cfe/7_final.gds
ANTENNA_RELEASE_ODB    ?= build/selenga_cfe/7_final.odb
ANTENNA_RELEASE_SHAPES ?= 18

ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK      := $(ANTENNA_OUT)/strict_antenna.drc
ANTENNA_RUN        = $(ANTENNA_PYTHON) flow/antenna_probe.py run --deck $(ANTENNA_DECK) \
                     --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

# ===========================================================================
# Strict deck
# ===========================================================================
# The kit's deck without its diode credit: has_diode is always 0, and a net
# with more than 0.16 um2 of diffusion gets ratio 0 in the same evaluation
# instead. script_dir points back at the kit so that the deck finds its rule
# values from build/.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc
	mkdir -p $(@D)
	D=$(ANTENNA_KIT_DECKS); sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$$D'|" $$D/antenna.drc > $@.tmp
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
	    "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
	  test "$$(grep -cF "$$edit" $@.tmp)" = 1 || { echo "strict deck: no single line with $$edit"; exit 1; }; \
	done
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 4 || { echo "strict deck: not exactly 4 lines changed"; exit 1; }
	mv $@.tmp $@

# ===========================================================================
# Probes
# ===========================================================================
antenna-probe-block: $(ANTENNA_DECK)
	$(ANTENNA_RUN) --gds $(ANTENNA_BLOCK_GDS) --top selenga_cfe --odb $(ANTENNA_BLOCK_ODB) \
	  --out $(ANTENNA_OUT)/block

# The blocks of the pair are named through the pair's database, their SRAMs
# through the block's own database
antenna-probe-pair: $(ANTENNA_DECK)
	$(ANTENNA_RUN) --gds $(ANTENNA_PAIR_GDS) --top selenga_cfe_pair --odb $(ANTENNA_PAIR_ODB) \
	  --odb $(ANTENNA_PAIR_BLOCK_ODB) --out $(ANTENNA_OUT)/pair

# ===========================================================================
# Selftests
# ===========================================================================
# Release 1.0 must fail on markers alone (exit 1, not 2) with its known gates
antenna-probe-selftest: antenna-probe-parser-selftest $(ANTENNA_DECK)
	rm -rf $(ANTENNA_OUT)/release
	$(ANTENNA_RUN) --gds $(ANTENNA_RELEASE_GDS) --top selenga_cfe --odb $(ANTENNA_RELEASE_ODB) \
	  --out $(ANTENNA_OUT)/release; status=$$?; test $$status = 1 || \
	  { echo "antenna probe selftest: exit $$status on the release 1.0 GDS, 1 expected: FAIL"; exit 1; }
	tail -n 1 $(ANTENNA_OUT)/release/report.txt | \
	  grep -q "^antenna probe: [0-9]* markers on $(ANTENNA_RELEASE_SHAPES) gate shapes, .*: FAIL$$" || \
	  { echo "antenna probe selftest: not $(ANTENNA_RELEASE_SHAPES) gate shapes on release 1.0: FAIL"; exit 1; }
	@echo "antenna probe selftest: release 1.0 fails with $(ANTENNA_RELEASE_SHAPES) gate shapes: PASS"

antenna-probe-parser-selftest:
	rm -rf $(ANTENNA_OUT)/parser_selftest
	$(ANTENNA_PYTHON) flow/antenna_probe.py selftest --gds $(ANTENNA_RELEASE_GDS) \
	  --odb $(ANTENNA_RELEASE_ODB) --out $(ANTENNA_OUT)/parser_selftest
