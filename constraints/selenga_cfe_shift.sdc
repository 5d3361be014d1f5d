# ---------------------------------------------------------------------------
# selenga_cfe_shift.sdc
# Scan shift mode constraints of selenga_cfe
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk_cf -period 50.0 [get_ports clk_cf]
create_clock -name hclk   -period 50.0 [get_ports hclk]

set_clock_uncertainty -setup 0.3  [get_clocks clk_cf]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_cf hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_cf hclk}]
}

# ===========================================================================
# Mode
# ===========================================================================
# Shift enables every scan flop and clock gate and bypasses the reset
# synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ===========================================================================
# Derates, drivers and loads
# ===========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_cf]
set bus  [at_mean_arrival hclk]

# ===========================================================================
# clk_cf interfaces
# ===========================================================================
set core_inputs  [get_ports {bm_in_* iq_* res_ready scan_en scan_mode scan_in[0] scan_in[1]
                             scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {bm_out_* res_valid res_data* scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# Core reset
# The scan mode bypass takes rst_cf_n straight to the reset pins of both
# domains, and it is held inactive while the chains shift. As in functional
# mode, the zero input delay only gives it a launch clock, the bound
# replaces the clocked budget, and there is no hold check.
set_input_delay {*}$core 0.0 [get_ports rst_cf_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_cf_n]
set_false_path -hold -from [get_ports rst_cf_n]

# ===========================================================================
# hclk interfaces
# ===========================================================================
set bus_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata*
                            ahb_hready hresetn scan_in[8]}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[8]}]
set_input_delay  {*}$bus -max 10.0 $bus_inputs
set_input_delay  {*}$bus -min 0.0  $bus_inputs
set_output_delay {*}$bus -max 10.0 $bus_outputs
set_output_delay {*}$bus -min 0.0  $bus_outputs

# ===========================================================================
# clk_cf and hclk crossings
# ===========================================================================
# Chains stay inside one domain. The functional crossings keep the bound of
# functional mode and no hold check.
set sync_first_stages [get_pins {u_config_cdc.u_*_sync.stage1_q*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk]   -to $sync_first_stages
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_cf] -to $sync_first_stages
set_false_path -hold -from [get_clocks hclk]   -to $sync_first_stages
set_false_path -hold -from [get_clocks clk_cf] -to $sync_first_stages

# Data words held by the sender while the synchronized enable captures them
set cf_captured  [get_cells {pending_config* flush$*}]
set bus_captured [get_cells {status_configured* status_overflow* status_sequence_error*
                              status_dropped_lines*}]

# Same bound and no hold check for the data words
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk]   -to $cf_captured
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_cf] -to $bus_captured
set_false_path -hold -from [get_clocks hclk]   -to $cf_captured
set_false_path -hold -from [get_clocks clk_cf] -to $bus_captured
