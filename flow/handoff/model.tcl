# ----------------------------------------------------------------------------
# model.tcl    Timing model of prec_top, one mode and corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
source flow/common/checks.tcl

# One corner a session. With several loaded, the fast model takes the slow
# corner's delays.
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_liberty $::env(HANDOFF_SLICE_VIEWS)/prec_slice_$corner.lib

read_db $::env(HANDOFF_TOP_DIR)/7_final.odb
read_spef $::env(HANDOFF_TOP_DIR)/7_final.spef

# Under prec_views the SDC sets no driving cell, which the model would
# otherwise count into every arc
set ::clock_tree_built 1
set ::prec_views 1
read_constraints $::env(TOP_SDC)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set name [expr {$mode eq "func" ? "prec_top_$corner" : "prec_top_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name prec_top $::env(HANDOFF_LIB)
