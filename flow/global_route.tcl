source flow/backend_setup.tcl
source flow/scan.tcl

load_stage $build_dir/5_1_cts.odb -placement

# SCAN ENABLE TREE
# The tree stage clones clock gates, and each clone's SE joins the leaf net of
# its original, so the placement tree is built again here from every SE pin.
# The trunk nets span the macro field, so they get BUFx12f at a fanout of 8.
buffer_scan_enable BUFx4_ASAP7_75t_R 24 BUFx12f_ASAP7_75t_R 8
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
estimate_parasitics -placement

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

# ROUTED WIRE
# The detailed routes run longer than their guides. On the first routed
# database the global-route estimate gave -48.2 ps of setup against -71.2 ps
# extracted, and -71.4 ps with resistance and capacitance on M2 to M7 scaled
# by 1.05 (1.15 gave -118.4 ps), so repair here works at that scale.
set routed_scale 1.05
set scaled_layers 0
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $routed_scale}] \
      -capacitance [expr {$capacitance * $routed_scale}]
    incr scaled_layers
  }
}
close $rc_file
if {$scaled_layers != 6} {
  error "routed wire scale: $scaled_layers of the layers M2 to M7 found in setRC.tcl"
}
estimate_parasitics -global_routing
report_stage 5_2_grt_routed

# A check of the clock routes alone stops here, before any repair.
if {[env_or RFU_CLOCK_ROUTES 0]} {
  source flow/clock_detours.tcl
  if {$port_registers_beyond > 0} {
    error "clock routes: $port_registers_beyond port registers beyond [format %.2f $skew_limit] ps on the first global route"
  }
  exit
}

# REPAIR ROUNDS
# Each round repairs inside an incremental route, legalises, and routes again
# only the nets that changed, so the clock nets and every net that no edit
# touched keep the routes of the first global route. Slew and capacitance
# repair works on the global-route parasitics, in a round of its own. Timing
# repair then estimates the nets that it examines from placement. With both
# in one incremental route, setup repair removed a buffer that repair_design
# had just inserted and the router failed (GRT-0229, an edge usage of 65535
# against 3400, on the global-route source; a crash in
# GlobalRouter::removeNet on the placement source). Every net is estimated
# from its global route after each round.
#
# Until commit 22f6fbe the rounds set the parasitic source to placement.
# Repair then estimated every net that it examined from placement, so it
# missed nets whose global routes were slow. On the first layout of the
# 1.6:1 die, a 145 um net into the encoder's fit test had 593 ps of slew on
# its route and 179 ps on the placement estimate and was never buffered, and
# the stage ended at -294.0 ps (TNS -22.9 ns), from -74.6 ps before its last
# route. On that stage's database, repair_design on the global-route
# parasitics inside an incremental route found 66 slew and 2 capacitance
# violations, inserted 120 buffers and took the worst path from -260.9 to
# -90.3 ps after routing the changed nets (-58.2 ps before).
#
# Until commit e711e47 the stage repaired outside an incremental route and
# then routed every net again, three times. On the tree of commit 7d5a62a
# (8 threads, 1 h 46 min) the last of those routes took the clock root net
# clknet_0_clk round the sensor (149.3 um of guides for a 71.5 um spanning
# tree), put 163 port registers beyond 41.65 ps of the mean clock arrival
# (0 on the first route), and ended at -194.7 ps of setup with hold at
# -38.1 ps SS and -43.7 ps FF; the setup repair of its second round removed
# 26 buffers, hold buffers among them, and fast hold TNS went from -2.0 to
# -9.4 ns. The same two repair rounds done as here (scratch, 3 threads,
# 8.5 min a round) kept every clock route, ended with 0 port registers
# beyond and hold met at both corners, and at -123.0 ps of setup.
#
# Setup repair keeps its buffers (-skip_buffer_removal), since buffer removal
# takes hold buffers too. No mirroring here: run after an incremental route,
# it flipped 48,321 cells under finished routes, and placement has already
# mirrored every cell once. The incremental route runs without
# -allow_congestion and its congestion table must read no overflow.
proc repair_round {label body} {
  global report_dir legal_displacement congestion_iterations
  global_route -start_incremental
  uplevel #0 $body
  detailed_placement -max_displacement $legal_displacement
  report_stage 5_2_grt_${label}_unrouted
  tee -variable route_messages "global_route -end_incremental -verbose \
    -congestion_report_file $report_dir/5_2_congestion_$label.rpt"
  check_overflow "global_route $label" $route_messages
  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage 5_2_grt_$label
}

proc repair_hold {} {
  global hold_margin
  puts "grt: hold repair, margin $hold_margin ps"
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells */HB*]
  limit_slvt
}

# Hold buffers beside their drivers left the worst setup path at the end of
# this stage at commit 348fb21 (hold31086, HB4xp67, driving 24.9 fF of route,
# 324 ps), so each one far from its loads moves beside them, as in the ECO.
file delete $report_dir/5_2_grt_hold_moved.rpt
repair_round design {
  repair_design
}

repair_round repair {
  est::set_parasitics_src placement
  repair_both_corners grt
  puts "grt: hold buffers moved to their loads: [move_hold_buffers $report_dir/5_2_grt_hold_moved.rpt]"
}

# The nets that the first round made or edited were repaired on placement
# estimates; the second round repairs them on their global routes.
if {!$trial} {
  repair_round second_design {
    repair_design
  }
  repair_round second {
    est::set_parasitics_src placement
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
    limit_slvt
    repair_hold
    puts "grt: hold buffers moved to their loads: [move_hold_buffers $report_dir/5_2_grt_hold_moved.rpt]"
  }
}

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

# CLOCK DETOURS
# A clock net taken round a macro shows only after the detailed route, as port
# registers late against the mean. Clock nets whose guides run over 1.5 times
# their spanning tree and 20 um more are listed, and the port registers are
# timed on the global routes as sign-off times them.
source flow/clock_detours.tcl

write_db $build_dir/5_2_grt.odb
