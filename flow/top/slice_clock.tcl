# ----------------------------------------------------------------------------
# slice_clock.tcl    Estimated clock tree of the placed slice
# ----------------------------------------------------------------------------

set views $::env(TOP_VIEWS_DIR)

# The placed slice has an ideal clock, whose model would show a 1.5 pF clock
# pin and no insertion delay. A stock tree is built on a copy here, so that
# the top sees about the pin load and latency of the finished slice until the
# slice's own views exist. The copy is never routed.
read_db $::env(TOP_SLICE_DB)

suppress_message STA 1212
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
source $::env(RC_TCL)
read_sdc $::env(TOP_SLICE_SDC)

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable
repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TOP_SLICE_SDC)
estimate_parasitics -placement
report_clock_min_period
report_clock_skew

write_db $views/prec_slice_clock.odb
