# ----------------------------------------------------------------------------
# eco_slew.tcl    Post-route slew and hold round on the extracted wires
# ----------------------------------------------------------------------------

# The ECO's whole global route gives new guides to nets that it did not
# touch, and a few weak drivers of spine nets come out of routing over the
# slew limit (top-eco-3: ten pins up to 389 ps on the base outline). Each
# such driver is swapped for the same drive in SLVT, which keeps its layout,
# or else for the first larger drive of its family that brings the net's
# loads within the margin, timed on the net's extracted wires. Where no size
# serves, the wire sets the slew (215 um of M6 behind an INVx2), and a
# buffer splits it. Larger and new cells are legalised alone and their nets
# routed again.

set build $::env(TOP_RUN_DIR)
set reports $build/reports
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
source flow/slice/eco_procs.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/7_3_eco.odb
source $::env(TOP_GRT_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
read_spef -corner ss $build/7_3_eco.spef
read_spef -corner ff $build/7_3_eco.spef

set_dont_use $::env(TOP_ECO_DONT_USE)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS) -clock $::env(TOP_CTS_LAYERS)
set_global_routing_layer_adjustment M2 $::env(TOP_GRT_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3-M7 $::env(TOP_GRT_ADJUSTMENT)

set slack_before [slack_figures]
set margin $::env(TOP_ECO_SLEW_ROUND_MARGIN)
set pins [report_slew_margin $margin]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Port buffers of databases written before ports.tcl spelt bus bits with
# underscores keep brackets in their names, which the SPEF does not read
# back; they are renamed here
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match port_buffer_* $name] && [regexp {[][]} $name]} {
    set clean [string map {[ _ ] _} $name]
    $inst rename $clean
    set net [[$inst findITerm Y] getNet]
    if {[string match port_buffer_* [$net getName]]} {
      $net rename "${clean}_net"
    } else {
      [[$inst findITerm A] getNet] rename "${clean}_net"
    }
    puts "renamed $name to $clean"
  }
}

# The round edits only with TOP_ECO_SLEW_ROUND = 1; otherwise the stage only
# renames, writes and extracts. Hold below the flow's target on these wires
# gets delay cells in the same round (section below).
set hold_round [expr {min([dict get $slack_before "ss hold"], [dict get $slack_before "ff hold"]) \
  < $::env(TOP_ECO_HOLD_TARGET)}]
if {!$::env(TOP_ECO_SLEW_ROUND)} {
  set pins {}
  set hold_round 0
}
set edits [expr {[llength $pins] || $hold_round}]

# The nets of the round route on M4 to M7 alone: the incremental router
# reads each net's layer class once, at its start, and had put long nets on
# M2 and M3
if {$edits} {
  remove_fillers
  set_routing_layers -signal $::env(TOP_ECO_SLEW_LAYERS) -clock $::env(TOP_CTS_LAYERS)
  global_route -start_incremental
}

# Each net's driver is resized if some size of its family brings the loads
# within the margin. Where the wire itself sets the slew, a buffer goes
# halfway between the driver and its farthest load.
set nets [dict create]
foreach entry $pins {
  set net_name [get_full_name [get_nets -of_objects [get_pins [lindex $entry 0]]]]
  dict lappend nets $net_name $entry
}
set larger {}
set added {}
set count 0
dict for {net_name entries} $nets {
  if {![catch {upsize_drivers $entries $margin $::env(TOP_ECO_DONT_USE)} resized]} {
    foreach item $resized {
      lassign $item name same
      if {!$same} {
        lappend larger $name
      }
    }
    continue
  }
  puts "slew round: $resized"
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  set driver {}
  set loads {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }

  if {[llength [$db_net getBTerms]]} {
    puts "slew round: $net_name left as it is, a port net"
    continue
  }

  # A halfway buffer ahead of several loads adds its delay to every branch
  # (top-eco-4). On a net of several loads the buffer therefore drives only
  # the loads over the margin, halfway between the driver and their centre
  # (signoff-full-1: net6000 of the reduced outline, 46 loads behind a
  # BUFx10, which no size brought under the limit).
  if {[llength $loads] > 1} {
    set over_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      set pin [get_pins [lindex $entry 0]]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        continue
      }
      lappend over_pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    # Where only the driver's own pin is over, the buffer takes every load
    if {![llength $over_pins]} {
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend over_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
    }
    set x [expr {([lindex $driver 0] + $sum_x / [llength $over_pins]) / 2.0 / $micron}]
    set y [expr {([lindex $driver 1] + $sum_y / [llength $over_pins]) / 2.0 / $micron}]
    incr count
    set name "slew_buffer_$count"
    insert_buffer -load_pins $over_pins -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -location [list $x $y] \
      -buffer_name $name -net_name "${name}_net"
    puts [format "slew round: %s on %s at (%.1f, %.1f) drives %d of its %d loads" \
      $name $net_name $x $y [llength $over_pins] [llength $loads]]
    continue
  }
  set far {}
  set reach -1
  foreach load $loads {
    set distance [expr {abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1])}]
    if {$distance > $reach} {
      set reach $distance
      set far $load
    }
  }
  set x [expr {([lindex $driver 0] + [lindex $far 0]) / 2.0 / $micron}]
  set y [expr {([lindex $driver 1] + [lindex $far 1]) / 2.0 / $micron}]
  incr count
  set name "slew_buffer_$count"
  insert_buffer -net $net_name -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -location [list $x $y] \
    -buffer_name $name -net_name "${name}_net"
  puts [format "slew round: %s on %s at (%.1f, %.1f), %.0f um from driver to farthest load" \
    $name $net_name $x $y [expr {$reach / double($micron)}]]
  lappend added $name
}
# insert_buffer appends a number to the name that it is given
set added {}
foreach inst [$block getInsts] {
  if {[string match slew_buffer_* [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "slew round: [llength $larger] drivers of a larger size, [llength $added] buffers"

# ============================================================================
# Hold on the routed wires
# ============================================================================

# The ECO's hold repair times the wires as extracted before it, and its own
# route changes them. In signoff-full-3's reduced outline return_data[106]
# read 17.9 ps at FF on the ECO's database and 3.8 ps routed, once the
# neighbouring bits of its bus had been routed again. Delay cells go here
# where the extracted wires show the need, and only their own short nets are
# routed after them.
if {$hold_round} {
  estimate_parasitics -placement
  read_spef -corner ss $build/7_3_eco.spef
  read_spef -corner ff $build/7_3_eco.spef
  set widths [dict create]
  foreach inst [$block getInsts] {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
  }
  unset_dont_use $::env(TOP_HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_ROUND_MARGIN)
  set_dont_use $::env(TOP_HOLD_CELLS)
  set delays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $widths $name] || [dict get $widths $name] != [[$inst getMaster] getWidth]} {
      lappend delays $name
    }
  }
  puts "hold round: [llength $delays] cells new or of another width"
  set added [concat $added $delays]
}

set changed [concat $larger $added]
if {[llength $changed]} {
  set moved [legalise_only $changed]
  check_placement -verbose
  destroy_wires $moved
}
if {$edits} {
  global_route -end_incremental -congestion_report_file $reports/7_4_slew_congestion.rpt
}

# Detailed routing takes its layers from the same setting, and pins on M1
# need M2 and M3 for access (DRT-0255 with M4 as the lowest layer)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS) -clock $::env(TOP_CTS_LAYERS)
if {[llength $changed]} {
  detailed_route \
    -droute_end_iter $::env(TOP_DRT_END_ITERATION) \
    -output_drc $reports/7_4_slew_drc.rpt \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "router violations: $violations"
  if {$violations} {
    error "slew round's detailed route left $violations violations, see $reports/7_4_slew_drc.rpt"
  }
}
if {$edits} {
  filler_placement $::env(TOP_ECO_FILL_CELLS)
}
check_placement -verbose
global_connect
check_supplies $reports

# ============================================================================
# Final database, netlist and parasitics
# ============================================================================

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells [list $::env(TAP_CELL) {*}$::env(TOP_ECO_FILL_CELLS)] $build/7_final.v
write_sdc $build/7_final.sdc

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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

set slews [report_slew_margin 0]
if {[catch {check_slack_kept $slack_before $::env(TOP_ECO_SLACK_TOLERANCE)} message]} {
  puts "slew round: $message"
}
