# ----------------------------------------------------------------------------
# detail_route.tcl    Top detailed route on M1 to M7
# ----------------------------------------------------------------------------

set build $::env(TOP_RUN_DIR)

read_db $build/6_1_global_route.odb
set reports $build/reports

# Signal wires on M2 to M7 as in the global route. M1 carries only the
# cells' own pins and the router's access to them.
set_routing_layers -signal $::env(TOP_PLACE_LAYERS) -clock $::env(TOP_CTS_LAYERS)

detailed_route \
  -droute_end_iter $::env(TOP_DRT_END_ITERATION) \
  -output_drc $reports/6_2_route_drc.rpt \
  -verbose 1

# A database with router violations is kept under its own name for its
# report, and the stage fails, so that no fill or GDS is made from it
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {$violations} {
  write_db $build/6_route_violations.odb
  error "detailed route left $violations violations, see $reports/6_2_route_drc.rpt"
}
write_db $build/6_route.odb
