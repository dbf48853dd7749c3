source flow/pnr_setup.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# Per net, 95 mA over a 33,000 um2 core is 2.9 uA/um2. The M1 and M2 rails
# (28 ohm/um together) carry 1.6 uA/um and drop 4.4e-5 * P^2 / 8 volts
# between straps P apart: 0.3 mV at P = 7.2 um. M9 straps 0.48 um wide
# (0.36 ohm/sq, 6.7% cover) and M8 straps 0.288 um wide every 2.16 um
# (0.34 ohm/sq, 13% cover) make a mesh of about 4 ohm/sq, which drops
# J * R * 128 um2 = 1.5 mV from 16 um pads 40 um apart. With the stacks
# (0.2 mV) that is 2 mV of the 12.6 mV (2%) of a rail. The sensor sits under a
# pad of each net, so only its own stacks count: 0.5 mV of 6.3 mV (1%).
# Pitch plus width (7.68 um) stays below the narrowest macro (8.36 um), so a
# strap of each net crosses every macro and the sensor. The M9 width, pitch
# and offset are set with the floorplan's, which centres channels on them.
set m8_width 0.288
set m8_pitch 2.16

# Cut pitches: 0.114 um keeps V8 clear of the GDS wire check and V6 at its
# 45 nm spacing, in every stack.
set cut_pitch 0.114

# CORE GRID
# Rails and M9 only: pdngen takes M8 as the layer that must reach the rails,
# and a horizontal M8 cannot, so M8 is drawn below, after pdngen.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch

# MACRO AND SENSOR GRIDS
# Stacks from the core M9 straps down to the fakeram M4 supply stripes and to
# the sensor's M6 stripes. The grids take no halo: the rows are already cut
# around every macro, and a halo reaching over a back-to-back neighbour keeps
# the stacks off that neighbour's straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch
define_pdn_grid -name sensor -macro -cells td_sensor -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sensor -layers {M6 M9} -cut_pitch $cut_pitch

pdngen

# M8 STRAPS
# Each M8 strap lies on a rail of its own net, so the other net's stacks pass
# beside it, and it joins M9 through the stacks already at each crossing.
# Straps stop a halo short of macros, whose M4 stacks land on other rows.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inst_halo [expr {[[$inst getMaster] getName] eq "td_sensor" ? 4.0 : 2.16}]
  lappend macro_boxes [list [expr {[$box xMin] - [dbu $inst_halo]}] [expr {[$box yMin] - [dbu $inst_halo]}] \
    [expr {[$box xMax] + [dbu $inst_halo]}] [expr {[$box yMax] + [dbu $inst_halo]}]]
}

proc strap_segments {lx ux y_low y_high boxes} {
  set segments [list [list $lx $ux]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$y_high <= $by0 || $y_low >= $by1} continue
    set kept {}
    foreach segment $segments {
      lassign $segment s0 s1
      if {$s1 <= $bx0 || $s0 >= $bx1} {
        lappend kept $segment
        continue
      }
      if {$s0 < $bx0} { lappend kept [list $s0 $bx0] }
      if {$s1 > $bx1} { lappend kept [list $bx1 $s1] }
    }
    set segments $kept
  }
  return $segments
}

set m8 [[[ord::get_db] getTech] findLayer M8]
set row_height [dbu 0.27]
set half_width [expr {[dbu $m8_width] / 2}]
set m8_count 0
foreach net_name {VSS VDD} first_rail {0 1} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  # VSS rails lie on even row boundaries, VDD on odd ones.
  for {set y [expr {[$core yMin] + $first_rail * $row_height + ($net_name eq "VSS" ? [dbu 1.08] : 0)}]} \
      {$y + $half_width <= [$core yMax]} {incr y [dbu $m8_pitch]} {
    foreach segment [strap_segments [$core xMin] [$core xMax] [expr {$y - $half_width}] [expr {$y + $half_width}] $macro_boxes] {
      lassign $segment x0 x1
      if {$x1 - $x0 < [dbu $m9_pitch]} continue
      odb::dbSBox_create $swire $m8 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
      incr m8_count
    }
  }
}
puts "M8 strap segments: $m8_count"

# CHECKS
# A strap of each net must span every macro and the sensor from edge to edge.
proc m9_straps {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}

set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set misses 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set found 0
    foreach strap $straps($net_name) {
      lassign $strap x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      puts "no $net_name M9 strap crosses [$inst getName]"
      incr misses
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
if {$misses > 0} {
  error "$misses macro supplies without an M9 strap"
}

write_db $build_dir/3_pdn.odb
