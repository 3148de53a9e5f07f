# ----------------------------------------------------------------------------
# clock.tcl    Clock trunk, balance and latency procedures of the top
# ----------------------------------------------------------------------------

# ============================================================================
# New clock cells
# ============================================================================

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer at x y (um) whose output drives a new net named after it
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  [$inst findITerm A] connect $input
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# A straight run from x0 to x1 along y, repeated so that no piece is longer
# than the spacing. Returns the net at x1, driven by a buffer there.
proc trunk_run {name input x0 x1 y cell spacing} {
  set pieces [expr {max(1, int(ceil(abs($x1 - $x0) / $spacing)))}]
  set net $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}]
    set net [clock_buffer ${name}_$piece $cell $x $y $net]
  }
  return $net
}

# ============================================================================
# Latency
# ============================================================================

# Mean clock arrival in ps at the pins, at one corner, midway between early
# and late as sign-off reads it
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      if {[dict exists $corners $corner]} {
        set sum [expr {$sum + 1e12 * [dict get $corners $corner]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# The slice's own insertion from its clock pin to its registers, in ps: the
# model's latest clock tree path of a rising edge. Its earliest path is the
# SRAMs' clock pins, which the slice clocks about 80 ps ahead of its
# registers, so the midpoint would be too early.
proc slice_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}
  if {![regexp $pattern $text -> value]} {
    error "$lib gives no max clock tree path"
  }
  return $value
}

proc slice_insertions {} {
  set insertion [dict create]
  foreach corner {ss ff} {
    dict set insertion $corner [slice_insertion $::env(TOP_VIEWS_DIR)/prec_slice_$corner.lib]
  }
  return $insertion
}

# ============================================================================
# Balance groups
# ============================================================================

# Clock sinks below a buffer's output, through the buffers of its tree, as
# STA pins
proc clock_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set output [$load findITerm Y]
      if {[string match BUF* [[$load getMaster] getName]] && $output ne "NULL"} {
        # The tree builder's dummy loads are buffers with no output net
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$load isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# A group's root pin: the input of the first padding buffer in front of it,
# or its own input
proc group_root {name} {
  set root [[[ord::get_db_block] findInst $name] findITerm A]
  while {1} {
    set driver [[$root getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_pad_* [[$driver getInst] getName]]} {
      break
    }
    set root [[$driver getInst] findITerm A]
  }
  return [sta::find_pin "[[$root getInst] getName]/A"]
}

# Every tap and slice branch as {name root pins offset}, where the offset is
# the slice's own insertion at the corner, found by name in the database
proc clock_groups {insertion corner} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_tap_\d+$} $name]} {
      lappend groups [list $name [group_root $name] [clock_sinks $inst] 0.0]
    } elseif {[regexp {^clock_(u_slice_\d+)$} $name -> slice]} {
      lappend groups [list $name [group_root $name] [list [sta::find_pin $slice/core_clk]] \
        [dict get $insertion $corner]]
    }
  }
  return [lsort -index 0 $groups]
}

# Count padding buffers in a group's chain, at the group buffer's place.
# Returns the chain's root pin. Once the group has a padding buffer, new ones
# go between the last of them and the group buffer, so that the trunk net
# keeps its pins. On the extracted wires the SPEF names the trunk net's old
# load, and a buffer put on the trunk net was timed without the trunk's wire
# to it (STA-1651; 4.5 ps on clock_tap_1 in the base outline of
# signoff-full-3).
proc pad_chain {name root_pin count cell} {
  set group [[ord::get_db_block] findInst $name]
  lassign [[$group findITerm A] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set load $root_pin
    set driver [[[$group findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ${name}_pad_* [[$driver getInst] getName]]} {
      set load [sta::find_pin $name/A]
    }
    set buffer ${name}_pad_[incr ::pad_count($name)]
    insert_buffer -buffer_cell $cell -load_pins [list $load] \
      -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
  }
  return [group_root $name]
}

# Every group is padded at SS up to the latest group's mean. One buffer's
# delay is measured on the group furthest behind, every group then gets the
# count that closes its gap, and a last round adds one where a group still
# lies more than half a buffer short. update brings the parasitics up to date.
proc balance_clock {groups cell update} {
  set arrival [dict create]
  set target -Inf
  foreach group $groups {
    lassign $group name root pins offset
    dict set arrival $name [expr {[mean_arrival $pins ss] + $offset}]
    set target [expr {max($target, [dict get $arrival $name])}]
  }
  set roots [dict create]
  foreach group $groups {
    dict set roots [lindex $group 0] [lindex $group 1]
  }

  set slowest [lindex [lsort -stride 2 -index 1 -real $arrival] 0]
  lassign [lindex $groups [lsearch -index 0 $groups $slowest]] name root pins offset
  dict set roots $slowest [pad_chain $slowest [dict get $roots $slowest] 1 $cell]
  eval $update
  set step [expr {[mean_arrival $pins ss] + $offset - [dict get $arrival $slowest]}]
  puts [format "balance: target %.1f ps at SS, one %s adds %.1f ps" $target $cell $step]
  if {$step <= 0} {
    error "a padding buffer did not delay $slowest"
  }

  foreach group $groups {
    lassign $group name root pins offset
    set count [expr {max(0, round(($target - [dict get $arrival $name]) / $step) - ($name eq $slowest))}]
    dict set roots $name [pad_chain $name [dict get $roots $name] $count $cell]
  }
  eval $update
  foreach group $groups {
    lassign $group name root pins offset
    if {[mean_arrival $pins ss] + $offset < $target - $step / 2} {
      dict set roots $name [pad_chain $name [dict get $roots $name] 1 $cell]
    }
  }
  eval $update
}

# On extracted wires, padding buffers in a chain did not each add the delay
# measured on the first: the reduced outline's taps came out up to 25 ps
# past the target. Here each round adds, to each group more than half a
# buffer short of the target, as many buffers as fit whole into its gap
# (at least one), and measures again, so that no group passes the target by
# more than half a buffer.
proc balance_clock_rounds {groups cell update rounds} {
  set target -Inf
  foreach group $groups {
    lassign $group name root pins offset
    set target [expr {max($target, [mean_arrival $pins ss] + $offset)}]
  }
  set roots [dict create]
  foreach group $groups {
    dict set roots [lindex $group 0] [lindex $group 1]
  }
  set step {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    foreach group $groups {
      lassign $group name root pins offset
      set arrival [expr {[mean_arrival $pins ss] + $offset}]
      if {$step eq {}} {
        # The first group short of the target measures one buffer's delay
        if {$arrival >= $target - 5.0} {
          continue
        }
        dict set roots $name [pad_chain $name [dict get $roots $name] 1 $cell]
        eval $update
        set step [expr {[mean_arrival $pins ss] + $offset - $arrival}]
        puts [format "balance: target %.1f ps at SS, one %s adds %.1f ps" $target $cell $step]
        if {$step <= 0} {
          error "a padding buffer did not delay $name"
        }
        incr added
        continue
      }
      set gap [expr {$target - $arrival}]
      if {$gap > $step / 2} {
        set count [expr {max(1, int(floor($gap / $step)))}]
        dict set roots $name [pad_chain $name [dict get $roots $name] $count $cell]
        incr added $count
      }
    }
    if {!$added} {
      break
    }
    eval $update
    puts "balance: round $round added $added buffers"
  }
}

# ============================================================================
# Reports
# ============================================================================

# Registers that launch to or capture from a port, scan and mode pins aside
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port] && ![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return $found
}

# Each group's mean arrival, the top's core_clk registers at each corner,
# how far the port registers lie from their mean, and each slice's registers
# (its pin's arrival and its own insertion) against the same mean
proc report_clock_balance {insertion} {
  puts [format "%-24s %7s %9s %9s" group sinks "SS (ps)" "FF (ps)"]
  foreach corner {ss ff} {
    foreach group [clock_groups $insertion $corner] {
      lassign $group name root pins offset
      dict set means $name $corner [expr {[mean_arrival $pins $corner] + $offset}]
      dict set sizes $name [llength $pins]
    }
  }
  dict for {name corners} $means {
    puts [format "%-24s %7d %9.1f %9.1f" $name [dict get $sizes $name] [dict get $corners ss] [dict get $corners ff]]
  }

  set ports [port_registers]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  puts [format "%-6s %9s %8s %8s %8s %10s %10s %10s" corner registers mean min max \
    "port off" "slice min" "slice max"]
  foreach corner {ss ff} {
    set all {}
    set at_ports {}
    dict for {pin times} $latencies {
      set latency [expr {1e12 * [dict get $times $corner]}]
      lappend all $latency
      if {[dict exists $ports [get_full_name [$pin instance]]]} {
        lappend at_ports $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set port_off [tcl::mathfunc::max {*}[lmap latency $at_ports {expr {abs($latency - $mean)}}]]
    set slice_offsets {}
    dict for {name corners} $means {
      if {[string match clock_u_slice_* $name]} {
        lappend slice_offsets [expr {[dict get $corners $corner] - $mean}]
      }
    }
    puts [format "%-6s %9d %8.1f %8.1f %8.1f %10.1f %+10.1f %+10.1f" $corner [llength $all] $mean \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $port_off \
      [tcl::mathfunc::min {*}$slice_offsets] [tcl::mathfunc::max {*}$slice_offsets]]
  }
  puts "port registers: [llength $at_ports]"
}

# Worst clock slew at the register and slice clock pins, either corner
proc report_clock_slew {} {
  set slew 0.0
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set worst [get_full_name $pin]
    }
  }
  puts [format "clock slew: %.1f ps at %s" $slew $worst]
}
