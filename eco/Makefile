# ---------------------------------------------------------------------------
# Makefile
# ECO 1 of selenga_cfe on the routed database of release 1.0
# ---------------------------------------------------------------------------
ECO_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR    := $(abspath $(ECO_DIR)/../flow)
PROJECT_DIR := $(abspath $(ECO_DIR)/..)
export ECO_DIR FLOW_DIR PROJECT_DIR

include $(FLOW_DIR)/config.mk

# ===========================================================================
# Settings
# ===========================================================================
export THREADS          = 8
export BASE_RESULTS    ?= $(PROJECT_DIR)/build/selenga_cfe
export RESULTS_DIR     := $(abspath $(or $(ECO_RESULTS),$(PROJECT_DIR)/build/selenga_cfe_eco1))

# Nets whose SRAM address inputs break the antenna rule in the release
export ECO_JUMPER_NETS  = net10480 net10483 net10486 net10489 net10496 net10520 net14097
export ECO_TIE_NET      = tie_lo_10_net
export ECO_NETS         = $(ECO_JUMPER_NETS) $(ECO_TIE_NET)

OPENROAD := openroad -no_init -exit
PYROAD   := openroad -python -exit
KLAYOUT  := klayout
E        := $(RESULTS_DIR)
LOG       = $(E)/logs/$(notdir $(basename $@)).log
BASE_ODB := $(BASE_RESULTS)/7_final.odb
BASE_DEF := $(BASE_RESULTS)/7_final.def

.PHONY: all jumpers final gds clean
.DELETE_ON_ERROR:

all: gds
jumpers: $(E)/eco1_1_jumpers.odb
final: $(E)/7_final.odb
gds:   $(E)/7_final.gds $(E)/layout.png $(E)/jumper.png

$(E)/logs:
	mkdir -p $@

# ===========================================================================
# Stages
# ===========================================================================
$(E)/eco1_1_jumpers.odb: $(BASE_ODB) $(BASE_DEF) $(ECO_DIR)/eco1_jumpers.py $(ECO_DIR)/def_routes.py | $(E)/logs
	$(PYROAD) $(ECO_DIR)/eco1_jumpers.py > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)
	@grep "^jumpers:" $(LOG)

$(E)/7_final.odb: $(E)/eco1_1_jumpers.odb $(ECO_DIR)/eco1_final.tcl $(ECO_DIR)/antenna_views.tcl
	$(OPENROAD) $(ECO_DIR)/eco1_final.tcl > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)
	@grep "^Antenna violations" $(LOG)

# The block flow's GDS and picture scripts, on the ECO's results
$(E)/7_final.gds: $(E)/7_final.odb $(FLOW_DIR)/gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py > $(E)/logs/7_final_gds.log 2>&1 || \
	  (tail -20 $(E)/logs/7_final_gds.log; exit 1)

$(E)/layout.png: $(E)/7_final.gds $(FLOW_DIR)/layout_image.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)

# Three jumpers beside the address pins of u_state3.u_macro, for the run record
$(E)/jumper.png: $(E)/7_final.gds $(ECO_DIR)/jumper_image.py
	JUMPER_XY="1258.08 1468.5" $(KLAYOUT) -zz -r $(ECO_DIR)/jumper_image.py > $(LOG) 2>&1 || (tail -20 $(LOG); exit 1)

clean:
	rm -rf $(E)
