# ----------------------------------------------------------------------------
# place.tcl    Slice repair, legal placement and timing reports
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl

read_db $build/4_2_stitch.odb
source $::env(RC_TCL)
read_constraints $::env(SLICE_SDC)
check_constraints

set_dont_use $::env(SLICE_PLACE_DONT_USE)
set_routing_layers -signal $::env(SLICE_PLACE_LAYERS)

# ============================================================================
# Repair and legalisation
# ============================================================================

# Every input meets a buffer at its pin, and every output leaves from one.
# The slice's timing model gives an input one pin capacitance and a scalar
# setup time, whatever slew the top brings: unbuffered, the top saw neither
# the wire inside the slice nor the delay cells at its far end slowing under
# the top's slew, and flat timing found pin registers 160 ps short.
buffer_ports -inputs -buffer_cell $::env(SLICE_PLACE_PORT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(SLICE_PLACE_PORT_BUFFER)

# Hold repair may not put a delay cell ahead of an input buffer, where it
# would see the top's slew. The wire from each input pin to its buffer is
# held as it is, and any hold repair at a port goes behind the buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "core_clk"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design

set_placement_padding -global -left $::env(SLICE_PLACE_PADDING) -right $::env(SLICE_PLACE_PADDING)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies $build/reports

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set reports $build/reports

report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/4_place_setup.rpt
report_checks -corner ss -path_delay max -format end -group_path_count 200 > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_cell_usage -verbose -file $reports/4_place_cells.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used  0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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

write_db $build/4_place.odb
write_def $build/4_place.def
