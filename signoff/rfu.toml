include = "signoff/rfu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rfu/synth/rfu.v"
odb = "build/rfu/6_final.odb"
gds = "build/rfu/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS BEYOND THE LOCKED BUDGETS
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sens_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["views/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/models/fakeram7_64x256.v"]

[[macro]]
name = "td_sensor"
lef = "views/td_sensor.lef"
lib = { slow = "views/td_sensor_ss.lib", typical = "views/td_sensor_tt.lib", fast = "views/td_sensor_ff.lib" }
model = ["views/models/td_sensor.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL carries the scan ports with scan_out tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "sens_rst_n"]
modes = ["func"]
reason = "each reset enters its own domain through a two-flop synchroniser and is then used synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "sens_rst_n"]
modes = ["shift"]
reason = "in shift mode the resets are held inactive by the tester and the synchronisers shift as ordinary chain flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.core_req", "u_sensor_if.sens_ack"]
reason = "four-phase measurement request and acknowledge between clk and sens_clk, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.code_held"]
reason = "the sensor code is held stable while the acknowledge is high and is sampled in clk only after the synchronised acknowledge"
