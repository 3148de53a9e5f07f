# ----------------------------------------------------------------------------
# gates_prec_top.sdc    Constraints of the small top netlist
# ----------------------------------------------------------------------------

set mode $::env(SIGNOFF_MODE)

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
set_clock_groups -asynchronous -group core_clk -group fabric_clk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]

# ============================================================================
# Mode pins
# ============================================================================

set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]

# ============================================================================
# Ports
# ============================================================================

set_input_delay  -clock core_clk   100 [get_ports {core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  -clock fabric_clk 100 [get_ports {ahb_hresetn scan_in[5]}]
set_output_delay -clock core_clk   100 [get_ports {in_ready ifft_req_ready ifft_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay -clock fabric_clk 100 [get_ports {ahb_hreadyout ahb_hresp scan_out[5]}]
set_load 5 [all_outputs]
