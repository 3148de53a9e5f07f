# ----------------------------------------------------------------------------
# slice_views.tcl    Abstract LEF and SS timing model of prec_slice
# ----------------------------------------------------------------------------

set views $::env(TOP_VIEWS_DIR)

read_db $::env(TOP_SLICE_DB)

# One corner per session, since with several loaded the model takes the slow
# clock-to-output at every corner
suppress_message STA 1212
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
source $::env(RC_TCL)

# Under prec_views the slice SDC leaves out set_driving_cell, which the model
# would otherwise count into every arc
set ::prec_views 1
read_sdc $::env(TOP_SLICE_SDC)

estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $views/prec_slice.lef
write_timing_model -library_name prec_slice -cell_name prec_slice $views/prec_slice.lib
