source flow/backend_setup.tcl

load_stage $build_dir/5_1_cts.odb -placement

# LAYER ADJUSTMENT
# Every cell pin is on M1, so M2 and M3 carry the pin access of dense rows, and
# the detailed router needs spare tracks there. The return bus and the block
# lines cross the macro field east to west on M4 and M6, which overflowed first
# in a trial at 0.2, so the upper layers keep most of their tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1

# OVERFLOW
# The router's last congestion table gives the overflow. A table that can't be
# read counts as overflow.
proc route_overflow {messages} {
  set overflow -1
  foreach line [split $messages \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "no congestion table found in the global router's messages"
  }
  return $overflow
}

# A trial, on a placement that was stopped early, routes on with overflow, so
# that detailed routing can be timed.
proc check_overflow {stage messages} {
  global build_dir trial
  set overflow [route_overflow $messages]
  puts "$stage overflow $overflow"
  set ::overflow $overflow
  if {$overflow > 0 && $trial} {
    puts "$stage: trial goes on with overflow"
  } elseif {$overflow > 0} {
    write_db $build_dir/5_2_grt_failed.odb
    error "$stage: global routing leaves an overflow of $overflow"
  }
}

# GLOBAL ROUTE
set congestion_iterations [expr {$trial ? 5 : 50}]
tee -variable route_messages "global_route -congestion_report_file $report_dir/5_2_congestion.rpt \
  -congestion_iterations $congestion_iterations -allow_congestion -verbose"
check_overflow global_route $route_messages
estimate_parasitics -global_routing
report_stage 5_2_grt_routed

# REPAIR
# Steiner trees run straight over the south macros, where the routes detour,
# so setup and hold are repaired again on the global routes. The edits and
# their legalisation sit inside an incremental route, which reroutes the
# touched nets at its end.
global_route -start_incremental
repair_design
detailed_placement -max_displacement $legal_displacement
tee -variable route_messages "global_route -end_incremental \
  -congestion_report_file $report_dir/5_2_congestion_repair_design.rpt -allow_congestion"
estimate_parasitics -global_routing
report_stage 5_2_grt_repair_design

global_route -start_incremental
repair_both_corners grt
detailed_placement -max_displacement $legal_displacement
tee -variable route_messages "global_route -end_incremental \
  -congestion_report_file $report_dir/5_2_congestion_repair_timing.rpt -allow_congestion"
optimize_mirroring
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_2_grt_repair_timing

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules and the library no diode.
# repair_antennas without violations warned of the missing diode (GRT-0246)
# and dropped the global routes (EST-0005 at the next estimate), so it runs
# only on a violation, where it must then fail.
set antenna_violations [check_antennas -report_file $report_dir/5_2_antennas.rpt]
puts "antenna violations $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas
  check_placement -verbose
}
global_connect

# REPORTS
estimate_parasitics -global_routing
report_clock_trees 5_2_grt
report_stage 5_2_grt

write_db $build_dir/5_2_grt.odb
