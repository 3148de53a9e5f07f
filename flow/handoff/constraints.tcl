# ----------------------------------------------------------------------------
# constraints.tcl    Flat SDC of prec_top for one mode
# ----------------------------------------------------------------------------

source flow/common/open.tcl
source flow/common/checks.tcl
read_liberty -corner ss $::env(HANDOFF_SLICE_VIEWS)/prec_slice_ss.lib
read_liberty -corner ff $::env(HANDOFF_SLICE_VIEWS)/prec_slice_ff.lib

read_db $::env(HANDOFF_TOP_DIR)/7_final.odb
read_spef -corner ss $::env(HANDOFF_TOP_DIR)/7_final.spef
read_spef -corner ff $::env(HANDOFF_TOP_DIR)/7_final.spef

# The port budgets are resolved here against the routed clock tree, so the
# written file names the reference register's clock pin and no longer needs
# the sign-off helper that the source SDC calls
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
write_sdc -no_timestamp -map_hpins $::env(HANDOFF_SDC)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
