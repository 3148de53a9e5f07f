# ----------------------------------------------------------------------------
# read_back.tcl    Hand-off views read back as chip integration reads them
# ----------------------------------------------------------------------------

set views $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set kind $::env(HANDOFF_READ)
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports

proc figure {name value} {
  puts "READBACK $name $value"
}

proc path_slack {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {![llength $paths]} {
    error "no $side path $args"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Warnings while reading a view are failures here, since a name that does
# not resolve leaves a constraint or a parasitic out without stopping
proc strict {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "$command: $message"
  }
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $output]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings from $command, first: [lindex $warnings 0]"
  }
}

# ============================================================================
# Libraries
# ============================================================================

# The kit's Liberty puts timing groups on some output pins (STA-1212)
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF)] {
  read_lef $lef
}

# ============================================================================
# Block: netlist, slice views, SPEF and SDC
# ============================================================================

# The block as its own netlist over the slice's abstract and model
if {$kind eq "netlist"} {
  strict {read_lef $views/prec_slice.lef}
  strict {read_liberty $views/prec_slice_$corner.lib}
  strict {read_verilog $views/prec_top.v}
  strict {link_design prec_top}

  strict {read_spef $views/prec_top_$corner.spef}
  strict {read_sdc $views/prec_top_$mode.sdc}

  # Dangling outputs and unused inputs have no wires, so only a driver with
  # a load counts as missing its parasitics
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set annotation [read [open $reports/annotation.rpt]]
  set unannotated [lindex [regexp -inline {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $annotation] 1]
  set loaded 0
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  figure unannotated_loaded_drivers $loaded
  if {$loaded} {
    error "$loaded drivers with loads have no parasitics, see $reports/annotation.rpt"
  }

  report_checks -from [all_inputs] -path_delay max -digits 1 > $reports/input_setup.rpt
  report_checks -to [all_outputs] -path_delay max -digits 1 > $reports/output_setup.rpt
  set port_setup [expr {min([path_slack max -from [all_inputs]], [path_slack max -to [all_outputs]])}]
  set port_hold [expr {min([path_slack min -from [all_inputs]], [path_slack min -to [all_outputs]])}]
  figure port_setup [format %.1f $port_setup]
  figure port_hold [format %.1f $port_hold]

  # Clock arrival at each reference register over the slice views. The
  # model read-back takes those of flat timing, which its ports are compared
  # with.
  set sdc [read [open $views/prec_top_$mode.sdc]]
  set pattern {set_input_delay \S+ -clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach {line clock pin} [regexp -all -inline $pattern $sdc] {
    if {[info exists reference($clock)]} {
      continue
    }
    set reference($clock) $pin
    foreach side {max min} {
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      if {$arrival eq ""} {
        error "no clock arrival at the reference pin $pin"
      }
      figure reference_${clock}_$side [format %.1f $arrival]
    }
  }
}

# ============================================================================
# Block as a cell: abstract and timing model
# ============================================================================

# A wrapper of one prec_top instance stands for the chip. Its ports are the
# block's own, so the block's SDC applies to it once each budget is moved
# from the reference register to the port.
if {$kind eq "model"} {
  strict {read_lef $views/prec_top.lef}
  set model [expr {$mode eq "func" ? "prec_top_$corner" : "prec_top_${mode}_$corner"}]
  strict {read_liberty $views/$model.lib}

  set master [[ord::get_db] findMaster prec_top]
  set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
  set model_pins {}
  set ports [[get_lib_cells $model/prec_top] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {![$port is_bus]} {
      lappend model_pins [$port name]
      continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend model_pins [[$members next] name]
    }
    $members finish
  }
  $ports finish
  figure lef_pins [llength $lef_pins]
  figure model_pins [llength $model_pins]
  set lef_only {}
  foreach name $lef_pins {
    if {$name ni $model_pins} {
      lappend lef_only $name
    }
  }
  set model_only {}
  foreach name $model_pins {
    if {$name ni $lef_pins} {
      lappend model_only $name
    }
  }
  if {[llength $lef_only] || [llength $model_only]} {
    error "abstract and model differ: [llength $lef_only] pins only in the LEF ([lrange $lef_only 0 2]),\
      [llength $model_only] only in the model ([lrange $model_only 0 2])"
  }

  # Wrapper netlist, one port for each bus or bit. The model lists the
  # supplies as inputs without arcs, and they stay unconnected here.
  foreach name $lef_pins {
    if {[[$master findMTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    set base $name
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set top($base) [expr {[info exists top($base)] ? max($top($base), $bit) : $bit}]
    }
    set port_direction($base) [string tolower [[$master findMTerm $name] getIoType]]
  }
  set names [lsort [array names port_direction]]
  set wrapper [open $reports/prec_chip.v w]
  puts $wrapper "module prec_chip ([join $names {, }]);"
  foreach base $names {
    set range [expr {[info exists top($base)] ? "\[$top($base):0\] " : ""}]
    puts $wrapper "  $port_direction($base) $range$base;"
  }
  puts $wrapper "  prec_top u_block ("
  puts $wrapper [join [lmap base $names {string cat "    .$base" "($base)"}] ",\n"]
  puts $wrapper "  );"
  puts $wrapper "endmodule"
  close $wrapper
  strict {read_verilog $reports/prec_chip.v}
  strict {link_design prec_chip}

  # The SDC's port budgets count from the clock at the reference register.
  # With the neighbours clocked that late, an input arrives that much later
  # and an output is due that much later, measured from the chip's pin.
  # OpenSTA takes the register's late arrival for setup and its early one
  # for hold, at inputs and outputs alike.
  set reference [dict create {*}$::env(HANDOFF_REFERENCE)]
  set lines {}
  foreach line [split [read [open $views/prec_top_$mode.sdc]] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} \
        $line -> direction value clock options ports]} {
      set shift [expr {$direction eq "input" ? 1 : -1}]
      set side [expr {[string match "* -min*" $options] ? "min" : "max"}]
      set value [format %.1f [expr {$value + $shift * [dict get $reference ${clock}_$side]}]]
      set line "set_${direction}_delay $value -clock \[get_clocks \{$clock\}\]$options$ports"
    }
    # A derate on the block's own instances (the slice models' early
    # derate) names cells that the model holds inside, and that the chip
    # has no copy of
    if {[regexp {^set_timing_derate .*\[get_cells } $line]} {
      continue
    }
    if {![string match current_design* $line]} {
      lappend lines $line
    }
  }
  set chip_sdc [open $reports/prec_chip.sdc w]
  puts $chip_sdc [join $lines "\n"]
  close $chip_sdc
  strict {read_sdc $reports/prec_chip.sdc}

  # The model's checks and delays carry the block's OCV, so the chip's
  # derates stop at its pins
  set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
  set_timing_derate -late  -cell_delay 1.0 [get_cells u_block]

  set port_setup [worst_slack -max]
  set port_hold [worst_slack -min]
  figure port_setup [format %.1f $port_setup]
  figure port_hold [format %.1f $port_hold]
  report_checks -path_delay max -digits 1 > $reports/input_setup.rpt

  # Worst slack at every port, for the comparison with flat timing. An input
  # without a timed path reads a required time of exactly zero.
  set slacks [open $reports/ports.txt w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} check {setup hold} {
      set worst ""
      foreach transition {rise fall} {
        set slack [get_property $pin slack_${side}_$transition]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          continue
        }
        set arrival [get_property $pin arrival_${side}_$transition]
        if {$input && abs($side eq "max" ? $arrival + $slack : $arrival - $slack) < 1e-3} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        puts $slacks "slack $name $check [format %.4f $worst]"
      }
    }
  }
  close $slacks
}

# ============================================================================
# Worst paths
# ============================================================================

check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read [open $reports/unconstrained.rpt]] -> unconstrained
figure unconstrained_endpoints $unconstrained

report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  error "no constrained path"
}
figure setup [format %.1f $setup]
figure hold [format %.1f $hold]
set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
figure setup_endpoint [get_full_name [$path pin]]
