# ----------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement of the slice
# ----------------------------------------------------------------------------

set build $::env(SLICE_DIR)
source flow/common/open.tcl
source flow/common/checks.tcl

read_db $build/3_pdn.odb
source $::env(RC_TCL)
read_constraints $::env(SLICE_SDC)
check_constraints

set_dont_use $::env(SLICE_PLACE_DONT_USE)
set_routing_layers -signal $::env(SLICE_PLACE_LAYERS)

# scan_en gets its own tree once the flops are placed. Until then its net is
# kept from repair, which would chain buffers through the slice, and its
# paths from the timing weights, which would pull the flops to its pin.
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set_dont_touch [get_nets [$enable_net getName]]
set_false_path -from [get_ports scan_en]

global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(SLICE_PLACE_DENSITY) \
  -pad_left $::env(SLICE_PLACE_PADDING) \
  -pad_right $::env(SLICE_PLACE_PADDING)

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

write_db $build/4_1_global.odb
