# ----------------------------------------------------------------------------
# place.tcl    prec_top placement of the top's own cells
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
source flow/common/checks.tcl

read_db $build/3_pdn.odb

# The slice model exists at the slow corner only, so the top is placed and
# timed at SS alone
suppress_message STA 1212
foreach lib [concat $::env(LIBS_SS) $::env(TOP_VIEWS_DIR)/prec_slice.lib] {
  read_liberty $lib
}
source $::env(RC_TCL)
read_constraints $::env(TOP_SDC)
check_constraints $::env(TOP_ASYNC_INPUTS)

set_dont_use $::env(TOP_PLACE_DONT_USE)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS)

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# ============================================================================
# Repair and legalisation
# ============================================================================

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

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_cell_usage -verbose -file $reports/4_place_cells.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area
