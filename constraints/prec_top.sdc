# ----------------------------------------------------------------------------
# prec_top.sdc    Top constraints by mode
# ----------------------------------------------------------------------------

# Modes: func and shift come from sign-off; the flow runs without a mode and
# leaves scan_en free, so that repair also sees the shift paths through the
# clock gates.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================

set core_period   1000
set fabric_period 2500
if {$mode eq "shift"} {
  set core_period   10000
  set fabric_period 10000
}

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode pins
# ============================================================================

# Held by case analysis in each sign-off mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports scan_mode]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The slice's views carry the slice's own 5% derates, in their checks and in
# separate latest and earliest arcs at every output, so their arcs take none
# here. Flat, the slices are netlists and match no model cell.
if {[llength [get_lib_cells -quiet */prec_slice]]} {
  set_timing_derate -early 1.0 -cell_delay [get_cells -filter "ref_name == prec_slice" *]
  set_timing_derate -late  1.0 -cell_delay [get_cells -filter "ref_name == prec_slice" *]
}

# ============================================================================
# Port drivers and loads
# ============================================================================

set core_inputs   [get_ports {in_valid in_sop in_data* in_layers* in_tpmi* in_start_bin* in_bins* ifft_req_valid ifft_req_antenna* ifft_req_start_bin*}]
set core_outputs  [get_ports {in_ready ifft_req_ready ifft_valid ifft_data*}]
set ahb_inputs    [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs   [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Views for chip integration are written without a driving cell, since the
# timing model would otherwise count it into every arc
if {![info exists ::prec_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk fabric_clk}]
}
set_load 5  [all_outputs]
set_load 10 $ahb_outputs

source /opt/signoff/sdc.tcl
# Flat timing of the whole block (scripts/flat_timing.py) names the
# reference registers that the top's own sign-off chose at the same mode and
# corner. Flat, the mean would also count the slices' 32,520 registers, and
# the port budgets, which are the top's contract, would move with them.
if {[info exists ::prec_port_reference]} {
  set at_core   [list -clock core_clk   -reference_pin [get_pins [dict get $::prec_port_reference core_clk]]]
  set at_fabric [list -clock fabric_clk -reference_pin [get_pins [dict get $::prec_port_reference fabric_clk]]]
} else {
  set at_core   [at_mean_arrival core_clk]
  set at_fabric [at_mean_arrival fabric_clk]
}

# ============================================================================
# Symbol input and IFFT interface (core_clk)
# ============================================================================

set symbol_inputs  [get_ports {in_valid in_sop in_data* in_layers* in_tpmi* in_start_bin* in_bins*}]
set ifft_inputs    [get_ports {ifft_req_valid ifft_req_antenna* ifft_req_start_bin*}]

set_input_delay  {*}$at_core -max 400 $symbol_inputs
set_input_delay  {*}$at_core -min 0   $symbol_inputs
set_output_delay {*}$at_core -max 400 [get_ports in_ready]
set_output_delay {*}$at_core -min 0   [get_ports in_ready]

set_input_delay  {*}$at_core -max 450 $ifft_inputs
set_input_delay  {*}$at_core -min 0   $ifft_inputs
set_output_delay {*}$at_core -max 450 [get_ports {ifft_req_ready ifft_valid ifft_data*}]
set_output_delay {*}$at_core -min 0   [get_ports {ifft_req_ready ifft_valid ifft_data*}]

# ============================================================================
# AHB-Lite (fabric_clk)
# ============================================================================

set_input_delay  {*}$at_fabric -max 1250 $ahb_inputs
set_input_delay  {*}$at_fabric -min 0    $ahb_inputs
set_output_delay {*}$at_fabric -max 1250 $ahb_outputs
set_output_delay {*}$at_fabric -min 0    $ahb_outputs

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 18 shift on core_clk and chain 19 on fabric_clk. In func mode
# the same budgets hold, so the scan pins need no exception there.
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set fabric_scan_in  [get_ports {scan_in[19]}]
set fabric_scan_out [get_ports {scan_out[19]}]

set_input_delay  {*}$at_core   -max 200 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay  {*}$at_core   -min 0   [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_output_delay {*}$at_core   -max 200 $core_scan_out
set_output_delay {*}$at_core   -min 0   $core_scan_out
set_input_delay  {*}$at_fabric -max 200 $fabric_scan_in
set_input_delay  {*}$at_fabric -min 0   $fabric_scan_in
set_output_delay {*}$at_fabric -max 200 $fabric_scan_out
set_output_delay {*}$at_fabric -min 0   $fabric_scan_out

# scan_en changes only between shift and capture, many cycles apart, and is
# held constant in both sign-off modes. The flow bounds it by one shift
# period, so that its tree is built without chasing the functional clock.
if {$mode eq "flow"} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# core_rst_n is asserted asynchronously and released through the reset
# synchroniser; the bound keeps its arrival inside one core cycle at every
# register of the synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The register port crosses between the two clocks by a four-phase request
# and acknowledge, each through a two-stage synchroniser, with the address,
# write data and read data held stable while the request or acknowledge is
# high. The bound of one core cycle keeps every qualified bit ahead of its
# synchronised request by at least one cycle of either clock; hold is
# meaningless between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
