# ---------------------------------------------------------------------------
# padding.tcl
# Padding buffers at early clock subtrees
# ---------------------------------------------------------------------------

# Each level of the tree, from the root down to the gate copies, leaf
# buffers and SRAM clock pins, is read on one timing snapshot of the loaded
# parasitics at slow. A subtree whose latest sink comes more than the window
# before the latest of its level gets as many padding buffers at its input as
# close the gap to the window, and the levels below count the padding of
# their parents at its estimated delay. All buffers are inserted after the
# plan is made, since arrivals read between insertions lag behind the new
# nets and let one level pad a subtree that a level above already lifted.
# Antenna diodes on clock nets are loads without an output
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
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
      set latest [expr {max($latest, [latest_below $load])}]
    }
  }
  return $latest
}

proc parent_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  return ""
}

proc pad_early_subtrees {clock window pad_delay {banks_only 0}} {
  set depths {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${clock}_tree((?:_\\d+)*)\$" [$inst getName] -> path]} {
      dict lappend depths [regexp -all {_\d+} $path] [$inst findITerm A]
    }
  }
  set inputs [lmap depth [lsort -integer [dict keys $depths]] {dict get $depths $depth}]
  set banks {}
  foreach driver [lindex $inputs end] {
    foreach load [[[[$driver getInst] findITerm X] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
        lappend banks $load
      }
    }
  }
  set levels [expr {$banks_only ? [list $banks] : [concat [lrange $inputs 1 end] [list $banks]]}]

  # Plan
  sta::find_timing_cmd 0
  set shift [dict create]
  set plan {}
  foreach level $levels {
    set arrivals {}
    foreach iterm $level {
      set parent [parent_of $iterm]
      set inherited [expr {[dict exists $shift $parent] ? [dict get $shift $parent] : 0.0}]
      lappend arrivals [expr {[latest_below $iterm] + $inherited}]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach iterm $level arrival $arrivals {
      set parent [parent_of $iterm]
      set inherited [expr {[dict exists $shift $parent] ? [dict get $shift $parent] : 0.0}]
      set count 0
      if {$latest - $arrival > $window} {
        set count [expr {int(ceil(($latest - $arrival - $window) / $pad_delay))}]
        lappend plan $iterm $count
      }
      dict set shift [[$iterm getInst] getName] [expr {$inherited + $count * $pad_delay}]
    }
  }

  # Insertion
  # A net that an antenna diode joined after global routing can refuse the
  # buffer (RSZ-0074). That subtree stays as it is, and the clock report
  # after the repair route judges the skew.
  set padded 0
  set refused {}
  foreach {iterm count} $plan {
    lassign [$iterm getAvgXY] found x y
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    for {set index 0} {$index < $count} {incr index} {
      if {[catch {insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins $pin \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name ${clock}_pad} message]} {
        lappend refused "$name ($message)"
        break
      }
      incr padded
    }
  }
  foreach line $refused {
    puts "Padding refused at $line"
  }
  return $padded
}
