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

# Setup only, with the scan controls held low as in functional mode. Timed
# as free inputs, their half-period budget to every scan enable pin takes the
# repair's effort away from the real paths. Hold is repaired once the clock
# tree exists.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports {scan_en scan_mode}]

save_stage 6_5_resize
