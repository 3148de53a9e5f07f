# ----------------------------------------------------------------------------
# global_route.tcl    Top global route and repair on its wires
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
source flow/top/long_nets.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/5_cts.odb
source $::env(TOP_GRT_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

set_dont_use $::env(TOP_PLACE_DONT_USE)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS) -clock $::env(TOP_CTS_LAYERS)
set reports $build/reports

# ============================================================================
# Global route
# ============================================================================

# The spine carries the dispatch, descriptor, read and return buses of eight
# slices (about 450 wires at its busiest cross-section) on its horizontal
# layers M2, M4 and M6, which bound the route. M2 keeps back more of its
# tracks than the others for pin access in the rows.
set_global_routing_layer_adjustment M2 $::env(TOP_GRT_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3-M7 $::env(TOP_GRT_ADJUSTMENT)

# Resistance-aware layer assignment keeps the long spine buses and the clock
# trunk off the thin lower layers, which cost 150 ps on the table and
# descriptor buses to the slices under the notch
set lifted [lift_long_nets $::env(TOP_GRT_LONG_NET_SPAN)]
global_route \
  -congestion_iterations 50 \
  -resistance_aware \
  -congestion_report_file $reports/6_1_congestion.rpt \
  -verbose
lower_long_nets $lifted

estimate_parasitics -global_routing
set insertion [slice_insertions]
report_clock_balance $insertion
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $reports/6_1_setup_before_repair.rpt

# ============================================================================
# Clock balance and repair on global-route parasitics
# ============================================================================

# The trunk's long runs cross the densest part of the spine, where the
# router detours them by tens of microns, so the taps and slice branches are
# padded again on their routed wires before any hold repair
proc update_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# insert_buffer legalises each new buffer, which stops the session unless the
# detailed placer has been set up by a first run
global_route -start_incremental
detailed_placement
balance_clock_rounds [clock_groups $insertion ss] $::env(TOP_CTS_PAD_BUFFER) update_routes 4
report_clock_balance $insertion

# Extraction after detailed routing read the buses into the far slices about
# 25 ps slower, and some long nets' slew 30% higher, than these estimates, so
# repair here keeps margins on both
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN)
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN)
set_dont_use $::env(TOP_HOLD_CELLS)
detailed_placement
global_route -end_incremental

# The incremental route put some repaired spine nets on M2 for up to 370 um
# (500 ps of wire into u_slice_4), so the whole design is routed again as the
# first time
route_whole $reports/6_1_congestion_repair.rpt

# The whole route gives other wires to nets that repair had timed, and weak
# drivers of spine nets came out of it over the slew limit (top-eco-3).
# Slews are repaired on its wires and the design routed again, until a
# round changes nothing.
for {set round 1} {$round <= 2} {incr round} {
  set changed [repair_routed_slews $::env(TOP_GRT_SLEW_MARGIN)]
  puts "slew repair round $round: [llength $changed] cells new or resized"
  if {![llength $changed]} {
    break
  }
  detailed_placement
  route_whole $reports/6_1_congestion_round$round.rpt
}

check_placement -verbose
global_connect
check_supplies $reports

write_db $build/6_1_global_route.odb

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_clock_balance $insertion
report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/6_1_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/6_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_drv.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
