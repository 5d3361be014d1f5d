# ---------------------------------------------------------------------------
# clock_balance.tcl
# Padding on routed clock arrivals and repair route
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(POWER1_DIR)/antenna.tcl
source $::env(POWER1_DIR)/padding.tcl
load_stage $results/7_4_detail_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Parasitics of the routed database, as the detailed route stage extracted
# them. Extraction here would drop the router's patches from the wiring,
# which the repair route then refuses (DRT-1010).
foreach corner $::corners {
  read_spef -corner $corner $results/7_4_parasitics_$corner.spef
}
set before [clock_figures]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set padded 0
# Only the gate copies, leaf buffers and SRAM pins are trimmed here
foreach clock $::env(CLOCK_PORTS) {
  incr padded [pad_early_subtrees $clock $::env(CLOCK_SKEW_WINDOW_ROUTED) $::env(CLOCK_PAD_DELAY) 1]
}
puts "Padding buffers: $padded"

# Setup, then hold, on the extracted parasitics
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells are legalized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
puts "Changed cells: [llength $changed]"

# Nets of the changed cells lose their wires and are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets rerouted: [dict size $nets]"
global_route -end_incremental -congestion_report_file $results/7_5_congestion.rpt

# Repair route, with the antenna rounds of the detailed route stage
file delete {*}[glob -nocomplain $results/7_5_route_drc_*.rpt $results/7_5_antenna_*.rpt]
set round 1
detailed_route -output_drc $results/7_5_route_drc_$round.rpt -verbose 1
set violations [check_antennas_sram $results/7_5_antenna_$round.rpt]
while {$violations && $round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas_sram
  detailed_placement
  global_connect
  incr round
  detailed_route -output_drc $results/7_5_route_drc_$round.rpt -verbose 1
  set violations [check_antennas_sram $results/7_5_antenna_$round.rpt]
}
save_stage 7_5_clock_balance

set channel [open $results/7_5_route_drc_$round.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set_stage_parasitics
write_run_report balance [concat [list [format "%-24s %d" padding_buffers $padded] \
  [format "%-24s %d" changed_cells [llength $changed]] \
  [format "%-24s %d" nets_rerouted [dict size $nets]] \
  [format "%-24s %d" router_violations $markers] \
  [format "%-24s %d" antenna_violations $violations]] \
  [lmap line $before {string cat "before_" $line}] [clock_figures]]
