source flow/backend_setup.tcl
source flow/eco_setup.tcl

# The route runs in a session of its own, without the timer: together they
# reached 43.5 GB at 12 threads.
read_db $build_dir/${eco_stage}_guided.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set clock_list [open $report_dir/${eco_stage}_clock_nets.txt]
set rerouted_clocks [split [string trim [read $clock_list]] "\n"]
close $clock_list

# DETAILED ROUTE
# Same pass limit as the route stage. A pin beside an edit can be left with
# no access point once the router takes up a neighbour's wire near a marker,
# and the router then stops with DRT-1231 on a net that no edit touched
# (scan-enable pins, and SI pins of registers beside u_refit.u_pnode_bank1).
# The wires of every signal net on that cell and on the cells touching it,
# macros aside, are then listed to be taken off, and the session exits with
# code 3 for the flow to start a fresh one from the guided database. A second
# try in the same session left 1,542 violations that no later pass cleared.
proc nets_near {inst} {
  set box [$inst getBBox]
  set nets {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] || [$other_box xMin] > [$box xMax]} continue
    if {[$other_box yMax] < [$box yMin] || [$other_box yMin] > [$box yMax]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set off_file $report_dir/${eco_stage}_route_off.txt
if {[file exists $off_file]} {
  set off [open $off_file]
  foreach name [split [string trim [read $off]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $off
}

set route_log $report_dir/${eco_stage}_route.log
file delete $route_log
if {[catch {tee -file $route_log "detailed_route -output_drc $report_dir/${eco_stage}_drc.rpt \
    -drc_report_iter_step 10 -verbose 1 -droute_end_iter [expr {$trial ? 8 : 20}]"} message]} {
  set log [open $route_log]
  set stuck_pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  set stuck_nets {}
  foreach {line pin_name} $stuck_pins {
    set parts [split $pin_name /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    if {$inst ne "NULL"} {
      set stuck_nets [dict merge $stuck_nets [nets_near $inst]]
    }
  }
  if {![dict size $stuck_nets]} {
    error "the ECO route stopped: $message"
  }
  set off [open $off_file a]
  puts $off [join [dict keys $stuck_nets] "\n"]
  close $off
  puts "eco: route stopped at [join [lsort -unique [lmap {line pin} $stuck_pins {set pin}]] {, }];\
    [dict size $stuck_nets] nets listed to be taken off"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
set drc_file [open $report_dir/${eco_stage}_drc_count.rpt w]
puts $drc_file "router violations $violations"
close $drc_file
puts "detailed_route violations $violations"

# REROUTED CLOCK NETS
set clock_report $report_dir/${eco_stage}_clock_routes.rpt
file delete $clock_report
foreach name $rerouted_clocks {
  tee -quiet -file $clock_report -append "report_wire_length -net $name -detailed_route"
}

# CHECKS
global_connect
check_antennas -report_file $report_dir/${eco_stage}_antennas.rpt
if {![design_is_routed]} {
  write_db $build_dir/${eco_stage}_failed.odb
  error "the ECO route left nets unrouted"
}

write_db $build_dir/${eco_stage}.odb
