# ----------------------------------------------------------------------------
# cts.tcl    Top clock trees and slice balance
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/4_place.odb
source $::env(RC_TCL)
read_constraints $::env(TOP_SDC)
check_constraints $::env(TOP_ASYNC_INPUTS)

set_dont_use $::env(TOP_PLACE_DONT_USE)
set_routing_layers -signal $::env(TOP_PLACE_LAYERS) -clock $::env(TOP_CTS_LAYERS)

set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set fabric_net [[$block findBTerm fabric_clk] getNet]

# ============================================================================
# Sinks of core_clk
# ============================================================================

# Each slice is one sink with its own insertion delay, which the tree builder
# would put on a macro tree of its own. The slices' clock pins leave the net
# here and get branches of their own from the trunk.
set slices {}
set registers {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[$iterm getInst] isBlock]} {
    lappend slices $iterm
  } else {
    lappend registers $iterm
  }
}
foreach iterm $slices {
  $iterm disconnect
}
puts "core_clk sinks: [llength $registers] registers, [llength $slices] slices"

# ============================================================================
# Trunk along the spine
# ============================================================================

# The trunk runs along the middle of the spine's narrow part under the notch,
# which lies inside the wider part too, from the pin on the west edge to a
# binary tree of equal branches over the registers' span. Every tap sees the
# same buffers and the same wire, so the taps stay together at every corner.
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
set trunk_y [expr {[microns [expr {$row1_top + $notch_floor}]] / 2.0}]

set span_lo Inf
set span_hi -Inf
foreach iterm [concat $registers $slices] {
  lassign [$iterm getAvgXY] found x y
  set span_lo [expr {min($span_lo, [microns $x])}]
  set span_hi [expr {max($span_hi, [microns $x])}]
}
set taps $::env(TOP_CTS_TAPS)
set tap_width [expr {($span_hi - $span_lo) / $taps}]
puts [format "trunk: y %.2f um, x %.1f to %.1f um, %d taps %.1f um apart" \
  $trunk_y $span_lo $span_hi $taps $tap_width]

set trunk_cell $::env(TOP_CTS_TRUNK_BUFFER)
set spacing $::env(TOP_CTS_TRUNK_SPACING)

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [$pin_box xMax]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Root at the pin, then a repeated run to the middle of the span
set root_net [clock_buffer clock_root $trunk_cell [expr {$pin_x + 1.0}] $pin_y $core_net]
set middle [expr {($span_lo + $span_hi) / 2.0}]
set branches [list [list [trunk_run clock_trunk $root_net $pin_x $middle $trunk_y $trunk_cell $spacing] \
  $span_lo $span_hi]]

# Halve every branch until each covers one tap's width
set level 0
while {[llength $branches] < $taps} {
  set halves {}
  foreach branch $branches {
    lassign $branch net lo hi
    set centre [expr {($lo + $hi) / 2.0}]
    set index [llength $halves]
    set west_net [trunk_run clock_trunk_${level}_$index $net $centre [expr {(3 * $lo + $hi) / 4.0}] \
      $trunk_y $trunk_cell $spacing]
    set east_net [trunk_run clock_trunk_${level}_[expr {$index + 1}] $net $centre \
      [expr {($lo + 3 * $hi) / 4.0}] $trunk_y $trunk_cell $spacing]
    lappend halves [list $west_net $lo $centre] [list $east_net $centre $hi]
  }
  set branches $halves
  incr level
}

# ============================================================================
# Taps and their registers
# ============================================================================

proc tap_of {x} {
  global span_lo tap_width taps
  return [expr {min($taps - 1, max(0, int(([microns $x] - $span_lo) / $tap_width)))}]
}

# A tap buffer at the end of every branch that has registers below it. The
# branches over the slices under the notch carry slice branches only.
set tap_registers [dict create]
foreach iterm $registers {
  lassign [$iterm getAvgXY] found x y
  dict lappend tap_registers [tap_of $x] $iterm
}

set tap_cell $::env(TOP_CTS_TAP_BUFFER)
set tap_nets {}
foreach branch $branches index [lsearch -all $branches *] {
  lassign $branch net lo hi
  if {![dict exists $tap_registers $index]} {
    puts "tap $index: no registers"
    continue
  }
  set tap_net [clock_buffer clock_tap_$index $tap_cell [expr {($lo + $hi) / 2.0}] $trunk_y $net]
  lappend tap_nets $tap_net
  foreach iterm [dict get $tap_registers $index] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts "tap $index: [llength [dict get $tap_registers $index]] registers"
}

# ============================================================================
# Slice branches
# ============================================================================

# Each slice's clock pin is fed from the trunk net of the tap above it, next
# to that tap's own buffer, by a buffer in the spine beside the pin
set slice_cell $::env(TOP_CTS_SLICE_BUFFER)
foreach iterm $slices {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  set side [expr {[$inst getOrient] eq "R0" ? 1.0 : -1.0}]
  set name clock_[$inst getName]
  set net [clock_buffer $name $slice_cell [microns $x] [expr {[microns $y] + 1.5 * $side}] \
    [lindex $branches [tap_of $x] 0]]
  $iterm connect $net
}

# ============================================================================
# Leaf trees of the taps and the fabric clock
# ============================================================================

# Clock wires are estimated on M5, as the trunk and leaves are routed high,
# instead of the platform's average of 51 ohm/um. fabric_clk gets a small tree
# of its own from its pin on the south edge of the west column.
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)
detailed_placement

clock_tree_synthesis \
  -clk_nets [concat [lmap net $tap_nets {$net getName}] [$fabric_net getName]] \
  -root_buf $::env(TOP_CTS_LEAF_BUFFER) \
  -buf_list $::env(TOP_CTS_LEAF_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets

detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Balance of taps and slices
# ============================================================================

# The leaf trees differ in depth with their registers' count, and a slice's
# registers see its own insertion after its pin. Taps and slice branches are
# padded at SS until every group's registers reach the latest group's mean.
set insertion [slice_insertions]
balance_clock [clock_groups $insertion ss] $::env(TOP_CTS_PAD_BUFFER) {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
write_db $build/5_1_clock.odb
