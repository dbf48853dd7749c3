set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name sens_clk -period 10000 [get_ports sens_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# clk and sens_clk are asynchronous. The sensor code crosses as held data behind a request and an
# acknowledge that each pass a two-flop synchroniser, so a crossing path only has to settle within one
# period of the faster clock: 833 ps from launch to capture pin.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks sens_clk]
# Same crossing, sensor side to core, with the same bound of one clk period.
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
# Functional mode: scan shift is off, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ASYNCHRONOUS RESETS
# The zero input delays only give the reset pins a clock, so that no endpoint is left unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock sens_clk [get_ports sens_rst_n]
# rst_n and sens_rst_n may change at any time and enter only the first stage of their own two-flop
# synchroniser. One clk period bounds their wires, so an edge reaches the synchroniser within a cycle.
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n sens_rst_n}]
# The synchroniser absorbs any arrival of an asynchronous reset, so hold does not apply.
set_false_path -hold -from [get_ports {rst_n sens_rst_n}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set sensor_outside [at_mean_arrival sens_clk]

# WEST EDGE: RETURN BUS IN
set_input_delay {*}$core_outside -max 460 [get_ports bus_in*]
set_input_delay {*}$core_outside -min 0 [get_ports bus_in*]

# EAST EDGE: RETURN BUS OUT
set_output_delay {*}$core_outside -max 420 [get_ports bus_out*]
set_output_delay {*}$core_outside -min 0 [get_ports bus_out*]

# NORTH EDGE: READ REQUEST AND RETURN
set read_inputs [get_ports -filter "direction == input" rd_*]
set read_outputs [get_ports -filter "direction == output" rd_*]
set_input_delay {*}$core_outside -max 375 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 330 $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# SOUTH EDGE: WRITE PORT AND NODE OUTPUT
set write_inputs [get_ports -filter "direction == input" {wr_* node_*}]
set write_outputs [get_ports -filter "direction == output" {wr_* node_*}]
set_input_delay {*}$core_outside -max 330 $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set_output_delay {*}$core_outside -max 330 $write_outputs
set_output_delay {*}$core_outside -min 0 $write_outputs

# SOUTH EDGE: REGISTER PORT
set register_inputs [get_ports -filter "direction == input" cfg_*]
set register_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$core_outside -max 290 $register_inputs
set_input_delay {*}$core_outside -min 0 $register_inputs
set_output_delay {*}$core_outside -max 290 $register_outputs
set_output_delay {*}$core_outside -min 0 $register_outputs

# SOUTH EDGE: SCAN
# Chains 0 to 15 are on clk and chain 16 on sens_clk. Scan ports carry no data in this mode, but their
# pins stay timed: the core chains sit beside the register port and take its 290 ps, and the sensor
# chain takes 40% of its 10 ns period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 290 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 290 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$sensor_outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$sensor_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$sensor_outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$sensor_outside -min 0 [get_ports {scan_out[16]}]
