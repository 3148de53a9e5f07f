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
# 1 keeps registers without a reset apart however alike (synth.tcl)
SLICE_SYNTH_KEEPDC = 0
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
# on the utilisation. Scan twins are counted exactly, and the growth from the
# scan netlist to routing is the one measured on release 1.0 (6.0%). The
# aspect (height over width) is the planned 136 by 150 um.
export SLICE_FP_UTILIZATION  = 0.53
export SLICE_FP_ROUTE_GROWTH = 0.06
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
export SLICE_PLACE_PORT_BUFFER = BUFx4_ASAP7_75t_L

# ============================================================================
# Scan chains and enable tree, after global placement
# ============================================================================

export SLICE_SCAN_BAND  = 10.0
export SLICE_SCAN_LEAF  = BUFx6f_ASAP7_75t_L 16
export SLICE_SCAN_TRUNK = BUFx12f_ASAP7_75t_L 8

# ============================================================================
# Clock tree
# ============================================================================

# BUFx12 throughout, with a BUFx16f root at the pin. Leaves under the clock
# gates take about 20 registers each. Gates start at ICGx4 and are then
# sized among the five drives for balance.
export SLICE_CTS_BUFFER       = BUFx12_ASAP7_75t_L
export SLICE_CTS_ROOT_BUFFER  = BUFx16f_ASAP7_75t_L
export SLICE_CTS_LEAF_SINKS   = 20
export SLICE_CTS_GATE_CELLS   = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L \
                                ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export SLICE_CTS_GATE_START   = ICGx4_ASAP7_75t_L
export SLICE_CTS_SRAM_LEVELS  = 3
export SLICE_CTS_WIRE_LAYER   = M5
export SLICE_CTS_LAYERS       = M4-M6

# Scan chains reordered by clock leaf once the tree stands, both chains
# as one group
export SLICE_CTS_SCAN_GROUPS  = 0,1

# Margins in ps. Setup lost 28 ps from placement's wires to the global
# route's on the calibration multipliers, so the tree stage leaves 30.
export SLICE_CTS_SETUP_MARGIN = 30
export SLICE_CTS_HOLD_MARGIN  = 10

# Delay cells for hold repair only
export SLICE_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ============================================================================
# Routing
# ============================================================================

# At a flat 0.25 the global route left M4 and M5 under a tenth used while
# M2 and M3 carried a fifth. Tighter M2 and M3 move some of that demand up,
# where wires are faster and the detailed router has room around the pins.
export SLICE_ROUTE_ADJUSTMENTS           = M2 0.5 M3 0.4 M4 0.1 M5 0.1 M6 0.1
export SLICE_ROUTE_CONGESTION_ITERATIONS = 50

# Repair on the global route's wires, margins in ps. Extraction reads scan
# links about 9 ps closer to hold than these wires. At 20 ps nearly every
# link inside a clock leaf took a delay cell (3,162 in signoff-full-1); at
# 10 ps the route stage takes a few dozen and the ECO stage repairs hold on
# the extracted wires (scan-order-2).
export SLICE_ROUTE_SETUP_MARGIN          = 0
export SLICE_ROUTE_HOLD_MARGIN           = 10

# Least setup slack in ps at global route for detailed routing to start.
# Extraction has read 25 ps better than the global route's wires here.
export SLICE_ROUTE_SETUP_FLOOR           = -15

# ============================================================================
# Finish
# ============================================================================

export SLICE_FINISH_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export SLICE_FINISH_RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

# The SRAM has no layout in the kit and stays a black box in the GDS
SLICE_FINISH_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
SLICE_FINISH_LAYOUTS    = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                          $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SLICE_FINISH_BLACK_BOX  = fakeram_256x128

# ============================================================================
# Slew ECO on the filled slice
# ============================================================================

# Extraction left one net 1.6 ps over the 320 ps slew limit at SS. Drivers
# of nets whose pins come within the margin (percent of each pin's Liberty
# limit) are upsized and their nets routed again; slack at either corner may
# not lose more than the tolerance (ps).
# The same drive in SLVT is tried first, since it keeps the layout; the
# SLVT share stays far under its 28% ceiling.
export SLICE_ECO_SLEW_MARGIN     = 5
export SLICE_ECO_SLACK_TOLERANCE = 1
export SLICE_ECO_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Hold margin (ps) of the round on the extracted wires: 5 ps stays inside
# the slice for flat timing, and 1 ps for the sign-off's own extraction
export SLICE_ECO_HOLD_MARGIN     = 6

# ============================================================================
# Views for the top
# ============================================================================

export SLICE_VIEWS_DIR ?= $(SLICE_DIR)/views

# Input transitions (ps) over which the models' checks are tabled, to past
# the worst slew at a slice pin in the top
export SLICE_VIEWS_SLEWS = 10 40 80 160 320 480
# Slew (ps) of the top's tree at the slice's clock pins, by corner, as
# boundary_compare reads it on signoff-full-3 (17 to 21 ps at SS and 11 to
# 13 ps at FF, in both outlines). The slice's clock net reaches its first
# buffer through about 9 ps of wire, and every 10 ps of slew at the port
# moves the checks by about 2 ps. TT is taken between the two.
export SLICE_VIEWS_CLOCK_SLEW_SS = 19
export SLICE_VIEWS_CLOCK_SLEW_TT = 15
export SLICE_VIEWS_CLOCK_SLEW_FF = 12
# Slew limit (ps) of every input pin in the views: that of the kit's cells
# behind the pins, so that the top repairs and checks the slew at a slice pin
export SLICE_VIEWS_MAX_TRANSITION = 320
SLICE_VIEWS_LIBS_SS = $(LIBS_SS)
SLICE_VIEWS_LIBS_TT = $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) $(SRAM_LIB)
SLICE_VIEWS_LIBS_FF = $(LIBS_FF)
