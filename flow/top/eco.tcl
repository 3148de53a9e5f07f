# ----------------------------------------------------------------------------
# eco.tcl    Top repair on the extracted wires
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
set reports $build/reports
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/ports.tcl
source flow/top/clock.tcl
source flow/slice/eco_procs.tcl
source flow/top/long_nets.tcl
read_liberty -corner ss $::env(TOP_VIEWS_DIR)/prec_slice_ss.lib
read_liberty -corner ff $::env(TOP_VIEWS_DIR)/prec_slice_ff.lib

read_db $build/7_1_finish.odb
source $::env(TOP_GRT_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
# Fill leaves and incremental routing starts ahead of the parasitics, which
# repair otherwise finds in another state (EST-0104). Estimates come first,
# so that repair times the nets that it makes or changes on placement
# estimates; the extracted wires then stand for every other net. Without
# them, repair timed its new nets on wire-load models (EST-0027) with no wire
# at all, and spaced its repeaters so far apart that their nets came out of
# routing at up to 577 ps of slew.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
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

# Cells of the same footprint as before the ECO keep every pin and wire;
# new cells and cells of another width are legalised and routed again
set block [ord::get_db_block]
set footprints [dict create]
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [[$inst getMaster] getWidth]
}

# ============================================================================
# Clock balance on the extracted wires
# ============================================================================

# The global-route stage balanced the taps and slice branches on its own
# estimates. Extraction after detailed routing spread the groups' mean
# arrivals over 66 ps at SS (signoff-full-1, reduced outline: 775.8 to
# 841.7 ps, against 23 ps on the estimates), which put 131 ps of skew
# against the worst setup path, and left the base outline's port registers
# 54.9 ps from the mean. Every group is padded again up to the latest one,
# timed on the extracted wires. The padding nets are timed on placement
# estimates, the SPEF being read again for every other net.
proc update_extracted {} {
  estimate_parasitics -placement
  read_spef -corner ss $::env(TOP_RUN_DIR)/7_1_finish.spef
  read_spef -corner ff $::env(TOP_RUN_DIR)/7_1_finish.spef
}
set insertion [slice_insertions]
report_clock_balance $insertion
if {$::env(TOP_ECO_CLOCK_BALANCE)} {
  # Padding buffers of the global-route stage keep their names
  foreach inst [$block getInsts] {
    if {[regexp {^(clock_.+)_pad_(\d+)} [$inst getName] -> group index]} {
      if {![info exists ::pad_count($group)] || $::pad_count($group) < $index} {
        set ::pad_count($group) $index
      }
    }
  }
  balance_clock_rounds [clock_groups $insertion ss] $::env(TOP_CTS_PAD_BUFFER) update_extracted 4
  set pads 0
  foreach inst [$block getInsts] {
    if {![dict exists $footprints [$inst getName]]} {
      incr pads
    }
  }
  puts "eco: $pads clock padding buffers"
  report_clock_balance $insertion
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

proc misses {} {
  set slack [slack_figures]
  set slews [llength [slew_margin_pins 0]]
  set setup [expr {[dict get $slack "ss setup"] < $::env(TOP_ECO_SETUP_TARGET)}]
  set hold [expr {min([dict get $slack "ss hold"], [dict get $slack "ff hold"]) < $::env(TOP_ECO_HOLD_TARGET)}]
  set bare [llength [bare_ports $::env(TOP_ECO_PORT_CLOCKS)]]
  puts "eco: $slews slew misses, setup miss $setup, hold miss $hold, $bare ports without a buffer"
  return [expr {$slews || $setup || $hold || $bare}]
}

# ============================================================================
# Repair
# ============================================================================

# Cells of the same footprint come first (LVT to SLVT), since they keep every
# pin and wire. Buffers and larger cells follow only for what is left, and
# are the only cells that are legalised and routed again. Their nets are
# timed on estimates until the extraction below.
if {[misses]} {
  repair_design -match_cell_footprint -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
  # Buffer removal and pin swaps rewire routed pins, which the incremental
  # router could not follow on the base outline (GRT-0703)
  repair_timing -setup -match_cell_footprint -skip_buffer_removal -skip_pin_swap \
    -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
  if {[misses]} {
    repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
    repair_timing -setup -skip_buffer_removal -skip_pin_swap -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
    unset_dont_use $::env(TOP_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
    set_dont_use $::env(TOP_HOLD_CELLS)
  }
  # Hold buffers can share a port's net with its gates
  buffer_bare_ports $::env(TOP_ECO_PORT_BUFFER) $::env(TOP_ECO_PORT_CLOCKS)
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprints $name] || [dict get $footprints $name] != [[$inst getMaster] getWidth]} {
    lappend changed $name
  }
}
puts "eco: [llength $changed] cells added or of another width"

if {[llength $changed]} {
  set moved [legalise_only $changed]
  check_placement -verbose

  # ==========================================================================
  # Guides of the touched nets
  # ==========================================================================

  # The incremental route keeps the nets' layer classes from its start, so
  # the lifted long nets still got guides on M2 and M3: in top-eco-2 the
  # descriptor bus into u_slice_0 and u_slice_5 took 135 um of M2 and 81 um
  # of M3 (573 ps of wire, -22.6 ps). Guides come from a whole route as at
  # the global-route stage; only the nets without wires are routed again.
  set nets [destroy_wires $moved]
  global_route -end_incremental
  route_whole $reports/7_2_eco_congestion.rpt

  # Slews on the whole route's wires, as at the global-route stage
  for {set round 1} {$round <= 2} {incr round} {
    set resized [repair_routed_slews $::env(TOP_GRT_SLEW_MARGIN)]
    puts "eco: slew repair round $round, [llength $resized] cells new or resized"
    if {![llength $resized]} {
      break
    }
    destroy_wires [legalise_only $resized]
    route_whole $reports/7_2_eco_congestion_round$round.rpt
  }
} else {
  global_route -end_incremental
}

# The routing stage needs the slack before the ECO and whether fill is due;
# fill always left above
set file [open $build/7_2_eco.tcl w]
puts $file [list set slack_before $slack_before]
puts $file [list set refill 1]
close $file
write_db $build/7_2_eco.odb
