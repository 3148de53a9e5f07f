# ----------------------------------------------------------------------------
# port_timing.tcl    Flat timing at every port of prec_top
# ----------------------------------------------------------------------------

set views $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set figures_file $::env(HANDOFF_PORTS)
set work [file rootname $figures_file]
file mkdir $work
source flow/handoff/flat.tcl

set figures [open $figures_file w]
proc figure {args} {
  puts $::figures [join $args " "]
}

# Unconstrained ports read INF, which is left out
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# ============================================================================
# Reference: the hand-off SDC as it stands
# ============================================================================

# The netlists, SPEF and SDC as chip integration receives them
flat_libraries $views $corner $::env(HANDOFF_LIBS)
puts "PORTS slices [flat_design $views $corner]"
set loaded [unannotated_drivers $work/annotation.rpt]
figure unannotated_loaded_drivers $loaded
if {$loaded} {
  error "$loaded drivers with loads have no parasitics, see $work/annotation.rpt"
}
flat_constraints $views/prec_top_$mode.sdc {} $work/reference.sdc
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![finite $setup] || ![finite $hold]} {
  error "no constrained path"
}
figure flat setup [format %.4f $setup]
figure flat hold [format %.4f $hold]

# The budgets count from one register of each clock
set sdc [read [open $views/prec_top_$mode.sdc]]
set pattern {set_input_delay \S+ -clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach {line clock pin} [regexp -all -inline $pattern $sdc] {
  if {[info exists reference($clock)]} {
    continue
  }
  set reference($clock) $pin
  foreach side {max min} {
    figure reference $clock $side [format %.4f [get_property [get_pins $pin] arrival_${side}_rise]]
  }
}

# port_required PIN SIDE TRANSITION: the required time at an input. OpenSTA
# gives an input without a timed path (dangling, or held by case analysis)
# a required time of exactly zero, which counts as no path here.
proc port_required {pin side transition} {
  set slack [get_property $pin slack_${side}_$transition]
  if {![finite $slack]} {
    return ""
  }
  set arrival [get_property $pin arrival_${side}_$transition]
  set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  return [expr {abs($required) < 1e-3 ? "" : $required}]
}

# The transition that the SDC's driving cell gives each input, the required
# time at each data input, and the delay from each clock port to its first
# buffer
foreach port [all_inputs] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set clock [llength [get_clocks -quiet $name]]
  set load [lindex [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] 0]
  foreach side {max min} {
    foreach transition {rise fall} {
      set slew($name,$side,$transition) [get_property $pin slew_${side}_$transition]
      if {!$clock} {
        set driven($name,$side,$transition) [port_required $pin $side $transition]
      } elseif {[llength $load]} {
        set at_load [get_property $load arrival_${side}_$transition]
        set at_pin [get_property $pin arrival_${side}_$transition]
        if {[finite $at_load] && [finite $at_pin]} {
          set wire($name,$side,$transition) [expr {$at_load - $at_pin}]
        }
      }
    }
  }
}

# Worst slack at every port
set ports 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach transition {rise fall} {
      set slack [get_property $pin slack_${side}_$transition]
      if {![finite $slack] || ($input && [port_required $pin $side $transition] eq "")} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      figure slack $name $check [format %.4f $worst]
      incr ports
    }
  }
}
puts "PORTS slacks $ports"

# ============================================================================
# Model figures: no driving cell, the same transitions
# ============================================================================

# OpenSTA cannot take a driving cell back, so the design is read again. The
# model leaves the driver out, since the chip's SDC puts its own in front of
# the pin, and keeps the transition that the driver gives.
flat_design $views $corner
flat_constraints $views/prec_top_$mode.sdc {^set_driving_cell } $work/model.sdc
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach transition {rise fall} {
      set_input_transition -$side -$transition $slew($name,$side,$transition) $port
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock of each input, from its budget
set pattern {set_input_delay \S+ -clock \[get_clocks \{(\w+)\}\][^\n]* \[get_ports \{([^\}]+)\}\]}
foreach {line clock name} [regexp -all -inline $pattern $sdc] {
  set port_clock($name) $clock
}

# The delay of the SDC's driving cell as flat timing sees it through the
# port's RC network. On a clock it is taken at the first buffer. On a data
# input it is the change of the required time at the pin, less that of the
# capture clock, since the worst path may run to any load.
set opposite(max) min
set opposite(min) max
foreach clock [all_clocks] {
  set name [get_full_name [get_property $clock sources]]
  set pin [sta::find_pin $name]
  set load [lindex [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] 0]
  foreach side {max min} {
    foreach transition {rise fall} {
      set at_load [get_property $load arrival_${side}_$transition]
      set at_pin [get_property $pin arrival_${side}_$transition]
      if {![info exists wire($name,$side,$transition)] || ![finite $at_load] || ![finite $at_pin]} {
        error "no arrival at the first load of clock port $name"
      }
      set drive($name,$side,$transition) [expr {$wire($name,$side,$transition) - ($at_load - $at_pin)}]
      figure drive $name $side $transition [format %.4f $drive($name,$side,$transition)]
    }
  }
}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  foreach side {max min} {
    foreach transition {rise fall} {
      set required [port_required $pin $side $transition]
      if {$required eq "" || $driven($name,$side,$transition) eq ""} {
        continue
      }
      set delay [expr {$required - $driven($name,$side,$transition)}]
      if {$name ni $::env(HANDOFF_ASYNC_INPUTS)} {
        set source [get_full_name [get_property [get_clocks $port_clock($name)] sources]]
        set delay [expr {$delay + $drive($source,$opposite($side),rise)}]
      }
      figure drive $name $side $transition [format %.4f $delay]
    }
  }
}

# check_from END INPUT: the check of one path from an input as the model
# states it, from the pin on. An input with a maximum delay that ignores
# clock latency keeps the clock out of its check.
proc check_from {end name} {
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set data [expr {[$end data_arrival_time] * 1e12 - $start}]
  set margin [expr {[$end margin] * 1e12}]
  set latency [expr {$name in $::env(HANDOFF_ASYNC_INPUTS) ? 0.0 : [$end target_clk_delay] * 1e12}]
  if {[$end min_max] eq "max"} {
    return [expr {$data + $margin - $latency}]
  }
  return [expr {$latency - $data + $margin}]
}

# A path search from each input takes too long on the flat design. The
# check follows from the required time at the pin instead: for setup it is
# the capture edge less uncertainty (a constant of the clock) less the
# required time, for hold the required time less the hold uncertainty. The
# constant is taken from one path of each clock, and a second input checks
# it.
set checks 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  if {$name in $::env(HANDOFF_ASYNC_INPUTS)} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 1]
      foreach end $ends {
        figure check $name [get_name [$end target_clk]] $transition setup [format %.4f [check_from $end $name]]
        incr checks
      }
    }
    continue
  }
  if {![info exists port_clock($name)]} {
    error "input $name has no input delay"
  }
  set clock $port_clock($name)
  foreach side {max min} check {setup hold} {
    foreach transition {rise fall} {
      set required [port_required $pin $side $transition]
      if {$required eq ""} {
        continue
      }
      if {![info exists constant($clock,$side)]} {
        set end [lindex [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1] 0]
        if {[get_name [$end target_clk]] ne $clock} {
          error "$name is captured by [get_name [$end target_clk]], not by $clock"
        }
        set constant($clock,$side) [expr {[check_from $end $name] + ($side eq "max" ? $required : -$required)}]
        set tested($clock,$side) 0
      } elseif {!$tested($clock,$side)} {
        set end [lindex [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1] 0]
        set expected [check_from $end $name]
        set found [expr {$side eq "max" ? $constant($clock,$side) - $required : $required + $constant($clock,$side)}]
        if {abs($expected - $found) > 0.01} {
          error "check of $name $transition $check: $found ps from the required time, $expected ps from its path"
        }
        set tested($clock,$side) 1
      }
      set value [expr {$side eq "max" ? $constant($clock,$side) - $required : $required + $constant($clock,$side)}]
      figure check $name $clock $transition $check [format %.4f $value]
      incr checks
    }
  }
}

# For each output, its latest and its earliest arrival from the clock edge
set arcs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} {
          continue
        }
        figure arc $name [get_name $clock] $transition $side [format %.4f [expr {[$end data_arrival_time] * 1e12}]]
        incr arcs
      }
    }
  }
}
close $figures
puts "PORTS checks $checks arcs $arcs"
