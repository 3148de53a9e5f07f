# ----------------------------------------------------------------------------
# floorplan.tcl    Slice die, rows and tracks from the netlist
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
source flow/common/open.tcl
source flow/common/checks.tcl

read_verilog $build/1_synth.v
link_design prec_slice
source $::env(RC_TCL)
read_constraints $::env(SLICE_SDC)
check_constraints

# ============================================================================
# Area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    incr flops
  }
}

# The routed cell area carries the scan twins and the growth from repair, the
# clock tree and hold buffers. Taps are added from an estimate of the rows.
set utilization [expr {$::env(SLICE_FP_UTILIZATION)}]
set routed_area [expr {($cell_area + $scan_area) * (1 + $::env(SLICE_FP_ROUTE_GROWTH))}]
set core_area   [expr {($routed_area + $macro_area) / $utilization}]
set tap_master  [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area    [expr {[$tap_master getWidth] * [$tap_master getHeight] / 1e6}]
set rows        [expr {sqrt($core_area * $::env(SLICE_FP_ASPECT)) / 0.27}]
set taps        [expr {$rows * (sqrt($core_area / $::env(SLICE_FP_ASPECT)) / $::env(SLICE_FP_TAP_DISTANCE) + 2)}]
set core_area   [expr {$core_area + $taps * $tap_area / $utilization}]

# ============================================================================
# Die
# ============================================================================

# Width on 0.864 um and height on 2.16 um keep every copy, mirrored or not,
# on the cell sites and on the M3, M4 and M5 tracks of the top. A step of
# the height moves the utilisation by 0.8%, more than half the band, so the
# height is rounded to the nearest step and the width then sized to the core
# area at that height.
set margin      $::env(SLICE_FP_CORE_MARGIN)
set core_height [expr {sqrt($core_area * $::env(SLICE_FP_ASPECT))}]
set die_height  [expr {round(($core_height + 2 * $margin) / 2.16) * 2.16}]
set core_height [expr {$die_height - 2 * $margin}]
set die_width   [expr {round(($core_area / $core_height + 2 * $margin) / 0.864) * 0.864}]

initialize_floorplan \
  -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TRACKS_TCL)

set core_real [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "floorplan: %d flops, cell area %.0f um2, scan twins +%.0f um2, macros %.0f um2" \
  $flops $cell_area $scan_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.0f um2, utilisation now %.1f%%, routed %.1f%%" \
  $die_width $die_height $core_real \
  [expr {100 * ($cell_area + $macro_area) / $core_real}] \
  [expr {100 * ($routed_area + $macro_area) / $core_real}]]

write_db $build/2_1_floorplan.odb
