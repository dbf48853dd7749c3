source flow/backend_setup.tcl

# A routed database without the ECO can be finished into another build folder
# (RFU_FINAL_INPUT), for an early sign-off run.
read_db [env_or RFU_FINAL_INPUT $build_dir/5_4_eco.odb]

# M8 STRAP ENDS UNDER STACKS
# A core M8 strap that ends under an M9 strap of its own net leaves that
# stack's M8 pad (40 nm tall) standing out past its end. The strap's end
# edges are then 80 nm long, which brings in the kit's 80 nm spacing (M8.S.5)
# against the 70 nm between core straps. On the 1.6:1 die this happens at the
# sensor keep-out's west edge, where 33 VSS straps end under the strap at
# x = 129.16 um. Each such strap is extended over its pad. M8 carries no
# signal, so the routed database takes the change as it stands.
proc extend_m8_strap_ends {} {
  set block [ord::get_db_block]
  set m8 [[[ord::get_db] getTech] findLayer M8]
  set strap_height [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set extended 0
  foreach net_name {VDD VSS} {
    set straps [dict create]
    set pads {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} continue
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $swire]
        if {[$sbox getDY] == $strap_height && [$sbox getDX] > [$sbox getDY]} {
          dict lappend straps [expr {[$sbox yMin] + [$sbox yMax]}] $box
        } elseif {[$sbox getDY] < $strap_height / 2} {
          lappend pads $box
        }
      }
    }
    foreach pad $pads {
      lassign $pad px0 py0 px1 py1
      set centre [expr {$py0 + $py1}]
      if {![dict exists $straps $centre]} continue
      foreach strap [dict get $straps $centre] {
        lassign $strap sx0 sy0 sx1 sy1 swire
        if {$px0 < $sx1 && $px1 > $sx1} {
          odb::dbSBox_create $swire $m8 $sx1 $sy0 $px1 $sy1 STRIPE
          incr extended
        } elseif {$px0 < $sx0 && $px1 > $sx0} {
          odb::dbSBox_create $swire $m8 $px0 $sy0 $sx0 $sy1 STRIPE
          incr extended
        }
      }
    }
  }
  return $extended
}
puts "M8 strap ends extended over stack pads: [extend_m8_strap_ends]"

# FILL CHECK
# Every row was filled after the last detailed route, so this pass must place nothing.
set fill_before [llength [insts_matching {^FILLER_}]]
filler_placement -prefix FILLER_ $fill_masters
set fill_added [expr {[llength [insts_matching {^FILLER_}]] - $fill_before}]
puts "fill cells added after routing: $fill_added"
if {$fill_added > 0} {
  error "$fill_added fill cells were still needed after detailed routing"
}
global_connect

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# REPORTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_trees 6_final
report_stage 6_final
