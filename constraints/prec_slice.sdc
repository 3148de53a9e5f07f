# ----------------------------------------------------------------------------
# prec_slice.sdc    Slice constraints by mode
# ----------------------------------------------------------------------------

# Modes: func and shift come from sign-off; the flow runs without a mode and
# leaves scan_en free, so that repair also sees the shift paths through the
# clock gates.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock
# ============================================================================

set core_period 1000
if {$mode eq "shift"} {
  set core_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode pins
# ============================================================================

# Held by case analysis in each sign-off mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it takes 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Ports
# ============================================================================

set slice_inputs  [all_inputs -no_clocks]
set slice_outputs [all_outputs]

# Views for the top are written without a driving cell or an output load,
# since the timing model would otherwise count them into every arc. The
# 10 fF load put 7.7 ps into every output arc at FF, and a later set_load 0
# does not take it off.
if {![info exists ::prec_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $slice_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
  set_load 10 $slice_outputs
}

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core_clk]

# Slice pins face the spine, and every one is registered on both sides. A top
# repeater reaches the slice pin in at most 550 ps (its clock-to-output and up
# to 250 um of buffered wire), which leaves 420 ps for the pin register.
set_input_delay  {*}$at_core -max 550 $slice_inputs
set_input_delay  {*}$at_core -min 0   $slice_inputs
set_output_delay {*}$at_core -max 550 $slice_outputs
set_output_delay {*}$at_core -min 0   $slice_outputs

# scan_en changes only between shift and capture, many cycles apart, and is
# held constant in both sign-off modes. The flow bounds it by one shift
# period, so that its tree is built without chasing the functional clock.
if {$mode eq "flow"} {
  set_max_delay 10000 -from [get_ports scan_en]
}
