# ----------------------------------------------------------------------------
# eco_procs.tcl    Slew margin, driver upsizing and local rerouting of an ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Slews
# ============================================================================

# Pins whose slew lies within margin percent of their own Liberty limit, as
# {pin limit slew}, worst first. The report lists every pin with its limit,
# which differs between the cells (320 ps) and the SRAM (227 ps).
proc slew_margin_pins {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 1000000 -no_line_splits -digits 2
  set output [sta::redirect_string_end]
  set pins {}
  foreach line [split $output "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit slew]} {
      continue
    }
    if {$slew > (1.0 - $margin / 100.0) * $limit} {
      lappend pins [list $pin $limit $slew]
    }
  }
  return $pins
}

proc report_slew_margin {margin} {
  set pins [slew_margin_pins $margin]
  set over 0
  foreach entry $pins {
    lassign $entry pin limit slew
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "slew: %d pins within %s%% of their limit, %d over it" [llength $pins] $margin $over]
  foreach entry [lrange $pins 0 9] {
    lassign $entry pin limit slew
    puts [format "  %-44s %7.2f ps of %7.2f" $pin $slew $limit]
  }
  return $pins
}

# Worst slew at the load pins of a net
proc net_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ============================================================================
# Resizing
# ============================================================================

# Drivers of the nets at those pins, each moved to the first stronger cell of
# its family that brings every load pin of its net within the margin. The
# same drive in a faster threshold voltage is tried first: its layout and pins
# are the same, so the routing stands. Larger drives (INVx1 to INVx2 and up)
# follow by area. The net keeps its extracted wires, so each try is timed on
# them. Returns {instance same_footprint} for each resized instance.
proc upsize_drivers {pins margin dont_use} {
  set nets [dict create]
  foreach entry $pins {
    lassign $entry name limit slew
    set net [get_nets -of_objects [get_pins $name]]
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || $limit < [dict get $nets $net_name]} {
      dict set nets $net_name $limit
    }
  }
  set resized {}
  dict for {net_name limit} $nets {
    set net [get_nets $net_name]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "net $net_name has [llength $drivers] driver pins, none to resize"
    }
    set inst [[lindex $drivers 0] instance]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {^([A-Z0-9]+)(x[0-9p]+f?)(_ASAP7_75t_)([A-Z]+)$} $master -> family drive kit vt]} {
      error "driver $inst_name ($master) has no drive strengths to choose from"
    }
    set suffix $kit$vt
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set candidates {}
    set faster [dict get {R {L SL} L {SL} SL {}} $vt]
    foreach other $faster {
      foreach cell [get_lib_cells -quiet */$family$drive$kit$other] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $dont_use {
          if {[string match $pattern $name]} {
            set barred 1
          }
        }
        if {!$barred && ![dict exists $candidates $name]} {
          # Ranked ahead of every larger drive
          dict set candidates $name 0.0
        }
      }
    }
    foreach cell [get_lib_cells */${family}x*$suffix] {
      set name [get_name $cell]
      if {![regexp "^${family}x\[0-9p\]+f?$suffix\$" $name] || [dict exists $candidates $name]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set cell_area [get_property $cell area]
      if {!$barred && $cell_area > $area} {
        dict set candidates $name $cell_area
      }
    }
    set target [expr {(1.0 - $margin / 100.0) * $limit}]
    set before [net_load_slew $net]
    set chosen {}
    foreach {name cell_area} [lsort -stride 2 -index 1 -real $candidates] {
      replace_cell $inst_name $name
      set after [net_load_slew $net]
      if {$after <= $target} {
        set chosen $name
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $inst_name $master
      error [format "net %s: no size of %s brings its loads under %.1f ps" $net_name $master $target]
    }
    set same [expr {[dict get $candidates $chosen] == 0.0}]
    puts [format "resized %s %s to %s%s: net %s, worst load slew %.2f to %.2f ps" \
      $inst_name $master $chosen [expr {$same ? " (same footprint)" : ""}] $net_name $before $after]
    lappend resized [list $inst_name $same]
  }
  return $resized
}

# ============================================================================
# Placement and wires
# ============================================================================

# Only the given cells are legalised: every other placed cell is locked
# around detailed_placement and placed again after it. Returns the cells that
# moved, the given ones included.
proc legalise_only {names} {
  set block [ord::get_db_block]
  set locked {}
  set origins [dict create]
  foreach inst [$block getInsts] {
    dict set origins [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved $names
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origins $name] && [dict get $origins $name] ne [$inst getLocation]
        && [lsearch -exact $moved $name] < 0} {
      lappend moved $name
    }
  }
  puts "legalised: [llength $moved] cells moved or resized"
  return $moved
}

# The wires of every signal net on those cells are destroyed, so that the
# detailed router routes them again from the new guides. Returns the nets.
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $nets [$net getName]] >= 0} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend nets [$net getName]
    }
  }
  puts "wires destroyed: [llength $nets] nets, [join $nets {, }]"
  return $nets
}

# ============================================================================
# Timing
# ============================================================================

# Worst setup and hold slack at each corner, in ps
proc slack_figures {} {
  set figures [dict create]
  foreach corner {ss ff} {
    dict set figures "$corner setup" [sta::worst_slack -corner $corner -max]
    dict set figures "$corner hold" [sta::worst_slack -corner $corner -min]
  }
  return $figures
}

# Each figure at least what it was before, less the tolerance in ps
proc check_slack_kept {before tolerance} {
  set worse {}
  dict for {key slack} [slack_figures] {
    set old [dict get $before $key]
    puts [format "slack %-9s %7.1f ps before, %7.1f after" $key $old $slack]
    if {$slack < $old - $tolerance} {
      lappend worse [format "%s %.1f to %.1f ps" $key $old $slack]
    }
  }
  if {[llength $worse]} {
    error "the ECO left timing worse: [join $worse {, }]"
  }
}
