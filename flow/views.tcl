proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set database [env_or RFU_VIEWS_DB build/rfu/6_final.odb]
set views_dir [env_or RFU_VIEWS_DIR build/rfu/views]
set work_dir [env_or RFU_VIEWS_WORK build/rfu/views_work]
set view [env_or RFU_VIEW physical]
# Views of a placed database, for an early start at the top, take estimated
# parasitics in place of the SPEF (RFU_VIEWS_PARASITICS=placement).
set parasitics [env_or RFU_VIEWS_PARASITICS spef]
set_thread_count [env_or THREADS 4]
file mkdir $views_dir $work_dir

switch $view {
  physical { set corner SS }
  slow     { set corner SS }
  typical  { set corner TT }
  fast     { set corner FF }
  default  { error "RFU_VIEW is physical, slow, typical or fast, not '$view'" }
}
if {$parasitics ni {spef placement}} {
  error "RFU_VIEWS_PARASITICS is spef or placement, not '$parasitics'"
}

# LIBERTY OF ONE CORNER
# The releases are named as the platform names them, because FF has a second
# SIMPLE release that would replace the first. The macros ship a typical view
# only, which serves every corner.
foreach vt {R L SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name release
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_liberty views/td_sensor_[string tolower $corner].lib

read_db $database
# A placed database has no clock tree yet, so its views keep ideal clocks.
set ::clock_tree_built [expr {$parasitics eq "spef"}]

# NETLIST, ABSTRACT, PARASITICS AND CONSTRAINTS
# Each view is removed first, so that a step that writes nothing is caught.
proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path was not written"
  }
}

if {$view eq "physical"} {
  foreach name {rfu.v rfu.lef rfu.sdc rfu.spef} {
    file delete $views_dir/$name
  }
  read_sdc constraints/func.sdc
  write_verilog $views_dir/rfu.v
  written $views_dir/rfu.v
  write_abstract_lef -bloat_occupied_layers $views_dir/rfu.lef
  written $views_dir/rfu.lef
  write_sdc $views_dir/rfu.sdc
  written $views_dir/rfu.sdc

  if {$parasitics eq "placement"} {
    puts "no SPEF: parasitics are estimated from placement"
    exit
  }
  set rules $platform_dir/rcx_patterns.rules
  if {![file exists $rules]} {
    error "no extraction rules at $rules"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $views_dir/rfu.spef
  written $views_dir/rfu.spef
  exit
}

# TIMING MODEL
# The model is written from the SDC without set_driving_cell, because
# write_timing_model adds the input driver's delay into every arc and the top
# would then count it twice. Only one corner is loaded, so that the fast view
# keeps its own clock to output.
set library $views_dir/rfu_$view.lib
file delete $library
set sdc_in [open constraints/func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set model_sdc $work_dir/func_model_$view.sdc
set sdc_out [open $model_sdc w]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

if {$parasitics eq "spef"} {
  set spef $views_dir/rfu.spef
  if {![file exists $spef]} {
    error "no $spef: write the physical views first"
  }
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $model_sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rfu_$view -cell_name rfu $library
written $library
