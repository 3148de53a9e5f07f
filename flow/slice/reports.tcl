# ----------------------------------------------------------------------------
# reports.tcl    Clock, timing and area figures of a slice stage
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree
# ============================================================================

# Latency, skew and slew at the registers' clock pins, and how far the port
# registers and the SRAMs lie from the registers' mean. Latencies come from
# the clock_arrival procedures that the SDC sources for the port budgets,
# midway between early and late, at each corner. scan_en is left out of the
# port paths, since every mode holds it constant.
proc report_clock_tree {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set port_registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }

  set latencies [dict get [::clock_arrival::latencies] core_clk]
  set corners [dict keys [lindex $latencies 1]]
  puts [format "%-8s %9s %9s %9s %9s %9s %9s %9s" corner registers mean min max "port off" "SRAM min" "SRAM max"]
  foreach corner $corners {
    set registers {}
    set ports {}
    set srams {}
    dict for {pin times} $latencies {
      set latency [expr {1e12 * [dict get $times $corner]}]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend srams $latency
        continue
      }
      lappend registers $latency
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set port_off [tcl::mathfunc::max {*}[lmap latency $ports {expr {abs($latency - $mean)}}]]
    set sram_offsets [lmap latency $srams {expr {$latency - $mean}}]
    puts [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner [llength $registers] $mean \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $port_off \
      [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]
  }
  puts "port registers: [llength $ports], SRAM clock pins: [llength $srams]"

  set slew 0.0
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set worst [get_full_name $pin]
    }
  }
  puts [format "clock slew: %.1f ps at %s, slow corner" $slew $worst]
}

# ============================================================================
# Timing
# ============================================================================

# Worst slack and total negative slack of setup and hold at each corner, in ps
proc report_slack {} {
  foreach corner {ss ff} {
    puts [format "slack %s: setup %7.1f  tns %8.1f  hold %7.1f  hold tns %8.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# ============================================================================
# Area
# ============================================================================

# Cells, taps and macros over the core, as sign-off counts them, so without
# fill and decap cells
proc report_utilisation {fill_cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set used 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $fill_cells [$master getName]] >= 0} {
      continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
    if {![$master isBlock] && [$master getName] ne $::env(TAP_CELL)} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  puts [format "utilisation: %.0f um2 of cells, taps and macros over a core of %.0f um2, %.1f%%" \
    $used $core_area [expr {100 * $used / $core_area}]]
  puts [format "cells: %d placed, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
}
