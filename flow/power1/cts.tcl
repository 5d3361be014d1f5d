# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree legalization, power recovery and setup
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage $results/7_1_clock_tree.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_placement
global_connect

# Trunk on double width and spacing
create_ndr -name clock_trunk \
  -width   [list $::env(MIN_ROUTING_LAYER):Metal5 0.40] \
  -spacing [list $::env(MIN_ROUTING_LAYER):Metal5 0.42]
foreach net [get_nets [list $::env(CLOCK_TRUNK_PORT) $::env(CLOCK_TRUNK_PORT)_trunk_*]] {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# Design repair
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)

# Power recovery, then setup
# Recovery keeps no setup margin and, with the scan controls free, the
# scan enable path would set its worst slack, so both run in functional mode
# and setup repair with the full margin follows before any hold repair.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_slack_by_clock $results/7_2_slack_before_recovery.txt
repair_timing -recover_power $::env(RECOVER_POWER_PCT)
report_slack_by_clock $results/7_2_slack_after_recovery.txt
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports {scan_en scan_mode}]

# Hold waits for the padding on the global routes, since the tree is not
# balanced yet and delay cells placed now would answer skew that padding
# removes

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
save_stage 7_2_cts
write_run_report cts [clock_figures]
