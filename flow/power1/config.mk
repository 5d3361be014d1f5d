# ---------------------------------------------------------------------------
# config.mk
# Flow settings of release 1.2, clock power recovery
# ---------------------------------------------------------------------------
include $(FLOW_DIR)/config.mk

# Design
# The block flow of 1.0 gives the netlist, floorplan, scan, pins, grid,
# placement and tie cells up to 6_3_ties
export BASE_RESULTS_DIR  ?= $(PROJECT_DIR)/build/selenga_cfe
export RESULTS_DIR        = $(POWER1_RESULTS_DIR)
export POWER1_RESULTS_DIR ?= $(PROJECT_DIR)/build/selenga_cfe_power1

# Clock gates and leaf buffers
# sg13g2_slgcp_1 reaches 128 ps of slew at 30 fF at the typical corner, and
# routed groups of 30 fF estimated load reached 161 ps (run 19), so groups
# are bounded at 27 fF
export CLOCK_GATE_MAX_FANOUT = 8
export CLOCK_GATE_MAX_LOAD   = 0.027
export CLOCK_GATE_MAX_SPAN   = 60
export CLOCK_LEAF_MAX_FANOUT = 8
export CLOCK_LEAF_MAX_LOAD   = 0.060
export CLOCK_LEAF_MAX_SPAN   = 60

# Clock tree
# The clock reports fail above the insertion target of 1.2, 0.1 ns inside
# the 2.7 ns limit
export CLOCK_MAX_BRANCHING   = 8
# A root that drives one subtree for each band between the SRAM rows, so
# that no net below it spans an SRAM row (1), or the balanced split of
# release 1.2 (0)
export CLOCK_BAND_SPLIT     ?= 0
export CLOCK_INSERTION_LIMIT = 2.6
export CLOCK_SRAM_TAP_CELL   = sg13g2_buf_4

# Timing repair after the clock tree
export RECOVER_POWER_PCT     = 100
export RESET_PORT            = rst_cf_n
export DELAY_CELLS           = sg13g2_dlygate*

# Wire values for global-route estimates, per um, correlated to extraction
# on Metal2 to Metal5. The technology LEF gives Metal2 about half the
# capacitance that extraction finds, which made the clock arrivals read on
# the global routes 0.36 ns early at slow. TopMetal1 carries its LEF values.
export GRT_LAYER_RC = Metal1 8.54576e-03 1e-10 Metal2 2.53519e-03 1.69121e-04 \
                      Metal3 1.54329e-03 1.82832e-04 Metal4 6.31424e-04 1.66454e-04 \
                      Metal5 6.84051e-04 8.57431e-05 TopMetal1 1.28e-05 1.108e-04
export GRT_VIA_RC   = Via1 2.0e-03 Via2 2.0e-03 Via3 2.0e-03 Via4 2.0e-03 TopVia1 0.4e-03

# Antennas
# Margin of the flow's antenna check on standard-cell gates, in percent
export ANTENNA_CHECK_MARGIN = 5

# Padding on routed arrivals
# The window is the 0.6 ns skew limit less the change that the repair route
# brings to the padded arrivals and a margin for the corners
export CLOCK_SKEW_WINDOW_ROUTED = 0.45
export GRT_SETUP_MARGIN         = 0.0

# Global-route estimates on the correlated layer values read setup 0.54
# to 0.61 ns worse than extraction after detailed routing (runs 19 and 20),
# and before the clock is balanced, so routing starts from -1.0 ns and the
# routed repair takes the rest
export GRT_WNS_LIMIT            = -1.0
export CLOCK_PAD_DELAY          = 0.16

# The repair route after the routed hold repair moved the SRAM input hold by
# up to 0.06 ns, and a margin of 0.05 ns left -0.010 ns at fast (run 21)
export ECO_HOLD_MARGIN          = 0.10

# Extra hold target of the bm_in inputs in the routed repair, in ns. The
# pair of release 1.4 read -0.012 ns of flat hold at fast at a bm_in input
# of its west copy, where the block's own sign-off read +0.048 ns (run 45),
# so release 1.4 sets 0.10. Release 1.2 keeps 0.
export ECO_INPUT_HOLD_EXTRA    ?= 0

# The pair's flat timing read the vote loop inside a block 0.27 ns worse
# than the block's own sign-off in run 16, so setup is repaired on the
# extracted block to 0.35 ns
export ECO_SETUP_MARGIN         = 0.35

# Slew and capacitance are checked once more on the extracted parasitics of
# the routed block: a driver within 10% of a limit takes the next drive
# strength (run 24: a unit-drive buffer at 306 fF against 300 fF in sign-off)
export ECO_LIMIT_MARGIN_PCT     = 10

# A clock driver pushed from its group's centre by legalization is split once
# its estimated load exceeds its bound by more than this share: in run 24 a
# gate copy at 31.6 fF gave 155.7 ps at typical, so 150 ps lies near 30.4 fF,
# and 5% over the 27 fF bound (28.4 fF) keeps about 7% from it
export CLOCK_FIT_TOLERANCE_PCT  = 5
