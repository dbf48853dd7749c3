# PATHS
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [env_or RFU_BUILD build/rfu]
set netlist [env_or RFU_NETLIST $build_dir/synth/rfu.v]
set sdc_file [env_or RFU_SDC constraints/func.sdc]
set sensor_lef [env_or RFU_SENSOR_LEF views/td_sensor.lef]
set sensor_lib [env_or RFU_SENSOR_LIB views/td_sensor_ss.lib]
# Placement writes to a folder of its own where asked, so that the quick
# placement of continuous integration never stands in for the full one.
set place_dir [env_or RFU_PLACE_DIR $build_dir]
set threads [env_or THREADS 4]
set_thread_count $threads
file mkdir $build_dir
file mkdir $place_dir

set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256}
set vt_tags {R L SL}

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7; M8 and M9 carry only the supplies.
set signal_layers M2-M7
set clock_layers M4-M7

# M9 STRAPS
# Shared by the floorplan, which centres the channels between macros on them,
# and the power grid, which derives them.
set m9_width 0.48
set m9_pitch 7.2
set m9_offset 1.0

# LIBERTY AT THE SLOW CORNER
# The macros have a typical view only, which is all the kit ships.
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_liberty $sensor_lib

# LEF
proc read_physical_views {} {
  global platform_dir macro_masters vt_tags sensor_lef
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_lef $sensor_lef
}

# PARASITICS
proc set_parasitic_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops analyze_power_grid.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# QUERIES
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc cut_rows_in {lx ly ux uy} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $ly || [um [$box yMin]] >= $uy} continue
    if {[um [$box xMax]] <= $lx || [um [$box xMin]] >= $ux} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x0 y0
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    set left_sites [expr {max(0, ([dbu $lx] - $x0) / $site_width)}]
    set right_start [expr {min($sites, ([dbu $ux] - $x0 + $site_width - 1) / $site_width)}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$x0 + $right_start * $site_width}] $y0 $orient \
        HORIZONTAL [expr {$sites - $right_start}] $site_width
    }
    incr cut
  }
  return $cut
}
