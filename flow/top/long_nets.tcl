# ----------------------------------------------------------------------------
# long_nets.tcl    Upper-layer routing of the top's long signal nets
# ----------------------------------------------------------------------------

# The global router has no layer range for a single net, and its
# resistance-aware mode still put repaired spine nets on M2 for up to 370 um.
# Signal nets whose pins span more than span_um are typed CLOCK while the
# router runs, which gives them the clock layers (M4 to M7), and typed SIGNAL
# again afterwards. The detailed router keeps to their guides.
proc lift_long_nets {span_um} {
  set block [ord::get_db_block]
  set limit [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set lifted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit} {
      $net setSigType CLOCK
      lappend lifted $net
    }
  }
  puts "long nets: [llength $lifted] signal nets over $span_um um routed on the clock layers"
  return $lifted
}

proc lower_long_nets {nets} {
  foreach net $nets {
    $net setSigType SIGNAL
  }
}

# A whole route with the long nets lifted
proc route_whole {congestion_report} {
  set lifted [lift_long_nets $::env(TOP_GRT_LONG_NET_SPAN)]
  global_route \
    -congestion_iterations 50 \
    -resistance_aware \
    -congestion_report_file $congestion_report
  lower_long_nets $lifted
}

# Slew and load repair on a whole route's wires. repair_design resizes each
# driver before it adds buffers. Returns the cells that are new or resized.
proc repair_routed_slews {margin} {
  estimate_parasitics -global_routing
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # On a database whose routed nets keep their wires, the router's tree of
  # a net can miss a pin (RSZ-0074); the round then ends with what it did
  if {[catch {repair_design -slew_margin $margin -cap_margin $margin} message]} {
    puts "slew repair stopped: $message"
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  return $changed
}
