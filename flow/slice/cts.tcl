# ----------------------------------------------------------------------------
# cts.tcl    Slice clock tree and clock gate sizing
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/slice/clock.tcl
source flow/slice/reports.tcl

read_db $build/4_place.odb
source $::env(RC_TCL)
read_constraints $::env(SLICE_SDC)
check_constraints

set_dont_use $::env(SLICE_PLACE_DONT_USE)
set_routing_layers -signal $::env(SLICE_PLACE_LAYERS) -clock $::env(SLICE_CTS_LAYERS)

set db    [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# ============================================================================
# Sinks of core_clk
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, with no
# say in where they land against the registers. Their clock pins leave the
# net here and join the register tree once it is built.
set srams     {}
set gates     {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
  } elseif {$master in $::env(SLICE_CTS_GATE_CELLS)} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
}
foreach iterm $srams {
  $iterm disconnect
}
puts "clock sinks: [llength $registers] registers, [llength $gates] clock gates, [llength $srams] SRAMs"

# ============================================================================
# Leaves under the clock gates
# ============================================================================

# Each gate drives its registers through one level of leaf buffers, so that
# its clock pin sits close to the registers' latency and the enable paths
# into it lose little of the cycle. The tree builder balances the register
# tree against the gates' branches as they stand, so every gate starts at a
# middle drive and is sized for balance once the tree is built.
set leaf_sinks $::env(SLICE_CTS_LEAF_SINKS)
set gated_pins [dict create]
set leaf 0
foreach gate $gates {
  $gate swapMaster [$db findMaster $::env(SLICE_CTS_GATE_START)]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sink_location $iterm]
    }
  }
  foreach group [cluster_sinks $sinks $leaf_sinks] {
    lassign $group x y pins
    incr leaf
    insert_buffer -buffer_cell $::env(SLICE_CTS_BUFFER) -net [$gated_net getName] -load_pins $pins \
      -location [list $x $y] -buffer_name clock_leaf -net_name clock_leaf_net
    dict lappend gated_pins $gate {*}$pins
  }
}
puts "clock gates: $leaf leaf buffers"

# ============================================================================
# Register tree
# ============================================================================

# Clock wires are estimated on M5, which carries the trunks, instead of the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer $::env(SLICE_CTS_WIRE_LAYER)

clock_tree_synthesis \
  -root_buf $::env(SLICE_CTS_ROOT_BUFFER) \
  -buf_list $::env(SLICE_CTS_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets

# ============================================================================
# SRAMs on the register tree
# ============================================================================

# The SRAM holds every input for 50 ps after its clock, while the registers
# that drive it change their outputs about 20 ps after theirs at FF. Clocked
# with those registers, each input would need four or five hold buffers.
# Each SRAM therefore gets a buffer of its own beside its clock pin, fed from
# the register tree a few levels above its nearest leaf, which clocks it some
# 40 ps (FF) to 80 ps (SS) ahead of the registers. Its inputs had over
# 150 ps of setup slack to give, and its read path gains the same.
set register_leaves [dict create]
foreach iterm $registers {
  dict set register_leaves [[[$iterm getNet] getFirstOutput] getInst] 1
}
set dbu [$block getDbUnitsPerMicron]
foreach iterm $srams {
  lassign [sink_location $iterm] pin x y
  set nearest {}
  set distance Inf
  foreach buffer [dict keys $register_leaves] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set d [expr {hypot($buffer_x / double($dbu) - $x, $buffer_y / double($dbu) - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $buffer
    }
  }

  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(SLICE_CTS_SRAM_LEVELS)} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  $iterm connect $feed
  insert_buffer -buffer_cell $::env(SLICE_CTS_BUFFER) -net [$feed getName] -load_pins [list $pin] \
    -location [list $x $y] -buffer_name clock_sram -net_name clock_sram_net
  puts [format "clock sram: %s from net %s, %d levels above leaf %s" \
    [[$iterm getInst] getName] [$feed getName] [expr {$level + 1}] [$nearest getName]]
}

# A net that bears an instance's name makes its SPEF nodes read as that
# instance's pins, and the reader then drops part of its parasitics. The scan
# enable tree's nets are named so; they are renamed apart here.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

set_placement_padding -global -left $::env(SLICE_PLACE_PADDING) -right $::env(SLICE_PLACE_PADDING)
detailed_placement

# ============================================================================
# Propagated clocks and port budgets
# ============================================================================

# The SDC is read again with the tree in place, so that clocks propagate and
# the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)
estimate_parasitics -placement

# ============================================================================
# Clock gates sized for balance
# ============================================================================

# The tree builder sees a gate as one sink and does not know how many leaves
# hang below it, so gates with many leaves come late and those with few come
# early. Each gate takes the drive that brings its registers nearest to the
# mean of the ungated ones.
set register_pins [lmap iterm $registers {lindex [sink_location $iterm] 0}]
set target [mean_latency $register_pins]
foreach gate $gates {
  set pins [dict get $gated_pins $gate]
  set best {}
  set closest Inf
  foreach name $::env(SLICE_CTS_GATE_CELLS) {
    $gate swapMaster [$db findMaster $name]
    set offset [expr {[mean_latency $pins] - $target}]
    if {abs($offset) < $closest} {
      set closest [expr {abs($offset)}]
      set best $name
      set best_offset $offset
    }
  }
  $gate swapMaster [$db findMaster $best]
  puts [format "clock gate: %-50s %-20s %+6.1f ps" [$gate getName] $best $best_offset]
}

detailed_placement
write_db $build/5_1_tree.odb
