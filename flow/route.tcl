source flow/common.tcl
read_db $out/6_fill.odb
if {![grt::have_routes]} {
  utl::error FLW 60 "6_fill.odb holds no global routes."
}
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The seed is fixed, so a run at the same thread count repeats exactly. ROUTE_END_ITER bounds the rounds; a database
# that still has violations then goes on to the ECO stage, whose rounds route again. Every round writes its markers,
# so that the early ones can be read by region.
detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -or_seed 42 \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -drc_report_iter_step 1 \
  -verbose 1

check_antennas -report_file $reports/6_route_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 61 "The design has unrouted nets."
}

write_db $out/6_route.odb
