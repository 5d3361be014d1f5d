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
foreach clock $::env(CLOCK_PORTS) {
  incr padded [pad_early_subtrees $clock $::env(CLOCK_SKEW_WINDOW_ROUTED) $::env(CLOCK_PAD_DELAY)]
}
puts "Padding buffers: $padded"

# Nets that antenna diodes joined after global routing have no complete
# global route, and a repair that touches one stops (RSZ-0074), so they and
# their drivers are held through the repairs
set held_nets {}
set held_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ANTENNA_CELL)} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  lappend held_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend held_cells [[$iterm getInst] getName]
    }
  }
}
set held_nets [get_nets $held_nets]
set held_cells [get_cells [lsort -unique $held_cells]]
set_dont_touch $held_nets
set_dont_touch $held_cells
puts "Held for the repairs: [llength $held_nets] nets, [llength $held_cells] drivers"

# Setup, then hold, on the extracted parasitics
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# Slew and capacitance on the extracted parasitics, with a small margin: a
# wire-length buffer of unit drive read 306 fF against its 300 fF at slow in
# sign-off (run 24), where the global-route estimate had passed it. Only the
# held nets stay held here; a held driver that stays a load stops the buffer
# insertion before loads (RSZ-3006, run 23).
unset_dont_touch $held_cells
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
unset_dont_touch $held_nets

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
# The trunk on its non-default rule is routed again whole: the repair route
# otherwise rips up a piece of it near a marker and leaves the port net
# starting off its pin, which extraction cannot follow (RCX-0114)
foreach net [get_nets [list $::env(CLOCK_TRUNK_PORT) $::env(CLOCK_TRUNK_PORT)_trunk_*]] {
  dict set nets [get_full_name $net] [$block findNet [get_full_name $net]]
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
