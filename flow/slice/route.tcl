# ----------------------------------------------------------------------------
# route.tcl    Slice global and detailed routing
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)
set reports $build/reports
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/slice/reports.tcl

read_db $build/5_cts.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)

set_dont_use $::env(SLICE_PLACE_DONT_USE)
set_routing_layers -signal $::env(SLICE_PLACE_LAYERS) -clock $::env(SLICE_CTS_LAYERS)

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjustment} $::env(SLICE_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route \
  -congestion_iterations $::env(SLICE_ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/6_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_clock_tree
report_slack

# ============================================================================
# Repair on routed wires
# ============================================================================

# Setup and hold are repaired again on the global route's wires, which are
# longer than placement's estimate. Only the changed nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SLICE_ROUTE_SETUP_MARGIN)
unset_dont_use $::env(SLICE_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(SLICE_ROUTE_HOLD_MARGIN)
set_dont_use $::env(SLICE_HOLD_CELLS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt

global_connect
estimate_parasitics -global_routing
report_slack
report_utilisation {}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_global_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_global_hold.rpt

write_guides $build/6_route.guide
write_db $build/6_1_global.odb

# Detailed routing starts only with setup nearly met. The global route's
# wires read slower than extracted ones, but not by more than the floor.
set setup [sta::worst_slack -corner ss -max]
if {$setup < $::env(SLICE_ROUTE_SETUP_FLOOR)} {
  error [format "setup slack %.1f ps at global route, under the floor of %s ps" $setup $::env(SLICE_ROUTE_SETUP_FLOOR)]
}

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF states no antenna rules, so this check finds
# nothing by construction; it runs to keep the stage the same on every kit
check_antennas -report_file $reports/6_antennas.rpt

# ============================================================================
# Detailed route
# ============================================================================

# Signals route on the layers set above, M1 serving the cells' pins only
detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -output_maze $build/6_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} {
  error "detailed route ended with $violations violations, see $reports/6_route_drc.rpt"
}

write_db $build/6_route.odb
