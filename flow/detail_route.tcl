source flow/backend_setup.tcl

read_db $build_dir/5_2_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "5_2_grt.odb holds no global routes"
}

# FILL
# Decaps and fill go in ahead of routing, because the decaps carry M1 shapes
# that the router must see. One pass takes both, widest first, since gaps
# narrower than a decap stop a pass of decaps alone (DPL-0002).
filler_placement -prefix FILLER_ $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router takes its layers from set_routing_layers, so signals and clocks
# stay on M2 to M7 and the supplies keep the grid's own wiring. The route
# stops after 20 passes. On the earlier clock tree it was down to 13 to 20
# violations there, and then spent three hours in passes of up to 35 minutes
# on the last two, which the ECO route takes instead. A trial stops after
# eight passes.
set route_limits [list -droute_end_iter [expr {$trial ? 8 : 20}]]
detailed_route -output_drc $report_dir/5_3_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1 {*}$route_limits

# CHECKS
set violations [drt::detailed_route_num_drvs]
set drc_file [open $report_dir/5_3_route_drc_count.rpt w]
puts $drc_file "router violations $violations"
close $drc_file
puts "detailed_route violations $violations"
check_antennas -report_file $report_dir/5_3_antennas.rpt
if {![design_is_routed]} {
  write_db $build_dir/5_3_route_failed.odb
  error "detailed routing left nets unrouted"
}

write_db $build_dir/5_3_route.odb
