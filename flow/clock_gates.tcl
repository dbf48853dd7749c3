# CLOCK GATE SPLITTING
# Shared by the placement and the clock tree stages. A gate with more clock
# pins than the limit is cloned, one clone for each compact group of pins,
# and each clone stands at the centre of its group. The placement stage
# splits before timing-driven placement, so that the placer and the
# placement repair see every enable net with its real fan-out; the clock
# tree stage splits again only where placement moved a group apart or a
# macro came between its pins, and names its clones apart from the first.

# A group is cut at the widest gap between its pins that a macro fills beside
# the pins next to the gap, because a subtree across a macro is routed around
# it or over it on M5 and M6 only. Each side keeps at least 4 pins.
proc macro_cut {pins} {
  global macro_boxes
  set minimum 4
  set reach [dbu 20.0]
  set count [llength $pins]
  set best {}
  set best_gap 0
  foreach {axis other} {1 2 2 1} {
    set sorted [lsort -integer -index $axis [lsort -dictionary -index 3 $pins]]
    for {set index $minimum} {$index <= $count - $minimum} {incr index} {
      set low [lindex $sorted [expr {$index - 1}] $axis]
      set high [lindex $sorted $index $axis]
      if {$high - $low <= $best_gap} continue
      foreach box $macro_boxes {
        if {$axis == 1} {
          lassign $box box_low box_other_low box_high box_other_high
        } else {
          lassign $box box_other_low box_low box_other_high box_high
        }
        if {max($box_low, $low) >= min($box_high, $high)} continue
        set near {}
        foreach pin $sorted {
          set position [lindex $pin $axis]
          if {$position >= $low - $reach && $position <= $high + $reach} {
            lappend near [lindex $pin $other]
          }
        }
        if {$box_other_low < [tcl::mathfunc::max {*}$near]
            && $box_other_high > [tcl::mathfunc::min {*}$near]} {
          set best [list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
          set best_gap [expr {$high - $low}]
          break
        }
      }
    }
  }
  return $best
}

# Halving along the longer side keeps the groups independent of database order
proc split_pin_group {pins limit} {
  set count [llength $pins]
  set parts [macro_cut $pins]
  if {[llength $parts]} {
    return [concat [split_pin_group [lindex $parts 0] $limit] [split_pin_group [lindex $parts 1] $limit]]
  }
  if {$count <= $limit} {
    return [list $pins]
  }
  set x_values {}
  set y_values {}
  foreach pin $pins {
    lappend x_values [lindex $pin 1]
    lappend y_values [lindex $pin 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -dictionary -index 3 $pins]]
  set parts [expr {($count + $limit - 1) / $limit}]
  set first_count [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat \
    [split_pin_group [lrange $sorted 0 [expr {$first_count - 1}]] $limit] \
    [split_pin_group [lrange $sorted $first_count end] $limit]]
}

proc group_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    incr sum_x [lindex $pin 1]
    incr sum_y [lindex $pin 2]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc split_clock_gates {limit suffix} {
  global macro_boxes
  set block [ord::get_db_block]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [list [$inst getName] $inst]
    }
  }
  set split_gates 0
  set clone_count 0
  foreach entry [lsort -index 0 $gates] {
    set gate [lindex $entry 1]
    set gate_name [lindex $entry 0]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set pins {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend pins [list $iterm $x $y [[$iterm getInst] getName]]
    }
    if {![llength $pins]} continue
    set groups [split_pin_group $pins $limit]
    if {[llength $groups] == 1} continue
    incr split_gates

    # Nearest group keeps the gate
    lassign [$gate getLocation] gate_x gate_y
    set keep 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [group_centre [lindex $groups $index]] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set keep $index
      }
    }

    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [group_centre $group] x y
      if {$index == $keep} {
        $gate setLocation $x $y
        continue
      }
      set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_${suffix}$index]
      foreach pin_name {CLK ENA SE} {
        set net [[$gate findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin_name] connect $net
        }
      }
      set clone_net [odb::dbNet_create $block ${gate_name}_${suffix}${index}_gclk]
      $clone_net setSigType [$gated_net getSigType]
      [$clone findITerm GCLK] connect $clone_net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clone_count
    }
  }
  puts "Clock gates split: $split_gates, clones added: $clone_count"
  return $clone_count
}

# EARLY GATE CLOCK
# A gate drives its registers, so the gate's own clock pin sees the clock one
# gate delay before them, and its enable has that much less time. Before the
# tree, with ideal clocks, this is modelled by a clock latency on every gate's
# clock pin, so that placement and its repair time the enables as the tree
# will. -80 ps is the delay of a gate driving its group at the slow corner
# (the tree of commit 1e35ddd clocked the worst gate 113 ps before its
# registers, an ICGx3 driving 16 pins). The value is in picoseconds, the time
# unit that the constraints set, and is checked against it.
proc model_gate_latency {latency_ps} {
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the latency model expects picoseconds, the time unit is [sta::unit_scale time] s"
  }
  set pins {}
  set outputs {}
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  if {![llength $pins] || [llength $outputs] != [llength $pins]} {
    error "clock gate pins for the latency model: [llength $pins] clock, [llength $outputs] output"
  }

  # An ideal latency on a pin also reaches every register behind it, so the
  # gate outputs are set back to 0 and only the enable checks move.
  set_clock_latency $latency_ps $pins
  set_clock_latency 0 $outputs
  puts "gate clock latency $latency_ps ps on [llength $pins] gate clock pins, 0 on their outputs"
}
