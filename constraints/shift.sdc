set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name sens_clk -period 10000 [get_ports sens_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# clk and sens_clk come from separate tester channels and are asynchronous. The functional bound of
# 833 ps between the domains is kept, so that both modes hold the same wires.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks sens_clk]
# Same crossing, sensor side to core, with the functional bound of 833 ps.
set_max_delay -ignore_clock_latency 833 -from [get_clocks sens_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks; the synchronisers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sens_clk]
# Hold has no meaning between asynchronous clocks; the synchronisers absorb any arrival.
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry twice the cell derate.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE
# Shift mode: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ASYNCHRONOUS RESETS
# The zero input delays only give the reset pins a clock, so that no endpoint is left unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock sens_clk [get_ports sens_rst_n]
# rst_n and sens_rst_n may change at any time and enter only the first stage of their own two-flop
# synchroniser. The functional bound of 833 ps is kept.
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n sens_rst_n}]
# The synchroniser absorbs any arrival of an asynchronous reset, so hold does not apply.
set_false_path -hold -from [get_ports {rst_n sens_rst_n}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set sensor_outside [at_mean_arrival sens_clk]

# SCAN CHAINS
# Chains 0 to 15 are on clk and chain 16 on sens_clk. The tester drives scan_in and strobes scan_out
# within 40% of the 10 ns shift period, which leaves 6 ns for the wires to the chain ends.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$sensor_outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$sensor_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$sensor_outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$sensor_outside -min 0 [get_ports {scan_out[16]}]

# FUNCTIONAL PORTS
# The tester holds or ignores these while shifting. They keep the same 40% budget, so that no
# endpoint is left unconstrained.
set functional_inputs [get_ports -filter "direction == input" {bus_in* rd_* wr_* node_* cfg_*}]
set functional_outputs [get_ports -filter "direction == output" {bus_out* rd_* wr_* node_* cfg_*}]
set_input_delay {*}$core_outside -max 4000 $functional_inputs
set_input_delay {*}$core_outside -min 0 $functional_inputs
set_output_delay {*}$core_outside -max 4000 $functional_outputs
set_output_delay {*}$core_outside -min 0 $functional_outputs
