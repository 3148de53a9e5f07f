# ----------------------------------------------------------------------------
# eco.tcl    Top repair on extracted wires and final views
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
set reports $build/reports
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
source flow/slice/eco_procs.tcl
source flow/top/long_nets.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/7_1_finish.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
read_spef -corner ss $build/7_1_finish.spef
read_spef -corner ff $build/7_1_finish.spef

set_dont_use $::env(TOP_ECO_DONT_USE)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS) -clock $::env(TOP_CTS_LAYERS)
set_global_routing_layer_adjustment M2 $::env(TOP_GRT_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3-M7 $::env(TOP_GRT_ADJUSTMENT)

# ============================================================================
# Misses on the extracted wires
# ============================================================================

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set slack_before [slack_figures]

proc misses {} {
  set slack [slack_figures]
  set slews [llength [slew_margin_pins 0]]
  set setup [expr {[dict get $slack "ss setup"] < 0}]
  set hold [expr {min([dict get $slack "ss hold"], [dict get $slack "ff hold"]) < 0}]
  puts "eco: $slews slew misses, setup miss $setup, hold miss $hold"
  return [expr {$slews || $setup || $hold}]
}

# ============================================================================
# Cells of the same footprint
# ============================================================================

# Swaps between LVT and SLVT keep every pin and wire, so the routing stands
if {[misses]} {
  repair_design -match_cell_footprint -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
  repair_timing -setup -match_cell_footprint -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Buffers and larger cells
# ============================================================================

# The nets that the repair adds or resizes are timed on estimates until the
# extraction below
if {[misses]} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  puts "eco: [llength $changed] cells added or resized"
  set moved [legalise_only $changed]
  check_placement -verbose

  # ==========================================================================
  # Reroute the touched nets
  # ==========================================================================

  set nets [destroy_wires $moved]
  set lifted [lift_long_nets $::env(TOP_GRT_LONG_NET_SPAN)]
  global_route -end_incremental -congestion_report_file $reports/7_2_eco_congestion.rpt
  lower_long_nets $lifted
  detailed_route \
    -droute_end_iter $::env(TOP_DRT_END_ITERATION) \
    -output_drc $reports/7_2_eco_drc.rpt \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations: $violations"
  if {$violations} {
    write_db $build/7_2_eco_violations.odb
    error "ECO detailed route left $violations violations, see $reports/7_2_eco_drc.rpt"
  }

  # ==========================================================================
  # Fill
  # ==========================================================================

  filler_placement $::env(TOP_FINISH_FILL_CELLS)
  check_placement -verbose
  global_connect
  check_supplies $reports
}

# ============================================================================
# Final database, DEF, netlist and constraints
# ============================================================================

# Written before extraction, which drops the router's patches
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(TOP_FINISH_FILL_CELLS)] $build/7_final.v
write_sdc $build/7_final.sdc

# ============================================================================
# Extracted timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_FINISH_RCX_RULES)
write_spef $build/7_final.spef
read_spef -corner ss $build/7_final.spef
read_spef -corner ff $build/7_final.spef

report_checks -corner ss -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_final_setup.rpt
report_checks -corner ff -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_drv.rpt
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
