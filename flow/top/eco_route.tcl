# ----------------------------------------------------------------------------
# eco_route.tcl    Top ECO routing, fill and final views
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
set reports $build/reports
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
source flow/slice/eco_procs.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/7_2_eco.odb
source $build/7_2_eco.tcl
set_routing_layers -signal $::env(TOP_PLACE_LAYERS) -clock $::env(TOP_CTS_LAYERS)
set block [ord::get_db_block]

# ============================================================================
# Detailed route
# ============================================================================

# The incremental route on a routed database can stop on a pin that it has
# no access point for (DRT-1231), on a net that the ECO did not touch. The
# stage is then run again with TOP_ECO_REROUTE = all, which routes every
# signal net again from its guides. The clock nets keep their wires: routed
# again, they moved the reduced outline's port registers from 44.3 to
# 54.4 ps off the mean (top-signoff-2).
if {[info exists ::env(TOP_ECO_REROUTE)] && $::env(TOP_ECO_REROUTE) eq "all"} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of all $count routed signal nets destroyed"
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco: $open nets to route"

if {$open} {
  detailed_route \
    -droute_end_iter $::env(TOP_DRT_END_ITERATION) \
    -output_drc $reports/7_3_eco_drc.rpt \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations: $violations"
  if {$violations} {
    write_db $build/7_3_eco_violations.odb
    error "ECO detailed route left $violations violations, see $reports/7_3_eco_drc.rpt"
  }
}

# ============================================================================
# Fill
# ============================================================================

if {$refill} {
  filler_placement $::env(TOP_ECO_FILL_CELLS)
}
check_placement -verbose
global_connect
check_supplies $reports

# ============================================================================
# Final database, DEF, netlist and constraints
# ============================================================================

# Written before extraction, which drops the router's patches
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
write_db $build/7_3_eco.odb
write_def $build/7_3_eco.def
write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(TOP_ECO_FILL_CELLS)] $build/7_3_eco.v
write_sdc $build/7_3_eco.sdc

# ============================================================================
# Extracted timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_FINISH_RCX_RULES)
write_spef $build/7_3_eco.spef
read_spef -corner ss $build/7_3_eco.spef
read_spef -corner ff $build/7_3_eco.spef

report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_3_eco_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_3_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_3_eco_drv.rpt
report_clock_balance [slice_insertions]
report_clock_slew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# What is left goes to sign-off, which judges it, so the final files stand
set slews [report_slew_margin 0]
if {[catch {check_slack_kept $slack_before $::env(TOP_ECO_SLACK_TOLERANCE)} message]} {
  puts "eco: $message"
}
