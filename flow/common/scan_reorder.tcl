# ----------------------------------------------------------------------------
# scan_reorder.tcl    Scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# Chains stitched by location cross clock leaves at almost every link, and
# the skew between two leaves then costs hold buffers on the scan path.
# scan_reorder takes groups of chains, each group in one clock domain, walks
# the built clock tree from its root and lays the group's flops out leaf by
# leaf in tree order. Links then stay inside a leaf wherever they can, and a
# chain crosses leaves only between neighbours in the tree. Each chain keeps
# its ports and its length. Call it after the tree is built and before hold
# repair, in a session without the resizer.

proc scan_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^BUF} $master]
}

proc scan_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Walks back from a scan input through buffers to the flop or port behind it
proc scan_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [list port [lindex [$net getBTerms] 0]]
      }
      error "scan_reorder: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![scan_buffer $inst]} {
      error "scan_reorder: [$inst getName] ([[$inst getMaster] getName]) lies on a scan path"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Buffers whose every load has gone
proc scan_sweep {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![scan_buffer $inst]} {
      return
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
    incr ::scan_swept
  }
}

# Clock leaves in depth-first order, each child taken nearest to the last
# leaf visited
proc scan_leaves {net cursor_name} {
  upvar $cursor_name cursor
  set leaves {}
  set children {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
      continue
    }
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list $inst [$output getNet]]
      }
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  while {[llength $children]} {
    set best 0
    set nearest Inf
    for {set index 0} {$index < [llength $children]} {incr index} {
      set d [scan_distance $cursor [scan_centre [lindex $children $index 0]]]
      if {$d < $nearest} {
        set nearest $d
        set best $index
      }
    }
    lassign [lindex $children $best] inst child
    set children [lreplace $children $best $best]
    set cursor [scan_centre $inst]
    lappend leaves {*}[scan_leaves $child cursor]
  }
  return $leaves
}

proc scan_reorder {block groups clock_ports no_end {detour 0}} {

  # Python's word boundary is \y in Tcl
  regsub -all {\\b} $no_end {\\y} no_end

  # Clock leaves of every domain
  set leaf_of [dict create]
  set leaf_order {}
  foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    set cursor {0 0}
    foreach leaf [scan_leaves $net cursor] {
      if {[lsearch -exact $leaf_order $leaf] < 0} {
        lappend leaf_order $leaf
      }
    }
  }
  set rank 0
  foreach leaf $leaf_order {
    dict set leaf_of $leaf $rank
    incr rank
  }

  foreach group $groups {
    set chains [split $group ,]
    set ::scan_swept 0

    # Trace each chain back from its scan output
    set flops {}
    set heads {}
    set tails {}
    set ports {}
    set lengths {}
    set indices {}
    set before 0
    set crossings_before 0
    foreach chain $chains {
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      set in_port [$block findBTerm "scan_in\[$chain\]"]
      if {$out_port eq "NULL" || $in_port eq "NULL"} {
        error "scan_reorder: chain $chain has no ports"
      }

      # The tail is the last buffer before the port, or the port itself. A
      # buffer counts only where the port is the only load of its output:
      # placement's repair had hung a functional load (load_slew10232) on the
      # port's net of the base outline's chain 16 in signoff-full-2, and
      # moving that net to the new last flop changed the logic. Where the
      # net has other loads, the port alone moves and the net keeps them.
      set tail $out_port
      set port_net [$out_port getNet]
      set driver [$port_net getFirstOutput]
      if {$driver ne "NULL" && [scan_buffer [$driver getInst]] && [llength [$port_net getITerms]] == 1} {
        set tail [[$driver getInst] findITerm A]
      }

      set members {}
      lassign [scan_source [$tail getNet]] kind item
      while {$kind eq "flop"} {
        set members [linsert $members 0 $item]
        lassign [scan_source [[$item findITerm SI] getNet]] kind item
        if {[llength $members] > 100000} {
          error "scan_reorder: chain $chain does not end"
        }
      }
      if {[$item getName] ne "scan_in\[$chain\]"} {
        error "scan_reorder: chain $chain starts at [$item getName]"
      }

      # The head is the net that feeds the first flop
      lappend heads [[[lindex $members 0] findITerm SI] getNet]
      lappend tails $tail
      lappend ports $out_port
      lappend indices [llength $lengths]
      lappend lengths [llength $members]
      for {set index 1} {$index < [llength $members]} {incr index} {
        set previous_flop [lindex $members $index-1]
        set flop [lindex $members $index]
        incr before [scan_distance [scan_centre $previous_flop] [scan_centre $flop]]
        if {[[$previous_flop findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
          incr crossings_before
        }
      }
      lappend flops {*}$members
    }

    # Flops by leaf, in the tree's order
    set by_leaf [dict create]
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      if {![dict exists $leaf_of $leaf]} {
        error "scan_reorder: [$flop getName] is clocked by [$leaf getName], outside the trees of $clock_ports"
      }
      dict lappend by_leaf [dict get $leaf_of $leaf] $flop
    }
    set ordered {}
    set cursor [scan_centre [lindex $flops 0]]
    foreach rank [lsort -integer [dict keys $by_leaf]] {
      set members [dict get $by_leaf $rank]
      while {[llength $members]} {
        set best 0
        set nearest Inf
        for {set index 0} {$index < [llength $members]} {incr index} {
          set d [scan_distance $cursor [scan_centre [lindex $members $index]]]
          if {$d < $nearest} {
            set nearest $d
            set best $index
          }
        }
        set flop [lindex $members $best]
        set members [lreplace $members $best $best]
        set cursor [scan_centre $flop]
        lappend ordered $flop
      }
    }

    # Cut into the chains' lengths, and give each piece the chain whose ports
    # lie nearest to its ends
    set pieces {}
    set start 0
    foreach length $lengths {
      lappend pieces [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
    }
    set best_cost Inf
    foreach order [scan_permutations $indices] {
      set cost 0
      set fits 1
      foreach chain_index $indices piece_index $order {
        set piece [lindex $pieces $piece_index]
        if {[llength $piece] != [lindex $lengths $chain_index]} {
          set fits 0
          break
        }
        set head_driver [[lindex $heads $chain_index] getFirstOutput]
        if {$head_driver ne "NULL"} {
          incr cost [scan_distance [scan_centre [$head_driver getInst]] [scan_centre [lindex $piece 0]]]
        }
        set tail [lindex $tails $chain_index]
        if {$tail ne [lindex $ports $chain_index]} {
          incr cost [scan_distance [scan_centre [$tail getInst]] [scan_centre [lindex $piece end]]]
        }
      }
      if {$fits && $cost < $best_cost} {
        set best_cost $cost
        set best_order $order
      }
    }

    # Rewire
    set after 0
    set crossings 0
    set old_nets {}
    foreach chain $chains chain_index $indices piece_index $best_order {
      set piece [lindex $pieces $piece_index]

      # No chain ends on a synchroniser's first stage
      if {$no_end ne ""} {
        for {set index [expr {[llength $piece] - 1}]} {$index >= 0} {incr index -1} {
          if {![regexp $no_end [[lindex $piece $index] getName]]} {
            break
          }
        }
        if {$index < 0} {
          error "scan_reorder: every flop of chain $chain matches $no_end"
        }
        set last [lindex $piece $index]
        set piece [lreplace $piece $index $index]
        lappend piece $last
      }

      # The port's buffers lead to where the old head stood. Where that way
      # to the new head is longer than the direct one by more than the
      # detour factor, the head is fed from the port's net, the buffers are
      # swept and the repair after the reorder buffers the net anew. In the
      # reduced outline of signoff-full-4, chain 18's buffers ran 560 um
      # east and 180 um back to its new head, 654 ps against 311 ps.
      set previous [lindex $heads $chain_index]
      set head_driver [$previous getFirstOutput]
      set in_port [$block findBTerm "scan_in\[$chain\]"]
      if {$detour > 0 && $head_driver ne "NULL"} {
        set port_box [$in_port getBBox]
        set port_xy [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
        set head_xy [scan_centre [lindex $piece 0]]
        set driver_xy [scan_centre [$head_driver getInst]]
        set buffered [expr {[scan_distance $port_xy $driver_xy] + [scan_distance $driver_xy $head_xy]}]
        set direct [scan_distance $port_xy $head_xy]
        if {$buffered > $detour * $direct} {
          lappend old_nets $previous
          set previous [$in_port getNet]
          puts [format "scan reorder: chain %s fed from its port, %.0f um through the old buffers against %.0f um direct" \
            $chain [expr {$buffered / 1000.0}] [expr {$direct / 1000.0}]]
        }
      }
      set previous_flop {}
      foreach flop $piece {
        set si [$flop findITerm SI]
        set old [$si getNet]
        $si disconnect
        $si connect $previous
        lappend old_nets $old
        if {$previous_flop ne ""} {
          incr after [scan_distance [scan_centre $previous_flop] [scan_centre $flop]]
          if {[[$previous_flop findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
            incr crossings
          }
        }
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
        set previous_flop $flop
      }
      set tail [lindex $tails $chain_index]
      set old [$tail getNet]
      $tail disconnect
      $tail connect $previous
      lappend old_nets $old
      # A net left with the port's name but no port would clash with it in
      # the netlist
      if {[$old getName] eq [$tail getName]} {
        $old rename "[$old getName]_function"
      }
      puts [format "scan reorder: chain %s, %d flops, first %s, last %s" $chain [llength $piece] \
        [[lindex $piece 0] getName] [[lindex $piece end] getName]]
    }
    # Buffers left without loads go once every chain is rewired, since a
    # chain's head may stand empty for a while
    foreach net [lsort -unique $old_nets] {
      scan_sweep $net
    }

    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan reorder: chains %s, %d flops on %d leaves, leaf crossings %d before and %d after, links %.0f um before and %.0f um after, %d buffers removed" \
      $group [llength $flops] [dict size $by_leaf] $crossings_before $crossings [expr {$before / double($dbu)}] \
      [expr {$after / double($dbu)}] $::scan_swept]
  }
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [scan_permutations $rest] {
      lappend result [linsert $tail 0 $item]
    }
  }
  return $result
}
