# ----------------------------------------------------------------------------
# views.tcl    Abstract, timing model and netlist of the slice
# ----------------------------------------------------------------------------

set build  $::env(SLICE_DIR)
set views  $::env(SLICE_VIEWS_DIR)
set corner $::env(SLICE_VIEW_CORNER)
source flow/common/checks.tcl

# One corner a session. With several loaded, every model takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
suppress_message STA 1212
foreach lib $::env(SLICE_VIEW_LIBS) {
  read_liberty $lib
}

read_db $build/7_final.odb
read_spef $build/7_final.spef

# Under prec_views the SDC leaves out set_driving_cell, which the model would
# otherwise count into every arc
set ::clock_tree_built 1
set ::prec_views 1
read_constraints $::env(SLICE_SDC)

# The model takes one setup and hold value a pin, at the session's input
# transition. It is written once for each transition over the range that
# the top presents, and merge_views.py puts the values into tables. The
# clock pin takes the slew that the top's tree brings to it.
file mkdir $views/transitions
set_input_transition $::env(SLICE_VIEWS_CLOCK_SLEW) [get_ports core_clk]
foreach slew $::env(SLICE_VIEWS_SLEWS) {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name prec_slice_$corner -cell_name prec_slice \
    $views/transitions/prec_slice_${corner}_$slew.lib
}

# The abstract and the netlist do not depend on the corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/prec_slice.lef
  write_verilog -remove_cells [concat $::env(SLICE_FINISH_FILL_CELLS) $::env(TAP_CELL)] $views/prec_slice.v
}
