# SPANNING TREE
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set reach {}
  lassign [lindex $points 0] x0 y0
  foreach point $points {
    lassign $point x y
    lappend reach [expr {abs($x - $x0) + abs($y - $y0)}]
  }
  set joined [lrepeat $count 0]
  lset joined 0 1
  set total 0
  for {set step 1} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index] && ($best < 0 || [lindex $reach $index] < [lindex $reach $best])} {
        set best $index
      }
    }
    incr total [lindex $reach $best]
    lset joined $best 1
    lassign [lindex $points $best] bx by
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $joined $index]} continue
      lassign [lindex $points $index] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance < [lindex $reach $index]} {
        lset reach $index $distance
      }
    }
  }
  return $total
}

# DETOURS
set block [ord::get_db_block]
set detours {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [lrange [$bterm getFirstPinLocation] 1 2]
  }
  set guide_length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [$box dx]
    set height [$box dy]
    incr guide_length [expr {max($width, $height) - min($width, $height)}]
  }
  incr clock_nets
  set tree_length [spanning_length $points]
  if {$guide_length > 1.5 * $tree_length && $guide_length - $tree_length > [dbu 20.0]} {
    lappend detours [list [$net getName] [um $guide_length] [um $tree_length]]
  }
}
puts "clock detours: [llength $detours] of $clock_nets clock nets"
foreach detour [lsort -real -decreasing -index 1 $detours] {
  puts [format "clock detour: %-40s guides %7.1f um, spanning tree %7.1f um" {*}$detour]
}

# PORT REGISTERS ON THE ROUTES
source checks/port_registers.tcl
set port_edges [port_registers $block]
set arrivals [register_arrivals clk slow]
set skew_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set register_mean [mean [dict values $arrivals]]
set port_registers_beyond 0
set beyond_nets [dict create]
set worst_offset 0.0
dict for {inst_name edges} $port_edges {
  if {![dict exists $arrivals $inst_name]} continue
  set offset [expr {[dict get $arrivals $inst_name] - $register_mean}]
  if {abs($offset) > $skew_limit} {
    incr port_registers_beyond
    set clock_net [[[$block findInst $inst_name] findITerm CLK] getNet]
    dict lappend beyond_nets [$clock_net getName] $offset
  }
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
}
puts [format "port registers on global routes: %d beyond %.2f ps of the mean arrival %.1f ps at slow, worst %+.1f ps" \
  $port_registers_beyond $skew_limit $register_mean $worst_offset]
set net_counts {}
dict for {net_name offsets} $beyond_nets {
  lappend net_counts [list $net_name [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $net_counts] 0 19] {
  puts [format "port registers beyond on %-40s %4d from %+.1f to %+.1f ps" {*}$entry]
}
