source flow/backend_setup.tcl
source flow/eco_setup.tcl

# PARASITICS
# Repair works from the routed wires. Extraction drops the router's patches
# from the wires that it reads (their encoding fell from 15.9 to 7.0 million
# words on layout B), and the router then found 2.2 million violations on the
# kept wires a third of the way through its first pass. The route is
# therefore extracted in a session of its own. The kit has one set of
# extraction rules, so both corners read the same SPEF.
exec openroad -no_init -exit -threads $threads -log $build_dir/logs/${eco_stage}_extract.log \
  flow/extract.tcl >@ stdout 2>@ stderr

read_db $build_dir/$eco_input.odb
set block [ord::get_db_block]
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
limit_slvt
foreach corner $corners {
  read_spef -corner $corner $build_dir/${eco_stage}_routed.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
free_scan_enable
report_stage ${eco_stage}_routed
set setup_before [sta::worst_slack_scene [sta::find_scene slow] max]

# SNAPSHOT
# Each cell's master and place, and each net's pins, so that the nets that an
# edit touched can be found and rerouted afterwards.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Fill comes out first, so that new and resized cells find room. It goes back
# in after routing.
set fill_removed 0
foreach inst [insts_matching {^FILLER_}] {
  odb::dbInst_destroy $inst
  incr fill_removed
}
puts "fill cells removed: $fill_removed"

# CLOCK NETS
# Followed from the clock ports through buffers, inverters and clock gates.
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach port {clk sens_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

set clock_nets_before [clock_nets]
set states_before [cell_states]
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# CLOCK GATES
# A clone of a split gate can stand on the far side of a macro from the root
# buffer of its own subtree, and both of its clock nets then detour around the
# macro. One clone drove a 128 um route with a 322 ps slew at global route. A
# gate more than 10 um from its only load is moved onto that load, and the
# legaliser finds it a site nearby.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set load [[lindex $loads 0] getInst]
  lassign [$load getLocation] load_x load_y
  lassign [$inst getLocation] gate_x gate_y
  if {abs($load_x - $gate_x) + abs($load_y - $gate_y) <= [dbu 10]} continue
  puts [format "clock gate %s moved %.1f um onto %s" [plain_name $inst] \
    [um [expr {abs($load_x - $gate_x) + abs($load_y - $gate_y)}]] [plain_name $load]]
  $inst setLocation $load_x $load_y
  incr gates_moved
}
puts "clock gates moved: $gates_moved"

# PORT REGISTERS
# Port budgets count from the mean clock arrival at every register, so the
# port registers are held to that mean here too. A port register late beyond
# 90% of the limit gets its clock driver in the next faster threshold voltage,
# which keeps the cell's footprint and pins: the leaf buffer, or a skew or
# port delay of the tree stage (the north-edge skid registers behind
# clkbuf_leaf_253_clk_regs read +44.2 ps against 41.65 ps at SS). A driver
# that is already SLVT passes the swap to its own driver, at most two levels up.
# A clock gate in front of the register takes the swap the same way: the
# useful skew below delays a gate's clock by one skew buffer, and the routed
# step can exceed its estimate (the output staging behind _157241__split12 read
# +42.3 ps at SS after its route, and the gate's LVT flavour brings it under
# 35 ps on the same extraction). The swap does not move the gate's enable
# check, so the setup gained by the skew buffer stays. The skew buffer itself
# is never sped up.
source checks/port_registers.tcl
set port_names [dict keys [port_registers $block]]
set port_limit [expr {0.05 * [get_property [get_clocks clk] period]}]

proc port_offsets {names} {
  set arrivals [register_arrivals clk slow]
  set register_mean [mean [dict values $arrivals]]
  set offsets {}
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      dict set offsets $name [expr {[dict get $arrivals $name] - $register_mean}]
    }
  }
  return $offsets
}

proc clock_driver {inst} {
  set pin [expr {[[$inst getMaster] isSequential] ? "CLK" : "A"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set port_log [open $report_dir/${eco_stage}_port_registers.rpt w]
for {set pass 0} {$pass < 4} {incr pass} {
  set swapped {}
  dict for {name offset} [port_offsets $port_names] {
    if {$offset <= 0.9 * $port_limit} continue
    set inst [$block findInst $name]
    set line [format "pass %d  %-48s %+6.1f ps" $pass [plain_name $inst] $offset]
    set driver [clock_driver $inst]
    for {set level 0} {$level < 3} {incr level} {
      if {$driver eq "NULL" || !([regexp {^(clkbuf_|skew_delay|port_delay)} [$driver getName]]
                                 || [string match ICG* [[$driver getMaster] getName]])} {
        set driver NULL
        break
      }
      if {[dict exists $swapped [$driver getName]]} break
      if {![string match *_SL [[$driver getMaster] getName]]} break
      set driver [clock_driver $driver]
    }
    if {$driver eq "NULL" || $level == 3} {
      puts $port_log "$line  no clock buffer left to speed up"
      continue
    }
    if {[dict exists $swapped [$driver getName]]} {
      puts $port_log "$line  [$driver getName] swapped in this pass"
      continue
    }
    set master [[$driver getMaster] getName]
    regexp {^(.*_75t_)(R|L)$} $master -> base flavour
    set faster $base[dict get {R L L SL} $flavour]
    $driver swapMaster [[ord::get_db] findMaster $faster]
    puts $port_log "$line  [$driver getName] $master to $faster"
    dict set swapped [$driver getName] 1
  }
  if {![dict size $swapped]} break
}
dict for {name offset} [port_offsets $port_names] {
  if {abs($offset) > 0.9 * $port_limit} {
    puts $port_log [format "after  %-48s %+6.1f ps" [plain_name [$block findInst $name]] $offset]
  }
}
close $port_log

# CLOCK GATE SIZES
# The sign-off holds clock-pin slew to 60 ps at TT, and the route stage laid
# some gated nets far longer than their loads' span (gate _157173__split15,
# an ICGx2 on 14.5 fF of wire, gave 150 ps at SS and 104 ps at TT). Each gate
# whose clock pins exceed 75 ps at SS on the extraction, about 52 ps at TT by
# that ratio, takes the next larger size until they meet it.
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set gate_slew_target 75.0
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: pin $name not found"
  }
  return $pin
}

proc gated_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta_pin $iterm] slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set gate_log [open $report_dir/${eco_stage}_clock_gates.rpt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set slew [gated_slew $inst]
  if {$slew <= $gate_slew_target} continue
  set line [format "%-40s %-22s %6.1f ps" [plain_name $inst] $master $slew]
  set index [lsearch $gate_sizes $size]
  while {$slew > $gate_slew_target && $index >= 0 && $index < [llength $gate_sizes] - 1} {
    incr index
    $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes $index]_ASAP7_75t_$flavour]
    set slew [gated_slew $inst]
  }
  puts $gate_log [format "%s  to %-22s %6.1f ps" $line [[$inst getMaster] getName] $slew]
}
close $gate_log

# DRIVE MISSES
# Nets with a BTerm are left to repair_design.
proc drive_misses {report_file} {
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report_file
  set nets {}
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "eco: pin $pin_name of the slew report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
    dict set nets [$db_net getName] $db_net
  }
  close $report
  return $nets
}

proc net_load {net_name {part Total}} {
  sta::redirect_string_begin
  catch {report_net -corner slow -digits 2 $net_name}
  set text [sta::redirect_string_end]
  if {![regexp "$part capacitance:\\s+(?:\[0-9.\]+-)?(\[0-9.\]+)" $text -> load]} {
    error "eco: no capacitance reported for net $net_name"
  }
  return $load
}

proc driver_resistance {net_name} {
  foreach pin [get_pins -quiet -of_objects [sta::find_net $net_name]] {
    if {[get_property $pin direction] ne "output"} continue
    set port [sta::Pin_liberty_port $pin]
    if {$port eq "NULL"} {
      return 0.0
    }
    return [get_property $port drive_resistance]
  }
  return 0.0
}

set extracted_misses [drive_misses $report_dir/${eco_stage}_drv_extracted.rpt]
set extracted_loads {}
dict for {name db_net} $extracted_misses {
  dict set extracted_loads $name [net_load $name]
}

# SLEW REPAIR
# Without a parasitic source, which read_spef does not set, every net that
# repair made or edited read no wire at all. Every wire is routed again after
# the ECO, which moves slews on nets that no edit touched (a BUFx10 net of 70
# loads, under the limit before, read 333 ps after), so slew is repaired to
# 90% of the limit.
#
# repair_timing sets the source to detailed routing on a routed design, so
# every call to it below is followed by placement_source. Under that source
# repair_design builds its trees from the incremental global route, whose
# route of net7366 on the fourth pass's database reached one of its two loads
# (RSZ-0074 in the drive repair after hold, fifth pass).
proc placement_source {} {
  est::set_parasitics_src placement
}
placement_source
repair_design -slew_margin 10

# LONG ROUTES
# A gate with no larger size in the library (AOI21x1, say) on a route that
# detoured keeps its slew miss through repair_design, which buffers from a
# Steiner estimate of the wire: one such net estimated at 8.6 fF extracted at
# 29.1 fF. A net whose driver repair_design only resized is estimated again
# too, and its detour then reads short: an INVx2 on 36.8 fF of route reached
# 362 ps after the ECO route. Each net that still misses on the extraction,
# and each that missed before repair_design and whose driver does not now
# meet the target below on its extracted load, gets a buffer.
set long_route_slew 240.0
set long_nets [drive_misses $report_dir/${eco_stage}_drv_routed.rpt]
dict for {name load} $extracted_loads {
  if {[dict exists $long_nets $name]} continue
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [dict get $pins_before $name] ne [net_pins $db_net]} continue
  if {[driver_resistance $name] * $load > $long_route_slew} {
    dict set long_nets $name $db_net
  }
}

# LONG ROUTE BUFFERS
# The buffer is sized for the extracted load, pins and wire, because one
# BUFx4f for every net left the heavy ones (103 loads, 88 fF) at 418 ps after
# the route. At SS the output slew of these buffers is close to drive
# resistance times load, and the 240 ps target leaves a quarter of the 320 ps
# limit to the resistance of the route. Where the farthest load is more than
# 60 um away, the route itself sets the slew (a BUFx4f gave 186 ps at its pin
# and 359 ps at a load 121 um away), so the buffer goes halfway to the loads,
# off any macro, and the driver takes the first half.
set long_route_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
proc long_route_buffer {load} {
  global long_route_sizes long_route_slew
  foreach size $long_route_sizes {
    set output [get_lib_pins *_SS_*/${size}_ASAP7_75t_R/Y]
    if {[get_property $output drive_resistance] * $load <= $long_route_slew} {
      return ${size}_ASAP7_75t_R
    }
  }
  return [lindex $long_route_sizes end]_ASAP7_75t_R
}

proc inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc long_route_location {driver db_net} {
  lassign [$driver getAvgXY] found driver_x driver_y
  set farthest 0
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$db_net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count || $farthest <= [dbu 60]} {
    return [list $driver_x $driver_y]
  }
  set loads_x [expr {$sum_x / $count}]
  set loads_y [expr {$sum_y / $count}]
  for {set step 10} {$step > 0} {incr step -1} {
    set x [expr {$driver_x + ($loads_x - $driver_x) * $step / 20}]
    set y [expr {$driver_y + ($loads_y - $driver_y) * $step / 20}]
    if {![inside_macro $x $y]} {
      return [list $x $y]
    }
  }
  return [list $driver_x $driver_y]
}

# LOAD GROUPS
# A net of many loads spread over its route misses at the far loads with any
# single driver: a BUFx4f_SL on 103 loads and 88 fF left 418 ps at the loads,
# and a BUFx6f read no better than it on the estimate. Its loads are split by
# position into groups of at most 16, each behind a buffer at the middle of
# the group, and the driver side then carries only the trunk to those buffers.
set group_size 16

proc split_loads {name db_net driver first_index} {
  global group_size
  set points {}
  set min_x ""
  foreach iterm [$db_net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
    if {$min_x eq ""} {
      lassign [list $x $x $y $y] min_x max_x min_y max_y
    }
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_y [expr {max($max_y, $y)}]
  }
  set axis [expr {$max_x - $min_x >= $max_y - $min_y ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + $group_size - 1) / $group_size}]
  set per_group [expr {([llength $points] + $groups - 1) / $groups}]
  set index $first_index
  for {set start 0} {$start < [llength $points]} {incr start $per_group} {
    set group [lrange $points $start [expr {$start + $per_group - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y iterm
      lappend pins [sta_pin $iterm]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
      -location [list [um $x] [um $y]] -buffer_name eco_group_buf$index
    incr index
  }
  return [expr {$index - $first_index}]
}

set buffered 0
set grouped 0
set long_route_log [open $report_dir/${eco_stage}_long_routes.rpt w]
dict for {name db_net} $long_nets {
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  if {[dict exists $extracted_loads $name] && [dict exists $pins_before $name]
      && [dict get $pins_before $name] eq [net_pins $db_net]} {
    set load [dict get $extracted_loads $name]
  } else {
    set load [net_load $name]
  }
  set loads [expr {[$db_net getITermCount] - 1}]
  if {$loads > $group_size} {
    set trunk_wire [expr {$load - [net_load $name Pin]}]
    set groups [split_loads $name $db_net $driver $grouped]
    puts $long_route_log [format "eco_group_buf%d to %d: %d loads in %d groups  %s" \
      $grouped [expr {$grouped + $groups - 1}] $loads $groups $name]
    incr grouped $groups
    set db_net [$block findNet $name]
    set load [expr {$trunk_wire + $groups * 1.0}] ;# a BUFx4f input is about 1 fF
    set loads $groups
    if {[driver_resistance $name] * $load <= $long_route_slew} continue
  }
  set buffer_cell [long_route_buffer $load]
  set driver_resistance [driver_resistance $name]
  lassign [long_route_location $driver $db_net] x y
  lassign [$driver getAvgXY] found driver_x driver_y
  insert_buffer -buffer_cell $buffer_cell -net [sta::find_net $name] \
    -location [list [um $x] [um $y]] -buffer_name eco_route_buf$buffered
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  puts $long_route_log [format "eco_route_buf%-5d %-20s %7.2f fF %4d loads %6.1f um from driver  %s" \
    $buffered $buffer_cell $load $loads [um $distance] $name]
  incr buffered

  # A driver that cannot carry the first half of the route on its own gets a
  # buffer beside it as well.
  if {$distance == 0 || $driver_resistance * $load / 2 <= $long_route_slew} continue
  set first_half [[$driver getNet] getName]
  set buffer_cell [long_route_buffer [expr {$load / 2}]]
  insert_buffer -buffer_cell $buffer_cell -net [sta::find_net $first_half] \
    -location [list [um $driver_x] [um $driver_y]] -buffer_name eco_route_buf$buffered
  puts $long_route_log [format "eco_route_buf%-5d %-20s %7.2f fF %4d loads %6.1f um from driver  %s" \
    $buffered $buffer_cell [expr {$load / 2}] 1 0.0 $first_half]
  incr buffered
}
close $long_route_log
puts "eco: buffers on long routes: $buffered, and $grouped before load groups"

# ESTIMATES FOR EDITED NETS
# Repair estimates from placement every net that it examines, and keeps that
# estimate even where it changed nothing, so its own figures run ahead of the
# route: on layout B it read -13.5 ps after setup repair, where the same
# netlist routed gave -67.8 ps, with the worst paths through nets that repair
# had only tried. After each repair the extraction is therefore read again,
# which puts every net back on its routed parasitics, and only the nets whose
# pins differ from the routed database, or whose cells have moved, are
# estimated from placement. Delays
# are computed again, since an estimate alone does not invalidate them. A net
# estimated before the first repair command crashed in
# computeAverageCutResistance, so this runs only after one.
proc estimate_edited_nets {stage} {
  global pins_before report_dir corners build_dir eco_stage states_before
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${eco_stage}_routed.spef
  }
  set moved_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $states_before $name]} continue
    if {[lrange [dict get $states_before $name] 1 2] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set moved_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
        && ![dict exists $moved_nets $name]} continue
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco: net $name not found for its estimate"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  sta::delays_invalid
  puts "eco: $stage: extraction read again, nets with new pins estimated: $count"
  report_parasitic_annotation -report_unannotated > $report_dir/${stage}_annotation.rpt
  report_stage $stage
}

estimate_edited_nets ${eco_stage}_drv_estimated

# SETUP REPAIR
# Pin swaps are barred, because a swap counts both nets as edited: on layout B
# the worst path's OAI21 had its inputs swapped, both nets were then estimated
# short from placement, and the route laid them at their old length. Buffer
# removal is barred, because it stopped the incremental global route
# with GRT-0703. Each round starts from the extraction, so a round repairs
# the paths that the last one only appeared to mend. On the final database of
# layout B (scratch, the round's figures after the extraction was read again)
# three rounds gave -25.3, -39.2 and -25.3 ps against -67.8 ps, and TNS
# -2.17, -2.71 and -0.78 ns against -9.43 ns.
#
# From the third pass on there are no rounds. On the second pass's route
# they made the stage's own figure worse each time (-54.4, -58.2, -58.2 and
# -64.1 ps, TNS -2.41 to -3.58 ns), since repair times every net that it
# tries on its placement estimate, which reads the detoured wr_ready nets at
# 40% of their extracted load; the useful skew below does the work there,
# and a round that only resizes cells (SIZING ROUND, below).
set setup_rounds [expr {$eco_pass <= 2 ? {1 2 3} : {}}]
foreach round $setup_rounds {
  puts "eco: setup repair, round $round"
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
  placement_source
  limit_slvt
  estimate_edited_nets ${eco_stage}_setup$round
}

# USEFUL SKEW
# Setup repair leaves a few registers whose clock arrives well ahead of the
# clocks that launch into them (u_encode.e3_fit 87 ps ahead of its launch at
# -42.7 ps). Such a register gets a delay buffer on its clock pin, as in the
# tree stage, where the paths that it launches keep the step and a margin,
# hold into it stays within reach of repair, and it is no port register.
#
# Most failing endpoints after the second pass are clock-gate enables, the
# worst wr_ready into the output staging's gates at -52.8 ps, and a gate's
# clock arrives about 90 ps ahead of the registers behind it. A gate takes
# the delay buffer on its own clock pin under the same rules for every
# register behind it, and only while each port register among them stays
# within 90% of the port skew limit of the all-register mean and none is the
# SDC's reference register (rec_data[169], behind _157325__split17: delaying
# it moved every input budget by 21 ps in a first try). The output staging's
# registers sit within 17 ps of that mean, and the paths that they launch
# have over 100 ps to spare.
proc slack_ps {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}

set skew_fixed_pins {}
foreach name [array names ::clock_arrival::chosen clk,*] {
  lappend skew_fixed_pins [get_full_name $::clock_arrival::chosen($name)]
}
set skew_master BUFx4_ASAP7_75t_L
set skew_step 25.0
set skew_setup_margin 10.0
set skew_hold_margin 5.0
set skew_hold_cost 1.5
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc skew_pin {inst mterm} {
  set pin [get_pins -quiet "[$inst getName]/$mterm"]
  if {$pin eq ""} {
    error "eco: pin [$inst getName]/$mterm not found"
  }
  return $pin
}

# CLOCK GATE ENABLES
# A clock gate's enable check is its latch's setup time, which the LVT
# flavour of the same size shortens; the gated clock also comes earlier. Each
# gate whose enable fails at the slow corner takes that flavour, unless a
# register behind it is the SDC's reference register. On the fourth pass's
# final extraction (40 failing gates, all RVT; a scratch session, not routed)
# this gave -23.9 ps against -29.5 ps and TNS -0.17 ns against -0.41 ns, the
# worst endpoints then being two registers; port registers stayed within
# 37.8 ps, and fast-corner hold went to -0.4 ps, which the hold repair below
# mends. The SLVT flavour gave the same worst slack, TNS -0.19 ns and hold
# -2.8 ps, and is not used.
set gate_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
  if {![$path_end is_check]} continue
  set pin_name [get_full_name [$path_end pin]]
  if {[string match */ENA $pin_name]} {
    lappend gate_ends [list $pin_name [sta::time_sta_ui [$path_end slack]]]
  }
}
set gate_log [open $report_dir/${eco_stage}_gate_flavours.rpt w]
set gate_swaps 0
foreach end $gate_ends {
  lassign $end pin_name slack
  set inst [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
  set master [[$inst getMaster] getName]
  set line [format "%-56s %7.1f ps  %s" [plain_name $inst] $slack $master]
  if {![regexp {^(ICG.*_75t_)R$} $master -> base]} {
    puts $gate_log "$line  kept"
    continue
  }
  set reference 0
  foreach register [gated_registers $inst] {
    if {[get_full_name [skew_pin $register CLK]] in $skew_fixed_pins} {
      set reference 1
    }
  }
  if {$reference} {
    puts $gate_log "$line  gate of the SDC's reference register"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}L]
  puts $gate_log "$line  to ${base}L"
  incr gate_swaps
}
close $gate_log
puts "eco: clock gates on failing enables swapped to LVT: $gate_swaps"
report_stage ${eco_stage}_gate_flavours

# SIZING ROUND
# From the third pass on, setup repair may only resize cells: no buffer is
# added, removed or cloned and no pin swapped, so no net gains or loses a
# pin and every net keeps its extracted load. On the fifth pass's final
# extraction (scratch session, not routed) such a round resized 24 cells,
# 14 of them to a faster threshold voltage and one hold buffer on a failing
# path (hold30306, 113.6 ps) to a buffer, and took TNS from -175.1 to
# -72.1 ps and the failing endpoints from 36 to 11 with hold unchanged;
# the worst, u_encode.e3_fit at -23.9 ps, was already all SLVT. The
# Liberty files carry no footprints, so -match_cell_footprint would not
# hold a resized cell to its width, and the legaliser moves a wider one.
if {$eco_pass >= 3} {
  puts "eco: setup repair, sizing only"
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
  placement_source
  limit_slvt
  estimate_edited_nets ${eco_stage}_sizing
}

set skew_log [open $report_dir/${eco_stage}_skew.rpt w]
set skew_buffers 0
foreach pass {1 2} {
  set offsets [port_offsets $port_names]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max -5 -sort_by_slack] {
    if {![$path_end is_check]} continue
    if {[get_name [$path_end target_clk]] ne "clk"} continue
    lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  set inserted 0
  set delayed {}
  foreach end $ends {
    lassign $end pin_name slack
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $delayed $name] || [$master isBlock] || ![$master isSequential]} continue
    set gate [string match ICG* [$master getName]]
    if {!$gate && $name in $port_names} continue
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin eq "" || [get_full_name $clock_pin] in $skew_fixed_pins} continue
    set registers [expr {$gate ? [gated_registers $inst] : [list $inst]}]
    set room 1e6
    set hold_ok 1
    set port_ok 1
    foreach register $registers {
      if {[get_full_name [skew_pin $register CLK]] in $skew_fixed_pins} {
        set port_ok 0
      }
      foreach iterm [$register getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set mterm [[$iterm getMTerm] getName]
        set register_pin [skew_pin $register $mterm]
        if {[$iterm isOutputSignal]} {
          set room [expr {min($room, [slack_ps $register_pin max] - $skew_setup_margin)}]
          continue
        }
        set hold [expr {[slack_ps $register_pin min] - $skew_step}]
        set setup [expr {[slack_ps $register_pin max] + $skew_step}]
        if {$hold < $skew_hold_margin && $setup < $skew_hold_cost * ($skew_hold_margin - $hold)} {
          set hold_ok 0
        }
      }
      set register_name [$register getName]
      if {[dict exists $offsets $register_name]
          && [dict get $offsets $register_name] + $skew_step > 0.9 * $port_limit} {
        set port_ok 0
      }
    }
    if {$gate && [slack_ps $pin min] - $skew_step < $skew_hold_margin} {
      set hold_ok 0
    }
    set line [format "pass %d  %-56s %7.1f ps  room %7.1f ps" $pass [plain_name $inst] $slack $room]
    if {$gate} {
      append line [format "  gate of %d registers" [llength $registers]]
    }
    if {$room < $skew_step || !$hold_ok || !$port_ok} {
      puts $skew_log "$line  [expr {!$port_ok ? {port register or port reference} : $hold_ok ? {launch room} : {hold out of reach}}]"
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $skew_master -load_pins $clock_pin \
      -location [list [um $x] [um $y]] -buffer_name eco_skew_${pass}_$inserted
    puts $skew_log "$line  eco_skew_${pass}_$inserted"
    dict set delayed $name 1
    incr inserted
  }
  incr skew_buffers $inserted
  if {!$inserted} break
  estimate_edited_nets ${eco_stage}_skew$pass
}
close $skew_log
puts "eco: useful skew buffers: $skew_buffers"
if {$skew_buffers && [llength $setup_rounds]} {
  puts "eco: setup repair after useful skew"
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
  placement_source
  limit_slvt
  estimate_edited_nets ${eco_stage}_setup4
}

# HOLD REPAIR
# Hold repair keeps the setup slack that it finds, so a fast-corner fix that
# costs slow-corner setup shows here as a loss against the routed figure.
proc repair_hold {} {
  global hold_margin
  puts "eco: hold repair, margin $hold_margin ps"
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $hold_margin
  placement_source
  set_dont_use [get_lib_cells */HB*]
  limit_slvt
}

# HOLD BUFFERS BESIDE THEIR LOADS
# move_hold_buffers (backend_setup.tcl) moves only the hold buffers that this
# stage adds: the ones in the snapshot stay where the route has them.
file delete $report_dir/${eco_stage}_hold_moved.rpt
repair_hold
set hold_moved [move_hold_buffers $report_dir/${eco_stage}_hold_moved.rpt $states_before]
estimate_edited_nets ${eco_stage}_hold

# DRIVE REPAIR AFTER HOLD
# The long-route and hold buffers are checked on their estimates. A resized
# hold buffer is faster, and a moved one drives less, so hold is repaired
# once more and that round's buffers are moved too.
repair_design -slew_margin 10
estimate_edited_nets ${eco_stage}_hold_drv
repair_hold
incr hold_moved [move_hold_buffers $report_dir/${eco_stage}_hold_moved.rpt $states_before]
puts "eco: hold buffers moved to their loads: $hold_moved"
estimate_edited_nets ${eco_stage}_repaired
set setup_after [sta::worst_slack_scene [sta::find_scene slow] max]
puts "eco: slow setup wns [ps $setup_before] ps routed, [ps $setup_after] ps repaired"
if {$setup_after < min(0.0, $setup_before)} {
  puts "eco: repair lost [ps [expr {$setup_before - $setup_after}]] ps of slow-corner setup"
}

# LEGALISATION
# Only new and resized cells move. The cells that no edit touched are locked
# for the legaliser and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $states_before $name]} continue
  if {[dict get $states_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $legal_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
set states_after [cell_states]
set touched_cells {}
dict for {name state} $states_after {
  if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
    lappend touched_cells $name
  }
}
set touched_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr touched_nets
  }
}
puts "cells new, resized or moved: [llength $touched_cells]"
puts "nets with new pins: $touched_nets"

# FILL
# Decaps carry M1 shapes that the router must see, so fill goes back in
# ahead of routing, as in the route stage.
filler_placement -prefix FILLER_ $fill_masters
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/${eco_stage}_congestion.rpt

# WIRES
# The incremental global route takes the wires off each net whose pins
# changed or whose cells moved, and the router then lays only those, keeping
# every other wire. Routing every net again moved nets that no repair touched,
# clock nets among them, and setup lost 14 ps against the stage's own figure.
#
# The scan-enable tree's nets are routed again as well. With their wires
# kept, the router stopped three times in its third pass on scan flops' SE
# pins without an access point beside the edits (DRT-1231). The functional
# mode holds scan_en constant, and the shift mode has a 10 ns period.
foreach net [$block getNets] {
  if {[string match scan_en_tree_* [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted {}
set rerouted_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
  lappend rerouted [$net getName]
  if {[dict exists $clock_nets_before [$net getName]]} {
    lappend rerouted_clocks [$net getName]
  }
}
puts "nets to route: [llength $rerouted], of them clock nets: [llength $rerouted_clocks]"
set clock_list [open $report_dir/${eco_stage}_clock_nets.txt w]
puts $clock_list [join $rerouted_clocks "\n"]
close $clock_list
write_db $build_dir/${eco_stage}_guided.odb
