# ----------------------------------------------------------------------------
# pdn.tcl    Slice power grid, M1 to M6
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)
source flow/common/checks.tcl

read_db $build/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

# The M6 straps are the slice's supply pins, which the top crosses with M7
define_pdn_grid -name core -voltage_domains Core -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SLICE_PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(SLICE_PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(SLICE_PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(SLICE_PDN_M6_PITCH) -offset 0.513 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies are M4 rails across the whole macro, so M5 straps over it
# reach them, and the core M6 straps above carry them on
set halo $::env(SLICE_FP_SRAM_HALO)
define_pdn_grid -name sram -voltage_domains Core -macro -cells $::env(SLICE_FP_SRAM_MASTER) \
  -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid sram -layer M5 -width $::env(SLICE_PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(SLICE_PDN_SRAM_PITCH) -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

file mkdir $build/reports
check_supplies $build/reports

write_db $build/3_pdn.odb
