# ---------------------------------------------------------------------------
# eco1_final.tcl
# Final ECO database, netlist, constraints and checks
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage $results/eco1_1_jumpers.odb
source $::env(ECO_DIR)/antenna_views.tcl

# Antenna rule with the kit's figures and with the SRAM ratio included
set kit_violations [check_antennas -report_file $results/7_final_antenna.rpt]
set_antenna_models 1
set sram_violations [check_antennas -report_file $results/7_final_antenna_sram.rpt]
foreach name $::env(ECO_NETS) {
  check_antennas -net $name -verbose
}
set_antenna_models 0
puts "Antenna violations: $kit_violations with the kit's figures, $sram_violations with the SRAM ratio"
if {$kit_violations || $sram_violations} {
  error "the ECO leaves antenna violations"
}

save_stage 7_final
write_def $results/7_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/7_final.v
write_sdc -no_timestamp $results/7_final.sdc

set_stage_parasitics
write_run_report final [concat [list [format "%-24s %d" antenna_violations $kit_violations]] \
  [electrical_violations] [clock_figures]]
