# ECO PASSES
# Each pass starts from the routed database of the one before it.
set eco_pass [env_or RFU_ECO_PASS 1]
set eco_stage 5_4_eco$eco_pass
set eco_input [expr {$eco_pass == 1 ? "5_3_route" : "5_4_eco[expr {$eco_pass - 1}]"}]
