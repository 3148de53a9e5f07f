# ----------------------------------------------------------------------------
# clock.tcl    Clock tree procedures of the slice
# ----------------------------------------------------------------------------

# ============================================================================
# Sinks and groups
# ============================================================================

# A sink as {pin x y}: its STA pin and its centre in microns
proc sink_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  return [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Centre of gravity of sinks {pin x y}
proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink pin x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Index of the centre nearest to x y, and its distance
proc nearest_centre {x y centres} {
  set nearest 0
  set distance Inf
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set d [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $index
    }
    incr index
  }
  return [list $nearest $distance]
}

# Sinks in groups of about size by k-means, seeded at the centroid and then
# at the sink farthest from every seed so far. Each group is {x y pins}.
proc cluster_sinks {sinks size} {
  set count [expr {max(1, int(ceil([llength $sinks] / double($size))))}]

  set centres [list [centroid $sinks]]
  while {[llength $centres] < $count} {
    set farthest {}
    set distance -1.0
    foreach sink $sinks {
      lassign $sink pin x y
      lassign [nearest_centre $x $y $centres] index d
      if {$d > $distance} {
        set distance $d
        set farthest [list $x $y]
      }
    }
    lappend centres $farthest
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    set members [dict create]
    foreach sink $sinks {
      lassign $sink pin x y
      dict lappend members [lindex [nearest_centre $x $y $centres] 0] $sink
    }
    set centres [lmap group [dict values $members] {centroid $group}]
  }

  return [lmap centre $centres group [dict values $members] {
    list {*}$centre [lmap sink $group {lindex $sink 0}]
  }]
}

# ============================================================================
# Latency
# ============================================================================

# Mean late arrival of a rising clock edge at the pins, in ps, at the slow
# corner
proc mean_latency {pins} {
  sta::find_timing
  set sum 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$sum / [llength $pins]}]
}
