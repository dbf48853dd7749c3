source flow/backend_setup.tcl

read_db $build_dir/4_place.odb
set block [ord::get_db_block]
read_sdc $sdc_file
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
limit_slvt
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which clocks them
# well ahead of the registers around them. Their clock pins are taken off
# before the tree is built and hung on a leaf of the register tree afterwards.
set sram_clock_pins {}
foreach master_name $macro_masters {
  set clock_pins {}
  foreach lib_pin [get_lib_pins -filter is_clock */$master_name/*] {
    lappend clock_pins [get_name $lib_pin]
  }
  if {![llength $clock_pins]} {
    error "no clock pin found in the Liberty of $master_name"
  }
  foreach inst [insts_of_master $master_name] {
    foreach pin_name [lsort -unique $clock_pins] {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[plain_name $inst]/$pin_name has no clock net"
      }
      lappend sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off: [llength $sram_clock_pins]"

# CLOCK TREES
# The platform estimates clock wires at 51 ohm/um, while M5 has 19. LVT is the
# flops' flavour.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAM CLOCK LEAVES
# Each pin joins the leaf net whose driver is nearest to it, within the tree of
# the net it came from, so that a gated SRAM stays behind its clock gate. The
# tree is followed through buffers only, and a leaf is a net that clocks a
# register.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clocks_register 1
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {}
}

foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best $root
  set best_distance 1e18
  foreach leaf [tree_leaves $root] {
    set location [net_driver_location $leaf]
    if {![llength $location]} continue
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s (%s, driver %.1f um away)" [plain_name [$iterm getInst]] \
    [[$iterm getMTerm] getName] [$best getName] $net_name \
    [um [expr {int(min($best_distance, 1e12))}]]]
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
set func_sdc $sdc_file
estimate_parasitics -placement
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees 5_1_cts_built
report_stage 5_1_cts_built

# REPAIR
repair_design
repair_both_corners cts
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_trees 5_1_cts
report_stage 5_1_cts

write_db $build_dir/5_1_cts.odb
