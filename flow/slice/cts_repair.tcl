# ----------------------------------------------------------------------------
# cts_repair.tcl    Slice timing repair after the clock tree
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/slice/clock.tcl
source flow/slice/reports.tcl

read_db $build/5_2_scan.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)

set_dont_use $::env(SLICE_PLACE_DONT_USE)
set_routing_layers -signal $::env(SLICE_PLACE_LAYERS) -clock $::env(SLICE_CTS_LAYERS)
set_wire_rc -clock -layer $::env(SLICE_CTS_WIRE_LAYER)
set_placement_padding -global -left $::env(SLICE_PLACE_PADDING) -right $::env(SLICE_PLACE_PADDING)

estimate_parasitics -placement
report_clock_tree

# ============================================================================
# Repair
# ============================================================================

# Both corners are loaded, so setup is repaired at SS and hold at SS and FF.
# The setup margin leaves room for the global route's longer wires.
repair_design
repair_timing -setup -setup_margin $::env(SLICE_CTS_SETUP_MARGIN)

# The kit's HB delay cells, which the dont-use list bars with every other xp
# cell, are freed for hold repair alone. Each holds about twice the delay of
# a BUFx2, so half as many go in; the scan chains and the SRAM inputs need
# some two thousand.
unset_dont_use $::env(SLICE_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(SLICE_CTS_HOLD_MARGIN)

detailed_placement
optimize_mirroring

# Legalisation shifts some of the new hold buffers, and a few paths fall
# back under the margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(SLICE_CTS_HOLD_MARGIN)
set_dont_use $::env(SLICE_HOLD_CELLS)

detailed_placement
check_placement -verbose

global_connect
check_supplies $build/reports

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports

report_clock_tree
report_slack
report_utilisation {}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt
report_cts -out_file $reports/5_cts_tree.rpt
report_cell_usage -verbose -file $reports/5_cts_cells.rpt

write_db $build/5_cts.odb
