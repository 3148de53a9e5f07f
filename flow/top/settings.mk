# ----------------------------------------------------------------------------
# settings.mk    prec_top settings by stage
# ----------------------------------------------------------------------------

# base ships now; reduced gives the IFFT engine a 10 um strip along the
# notch's inner edge by narrowing both row-2 channels by 5 um
TOP_REVISION ?= base

export TOP_DIR       ?= $(BUILD)/top
export TOP_VIEWS_DIR := $(TOP_DIR)/views
export TOP_RUN_DIR   := $(TOP_DIR)/$(TOP_REVISION)
export TOP_SDC       ?= constraints/prec_top.sdc

# Inputs the specification calls asynchronous, bounded by a maximum delay
export TOP_ASYNC_INPUTS = core_rst_n

TOP_RTL ?= rtl/common/prec_pkg.sv \
           $(filter-out %/prec_pkg.sv,$(wildcard rtl/common/*.sv)) \
           $(wildcard rtl/top/*.sv)

# ============================================================================
# Slice views
# ============================================================================

export TOP_SLICE_DB  ?= $(BUILD)/slice/4_place.odb
export TOP_SLICE_SDC ?= constraints/prec_slice.sdc

# ============================================================================
# Synthesis
# ============================================================================

TOP_SYNTH_PERIOD_PS = 1000
TOP_SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SYNTH_DRIVER    = BUFx2_ASAP7_75t_L
TOP_SYNTH_LOAD_FF   = 3.898
TOP_SYNTH_TIEHI     = TIEHIx1_ASAP7_75t_L H
TOP_SYNTH_TIELO     = TIELOx1_ASAP7_75t_L L
TOP_SYNTH_BUFFER    = BUFx2_ASAP7_75t_L A Y

# ============================================================================
# Floorplan (um)
# ============================================================================

export TOP_FP_WEST_COLUMN       = 20.0
export TOP_FP_READ_COLUMN       = 22.0
export TOP_FP_SPINE_HEIGHT      = 30.0
export TOP_FP_SPINE_UNDER_NOTCH = 12.0
export TOP_FP_ROW1_CHANNEL      = 12.0
ifeq ($(TOP_REVISION),reduced)
export TOP_FP_ROW2_CHANNEL      = 7.0
else
export TOP_FP_ROW2_CHANNEL      = 12.0
endif
export TOP_FP_SLICE_HALO        = 1.0
export TOP_FP_TAP_DISTANCE      = 25

# Vertical edges take their pins on M4. The south pins go on M3, because the
# west column's M5 straps run down to the south edge.
export TOP_FP_LAYER_VERTICAL_EDGE = M4
export TOP_FP_LAYER_SOUTH_EDGE    = M3
export TOP_FP_PIN_LENGTH          = 0.5
export TOP_FP_WEST_PIN_PITCH      = 0.48
export TOP_FP_IFFT_PIN_PITCH      = 0.48
export TOP_FP_SOUTH_PIN_PITCH     = 0.108

# ============================================================================
# Power grid (um)
# ============================================================================

export TOP_PDN_STRAP_PITCH = 10.8
export TOP_PDN_M5_WIDTH    = 0.12
export TOP_PDN_M6_WIDTH    = 0.288
export TOP_PDN_M7_WIDTH    = 0.544

# ============================================================================
# Placement
# ============================================================================

export TOP_PLACE_DENSITY  = 0.45
export TOP_PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL
export TOP_PLACE_LAYERS   = M2-M7
