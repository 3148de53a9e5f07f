# ----------------------------------------------------------------------------
# slice_views.tcl    Abstract LEF and one corner's model of prec_slice
# ----------------------------------------------------------------------------

set views  $::env(TOP_VIEWS_DIR)
set corner $::env(VIEW_CORNER)

read_db $views/prec_slice_clock.odb

# One corner per session, since with several loaded the model takes the slow
# clock-to-output at every corner
suppress_message STA 1212
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
source $::env(RC_TCL)
set_wire_rc -clock -layer M5

# Under prec_views the slice SDC leaves out set_driving_cell and set_load,
# which the model would otherwise count into every arc
set ::prec_views 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SLICE_SDC)

estimate_parasitics -placement

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/prec_slice.lef
}
write_timing_model -library_name prec_slice_$corner -cell_name prec_slice $views/prec_slice_$corner.lib
