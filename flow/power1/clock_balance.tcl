# ---------------------------------------------------------------------------
# clock_balance.tcl
# Padding on routed clock arrivals and repair route
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(POWER1_DIR)/antenna.tcl
source $::env(POWER1_DIR)/padding.tcl
source $::env(POWER1_DIR)/held_nets.tcl
load_stage $results/7_4_detail_route.odb
set_block_routing_layers
set block [ord::get_db_block]

# Parasitics of the routed database, as the detailed route stage extracted
# them. Extraction here would drop the router's patches from the wiring,
# which the repair route then refuses (DRT-1010).
foreach corner $::corners {
  read_spef -corner $corner $results/7_4_parasitics_$corner.spef
}
set before [clock_figures]

# The next drive strength of a cell's family (sg13g2_buf_1 -> sg13g2_buf_2),
# leaving out cells that the flow does not use; empty where there is none
proc next_drive {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    return ""
  }
  set best ""
  set names {}
  foreach cell [get_lib_cells */${stem}*] {
    lappend names [get_name $cell]
  }
  foreach name [lsort -unique $names] {
    if {![regexp {^(.*_)(\d+)$} $name -> other size] || $other ne $stem || $size <= $drive} continue
    set unused 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set unused 1
      }
    }
    if {!$unused && ($best eq "" || $size < $best_size)} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

# Swaps each driver of a pin within a share of its slew or capacitance limit,
# at any corner, for the next drive strength; clock nets, SRAMs and held
# cells are left, and those that have no stronger cell are listed
proc upsize_near_limits {margin} {
  set block [ord::get_db_block]
  set text [report_text report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4]
  set drivers [dict create]
  set parsed 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)} $line -> name limit value]} continue
    incr parsed
    if {$limit <= 0 || $value < (1 - $margin) * $limit} continue
    set net [get_nets -of_objects [get_pins $name]]
    if {[held_nets_strict]} {
      set db_net [sta::sta_to_db_net $net]
    } else {
      set db_net [$block findNet [get_full_name $net]]
    }
    if {[$db_net getSigType] eq "CLOCK"} continue
    foreach pin [get_pins -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $pin]
      dict set drivers [get_full_name $cell] [list $cell "$name $value/$limit"]
    }
  }
  if {!$parsed} {
    error "no slew or capacitance check read"
  }

  # A name with escaped brackets is no database name, so under the strict
  # lookup the database objects come from the timing objects
  set swapped 0
  dict for {name entry} $drivers {
    lassign $entry cell why
    if {[held_nets_strict]} {
      set inst [sta::sta_to_db_inst $cell]
    } else {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    set stronger [next_drive $master]
    if {$stronger eq ""} {
      puts "No stronger cell for $name ($master) at $why"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
    puts "Upsized $name $master -> $stronger at $why"
    incr swapped
  }
  return $swapped
}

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
lassign [diode_net_names] held_nets held_cells
if {[held_nets_strict]} {
  lassign [find_held $held_nets $held_cells] held_nets held_cells
} else {
  set held_nets [get_nets $held_nets]
  set held_cells [get_cells [lsort -unique $held_cells]]
}
set_dont_touch $held_nets
set_dont_touch $held_cells
puts "Held for the repairs: [llength $held_nets] nets, [llength $held_cells] drivers"

# Slew and capacitance on the extracted parasitics, with a small margin: a
# wire-length buffer of unit drive read 306 fF against its 300 fF at slow in
# sign-off (run 24), where the global-route estimate had passed it. Design
# repair cannot serve here: it reads the nets that it would change from wire
# load models in this session and repaired nothing in run 24 (EST-0027).
# Each driver within the margin of a limit takes the next drive strength of
# its family instead, which needs no new net.
puts "Drivers upsized within $::env(ECO_LIMIT_MARGIN_PCT)% of a slew or capacitance limit: \
[upsize_near_limits [expr {$::env(ECO_LIMIT_MARGIN_PCT) / 100.0}]]"

# Setup, then hold, on the extracted parasitics
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Pass-through inputs
# The pair's flat timing references the port budgets to the mean clock
# arrival of both copies, so the bm_in inputs of the west copy can read
# less hold than in the block's own sign-off. Their minimum input delay is
# lowered for one more hold repair, and restored.
if {$::env(ECO_INPUT_HOLD_EXTRA) > 0} {
  set reference [at_mean_arrival clk_cf]
  set_input_delay {*}$reference -min [expr {-$::env(ECO_INPUT_HOLD_EXTRA)}] [get_ports bm_in_*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_input_delay {*}$reference -min 0.0 [get_ports bm_in_*]
}
unset_dont_touch $held_cells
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
