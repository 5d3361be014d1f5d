# ---------------------------------------------------------------------------
# config.mk
# Selenga-CFE pair flow settings
# ---------------------------------------------------------------------------

# Design
export DESIGN            = selenga_cfe_pair
export BLOCK             = selenga_cfe
export DESIGN_JSON      ?= $(PROJECT_DIR)/designs/selenga_cfe_pair.json
export RESULTS_DIR      ?= $(PROJECT_DIR)/build/selenga_cfe_pair
export SCRATCH_DIR      ?= $(PROJECT_DIR)/build/pair_scratch
export THREADS           = 4

# Kit
export KIT_DIR           = $(PDK_ROOT)/ihp-sg13g2
export TECH_LEF          = $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF          = $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export CELL_LIB_DIR      = $(KIT_DIR)/libs.ref/sg13g2_stdcell/lib
export SRAM_DIR          = $(KIT_DIR)/libs.ref/sg13g2_sram
export SRAM_MACROS       = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export SLOW_CORNER       = slow_1p08V_125C
export FAST_CORNER       = fast_1p32V_m40C
export SRAM_FAST_CORNER  = fast_1p32V_m55C

# Block views
# The released views of the routed block. Until they exist, the abstract of
# the placed block stands in: make ... BLOCK_LEF=$(SCRATCH_DIR)/selenga_cfe.lef
export BLOCK_VIEWS      ?= $(PROJECT_DIR)/build/selenga_cfe_views
export BLOCK_LEF        ?= $(BLOCK_VIEWS)/selenga_cfe.lef
export BLOCK_ODB        ?= $(lastword $(sort $(wildcard $(PROJECT_DIR)/build/selenga_cfe/*_detail_place.odb)))

# Synthesis
export PORT_BUFFER       = sg13g2_buf_4

# Floorplan
export CHANNEL_ROWS      = 24
export PIN_LAYER_SOUTH   = Metal4
export PIN_LENGTH        = 1.0

# Placement and clock tree
export ANTENNA_CELL      = sg13g2_antennanp
export CLOCK_NETS        = clk_cf_inner hclk_inner
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
export CLOCK_BUFFERS     = sg13g2_buf_8 sg13g2_buf_16

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export GRT_ADJUSTMENTS   = Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3 TopMetal1 0.3

# Final layout
export FILL_CELLS        = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES         = $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RC_SCALES         = slow 1.11 fast 0.89
export BLOCK_GDS        ?= $(BLOCK_VIEWS)/selenga_cfe.gds
export GDS_PIN_DATATYPE  = 2
export GDS_ALLOW_EMPTY   = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Power grid
export STRAP_WIDTH       = 10.0
export STRAP_PITCH       = 60.0
export STRAP_SPACING     = 20.0
export STRAP_OFFSET      = 10.0
export TM2_WIDE          = 5.0
export TM2_WIDE_SPACING  = 5.0
export TM2_WIDE_RUN      = 50.0
export BRIDGE_RUNG_PITCH = 120.0
