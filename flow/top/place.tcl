# ----------------------------------------------------------------------------
# place.tcl    prec_top repair and legal placement of its own cells
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/4_2_stitch.odb
source $::env(RC_TCL)
read_constraints $::env(TOP_SDC)
check_constraints $::env(TOP_ASYNC_INPUTS)

set_dont_use $::env(TOP_PLACE_DONT_USE)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS)

# ============================================================================
# Repair and legalisation
# ============================================================================

# Synthesis leaves one tie cell of each kind for the whole netlist, whose
# nets then reach across the die. Each load gets a tie cell beside it.
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

detailed_placement
check_placement -verbose

global_connect
check_supplies $build/reports

write_db $build/4_place.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports

report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -corner ss -path_delay max -format end -group_path_count 200 > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_cell_usage -verbose -file $reports/4_place_cells.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
