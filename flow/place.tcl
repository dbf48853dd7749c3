source flow/pnr_setup.tcl
source flow/scan.tcl

set asynchronous_ports {rst_n sens_rst_n}
set core_chains 16

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
tee -quiet -variable sdc_messages "read_sdc $sdc_file"
puts $sdc_messages
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SLITS
# A slit between the macro groups on the west or east edge carries only the
# bus to its station, and logic packed there would crowd its mouths. Soft
# blockages are the usual cure, but global placement charges every placement
# blockage against every region and diverges, so a slit under 20 um tall
# loses its rows and taps instead. This is done after the power grid: with
# these rows missing, pdngen left the rails of the whole block unreached.
proc macro_box {pattern} {
  set found [insts_matching $pattern]
  if {[llength $found] != 1} {
    error "macro query '$pattern' matched [llength $found] instances"
  }
  set box [[lindex $found 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc clear_slit {lx ly ux uy} {
  if {$uy - $ly >= 20.0} {
    return 0
  }
  foreach inst [insts_of_master TAPCELL_ASAP7_75t_R] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $lx && [um [$box xMin]] < $ux && [um [$box yMax]] > $ly && [um [$box yMin]] < $uy} {
      odb::dbInst_destroy $inst
    }
  }
  return [cut_rows_in $lx $ly $ux $uy]
}

set macro_halo 2.16
set core [$block getCoreArea]
lassign [macro_box {^u_fetch.u_ibuf_bank1.u_macro$}] - ibuf_ly ibuf_ux
lassign [macro_box {^u_refit.u_pnode_bank0.u_macro$}] - - - pnode_uy
puts "rows cut in the west slit: [clear_slit [um [$core xMin]] $pnode_uy [expr {$ibuf_ux + $macro_halo}] $ibuf_ly]"
lassign [macro_box {^u_writer.u_stage_bank0.u_macro$}] stage_lx - - stage_uy
lassign [macro_box {\.u_tri_bank0\.u_macro$}] tri_lx tri_ly
puts "rows cut in the east slit: [clear_slit [expr {min($stage_lx, $tri_lx) - $macro_halo}] $stage_uy [um [$core xMax]] $tri_ly]"

# SCAN FLOP SWAP
bypass_open_gates
swap_scan_flops
tie_gate_enables
global_connect

# TIE CELLS
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]

# GLOBAL PLACEMENT
# The continuous-integration run places without timing, which cuts it from
# about an hour to minutes; its gates do not depend on timing. It stops at
# 20% overflow, because the regions' placement diverged near 10%.
#
# The clock gates are split to groups of at most 16 clock pins before the
# timing-driven placement, from a first placement without timing, and each
# gate's early clock is modelled (flow/clock_gates.tcl). A scratch run of
# this order gave -30.1 ps of setup after the tree where the split at the
# tree stage gave -137.1 ps. The continuous-integration run keeps the gates
# whole.
source flow/clock_gates.tcl
if {[env_or RFU_CI_PLACE 0]} {
  global_placement -density 0.6 -overflow 0.2
} else {
  global_placement -density 0.6
  split_clock_gates 16 split
  model_gate_latency -80
  global_placement -timing_driven -density 0.6
}
global_connect

# The sensor keep-out is also a hard placement blockage from here on, for the
# tools after global placement and for the DEF. Its rows were cut at the
# floorplan, because global placement mishandles blockages beside regions.
set sensor_box [[lindex [insts_of_master td_sensor] 0] getBBox]
create_blockage -region [list [expr {[um [$sensor_box xMin]] - 4}] [expr {[um [$sensor_box yMin]] - 4}] \
  [expr {[um [$sensor_box xMax]] + 4}] [expr {[um [$sensor_box yMax]] + 4}]]

# SCAN STITCHING
stitch_scan_chains $core_chains
buffer_scan_enable BUFx4_ASAP7_75t_R 24
global_connect
estimate_parasitics -placement

# CHECKS
# These are the continuous-integration gates: every endpoint constrained,
# every constraint matching an object, every macro legal, every supply pin
# on its net.
set failures {}

foreach line [split $sdc_messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

tee -quiet -variable setup_messages \
  "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
puts $setup_messages
foreach line [split $setup_messages \n] {
  if {[regexp {Warning|WARNING} $line]} {
    lappend failures "check_setup: $line"
  }
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % [dbu 0.001] || $y % [dbu 0.001]} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

# The gates stop the continuous-integration run. A full placement goes on
# with them reported, so that the placed database can be examined.
write_db $place_dir/3_3_place_gp.odb
foreach failure $failures {
  puts "FAIL $failure"
}
puts "placement gates: [llength $failures] failures"
if {[llength $failures] > 0 && [env_or RFU_STRICT 0]} {
  error "[llength $failures] placement gate failures"
}
