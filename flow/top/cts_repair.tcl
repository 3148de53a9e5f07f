# ----------------------------------------------------------------------------
# cts_repair.tcl    Top timing repair after the clock trees
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/5_2_scan.odb
source $::env(RC_TCL)

set_dont_use $::env(TOP_PLACE_DONT_USE)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS) -clock $::env(TOP_CTS_LAYERS)
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)
set insertion [slice_insertions]

# ============================================================================
# Propagated clocks and port budgets
# ============================================================================

# The SDC is read again with the trees in place, so that the port budgets
# count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_balance $insertion

# ============================================================================
# Repair
# ============================================================================

# Both corners are loaded with the slice views of each, so setup is repaired
# at SS and hold at SS and FF
repair_design
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN)
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_CTS_HOLD_MARGIN)
set_dont_use $::env(TOP_HOLD_CELLS)

detailed_placement
check_placement -verbose

global_connect
check_supplies $build/reports

write_db $build/5_cts.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports

report_clock_balance $insertion
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/5_cts_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt
report_cell_usage -verbose -file $reports/5_cts_cells.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
