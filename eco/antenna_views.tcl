# ---------------------------------------------------------------------------
# antenna_views.tcl
# SRAM antenna figures with the SRAM's own ratio
# ---------------------------------------------------------------------------

# The antenna checker adds the routed wire to a macro pin's gate area but
# leaves out ANTENNAMAXAREACAR, the ratio that the SRAM's own wiring from the
# pin to its gate already reaches (up to 82 of the 200 on Metal2). For this
# session each SRAM input's gate area is scaled by (200 - own ratio) / 200,
# so that the routed wire is held to the share of the limit that the SRAM
# leaves. The kit's figures are put back before the database is written.
set limit 200.0
proc lef_antenna_figures {file} {
  set figures [dict create]
  set channel [open $file]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNAMAXAREACAR)\s+([\d.]+)\s+LAYER\s+(\S+)} \
                                   $line -> key value layer]} {
      dict lappend figures $pin [list $key $value $layer]
    }
  }
  close $channel
  return $figures
}

proc set_antenna_models {scaled} {
  set tech [[ord::get_db] getTech]
  foreach macro $::env(SRAM_MACROS) {
    set master  [[ord::get_db] findMaster $macro]
    set figures [lef_antenna_figures $::env(SRAM_DIR)/lef/$macro.lef]
    dict for {pin entries} $figures {
      set mterm [$master findMTerm $pin]
      set gates [lsearch -all -inline -index 0 $entries ANTENNAGATEAREA]
      set cars  [lsearch -all -inline -index 0 $entries ANTENNAMAXAREACAR]
      set own [expr {[llength $cars] ? [lindex $cars 0 1] : 0.0}]
      foreach car $cars { set own [expr {max($own, [lindex $car 1])}] }
      $mterm createDefaultAntennaModel
      set model [$mterm getDefaultAntennaModel]
      foreach gate $gates {
        lassign $gate key area layer
        if {$scaled} {
          set area [expr {$area * ($::limit - $own) / $::limit}]
        }
        $model addGateAreaEntry $area [$tech findLayer $layer]
      }
      foreach car $cars {
        lassign $car key value layer
        $model addMaxAreaCAREntry $value [$tech findLayer $layer]
      }
    }
  }
}

