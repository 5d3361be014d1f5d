# ---------------------------------------------------------------------------
# antenna.tcl
# Antenna check and repair with the SRAMs' own ratio
# ---------------------------------------------------------------------------
source $::env(PROJECT_DIR)/eco/antenna_views.tcl

# The SRAM gate areas are scaled only inside these calls, so the database
# always keeps the kit's figures
proc check_antennas_sram {report} {
  set_antenna_models 1
  set violations [check_antennas -report_file $report]
  set_antenna_models 0
  return $violations
}

proc repair_antennas_sram {} {
  set_antenna_models 1
  repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  set_antenna_models 0
}

# Layer values of the global-route estimates at each corner
proc set_global_route_rc {} {
  foreach corner $::corners {
    set scale [dict get $::rc_scales $corner]
    foreach {layer resistance capacitance} $::env(GRT_LAYER_RC) {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $::env(GRT_VIA_RC) {
      set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
    }
  }
}
