# ----------------------------------------------------------------------------
# settings.mk    prec_top settings by stage
# ----------------------------------------------------------------------------

# base ships now; reduced gives the IFFT engine a 10 um strip along the
# notch's inner edge by narrowing both row-2 channels
TOP_REVISION ?= base

export TOP_DIR       ?= $(BUILD)/top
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

# routed: the slice back end's own LEF and Liberty at SS, TT and FF.
# placed: LEF and SS and FF models made here from the placed slice, with an
# estimated clock tree. The routed views are taken once they exist.
ROUTED_SLICE_VIEWS := $(BUILD)/slice/views
ifneq ($(wildcard $(ROUTED_SLICE_VIEWS)/prec_slice.lef $(ROUTED_SLICE_VIEWS)/prec_slice_ff.lib),)
TOP_SLICE_VIEWS ?= routed
else
TOP_SLICE_VIEWS ?= placed
endif
ifeq ($(TOP_SLICE_VIEWS),routed)
export TOP_VIEWS_DIR := $(ROUTED_SLICE_VIEWS)
else
export TOP_VIEWS_DIR := $(TOP_DIR)/views
endif

export TOP_SLICE_DB  ?= $(BUILD)/slice/4_place.odb
export TOP_SLICE_SDC ?= constraints/prec_slice.sdc
export TOP_SLICE_GDS ?= $(BUILD)/slice/7_final.gds

# ============================================================================
# Synthesis
# ============================================================================

# 1 keeps registers without a reset apart however alike (synth.tcl)
TOP_SYNTH_KEEPDC = 1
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
export TOP_FP_SPINE_UNDER_NOTCH = 18.0
export TOP_FP_ROW1_CHANNEL      = 12.0
export TOP_FP_ROW2_CHANNEL      = 12.0

# The notch edge moves west by at least this much, and each row-2 channel
# narrows by half of it, in whole steps of the slices' placement grid
ifeq ($(TOP_REVISION),reduced)
export TOP_FP_NOTCH_SHIFT       = 10.0
else
export TOP_FP_NOTCH_SHIFT       = 0.0
endif
export TOP_FP_SLICE_HALO        = 1.0
export TOP_FP_TAP_DISTANCE      = 25

# The core reset synchroniser has an asynchronous reset and no scan twin, so
# its two flops keep their cell and stay off the chains
export TOP_FP_SCAN_KEEP         = ^u_core_reset\.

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
export TOP_PDN_M5_STRAPS   = 2
export TOP_PDN_M6_WIDTH    = 0.288
export TOP_PDN_M7_WIDTH    = 0.544

# ============================================================================
# Placement
# ============================================================================

export TOP_PLACE_DENSITY  = 0.45
export TOP_PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL
export TOP_PLACE_LAYERS   = M2-M7

# ============================================================================
# Scan chains and enable tree, after global placement
# ============================================================================

# Three balanced core chains and one fabric chain. No chain may end on the
# first stage of a prec_sync.
export TOP_SCAN_CHAINS = core_clk:16,17,18 fabric_clk:19
export TOP_SCAN_NO_END = \.stage1\b
export TOP_SCAN_BAND   = 5.0
export TOP_SCAN_LEAF   = BUFx6f_ASAP7_75t_L 16
export TOP_SCAN_TRUNK  = BUFx12f_ASAP7_75t_L 8
# A chain head that the reorder moves is fed from its port's net where the
# way through the old port buffers is longer than 1.3 times the direct one
export TOP_SCAN_DETOUR = 1.3

# ============================================================================
# Clock trees and repair
# ============================================================================

# core_clk: a trunk of BUFx16f along the spine, repeated at most every
# 100 um, split in halves down to eight taps, each with a leaf tree of
# BUFx12f from the tree builder. Slices hang on the trunk beside the taps,
# and both are padded with BUFx4 to one latency. Hold margin in ps.
export TOP_CTS_TAPS          = 8
export TOP_CTS_TRUNK_BUFFER  = BUFx16f_ASAP7_75t_L
export TOP_CTS_TRUNK_SPACING = 100
export TOP_CTS_TAP_BUFFER    = BUFx12f_ASAP7_75t_L
export TOP_CTS_LEAF_BUFFER   = BUFx12f_ASAP7_75t_L
export TOP_CTS_SLICE_BUFFER  = BUFx12f_ASAP7_75t_L
export TOP_CTS_PAD_BUFFER    = BUFx4_ASAP7_75t_L
export TOP_CTS_WIRE_LAYER    = M5
export TOP_CTS_LAYERS        = M4-M7
# Scan chains reordered by clock leaf once the trees stand, one group a
# clock domain
export TOP_CTS_SCAN_GROUPS   = 16,17,18 19
export TOP_CTS_SETUP_MARGIN  = 0

# Delay cells for hold repair only, as in the slice. With BUFx2 alone the
# input ports' hold took about 3,000 buffers (top-eco-3), 256 chains of them
# on in_data.
export TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export TOP_CTS_HOLD_MARGIN   = 10

# ============================================================================
# Routing
# ============================================================================

# Wire resistance and capacitance per layer for estimates from the global
# route on. The platform's table gave the spine's M6 wires about a third
# less capacitance than extraction, so slews that repair passed on the
# global route came out of detailed routing over the limit (signoff-full-1,
# reduced outline: 43 pins). flow/py/fit_layer_rc.py fitted each layer's
# capacitance to the routed base outline of signoff-full-1.
export TOP_GRT_RC_TCL = flow/top/layer_rc.tcl

# Share of each layer's tracks kept back from the global router. The spine's
# horizontal layers M4 and M6, where the lifted long nets run, bound the
# route on both outlines; with 0.15 kept back on M3 to M7 the first route
# ends with overflow there on either outline, and with more kept back the
# resistance-aware router could not clear the spine. M2 keeps back more for
# pin access in the rows.
export TOP_GRT_M2_ADJUSTMENT = 0.4
export TOP_GRT_ADJUSTMENT    = 0.10

# Signal nets whose pins span more than this (um) take the clock layers
export TOP_GRT_LONG_NET_SPAN = 100

# Repair margins on global-route parasitics: setup and hold in ps, slew and
# load in percent of their limits
export TOP_GRT_SETUP_MARGIN  = 40
export TOP_GRT_HOLD_MARGIN   = 10
export TOP_GRT_SLEW_MARGIN   = 25

export TOP_DRT_END_ITERATION = 64

# ============================================================================
# Fill and final views
# ============================================================================

export TOP_FINISH_FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
                               DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L \
                               FILLERxp5_ASAP7_75t_L
export TOP_FINISH_RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

# ============================================================================
# ECO on the extracted wires
# ============================================================================

# Extraction reads the spine's long nets slower than the global route did.
# Setup, hold and slew margins (ps, ps, percent), and the loss any corner's
# slack may take (ps). SLVT is allowed here for swaps that keep the layout.
# In top-signoff-1, margins of 10 and 5 ps left setup at -20.7 ps (reduced)
# and hold at -1.4 ps (base) once the ECO's nets were routed.
# Taps and slice branches padded again on the extracted wires (eco.tcl)
export TOP_ECO_CLOCK_BALANCE   = 1
export TOP_ECO_SETUP_MARGIN    = 30
export TOP_ECO_HOLD_MARGIN     = 15
# The flow's own targets on the extracted wires (ps). Repair runs while
# either is missed, not only on a negative slack, and the post-route round
# repairs hold below its target to its own margin. Routing a bit of the
# slices' return buses again moved its neighbours' hold by up to 10.3 ps
# (eco-clock-2), so the round's margin is the target and that much.
export TOP_ECO_SETUP_TARGET      = 10
export TOP_ECO_HOLD_TARGET       = 5
export TOP_ECO_HOLD_ROUND_MARGIN = 15
export TOP_ECO_SLEW_MARGIN     = 10
# The post-route slew round brings its nets this far (percent) under the
# limit. It buffers only nets with one load: in top-eco-4 a halfway buffer
# ahead of three loads cost 170 ps of setup.
export TOP_ECO_SLEW_ROUND        = 1
export TOP_ECO_SLEW_ROUND_MARGIN = 3
export TOP_ECO_SLEW_BUFFER       = BUFx4_ASAP7_75t_L
export TOP_ECO_SLEW_LAYERS       = M4-M7
export TOP_ECO_SLACK_TOLERANCE = 5
export TOP_ECO_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# A buffer at each port that repair leaves without one, clock ports aside
export TOP_ECO_PORT_BUFFER     = BUFx4_ASAP7_75t_L
export TOP_ECO_PORT_CLOCKS     = core_clk fabric_clk
# Rows that hold SLVT cells take SLVT fill (DPL-0050 otherwise)
export TOP_ECO_FILL_CELLS      = $(TOP_FINISH_FILL_CELLS) \
                                 DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL \
                                 DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
                                 FILLERxp5_ASAP7_75t_SL
