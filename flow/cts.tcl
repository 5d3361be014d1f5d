# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree legalization and timing repair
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

# Skew
# Subtrees that come early at the slow corner get a padding buffer at their
# input, level by level from the root down to the clock gates, leaf buffers
# and SRAM clock pins, which get a few rounds, so that every register lies
# within the window below the latest one.
proc latest_below {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] ||
      ([[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne $::env(CLOCK_GATE_CELL))} {
    return [register_arrival $iterm]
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

proc register_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    arrival_max_rise]
}

proc pad_early_subtrees {clock} {
  set block [ord::get_db_block]
  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_tree((?:_\\d+)*)\$" [$inst getName] -> path]} {
      dict lappend levels [regexp -all {_\d+} $path] [$inst findITerm A]
    }
  }
  set inputs [lmap level [lsort -integer [dict keys $levels]] {dict get $levels $level}]
  set banks {}
  foreach level [lindex $inputs end] {
    foreach load [[[[$level getInst] findITerm X] getNet] getITerms] {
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
      if {$latest - $arrival > $::env(CLOCK_SKEW_WINDOW)} {
        lassign [$iterm getAvgXY] found x y
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${clock}_pad
        incr padded
      }
    }
  }
  puts "Clock skew $clock: $padded subtrees padded"
}

estimate_parasitics -placement
foreach clock $::env(CLOCK_PORTS) {
  pad_early_subtrees $clock
}
detailed_placement

# Timing repair at both corners, setup first. Setup is repaired with the
# scan controls held low as in functional mode, and hold with them free, so
# that the shift paths get their hold repair here too.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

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
