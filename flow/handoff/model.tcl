# ----------------------------------------------------------------------------
# model.tcl    Nominal timing model of prec_top, one mode and corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
source flow/common/checks.tcl
source flow/handoff/flat.tcl

# One corner a session. With several loaded, the fast model takes the slow
# corner's delays.
suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty [mended_liberty $library $::env(HANDOFF_OUT)/liberty/$corner]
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

# write_timing_model sets the derates aside and gives each output its latest
# path only. This model gives the pins, arcs and load tables, and
# derate_model.py puts the flat, derated figures into it.
set name [expr {$mode eq "func" ? "prec_top_$corner" : "prec_top_${mode}_$corner"}]
file mkdir [file dirname $::env(HANDOFF_RAW)]
write_timing_model -library_name $name -cell_name prec_top $::env(HANDOFF_RAW)
