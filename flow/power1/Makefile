# ---------------------------------------------------------------------------
# Makefile
# Release 1.2 flow, tie cells to GDS
# ---------------------------------------------------------------------------
POWER1_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR    := $(abspath $(POWER1_DIR)/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR POWER1_DIR

include $(POWER1_DIR)/config.mk

OPENROAD := openroad -no_init -exit
PYROAD   := openroad -python -exit
KLAYOUT  := klayout
R        := $(RESULTS_DIR)
B        := $(BASE_RESULTS_DIR)
LOG       = $(R)/logs/$(notdir $(basename $@)).log
RUN       = $(1) > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)

# Stage results
TIES     := $(R)/6_3_ties.odb
OWN_TIES := $(R)/6_3_1_own_ties.odb
LEAVES   := $(R)/6_4_clock_leaves.odb
RESIZE   := $(R)/6_5_resize.odb
DPL      := $(R)/6_6_detail_place.odb
FIT      := $(R)/6_7_gate_fit.odb
TREE     := $(R)/7_1_clock_tree.odb
CTS      := $(R)/7_2_cts.odb
GRT      := $(R)/7_3_global_route.odb
DRT      := $(R)/7_4_detail_route.odb
BALANCE  := $(R)/7_5_clock_balance.odb
FINAL    := $(R)/7_final.odb
GDS      := $(R)/7_final.gds

.PHONY: all place cts global_route detail_route balance final gds vote-loop clean
.DELETE_ON_ERROR:

all: gds
place:        $(DPL)
cts:          $(CTS)
global_route: $(GRT)
detail_route: $(DRT)
balance:      $(R)/clock_route.txt
final:        $(R)/clock_final.txt
gds:          $(GDS) $(R)/layout.png

$(R)/logs:
	mkdir -p $@

# Start from the tie cells of the block flow
$(B)/6_3_ties.odb:
	$(MAKE) -C $(FLOW_DIR) ties RESULTS_DIR=$(B)

$(TIES): $(B)/6_3_ties.odb | $(R)/logs
	cp $< $@

$(OWN_TIES): $(TIES) $(POWER1_DIR)/own_ties.py
	$(call RUN,$(PYROAD) $(POWER1_DIR)/own_ties.py)

# Placement
$(LEAVES): $(OWN_TIES) $(POWER1_DIR)/clock_gates.py $(POWER1_DIR)/clock_plan.py $(POWER1_DIR)/config.mk
	$(call RUN,$(PYROAD) $(POWER1_DIR)/clock_gates.py)
	grep -E "^(Clock|Leaf)" $(R)/logs/6_4_clock_leaves.log

$(RESIZE): $(LEAVES) $(FLOW_DIR)/resize.tcl
	$(call RUN,$(OPENROAD) $(FLOW_DIR)/resize.tcl)

$(DPL): $(RESIZE) $(FLOW_DIR)/detail_place.tcl
	$(call RUN,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)
	cat $(R)/run_place.txt

# Clock drivers held to their load bound after legalization
$(FIT): $(DPL) $(POWER1_DIR)/gate_fit.py $(POWER1_DIR)/clock_plan.py
	$(call RUN,$(PYROAD) $(POWER1_DIR)/gate_fit.py)
	grep -E "^(Clock|Round)" $(R)/logs/6_7_gate_fit.log

# Clock tree
$(TREE): $(FIT) $(POWER1_DIR)/clock_tree.py $(POWER1_DIR)/clock_plan.py
	$(call RUN,$(PYROAD) $(POWER1_DIR)/clock_tree.py)
	grep -E "^(clk_cf|hclk|level)" $(R)/logs/7_1_clock_tree.log

$(CTS): $(TREE) $(POWER1_DIR)/cts.tcl $(POWER1_DIR)/held_nets.tcl
	$(call RUN,$(OPENROAD) $(POWER1_DIR)/cts.tcl)
	cat $(R)/run_cts.txt

# Routing
$(GRT): $(CTS) $(POWER1_DIR)/global_route.tcl $(POWER1_DIR)/antenna.tcl
	$(call RUN,$(OPENROAD) $(POWER1_DIR)/global_route.tcl)
	cat $(R)/run_groute.txt

$(DRT): $(GRT) $(POWER1_DIR)/detail_route.tcl $(POWER1_DIR)/antenna.tcl
	$(call RUN,$(OPENROAD) $(POWER1_DIR)/detail_route.tcl)
	cat $(R)/run_route.txt

# Padding on routed arrivals and the repair route
$(BALANCE): $(DRT) $(POWER1_DIR)/clock_balance.tcl $(POWER1_DIR)/antenna.tcl $(POWER1_DIR)/held_nets.tcl
	$(call RUN,$(OPENROAD) $(POWER1_DIR)/clock_balance.tcl)
	@! grep "RCX-0114" $(R)/logs/7_5_clock_balance.log || (rm -f $@; exit 1)
	cat $(R)/run_balance.txt

# Clock report of a stage, which fails on a slow-corner limit
CLOCK_REPORT = CORNERS="slow typ fast" CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_ODB=$(2) \
               $(OPENROAD) $(FLOW_DIR)/clock_report.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)

$(R)/clock_route.txt: $(BALANCE) $(FLOW_DIR)/clock_report.tcl
	$(call CLOCK_REPORT,route,$(BALANCE))
	cat $@

# Final database, netlist and layout
$(FINAL): $(R)/clock_route.txt $(POWER1_DIR)/final.tcl $(POWER1_DIR)/antenna.tcl $(POWER1_DIR)/check_own_ties.py
	$(call RUN,$(OPENROAD) $(POWER1_DIR)/final.tcl)
	@! grep "RCX-0114" $(R)/logs/7_final.log || (rm -f $@; exit 1)
	$(PYROAD) $(POWER1_DIR)/check_own_ties.py $(FINAL) > $(R)/logs/check_own_ties.log 2>&1 || \
	  (tail -20 $(R)/logs/check_own_ties.log; rm -f $@; exit 1)
	cat $(R)/run_final.txt

$(R)/clock_final.txt: $(FINAL) $(FLOW_DIR)/clock_report.tcl
	$(call CLOCK_REPORT,final,$(FINAL))
	cat $@

$(GDS): $(R)/clock_final.txt $(FLOW_DIR)/gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py > $(R)/logs/7_final_gds.log 2>&1 || \
	  (tail -20 $(R)/logs/7_final_gds.log; exit 1)

$(R)/layout.png: $(GDS) $(FLOW_DIR)/layout_image.py
	$(call RUN,$(KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py)

# Worst paths of the vote loop after power recovery and setup repair on
# placement estimates, and on the final layout. The databases must exist:
# this target reads them and builds nothing.
vote-loop:
	CORNERS=slow VOTE_LOOP_STAGE=cts VOTE_LOOP_ODB=$(CTS) \
	  $(OPENROAD) $(FLOW_DIR)/vote_loop.tcl > $(R)/logs/vote_loop_cts.log 2>&1 || \
	  (tail -20 $(R)/logs/vote_loop_cts.log; exit 1)
	CORNERS=slow VOTE_LOOP_STAGE=route VOTE_LOOP_ODB=$(FINAL) \
	  $(OPENROAD) $(FLOW_DIR)/vote_loop.tcl > $(R)/logs/vote_loop_route.log 2>&1 || \
	  (tail -20 $(R)/logs/vote_loop_route.log; exit 1)
	@grep -E "^cycle" $(R)/vote_loop_cts.txt $(R)/vote_loop_route.txt
	@! grep -q "^FAIL" $(R)/logs/vote_loop_cts.log $(R)/logs/vote_loop_route.log

clean:
	rm -rf $(R)

# ===========================================================================
# Clock slew
# ===========================================================================
# Relative paths are taken from the project folder. The check extracts into
# its own folder, so it never overwrites the SPEF files of a run.
CLOCK_SLEW_ODB          ?= $(FINAL)
CLOCK_SLEW_RESULTS      ?= $(R)/clock_slew
CLOCK_SLEW_LIMIT_PS     ?= 150
CLOCK_SLEW_LOW_LIMIT_PS ?= 20

clock_slew_path = $(abspath $(if $(filter /%,$(1)),$(1),$(PROJECT_DIR)/$(1)))
SLEW_ODB     := $(call clock_slew_path,$(CLOCK_SLEW_ODB))
SLEW_RESULTS := $(call clock_slew_path,$(CLOCK_SLEW_RESULTS))

# A session holds the constraints of one mode, so each mode runs on its own.
# Both modes run before the verdict, so that a failing mode does not hide the
# other one.
CLOCK_SLEW_SESSION = CORNERS="slow typ fast" RESULTS_DIR=$(1) CLOCK_SLEW_ODB=$(SLEW_ODB) \
                     CLOCK_SLEW_LIMIT_PS=$(2) CLOCK_SLEW_MODE=$(3) SDC_MODE=$(4) \
                     $(OPENROAD) $(POWER1_DIR)/clock_slew.tcl > $(1)/logs/clock_slew_$(3).log 2>&1 || \
                     { status=1; grep -h -E "^(Error|\[ERROR|SDC error)" $(1)/logs/clock_slew_$(3).log; }
CLOCK_SLEW_CHECK   = mkdir -p $(1)/logs && rm -f $(1)/clock_slew*.txt && status=0; \
                     $(call CLOCK_SLEW_SESSION,$(1),$(2),func,$(SDC_FUNC)); \
                     $(call CLOCK_SLEW_SESSION,$(1),$(2),shift,$(SDC_SHIFT)); \
                     cat $(1)/clock_slew_func.txt $(1)/clock_slew_shift.txt > $(1)/clock_slew.txt 2>/dev/null; \
                     cat $(1)/clock_slew.txt; exit $$status

.PHONY: clock-slew clock-slew-selftest
clock-slew:
	@$(call CLOCK_SLEW_CHECK,$(SLEW_RESULTS),$(CLOCK_SLEW_LIMIT_PS))

# The low limit must make both modes fail at typ with a complete table, and
# the real limit must pass on the same database
clock-slew-selftest:
	@echo "Clock slew at $(CLOCK_SLEW_LOW_LIMIT_PS) ps, which must fail"
	@if ($(call CLOCK_SLEW_CHECK,$(SLEW_RESULTS)/low_limit,$(CLOCK_SLEW_LOW_LIMIT_PS))); then \
	  echo "CLOCK SLEW SELFTEST FAIL: the check passes at $(CLOCK_SLEW_LOW_LIMIT_PS) ps"; exit 1; \
	fi
	@for mode in func shift; do \
	  test "$$(grep -c "^FAIL $$mode typ: " $(SLEW_RESULTS)/low_limit/clock_slew.txt)" = 1 || \
	    { echo "CLOCK SLEW SELFTEST FAIL: no FAIL line of $$mode at typ"; exit 1; }; \
	done
	@echo "Clock slew at $(CLOCK_SLEW_LIMIT_PS) ps, which must pass"
	@($(call CLOCK_SLEW_CHECK,$(SLEW_RESULTS)/limit,$(CLOCK_SLEW_LIMIT_PS))) || \
	  { echo "CLOCK SLEW SELFTEST FAIL: the check fails at $(CLOCK_SLEW_LIMIT_PS) ps"; exit 1; }
	@echo "CLOCK SLEW SELFTEST PASS"

# ===========================================================================
# Held nets
# ===========================================================================
# Relative paths are taken from the project folder. The test reads the
# database and writes only its log.
HELD_NETS_ODB     ?= $(DRT)
HELD_NETS_RESULTS ?= $(R)/held_nets

HELD_ODB     := $(call clock_slew_path,$(HELD_NETS_ODB))
HELD_RESULTS := $(call clock_slew_path,$(HELD_NETS_RESULTS))
HELD_LOG     := $(HELD_RESULTS)/held_nets_selftest.log

# Every diode net and driver must be found, and a name that matches nothing
# must stop the lookup
.PHONY: held-nets-selftest
held-nets-selftest:
	@mkdir -p $(HELD_RESULTS)
	@RESULTS_DIR=$(HELD_RESULTS) HELD_NETS_ODB=$(HELD_ODB) \
	  $(OPENROAD) $(POWER1_DIR)/held_nets_selftest.tcl > $(HELD_LOG) 2>&1 || \
	  { tail -20 $(HELD_LOG); echo "HELD NETS SELFTEST FAIL"; exit 1; }
	@grep -E "^(class|diode_|escaped_|Injected|\[WARNING STA)" $(HELD_LOG)
	@grep -q "^HELD NETS SELFTEST PASS" $(HELD_LOG) || { echo "HELD NETS SELFTEST FAIL: no verdict"; exit 1; }
	@echo "HELD NETS SELFTEST PASS"
