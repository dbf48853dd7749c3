source flow/pnr_setup.tcl

read_db $place_dir/3_3_place_gp.odb
set block [ord::get_db_block]
read_sdc $sdc_file
# Pre-tree model of the gates' early clock, as in global placement
source flow/clock_gates.tcl
if {![env_or RFU_CI_PLACE 0]} {
  model_gate_latency -80
}
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# REPAIR
buffer_ports
repair_design
global_connect

# TIE CELLS
# Synthesis maps every constant to one tie cell of the first Vt named, which
# is LVT, so every flavour is repaired here and each load gets a tie cell of
# its own beside it. The four node_data[511:508] buffers shared one TIELOx1
# with a 3.6 ns slew.
foreach vt $vt_tags {
  foreach {cell pin} {TIEHIx1 H TIELOx1 L} {
    repair_tie_fanout -separation 2 [get_lib_pins */${cell}_ASAP7_75t_$vt/$pin]
  }
}
global_connect

# DETAILED PLACEMENT
# Port buffers start at their pins, and the bus pins lie against macros and
# the cut slits, up to 55 um from the nearest row: hence the wide search.
detailed_placement -max_displacement {80 40}

# Setup repair at the slow corner with ideal clocks, on legal positions.
# Global placement leaves about 1,100 lane cells inside the sensor keep-out
# and some port logic over the south-west macros, and legalising them after
# the repair lost 87 ps on the placement of commit 22f6fbe. Continuous
# integration leaves the repair out: its placement is not timing-driven and
# gives no timing figure.
if {![env_or RFU_CI_PLACE 0]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -verbose
  global_connect
  write_db $place_dir/3_4_repair.odb
  detailed_placement -max_displacement {80 40}
}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $place_dir/reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $place_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $place_dir/reports/place_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDFH* $name]} {
    set kind scan_flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } elseif {[$master isSequential]} {
    set kind other_sequential
  } else {
    set kind logic
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts [format "cells %-16s %7d" $kind $count]
}

write_db $place_dir/4_place.odb
write_def $place_dir/4_place.def
