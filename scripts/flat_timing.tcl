# ----------------------------------------------------------------------------
# flat_timing.tcl    Flat timing of one mode and corner
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design prec_top

# ============================================================================
# Parasitics
# ============================================================================

# Each SPEF names its own divider. Sign-off writes a bar where the flat
# names of a block hold slashes, and the reader must then be told so.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# The top goes first, so that each slice's SPEF extends the top's network of
# a net that crosses its pin. Read the other way round, the top's SPEF
# replaces the slice's part and leaves the loads beyond the pin unannotated.
read_parasitics $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
puts "FLAT slices [llength $slices]"
foreach slice $slices {
  read_parasitics $::env(FLAT_SLICE_SPEF) -path [get_full_name $slice]
}

# Dangling outputs and unused inputs have no wires, so only a driver with a
# load counts as missing its parasitics
set reports $::env(FLAT_REPORTS)
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set annotation [read [open $reports/annotation.rpt]]
set unannotated [lindex [regexp -inline {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $annotation] 1]
set loaded 0
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  # A pin on no net comes back as the string NULL
  if {$net in {{} NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "missing parasitics at $name"
    incr loaded
  }
}
puts "FLAT loaded_unannotated $loaded"

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
set ::prec_port_reference [dict create {*}$::env(FLAT_PORT_REFERENCE)]
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs have only a typical view. The slice's SDC derates them by 10%,
# and the top's does not name them, so the flat session adds it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1 > $reports/setup_violators.rpt
report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end -digits 1 > $reports/hold_violators.rpt
report_tns -max -digits 1 > $reports/tns.rpt
report_tns -min -digits 1 >> $reports/tns.rpt
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt

puts "FLAT setup [worst_slack -max]"
puts "FLAT hold [worst_slack -min]"
puts "FLAT endpoints [llength [sta::endpoints]]"
