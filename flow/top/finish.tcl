# ----------------------------------------------------------------------------
# finish.tcl    Top fill and extracted timing, the ECO's start
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/6_route.odb
set reports $build/reports

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, decaps first, and the taps stay
filler_placement $::env(TOP_FINISH_FILL_CELLS)
global_connect
check_placement -verbose
check_supplies $reports

# ============================================================================
# Filled database
# ============================================================================

# Written before extraction, which drops the router's patches. The ECO
# writes the final database, DEF and netlist.
write_db $build/7_1_finish.odb

# ============================================================================
# Extraction and timing
# ============================================================================

source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_FINISH_RCX_RULES)
write_spef $build/7_1_finish.spef
read_spef -corner ss $build/7_1_finish.spef
read_spef -corner ff $build/7_1_finish.spef

report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_1_finish_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_1_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_finish_drv.rpt
report_clock_balance [slice_insertions]

report_clock_slew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
