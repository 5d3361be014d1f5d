# ---------------------------------------------------------------------------
# synth.tcl
# Yosys netlist of selenga_cfe_pair
# ---------------------------------------------------------------------------
yosys -import

set results  $::env(RESULTS_DIR)
set top      $::env(DESIGN)
set block    $::env(BLOCK)
set buffer   $::env(PORT_BUFFER)
set slow_lib $::env(CELL_LIB_DIR)/sg13g2_stdcell_$::env(SLOW_CORNER).lib

# Cell and macro views
read_liberty -lib $slow_lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_$::env(SLOW_CORNER).lib
}

# RTL, with the hardened block as a black box that keeps its RTL ports
read_slang --top $top --blackboxed-module $block --compat=vcs --ignore-assertions \
  {*}$::env(RTL_FILES)
hierarchy -check -top $top

# The block is instantiated with its default parameters, as it is hardened.
# The black box also carries the block's local parameters, which release
# 1.4 adds (ACTIVATION_DELAY), and a name that the RTL lacks unsets nothing.
setparam -unset CANDIDATES t:$block
setparam -unset ACTIVATION_DELAY t:$block

# Port buffers
# Every port that switches gets one buffer between the pin and the block.
# Two groups are left out: the pass-through bus, whose pins are the blocks'
# own pins at the abutted edges, and scan_en and scan_mode, which every mode
# holds constant.
set buffered {}
foreach port [split [string trim [tee -q -s result.string select -list $top/x:*]] "\n"] {
  set name [lindex [split $port "/"] end]
  if {[regexp {^(bm_|scan_en$|scan_mode$)} $name]} continue
  lappend buffered $top/w:$name
}
iopadmap -bits -inpad $buffer X:A -outpad $buffer A:X {*}$buffered
opt_clean -purge

# Names of the port buffers and of the nets at the blocks' pins
set dump $results/port_buffers_raw.v
write_verilog -norename -noattr -noexpr $dump
set channel [open $dump]
set text [read $channel]
close $channel
file delete $dump
set pattern "$buffer\\s+(\\S+)\\s*\\(\\s*\\.A\\((\[^)\]+)\\),\\s*\\.X\\((\[^)\]+)\\)\\s*\\);"
set inner_nets [dict create]
yosys cd $top
foreach {- cell input output} [regexp -all -inline $pattern $text] {
  set port_bit [expr {[string match {\\$*} $input] ? $output : $input}]
  set inner    [expr {[string match {\\$*} $input] ? $input : $output}]
  if {![regexp {^(\w+)(?:\s*\[(\d+)\])?$} [string trim $port_bit] - port bit]} {
    error "port buffer $cell is not on a port bit: $port_bit"
  }
  set new_name [expr {$bit eq "" ? "u_buffer_$port" : "u_buffer_${port}_$bit"}]
  yosys rename [string range $cell 1 end] $new_name
  regsub {\s*\[\d+\]$} [string trim $inner] {} inner
  dict set inner_nets [string range $inner 1 end] ${port}_inner
}
dict for {old new} $inner_nets {
  yosys rename $old $new
}
yosys cd

# Reports and netlist
set cells    [lindex [tee -q -s result.string select -count $top/t:*] 0]
set buffers  [lindex [tee -q -s result.string select -count $top/t:$buffer] 0]
set blocks   [lindex [tee -q -s result.string select -count $top/t:$block] 0]
set report [open $results/synth_cells.txt w]
puts $report "design            $top"
puts $report "cells_total       $cells"
puts $report "blocks            $blocks"
puts $report "port_buffers      $buffers"
puts $report "cells_other       [expr {$cells - $buffers - $blocks}]"
close $report
if {$cells != $buffers + $blocks} {
  error "the pair holds cells other than blocks and port buffers"
}

tee -o $results/synth_check.txt check -mapped -assert
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
