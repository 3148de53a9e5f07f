# ----------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement of the top
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/3_pdn.odb
source $::env(RC_TCL)
read_constraints $::env(TOP_SDC)
check_constraints $::env(TOP_ASYNC_INPUTS)

set_dont_use $::env(TOP_PLACE_DONT_USE)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS)

# scan_en gets its own tree once the flops are placed. Until then its net is
# kept from repair, which would chain buffers along the spine, and its paths
# from the timing weights, which would pull the flops to its pin.
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set_dont_touch [get_nets [$enable_net getName]]
set_false_path -from [get_ports scan_en]

global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# ============================================================================
# Broadcast repeaters
# ============================================================================

# The descriptor, table and read-command registers each drive one bus bit
# into several slices. Global placement leaves them beside their sources in
# the west column, and from there the slices under the
# notch lie about 750 um away, more than a cycle of buffered wire. Each such
# register, with the inverters and buffers between it and the slices, moves
# to the middle of the span of its source and its slice pins, on the spine,
# so that the paths into and out of it cover about half the distance each.
set block [ord::get_db_block]
set row1_top 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [$inst getOrient] eq "R0"} {
    set row1_top [expr {max($row1_top, [[$inst getBBox] yMax])}]
  }
}
set notch_floor Inf
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$outline size]} {incr index} {
  set corner_y [[$outline get $index] getY]
  if {$corner_y > [$die yMin] && $corner_y < [$die yMax]} {
    set notch_floor [expr {min($notch_floor, $corner_y)}]
  }
}
set spine_middle [expr {($row1_top + $notch_floor) / 2}]

proc single_path_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set chain [list $inst]
  set slices [dict create]
  set pins_x {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load isBlock]} {
        dict set slices [$load getName] 1
        lassign [$iterm getAvgXY] found x y
        lappend pins_x $x
      } elseif {[single_path_cell $load]} {
        lappend chain $load
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if {[dict size $slices] < 2} {
    continue
  }
  set source [[[$inst findITerm D] getNet] getFirstOutput]
  if {$source ne "NULL"} {
    lappend pins_x [lindex [[$source getInst] getLocation] 0]
  }
  set x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  foreach cell $chain {
    $cell setLocation $x $spine_middle
  }
  incr moved
}
puts "broadcast repeaters: $moved registers moved to the middle of their spans"

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

write_db $build/4_1_global.odb
