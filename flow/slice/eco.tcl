# ----------------------------------------------------------------------------
# eco.tcl    Slew and hold ECO, final database and extracted timing
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)
set reports $build/reports
set margin $::env(SLICE_ECO_SLEW_MARGIN)
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/slice/reports.tcl
source flow/slice/eco_procs.tcl

read_db $build/7_1_finish.odb
source $::env(RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)

# Fill leaves and incremental routing starts ahead of the parasitics (EST-0104
# otherwise). New cells' nets are timed on placement estimates, every other
# net on its extracted wires.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ss $build/7_1_finish.spef
read_spef -corner ff $build/7_1_finish.spef

set_dont_use $::env(SLICE_PLACE_DONT_USE)
set_routing_layers -signal $::env(SLICE_PLACE_LAYERS) -clock $::env(SLICE_CTS_LAYERS)
foreach {layer adjustment} $::env(SLICE_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Slews on the extracted wires
# ============================================================================

report_slack
set slack_before [slack_figures]
set pins [report_slew_margin $margin]

# ============================================================================
# Resize and legalise
# ============================================================================

# Each driver is tried on its net's extracted wires, and only the resized
# cells move
# A cell swapped for the same footprint keeps its place and wires; only a
# larger cell is legalised and its nets routed again
set resized [upsize_drivers $pins $margin $::env(SLICE_ECO_DONT_USE)]
set larger {}
foreach entry $resized {
  lassign $entry name same
  if {!$same} {
    lappend larger $name
  }
}
puts "resized: [llength $resized] drivers, [llength $larger] of them larger"

# ============================================================================
# Hold on the extracted wires
# ============================================================================

# Extraction reads scan links about 9 ps closer to hold than the global
# route's wires (scan-order-2), so the route stage's margin alone leaves
# either thousands of delay cells or too little margin. Delay cells go here
# where the extracted wires show a need.
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
unset_dont_use $::env(SLICE_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN)
set_dont_use $::env(SLICE_HOLD_CELLS)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "hold: [llength $added] delay cells"
set larger [concat $larger $added]

if {[llength $larger]} {
  set moved [legalise_only $larger]
  check_placement -verbose

  # ==========================================================================
  # Reroute the touched nets
  # ==========================================================================

  set nets [destroy_wires $moved]

  # A first run that stopped on pins without an access point (DRT-1231),
  # on nets that the ECO did not touch, names them here; their nets are
  # routed again as well. On an SRAM every signal net of the macro is
  # routed again, since a second run on the 53% slice stopped on the next
  # pin of the same macro.
  if {[info exists ::env(SLICE_ECO_REROUTE_PINS)]} {
    foreach pin [split [string trim $::env(SLICE_ECO_REROUTE_PINS)] \n] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for pin $pin"
      }
      set iterms [list [$inst findITerm [string range $pin [expr {$slash + 1}] end]]]
      if {[$inst isBlock]} {
        set iterms [$inst getITerms]
      }
      foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "rerouted: [$net getName] at [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/7_2_eco_congestion.rpt
  detailed_route \
    -output_drc $reports/7_2_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations: $violations"
  if {$violations} {
    error "ECO detailed route ended with $violations violations, see $reports/7_2_eco_drc.rpt"
  }

} else {
  global_route -end_incremental
}

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(SLICE_FINISH_FILL_CELLS)
check_placement -verbose

global_connect
check_supplies $reports

# ============================================================================
# Final database, DEF and netlist
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells [concat $::env(SLICE_FINISH_FILL_CELLS) $::env(TAP_CELL)] $build/7_final.v

# ============================================================================
# Extracted timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLICE_FINISH_RCX_RULES)
write_spef $build/7_final.spef
read_spef -corner ss $build/7_final.spef
read_spef -corner ff $build/7_final.spef

report_clock_tree
report_slack
report_utilisation $::env(SLICE_FINISH_FILL_CELLS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_drv.rpt
report_cell_usage -verbose -file $reports/7_final_cells.rpt

# ============================================================================
# Checks
# ============================================================================

# No pin is left within the margin, and no corner's slack is worse
set pins [report_slew_margin $margin]
if {[llength $pins]} {
  error "[llength $pins] pins still within $margin% of their slew limit"
}
check_slack_kept $slack_before $::env(SLICE_ECO_SLACK_TOLERANCE)
