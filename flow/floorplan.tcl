source flow/pnr_setup.tcl

read_physical_views
read_verilog $netlist
link_design rfu

# OUTLINE
# The core was sized from the netlist frozen with the RTL: cells and macros at
# 52% as initialize_floorplan counts them, and a die (core and margins) 1.6
# times as wide as tall. The width is a multiple of the macro grid and the
# height a whole number of rows, so macros sit flush with the west, east and
# south edges and 6 nm below the north edge, which is off the macro grid. It
# stays fixed now, and a netlist that moves the utilisation by more than a
# point stops here.
set core_width 284.688
set core_height 176.310
set margin 2.16
set grid_x 0.432

proc snap {value grid {direction nearest}} {
  set steps [expr {$value / $grid}]
  switch $direction {
    down    { set steps [expr {floor($steps + 1e-6)}] }
    up      { set steps [expr {ceil($steps - 1e-6)}] }
    nearest { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

set instance_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set netlist_utilisation [expr {$instance_area / $core_width / $core_height}]
if {abs($netlist_utilisation - 0.52) > 0.01} {
  error [format "the netlist fills %.2f%% of the fixed core, not 52%%" [expr {100 * $netlist_utilisation}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "die  %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts [format "core %.3f x %.3f um at (%.3f, %.3f), ratio %.4f, utilisation %.2f%%" \
  $core_width $core_height $core_lx $core_ly [expr {$core_width / $core_height}] \
  [expr {100 * $instance_area / $core_width / $core_height}]]

# MACRO GRID
# Macro edges sit on a 0.048 um grid from the die origin, the M4 track pitch,
# so every fakeram pin (centre 0.060 from its edge) lands on an M4 track.
set macro_grid 0.048
set halo 2.16

proc macro_named {pattern} {
  set found {}
  foreach master $::macro_masters {
    foreach inst [insts_of_master $master] {
      if {[regexp -- $pattern [plain_name $inst]]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "macro query '$pattern' matched [llength $found] instances"
  }
  return [lindex $found 0]
}

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

proc place_fixed {inst x y orientation} {
  set x [snap $x $::macro_grid down]
  set y [snap $y $::macro_grid down]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

# A pair faces its shared channel: the left macro is mirrored (pins east), the
# right one keeps R0 (pins west).
proc place_pair {left right centre y channel} {
  set width [width_of $left]
  place_fixed $left [expr {$centre - $channel / 2 - $width}] $y MY
  place_fixed $right [expr {$centre + $channel / 2}] $y R0
}

# STRAP-ALIGNED CHANNELS
# The rails of a row segment between two macros reach the grid only through
# M9 straps that lie wholly over the segment. Channel centres therefore sit
# midway between a VDD and a VSS strap (every m9_pitch / 2), which feeds any
# channel wider than 4.08 um between its halos.
set strap_phase [expr {$core_lx + $m9_offset + $m9_pitch / 4}]

proc strap_aligned {x direction} {
  set step [expr {$::m9_pitch / 2}]
  return [expr {$::strap_phase + [snap [expr {$x - $::strap_phase}] $step $direction]}]
}

set ibuf0 [macro_named {u_fetch.u_ibuf_bank0.u_macro$}]
set ibuf1 [macro_named {u_fetch.u_ibuf_bank1.u_macro$}]
set pnode0 [macro_named {u_refit.u_pnode_bank0.u_macro$}]
set pnode1 [macro_named {u_refit.u_pnode_bank1.u_macro$}]
set stage0 [macro_named {u_writer.u_stage_bank0.u_macro$}]
set stage1 [macro_named {u_writer.u_stage_bank1.u_macro$}]
set tri0 [macro_named {\.u_tri_bank0\.u_macro$}]
set tri1 [macro_named {\.u_tri_bank1\.u_macro$}]
set vid0 [macro_named {\.u_vid_bank0\.u_macro$}]
set vid1 [macro_named {\.u_vid_bank1\.u_macro$}]
set vbuf {}
foreach bank {0 1 2 3 4 5} {
  lappend vbuf [macro_named "u_gather.u_vbuf_bank$bank.u_macro\$"]
}

# CHANNELS
# Each channel holds the pair's wrapper registers and the hold buffers on the
# macro inputs, so it scales with the pins it faces.
set channel_ibuf 10.8
set channel_pnode 15.12
set channel_stage 10.8
set channel_topology 8.64
set channel_vbuf 10.08
set intake_height 15.12

# WEST PAIRS
# Flush with the west edge; the channel widens until it is centred.
foreach {left right y channel} [list \
    $ibuf0 $ibuf1 [expr {$core_uy - [height_of $ibuf0]}] $channel_ibuf \
    $pnode0 $pnode1 $core_ly $channel_pnode] {
  set centre [strap_aligned [expr {$core_lx + [width_of $left] + $channel / 2}] up]
  place_pair $left $right $centre $y [expr {2 * ($centre - $core_lx - [width_of $left])}]
}

# EAST PAIRS
# Flush with the east edge. The topology queue sits above the output staging,
# flush north, as two pairs back to back (no pins on the abutting edges).
proc place_pair_from_east {left right east y channel} {
  set width [width_of $right]
  set centre [strap_aligned [expr {$east - $width - $channel / 2}] down]
  place_pair $left $right $centre $y [expr {2 * ($east - $width - $centre)}]
}

place_pair_from_east $stage0 $stage1 $core_ux $core_ly $channel_stage
set topology_y [expr {$core_uy - [height_of $tri0]}]
place_pair_from_east $vid0 $vid1 $core_ux $topology_y $channel_topology
place_pair_from_east $tri0 $tri1 [um [[$vid0 getBBox] xMin]] $topology_y $channel_topology
set topology_x [um [[$tri0 getBBox] xMin]]

# VERTEX BUFFER
# Three pairs spread along the north middle, below the intake strip that holds
# the read-return flops within reach of the north pins. Pair centres lie a
# multiple of m9_pitch apart, so the gaps between pairs are centred as well.
set vbuf_width [width_of [lindex $vbuf 0]]
set vbuf_lx [expr {[um [[$ibuf1 getBBox] xMax]] + $halo}]
set vbuf_ux [expr {$topology_x - $halo}]
set vbuf_pitch [snap [expr {($vbuf_ux - $vbuf_lx) / 3}] $m9_pitch down]
set vbuf_reach [expr {$vbuf_width + $channel_vbuf / 2 + $halo}]
if {$vbuf_pitch < 2 * $vbuf_reach + 4.3} {
  error "vertex-buffer row does not fit: pair pitch [format %.2f $vbuf_pitch] um"
}
set vbuf_centre [strap_aligned [expr {($vbuf_lx + $vbuf_ux) / 2 - $vbuf_pitch}] nearest]
set vbuf_y [snap [expr {$core_uy - $intake_height - [height_of [lindex $vbuf 0]]}] $macro_grid down]
foreach {left right} $vbuf index {0 1 2} {
  place_pair $left $right [expr {$vbuf_centre + $index * $vbuf_pitch}] $vbuf_y $channel_vbuf
}
set vbuf_bottom [um [[[lindex $vbuf 0] getBBox] yMin]]

# BUS STATIONS
# Columns across the pin band, S1 east of the west pairs and S2 west of the
# output staging. Width from the station's flops after the scan swap at 60%.
set band_height 55.0
set band_ly [expr {$core_ly + ($core_height - $band_height) / 2}]
set band_uy [expr {$band_ly + $band_height}]
set scan_flop_area [expr {[um [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]] * 0.27}]

# The station flops are found by connection, because a flat netlist names a
# register after the net it drives (S1's after the bus between the stations,
# S2's after bus_out). S1 takes bus_in, S2 drives bus_out, through buffers and
# inverters at most.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc station_flops {bus} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "$bus\\\[*" [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$bus eq "bus_in" && [$iterm isInputSignal]} {
          if {[is_repeater $inst]} {
            lappend pending [[$inst findITerm Y] getNet]
          } elseif {[[$inst getMaster] isSequential]} {
            lappend flops $inst
          }
        }
        if {$bus eq "bus_out" && [$iterm isOutputSignal]} {
          if {[is_repeater $inst]} {
            lappend pending [[$inst findITerm A] getNet]
          } elseif {[[$inst getMaster] isSequential]} {
            lappend flops $inst
          }
        }
      }
    }
  }
  set flops [lsort -unique $flops]
  set ports [llength [get_ports $bus\[*\]]]
  if {[llength $flops] != $ports} {
    error "$bus reaches [llength $flops] flops, not $ports"
  }
  return $flops
}

proc station_width {flops height} {
  return [snap [expr {[llength $flops] * $::scan_flop_area / 0.6 / $height}] $::grid_x up]
}

set west_flops [station_flops bus_in]
set east_flops [station_flops bus_out]
set west_ly [expr {max($band_ly, [um [[$pnode0 getBBox] yMax]] + $halo)}]
set west_lx [expr {[um [[$ibuf1 getBBox] xMax]] + $halo}]
set west_width [station_width $west_flops [expr {$band_uy - $west_ly}]]
set west_box [list $west_lx $west_ly [expr {$west_lx + $west_width}] $band_uy]

set east_ux [expr {min([um [[$stage0 getBBox] xMin]], $topology_x) - $halo}]
set east_width [station_width $east_flops $band_height]
set east_box [list [expr {$east_ux - $east_width}] $band_ly $east_ux $band_uy]

# SENSOR ORIENTATION
# The sensor keeps its supply stripes horizontal (R0, MX, MY or R180), so
# that the M9 straps cross them. Its signal pins face u_sensor_if, which gets
# a small region beside the keep-out on that side: west or east as the LEF
# has them, or south when they sit on the north or south edge.
proc pin_edge {master orientation} {
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  set x [expr {$sum_x / $count / $width - 0.5}]
  set y [expr {$sum_y / $count / $height - 0.5}]
  if {$orientation in {MY R180}} { set x [expr {-$x}] }
  if {$orientation in {MX R180}} { set y [expr {-$y}] }
  if {abs($x) > abs($y)} {
    return [expr {$x > 0 ? "east" : "west"}]
  }
  return [expr {$y > 0 ? "north" : "south"}]
}

set sensor [lindex [insts_of_master td_sensor] 0]
if {$sensor eq "" || [plain_name $sensor] ne "u_sensor"} {
  error "sensor u_sensor (td_sensor) not found"
}
set sensor_orientation R0
set sensor_side [pin_edge [$sensor getMaster] R0]
if {$sensor_side eq "north"} {
  set sensor_orientation MX
  set sensor_side south
}

# LANES AND SENSOR
# The lanes take the block between the station fences, below the vertex
# buffer, and the sensor with its 4 um keep-out sits at the block's centre.
set keepout 4.0
set lanes_lx [expr {[lindex $west_box 2] + 2 * $halo}]
set lanes_ux [expr {[lindex $east_box 0] - 2 * $halo}]
set lanes_uy [expr {$vbuf_bottom - 2 * $halo}]
set lanes_ly [expr {max($core_ly + 0.3 * $core_height, [um [[$pnode1 getBBox] yMax]] + 2 * $halo)}]
set lanes_cx [expr {($lanes_lx + $lanes_ux) / 2}]
set lanes_cy [expr {($lanes_ly + $lanes_uy) / 2}]

set sensor_x [expr {$lanes_cx - [width_of $sensor] / 2}]
set sensor_y [expr {$lanes_cy - [height_of $sensor] / 2}]
place_fixed $sensor $sensor_x $sensor_y $sensor_orientation
set sensor_box [$sensor getBBox]
set lanes_cx [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / [dbu 1]}]
set lanes_cy [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / [dbu 1]}]
set keepout_box [list \
  [expr {[um [$sensor_box xMin]] - $keepout}] [expr {[um [$sensor_box yMin]] - $keepout}] \
  [expr {[um [$sensor_box xMax]] + $keepout}] [expr {[um [$sensor_box yMax]] + $keepout}]]

puts "sensor $sensor_orientation, pins $sensor_side, centre [format {%.3f %.3f} $lanes_cx $lanes_cy]"

# REGIONS
# The stations are fences: they hold nothing but their own flops. The sensor
# interface has no region, and its nets draw it to the sensor pins.
proc make_region {name type box members} {
  set region [odb::dbRegion_create $::block $name]
  lassign $box lx ly ux uy
  odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  if {[llength $members] == 0} {
    error "region $name has no members"
  }
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-12s %-9s %7.2f %7.2f %7.2f %7.2f  %5d cells" \
    $name $type $lx $ly $ux $uy [llength $members]]
}

make_region bus_west EXCLUSIVE $west_box $west_flops
make_region bus_east EXCLUSIVE $east_box $east_flops

# LANE REGIONS
# Each lane takes the quadrant rectangle whose inner corner is the sensor
# centre, so the four regions close round the keep-out. A region holds its
# lane at the global placement density with scan flops, plus its quarter of
# the keep-out, which has no rows. Regions with far lower fill made global
# placement diverge. They are inclusive, so that the scan inverters and the
# buffers that repair adds to a lane's nets may stay beside its cells.
set lane_density 0.6
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_flop_full_area [expr {[um [$scan_flop getWidth]] * [um [$scan_flop getHeight]]}]

set lane_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_encode\.gen_lane\[(\d+)\]\.u_lane\.} [plain_name $inst] -> lane]} {
    dict lappend lane_cells $lane $inst
  }
}
if {[lsort -integer [dict keys $lane_cells]] ne {0 1 2 3}} {
  error "lane cells found for lanes [lsort [dict keys $lane_cells]], not 0 to 3"
}

set split_x [expr {$core_lx + [snap [expr {$lanes_cx - $core_lx}] $site_width]}]
set split_y [expr {$core_ly + [snap [expr {$lanes_cy - $core_ly}] $row_height]}]
set keepout_quarter [expr {([lindex $keepout_box 2] - [lindex $keepout_box 0]) \
  * ([lindex $keepout_box 3] - [lindex $keepout_box 1]) / 4}]
set keepout_aspect [expr {([lindex $keepout_box 2] - [lindex $keepout_box 0]) \
  / ([lindex $keepout_box 3] - [lindex $keepout_box 1])}]

# Lane 0 north-west, 1 north-east, 2 south-west, 3 south-east
foreach lane {0 1 2 3} east {0 1 0 1} north {1 1 0 0} {
  set members [dict get $lane_cells $lane]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set cell_area [expr {max($cell_area, $scan_flop_full_area)}]
    }
    set area [expr {$area + $cell_area}]
  }
  set box_area [expr {$area / $lane_density + $keepout_quarter}]
  set width [snap [expr {sqrt($box_area * $keepout_aspect)}] $site_width up]
  set height [snap [expr {$box_area / $width}] $row_height up]
  set lx [expr {$east ? $split_x : $split_x - $width}]
  set ux [expr {$east ? $split_x + $width : $split_x}]
  set ly [expr {$north ? $split_y : $split_y - $height}]
  set uy [expr {$north ? $split_y + $height : $split_y}]
  if {$lx < $lanes_lx || $ux > $lanes_ux || $ly < $lanes_ly || $uy > $lanes_uy} {
    error [format "lane %d region %.2f %.2f %.2f %.2f leaves the lane block" $lane $lx $ly $ux $uy]
  }
  make_region lane$lane INCLUSIVE [list $lx $ly $ux $uy] $members
  puts [format "lane %d: %.1f um2 with scan flops, region fill %.2f outside the keep-out" \
    $lane $area [expr {$area / ($width * $height - $keepout_quarter)}]]
}

# BUS PINS
# bus_in on the west and bus_out on the east edge, in bit order across a band
# at mid height. A pin goes on M4 where the edge is free and on M6 where a
# macro lies against the edge, since the macro obstructs M1 to M4 and an M4
# pin there cannot be reached. M6 passes over the macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macro_at_edge {side y} {
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$y < [um [$box yMin]] - $::halo - 0.2 || $y > [um [$box yMax]] + $::halo + 0.2} continue
    if {$side eq "west" && [um [$box xMin]] - $::core_lx < 5.0} { return 1 }
    if {$side eq "east" && $::core_ux - [um [$box xMax]] < 5.0} { return 1 }
  }
  return 0
}

# Pins are drawn straight into the database: place_pin takes a fraction of a
# second each at this size, and there are some 2,900 of them.
set pin_depth 0.192

proc make_pin {name layer side position wire} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set half [expr {[dbu $wire] / 2}]
  set depth [dbu $::pin_depth]
  set at [dbu $position]
  switch $side {
    west  { set box [list [$die xMin] [expr {$at - $half}] [expr {[$die xMin] + $depth}] [expr {$at + $half}]] }
    east  { set box [list [expr {[$die xMax] - $depth}] [expr {$at - $half}] [$die xMax] [expr {$at + $half}]] }
    south { set box [list [expr {$at - $half}] [$die yMin] [expr {$at + $half}] [expr {[$die yMin] + $depth}]] }
    north { set box [list [expr {$at - $half}] [expr {[$die yMax] - $depth}] [expr {$at + $half}] [$die yMax]] }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}

proc place_bus_pins {bus side} {
  set width [llength [get_ports $bus\[*\]]]
  set pitch [expr {$::band_height / $width}]
  set track(M4) {0.012 0.048 0.024}
  set track(M6) {0.016 0.064 0.032}
  set counts {M4 0 M6 0}
  for {set bit 0} {$bit < $width} {incr bit} {
    set y [expr {$::band_ly + ($bit + 0.5) * $pitch}]
    set layer [expr {[macro_at_edge $side $y] ? "M6" : "M4"}]
    lassign $track($layer) offset step wire
    set y [expr {$offset + [snap [expr {$y - $offset}] $step]}]
    make_pin "$bus\[$bit\]" $layer $side $y $wire
    dict incr counts $layer
  }
  puts "$bus pins: $counts"
}

place_bus_pins bus_in west
place_bus_pins bus_out east

# OTHER PINS
# North: read port, clock and reset over the intake strip. South: node port
# under the partial nodes, write port under the output staging, and the
# register, scan and sensor ports between them. Each group is spread evenly
# in bit order on M5, alternating with M7 where it is dense.
proc place_pin_row {ports side lx ux} {
  set count [llength $ports]
  set pitch [expr {($ux - $lx) / $count}]
  set track(M5) {0.012 0.048 0.024}
  set track(M7) {0.016 0.064 0.032}
  set index 0
  foreach port $ports {
    set x [expr {$lx + ($index + 0.5) * $pitch}]
    set layer [expr {$pitch < 0.096 && $index % 2 ? "M7" : "M5"}]
    lassign $track($layer) offset step wire
    set x [expr {$offset + [snap [expr {$x - $offset}] $step]}]
    make_pin [get_full_name $port] $layer $side $x $wire
    incr index
  }
}

proc ports_in_order {args} {
  set ports {}
  foreach pattern $args {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> name high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports [get_ports "$name\[$bit\]"]
      }
    } else {
      lappend ports [get_ports $pattern]
    }
  }
  return $ports
}

set north_lx [expr {[um [[$ibuf1 getBBox] xMax]] + $halo}]
set north_ux [expr {$topology_x - $halo}]
set node_ux [um [[$pnode1 getBBox] xMax]]
set write_lx [expr {[um [[$stage0 getBBox] xMin]] - 10.0}]

place_pin_row [ports_in_order rd_req_valid rd_req_ready rd_req_addr\[31:0\] rd_rsp_valid rd_rsp_ready \
  rd_rsp_data\[255:0\] clk rst_n rd_rsp_data\[511:256\]] north $north_lx $north_ux
place_pin_row [ports_in_order node_valid node_ready node_addr\[31:0\] node_data\[511:0\]] \
  south $core_lx $node_ux
place_pin_row [ports_in_order cfg_req cfg_we cfg_addr\[5:0\] cfg_wdata\[31:0\] cfg_ack cfg_rdata\[31:0\] \
  scan_en scan_in\[16:0\] scan_out\[16:0\] sens_clk sens_rst_n] south [expr {$node_ux + 2}] [expr {$write_lx - 2}]
place_pin_row [ports_in_order wr_valid wr_ready wr_addr\[31:0\] wr_data\[511:0\]] south $write_lx $core_ux

set unplaced [llength [lsearch -all -inline -not [lmap term [$block getBTerms] {$term getFirstPinPlacementStatus}] FIRM]]
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

# SENSOR KEEP-OUT
# The rows under the keep-out are cut, so no cell, tap or buffer can be
# placed there. A placement blockage would do the same, but global placement
# charges every blockage against every region and then diverges.
puts "rows cut at the sensor: [cut_rows_in {*}$keepout_box]"

# TAP CELLS
# Rows are cut a halo away from every macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# CHECKS
# Every row segment must hold a whole M9 strap of each net.
proc holds_strap {lx ux first} {
  set half [expr {$::m9_width / 2}]
  set k [expr {ceil(($lx + $half - $first) / $::m9_pitch - 1e-6)}]
  return [expr {$first + $k * $::m9_pitch + $half <= $ux + 1e-6}]
}

set unfed 0
set vdd_first [expr {$core_lx + $m9_offset}]
set vss_first [expr {$vdd_first + $m9_pitch / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set lx [um [$box xMin]]
  set ux [um [$box xMax]]
  if {![holds_strap $lx $ux $vdd_first] || ![holds_strap $lx $ux $vss_first]} {
    puts [format "row %s (%.3f to %.3f at y %.3f) misses an M9 strap" [$row getName] $lx $ux [um [$box yMin]]]
    incr unfed
  }
}
if {$unfed > 0} {
  error "$unfed row segments would have floating rails"
}

set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [width_of $inst] * [height_of $inst]}]
  }
}
puts [format "macro area %.1f um2, core %.1f um2" $macro_area [expr {$core_width * $core_height}]]

write_db $build_dir/2_floorplan.odb
