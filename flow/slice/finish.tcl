# ----------------------------------------------------------------------------
# finish.tcl    Slice fill and extracted timing, the ECO's starting point
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)
set reports $build/reports
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/slice/reports.tcl

read_db $build/6_route.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only, since the decap cells carry M1 inside them that the
# router never saw. Taps stay where they are.
filler_placement $::env(SLICE_FINISH_FILL_CELLS)
check_placement -verbose

global_connect
check_supplies $reports

# ============================================================================
# Filled database
# ============================================================================

# Written ahead of extraction, which drops the router's patches. The ECO
# writes the final database, DEF and netlist.
write_db $build/7_1_finish.odb

# ============================================================================
# Extracted timing
# ============================================================================

# One extraction serves both corners, but each corner reads the SPEF on its
# own, or the fast corner's hold comes out a few ps off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLICE_FINISH_RCX_RULES)
write_spef $build/7_1_finish.spef
read_spef -corner ss $build/7_1_finish.spef
read_spef -corner ff $build/7_1_finish.spef

report_clock_tree
report_slack
report_utilisation $::env(SLICE_FINISH_FILL_CELLS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_1_finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_1_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_finish_drv.rpt
report_cell_usage -verbose -file $reports/7_1_finish_cells.rpt
