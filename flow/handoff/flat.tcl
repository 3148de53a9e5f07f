# ----------------------------------------------------------------------------
# flat.tcl    prec_top with its slices flat, from the hand-off files
# ----------------------------------------------------------------------------

# A copy of a kit Liberty file without the condition on the clock gate's
# falling-only arc. With scan_en held at 1 in shift mode OpenSTA takes that
# condition as true and disables the rising arc, which leaves every gated
# register untimed.
proc mended_liberty {path folder} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  file mkdir $folder
  set copy $folder/[file tail $path]
  set input [open $path]
  set output [open $copy w]
  set cell ""
  set falling 0
  while {[gets $input line] >= 0} {
    regexp {^\s*cell\s*\(\s*"?(\w+)} $line -> cell
    if {[regexp {^\s*timing_type\s*:\s*combinational_fall\s*;} $line]} {
      set falling 1
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set falling 0
    }
    if {[string match ICG* $cell] && $falling && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $copy
}

# Each SPEF names its own divider
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Kit libraries of one corner, the sequential ones mended
proc flat_libraries {views corner libraries} {
  suppress_msg 1212
  foreach library $libraries {
    read_liberty [mended_liberty $library $views/liberty/$corner]
  }
}

# flat_design VIEWS CORNER: netlists and SPEF of both levels, linked as
# prec_top. A second call reads them again, which clears the constraints.
# The top's SPEF goes first, so that each slice's SPEF extends the top's
# network of a net that crosses its pin.
proc flat_design {views corner} {
  read_verilog $views/prec_slice.v
  read_verilog $views/prec_top.v
  link_design prec_top

  read_parasitics $views/prec_top_$corner.spef
  set slices [get_cells -filter "ref_name == prec_slice" *]
  if {![llength $slices]} {
    error "no prec_slice instance in $views/prec_top.v"
  }
  foreach slice $slices {
    read_parasitics $views/prec_slice_$corner.spef -path [get_full_name $slice]
  }
  return [llength $slices]
}

# Loaded drivers without parasitics. Dangling outputs and unused inputs have
# no wires, so only a driver with a load counts.
proc unannotated_drivers {report} {
  report_parasitic_annotation -report_unannotated > $report
  set annotation [read [open $report]]
  set names [lindex [regexp -inline {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $annotation] 1]
  set loaded 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  return $loaded
}

# flat_constraints SDC SKIP: the hand-off SDC of a mode, less the commands
# that match SKIP, read with every warning a failure
proc flat_constraints {sdc skip copy} {
  set lines {}
  foreach line [split [read [open $sdc]] "\n"] {
    if {$skip ne "" && [regexp $skip $line]} {
      continue
    }
    lappend lines $line
  }
  set file [open $copy w]
  puts $file [join $lines "\n"]
  close $file

  sta::redirect_string_begin
  set failed [catch {read_sdc $copy} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "read_sdc $copy: $message"
  }
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $output]
  if {[llength $warnings]} {
    error "$copy: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }

  # The SRAMs have only a typical view. The slice's SDC derates them by 10%,
  # and the top's does not name them, so the flat session adds it.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
