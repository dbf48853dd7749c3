source flow/pnr_setup.tcl
source flow/eco_setup.tcl

read_db $build_dir/$eco_input.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_stage}_routed.spef
