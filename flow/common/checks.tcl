# ----------------------------------------------------------------------------
# checks.tcl    Constraint and supply checks that stop a stage
# ----------------------------------------------------------------------------

# A constraint that matches nothing only warns in OpenSTA, so the SDC is read
# with its messages captured, and any STA warning stops the stage
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "read_sdc $sdc: $message"
  }
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $output]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# check_setup returns nothing useful, so its report is read instead. Inputs
# that the specification calls asynchronous carry a maximum delay in place
# of an input delay, and only those may lack one.
proc check_constraints {{asynchronous {}}} {

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set inputs [sta::redirect_string_end]
  set missing {}
  foreach line [split $inputs "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
      continue
    }
    if {$name ni $asynchronous} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts -nonewline $inputs
    error "inputs without an input delay: $missing"
  }

  sta::redirect_string_begin
  check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {[string match "*Warning*" $output]} {
    error "check_setup found problems"
  }
  puts "check_setup: clean"
}

# Every supply pin on a net, and each supply grid in one piece
proc check_supplies {report_dir} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are on no net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
  }
  puts "supplies: clean"
}
