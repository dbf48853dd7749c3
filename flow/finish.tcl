source flow/backend_setup.tcl

# A routed database without the ECO can be finished into another build folder
# (RFU_FINAL_INPUT), for an early sign-off run.
read_db [env_or RFU_FINAL_INPUT $build_dir/5_4_eco.odb]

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
