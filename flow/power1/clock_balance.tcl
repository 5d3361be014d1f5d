# ---------------------------------------------------------------------------
# clock_balance.tcl
# Padding on routed clock arrivals and repair route
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(POWER1_DIR)/antenna.tcl
load_stage $results/7_4_detail_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set_stage_parasitics
set before [clock_figures]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Skew
# Each level of the tree, from the root down to the gate copies, leaf
# buffers and SRAM clock pins, is read on the extracted arrivals at slow, and
# a subtree whose latest sink comes more than the window before the latest
# of its level gets a padding buffer at its input
proc latest_below {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] ||
      ([[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne $::env(CLOCK_GATE_CELL))} {
    return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  set output [expr {[$master getName] eq $::env(CLOCK_GATE_CELL) ? "GCLK" : "X"}]
  set latest 0.0
  foreach load [[[$inst findITerm $output] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set latest [expr {max($latest, [latest_below $load])}]
    }
  }
  return $latest
}

proc pad_early_subtrees {clock} {
  set levels {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${clock}_tree((?:_\\d+)*)\$" [$inst getName] -> path]} {
      dict lappend levels [regexp -all {_\d+} $path] [$inst findITerm A]
    }
  }
  set inputs [lmap level [lsort -integer [dict keys $levels]] {dict get $levels $level}]
  set banks {}
  foreach driver [lindex $inputs end] {
    foreach load [[[[$driver getInst] findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend banks $load
      }
    }
  }
  set padded 0
  foreach level [concat [lrange $inputs 1 end] [lrepeat $::env(CLOCK_PAD_ROUNDS) $banks]] {
    sta::find_timing_cmd 0
    set arrivals [lmap iterm $level {latest_below $iterm}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach iterm $level arrival $arrivals {
      if {$latest - $arrival > $::env(CLOCK_SKEW_WINDOW_ROUTED)} {
        lassign [$iterm getAvgXY] found x y
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${clock}_pad
        incr padded
      }
    }
  }
  return $padded
}

set padded 0
foreach clock $::env(CLOCK_PORTS) {
  incr padded [pad_early_subtrees $clock]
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
