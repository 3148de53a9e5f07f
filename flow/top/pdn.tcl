# ----------------------------------------------------------------------------
# pdn.tcl    prec_top power grid over the slices
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)
source flow/common/checks.tcl

read_db $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap positions from the slice rows
# ============================================================================

# The pitch is the nearest divisor of the slice period (slice and channel),
# so that the M5 pair centred in the first row-1 channel repeats in every
# channel of the base outline. An M6 pair is centred in the spine under the
# notch, its narrowest part, and the M7 pairs sit halfway between M5 pairs.
set block [ord::get_db_block]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prec_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
  }
}
set slice_boxes [lsort -integer -index 0 [lsort -integer -index 1 $slice_boxes]]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set period [expr {([lindex $slice_boxes 1 1] - [lindex $slice_boxes 0 1]) / double($micron)}]
set channel_middle [expr {([lindex $slice_boxes 0 2] + [lindex $slice_boxes 1 1]) / 2.0 / $micron}]
set spine_middle [expr {[lindex $slice_boxes 0 3] / double($micron) + $::env(TOP_FP_SPINE_UNDER_NOTCH) / 2.0}]

set pitch      [expr {$period / round($period / $::env(TOP_PDN_STRAP_PITCH))}]
set m5_width   $::env(TOP_PDN_M5_WIDTH)
set m5_spacing 0.072
# M5 pairs come TOP_PDN_M5_STRAPS times a pitch. The rails' drop between
# them set the top's peak at the clock buffers of the west column: with one
# pair a pitch the reduced outline read 1.88% (VDD, top-signoff-1), and with
# two a pitch, laid on that run's routed database, 0.92%.
set m5_pitch   [expr {$pitch / $::env(TOP_PDN_M5_STRAPS)}]
set m5_offset  [expr {fmod($channel_middle - $core_x - $m5_width - $m5_spacing / 2.0, $m5_pitch)}]
set m6_width   $::env(TOP_PDN_M6_WIDTH)
set m6_spacing 0.096
set m6_offset  [expr {fmod($spine_middle - $core_y - $m6_width - $m6_spacing / 2.0, $pitch)}]
set m7_width   $::env(TOP_PDN_M7_WIDTH)
set m7_spacing 0.352
set m7_offset  [expr {fmod($channel_middle - $core_x + $pitch / 2.0 - $m7_width - $m7_spacing / 2.0, $pitch)}]
puts [format "straps: slice period %.3f um, pitch %.4f um, offsets M5 %.3f, M6 %.3f, M7 %.3f um" \
  $period $pitch $m5_offset $m6_offset $m7_offset]

# ============================================================================
# Top grid
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch -offset $m7_offset \
  -extend_to_boundary -snap_to_grid

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart where the deck asks for 45 nm, so every
# M6 to M7 connection gets a wider cut pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# ============================================================================
# Slice grid
# ============================================================================

# The top's M7 straps cross every slice and drop onto its M6 supply pins
define_pdn_grid -name slices -macro -cells prec_slice -voltage_domains CORE \
  -halo [lrepeat 4 $::env(TOP_FP_SLICE_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

file mkdir $build/reports
check_supplies $build/reports

write_db $build/3_pdn.odb
