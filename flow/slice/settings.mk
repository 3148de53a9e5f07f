# ----------------------------------------------------------------------------
# settings.mk    prec_slice settings by stage
# ----------------------------------------------------------------------------

export SLICE_DIR ?= $(BUILD)/slice
export SLICE_SDC ?= constraints/prec_slice.sdc

SLICE_RTL ?= rtl/common/prec_pkg.sv \
             $(filter-out %/prec_pkg.sv,$(wildcard rtl/common/*.sv)) \
             $(wildcard rtl/slice/*.sv)

# ============================================================================
# Synthesis
# ============================================================================

# LVT only. SLVT stays out of mapping and is left to later repair under the
# 28% cap. DFFHQx4 has no scan twin, and SDF and ICG cells are placed by the
# flow and the RTL only.
SLICE_SYNTH_PERIOD_PS = 1000
SLICE_SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_SYNTH_DRIVER    = BUFx2_ASAP7_75t_L
SLICE_SYNTH_LOAD_FF   = 3.898
SLICE_SYNTH_TIEHI     = TIEHIx1_ASAP7_75t_L H
SLICE_SYNTH_TIELO     = TIELOx1_ASAP7_75t_L L
SLICE_SYNTH_BUFFER    = BUFx2_ASAP7_75t_L A Y

# ============================================================================
# Floorplan
# ============================================================================

# The die is sized from the synthesised area so that the routed slice lands
# on the utilisation. Scan twins are counted exactly, and the growth from
# placement to routing is allowed for. The aspect (height over width) is the
# planned 136 by 150 um.
export SLICE_FP_UTILIZATION  = 0.53
export SLICE_FP_ROUTE_GROWTH = 0.15
export SLICE_FP_ASPECT       = 0.9067
export SLICE_FP_CORE_MARGIN  = 1.08

# SRAM row along the south edge, backs apart by two halos
export SLICE_FP_SRAM_MASTER  = fakeram_256x128
export SLICE_FP_SRAM_CHANNEL = 13.0
export SLICE_FP_SRAM_BACK    = 2.16
export SLICE_FP_SRAM_HALO    = 1.08

# Signal pins on the north edge, west to east
export SLICE_FP_PIN_GROUPS   = scan_ tbl_ desc_ disp_ core_clk core_rst_n slice_id rd_ ret_
export SLICE_FP_PIN_LAYERS   = M5 M3
export SLICE_FP_PIN_PITCH    = 0.288
export SLICE_FP_PIN_GAP      = 2.304
export SLICE_FP_PIN_DEPTH    = 0.192

# Well taps
export SLICE_FP_TAP_DISTANCE = 25

# ============================================================================
# Power grid
# ============================================================================

export SLICE_PDN_M5_WIDTH   = 0.12
export SLICE_PDN_M5_PITCH   = 5.4
export SLICE_PDN_M6_WIDTH   = 0.288
export SLICE_PDN_M6_PITCH   = 5.4
export SLICE_PDN_SRAM_PITCH = 2.7

# ============================================================================
# Placement
# ============================================================================

# SLVT stays barred until timing repair needs it
export SLICE_PLACE_DENSITY  = 0.55
export SLICE_PLACE_PADDING  = 1
export SLICE_PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL
export SLICE_PLACE_LAYERS   = M2-M6

# ============================================================================
# Scan chains and enable tree, after global placement
# ============================================================================

export SLICE_SCAN_BAND  = 10.0
export SLICE_SCAN_LEAF  = BUFx6f_ASAP7_75t_L 16
export SLICE_SCAN_TRUNK = BUFx12f_ASAP7_75t_L 8
