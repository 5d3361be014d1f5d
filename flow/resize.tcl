# ---------------------------------------------------------------------------
# resize.tcl
# Electrical and setup repair after global placement
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage $results/6_4_clock_leaves.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_slack_by_clock $results/6_1_slack.txt

# Every switching port meets a buffer of its own, beside its pin
buffer_ports
repair_design

# Setup only. Hold is repaired once the clock tree exists.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

save_stage 6_5_resize
