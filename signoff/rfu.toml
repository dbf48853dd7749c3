include = "signoff/rfu.limits.toml"
design = "design.json"
patience = 4

# A scratch database can stand in for the routed one (-D layout=PATH) while
# the logic checks are brought up before routing.
[vars]
layout = "build/rfu/6_final"

[files]
synth = "build/rfu/synth/rfu.v"
odb = "${layout}.odb"
gds = "${layout}.gds"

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

# POWER
# The rails are fed at the chip's bumps, one array per rail at a 40 um pitch,
# and each bump is modelled as points on the M9 straps under its 16 um pad.
# Rows lie at y = 10.728 + 40j um. VDD pads are centred at x = 9.432 + 40i
# and VSS pads 20 um further east, so that a VDD pad and a VSS pad sit either
# side of the sensor centre (140.056, 90.200) and each covers a strap of its
# net that crosses the sensor. A pad feeds every strap of its net that lies
# wholly under it, at y offsets of -6, -2, 2 and 6 um from the pad centre.
# The lists below are written by flow/bump_points.py from the grid database
# (make bump-points) and must be written again if the straps or the outline
# move.
[power]
sources.VDD = [
  ["M9", 3.16, 4.728], ["M9", 3.16, 8.728], ["M9", 3.16, 12.728], ["M9", 3.16, 16.728],
  ["M9", 4.92, 4.728], ["M9", 4.92, 8.728], ["M9", 4.92, 12.728], ["M9", 4.92, 16.728],
  ["M9", 10.36, 4.728], ["M9", 10.36, 8.728], ["M9", 10.36, 12.728], ["M9", 10.36, 16.728],
  ["M9", 12.12, 4.728], ["M9", 12.12, 8.728], ["M9", 12.12, 12.728], ["M9", 12.12, 16.728],
  ["M9", 46.36, 4.728], ["M9", 46.36, 8.728], ["M9", 46.36, 12.728], ["M9", 46.36, 16.728],
  ["M9", 48.12, 4.728], ["M9", 48.12, 8.728], ["M9", 48.12, 12.728], ["M9", 48.12, 16.728],
  ["M9", 53.56, 4.728], ["M9", 53.56, 8.728], ["M9", 53.56, 12.728], ["M9", 53.56, 16.728],
  ["M9", 55.32, 4.728], ["M9", 55.32, 8.728], ["M9", 55.32, 12.728], ["M9", 55.32, 16.728],
  ["M9", 82.36, 4.728], ["M9", 82.36, 8.728], ["M9", 82.36, 12.728], ["M9", 82.36, 16.728],
  ["M9", 84.12, 4.728], ["M9", 84.12, 8.728], ["M9", 84.12, 12.728], ["M9", 84.12, 16.728],
  ["M9", 89.56, 4.728], ["M9", 89.56, 8.728], ["M9", 89.56, 12.728], ["M9", 89.56, 16.728],
  ["M9", 91.32, 4.728], ["M9", 91.32, 8.728], ["M9", 91.32, 12.728], ["M9", 91.32, 16.728],
  ["M9", 96.76, 4.728], ["M9", 96.76, 8.728], ["M9", 96.76, 12.728], ["M9", 96.76, 16.728],
  ["M9", 125.56, 4.728], ["M9", 125.56, 8.728], ["M9", 125.56, 12.728], ["M9", 125.56, 16.728],
  ["M9", 127.32, 4.728], ["M9", 127.32, 8.728], ["M9", 127.32, 12.728], ["M9", 127.32, 16.728],
  ["M9", 132.76, 4.728], ["M9", 132.76, 8.728], ["M9", 132.76, 12.728], ["M9", 132.76, 16.728],
  ["M9", 134.52, 4.728], ["M9", 134.52, 8.728], ["M9", 134.52, 12.728], ["M9", 134.52, 16.728],
  ["M9", 163.32, 4.728], ["M9", 163.32, 8.728], ["M9", 163.32, 12.728], ["M9", 163.32, 16.728],
  ["M9", 168.76, 4.728], ["M9", 168.76, 8.728], ["M9", 168.76, 12.728], ["M9", 168.76, 16.728],
  ["M9", 170.52, 4.728], ["M9", 170.52, 8.728], ["M9", 170.52, 12.728], ["M9", 170.52, 16.728],
  ["M9", 175.96, 4.728], ["M9", 175.96, 8.728], ["M9", 175.96, 12.728], ["M9", 175.96, 16.728],
  ["M9", 204.76, 4.728], ["M9", 204.76, 8.728], ["M9", 204.76, 12.728], ["M9", 204.76, 16.728],
  ["M9", 206.52, 4.728], ["M9", 206.52, 8.728], ["M9", 206.52, 12.728], ["M9", 206.52, 16.728],
  ["M9", 211.96, 4.728], ["M9", 211.96, 8.728], ["M9", 211.96, 12.728], ["M9", 211.96, 16.728],
  ["M9", 213.72, 4.728], ["M9", 213.72, 8.728], ["M9", 213.72, 12.728], ["M9", 213.72, 16.728],
  ["M9", 242.52, 4.728], ["M9", 242.52, 8.728], ["M9", 242.52, 12.728], ["M9", 242.52, 16.728],
  ["M9", 247.96, 4.728], ["M9", 247.96, 8.728], ["M9", 247.96, 12.728], ["M9", 247.96, 16.728],
  ["M9", 249.72, 4.728], ["M9", 249.72, 8.728], ["M9", 249.72, 12.728], ["M9", 249.72, 16.728],
  ["M9", 255.16, 4.728], ["M9", 255.16, 8.728], ["M9", 255.16, 12.728], ["M9", 255.16, 16.728],
  ["M9", 256.92, 4.728], ["M9", 256.92, 8.728], ["M9", 256.92, 12.728], ["M9", 256.92, 16.728],
  ["M9", 3.16, 44.728], ["M9", 3.16, 48.728], ["M9", 3.16, 52.728], ["M9", 3.16, 56.728],
  ["M9", 4.92, 44.728], ["M9", 4.92, 48.728], ["M9", 4.92, 52.728], ["M9", 4.92, 56.728],
  ["M9", 10.36, 44.728], ["M9", 10.36, 48.728], ["M9", 10.36, 52.728], ["M9", 10.36, 56.728],
  ["M9", 12.12, 44.728], ["M9", 12.12, 48.728], ["M9", 12.12, 52.728], ["M9", 12.12, 56.728],
  ["M9", 46.36, 44.728], ["M9", 46.36, 48.728], ["M9", 46.36, 52.728], ["M9", 46.36, 56.728],
  ["M9", 48.12, 44.728], ["M9", 48.12, 48.728], ["M9", 48.12, 52.728], ["M9", 48.12, 56.728],
  ["M9", 53.56, 44.728], ["M9", 53.56, 48.728], ["M9", 53.56, 52.728], ["M9", 53.56, 56.728],
  ["M9", 55.32, 44.728], ["M9", 55.32, 48.728], ["M9", 55.32, 52.728], ["M9", 55.32, 56.728],
  ["M9", 82.36, 44.728], ["M9", 82.36, 48.728], ["M9", 82.36, 52.728], ["M9", 82.36, 56.728],
  ["M9", 84.12, 44.728], ["M9", 84.12, 48.728], ["M9", 84.12, 52.728], ["M9", 84.12, 56.728],
  ["M9", 89.56, 44.728], ["M9", 89.56, 48.728], ["M9", 89.56, 52.728], ["M9", 89.56, 56.728],
  ["M9", 91.32, 44.728], ["M9", 91.32, 48.728], ["M9", 91.32, 52.728], ["M9", 91.32, 56.728],
  ["M9", 96.76, 44.728], ["M9", 96.76, 48.728], ["M9", 96.76, 52.728], ["M9", 96.76, 56.728],
  ["M9", 125.56, 44.728], ["M9", 125.56, 48.728], ["M9", 125.56, 52.728], ["M9", 125.56, 56.728],
  ["M9", 127.32, 44.728], ["M9", 127.32, 48.728], ["M9", 127.32, 52.728], ["M9", 127.32, 56.728],
  ["M9", 132.76, 44.728], ["M9", 132.76, 48.728], ["M9", 132.76, 52.728], ["M9", 132.76, 56.728],
  ["M9", 134.52, 44.728], ["M9", 134.52, 48.728], ["M9", 134.52, 52.728], ["M9", 134.52, 56.728],
  ["M9", 163.32, 44.728], ["M9", 163.32, 48.728], ["M9", 163.32, 52.728], ["M9", 163.32, 56.728],
  ["M9", 168.76, 44.728], ["M9", 168.76, 48.728], ["M9", 168.76, 52.728], ["M9", 168.76, 56.728],
  ["M9", 170.52, 44.728], ["M9", 170.52, 48.728], ["M9", 170.52, 52.728], ["M9", 170.52, 56.728],
  ["M9", 175.96, 44.728], ["M9", 175.96, 48.728], ["M9", 175.96, 52.728], ["M9", 175.96, 56.728],
  ["M9", 204.76, 44.728], ["M9", 204.76, 48.728], ["M9", 204.76, 52.728], ["M9", 204.76, 56.728],
  ["M9", 206.52, 44.728], ["M9", 206.52, 48.728], ["M9", 206.52, 52.728], ["M9", 206.52, 56.728],
  ["M9", 211.96, 44.728], ["M9", 211.96, 48.728], ["M9", 211.96, 52.728], ["M9", 211.96, 56.728],
  ["M9", 213.72, 44.728], ["M9", 213.72, 48.728], ["M9", 213.72, 52.728], ["M9", 213.72, 56.728],
  ["M9", 242.52, 44.728], ["M9", 242.52, 48.728], ["M9", 242.52, 52.728], ["M9", 242.52, 56.728],
  ["M9", 247.96, 44.728], ["M9", 247.96, 48.728], ["M9", 247.96, 52.728], ["M9", 247.96, 56.728],
  ["M9", 249.72, 44.728], ["M9", 249.72, 48.728], ["M9", 249.72, 52.728], ["M9", 249.72, 56.728],
  ["M9", 255.16, 44.728], ["M9", 255.16, 48.728], ["M9", 255.16, 52.728], ["M9", 255.16, 56.728],
  ["M9", 256.92, 44.728], ["M9", 256.92, 48.728], ["M9", 256.92, 52.728], ["M9", 256.92, 56.728],
  ["M9", 3.16, 84.728], ["M9", 3.16, 88.728], ["M9", 3.16, 92.728], ["M9", 3.16, 96.728],
  ["M9", 4.92, 84.728], ["M9", 4.92, 88.728], ["M9", 4.92, 92.728], ["M9", 4.92, 96.728],
  ["M9", 10.36, 84.728], ["M9", 10.36, 88.728], ["M9", 10.36, 92.728], ["M9", 10.36, 96.728],
  ["M9", 12.12, 84.728], ["M9", 12.12, 88.728], ["M9", 12.12, 92.728], ["M9", 12.12, 96.728],
  ["M9", 46.36, 84.728], ["M9", 46.36, 88.728], ["M9", 46.36, 92.728], ["M9", 46.36, 96.728],
  ["M9", 48.12, 84.728], ["M9", 48.12, 88.728], ["M9", 48.12, 92.728], ["M9", 48.12, 96.728],
  ["M9", 53.56, 84.728], ["M9", 53.56, 88.728], ["M9", 53.56, 92.728], ["M9", 53.56, 96.728],
  ["M9", 55.32, 84.728], ["M9", 55.32, 88.728], ["M9", 55.32, 92.728], ["M9", 55.32, 96.728],
  ["M9", 82.36, 84.728], ["M9", 82.36, 88.728], ["M9", 82.36, 92.728], ["M9", 82.36, 96.728],
  ["M9", 84.12, 84.728], ["M9", 84.12, 88.728], ["M9", 84.12, 92.728], ["M9", 84.12, 96.728],
  ["M9", 89.56, 84.728], ["M9", 89.56, 88.728], ["M9", 89.56, 92.728], ["M9", 89.56, 96.728],
  ["M9", 91.32, 84.728], ["M9", 91.32, 88.728], ["M9", 91.32, 92.728], ["M9", 91.32, 96.728],
  ["M9", 96.76, 84.728], ["M9", 96.76, 88.728], ["M9", 96.76, 92.728], ["M9", 96.76, 96.728],
  ["M9", 125.56, 84.728], ["M9", 125.56, 88.728], ["M9", 125.56, 92.728], ["M9", 125.56, 96.728],
  ["M9", 127.32, 84.728], ["M9", 127.32, 88.728], ["M9", 127.32, 92.728], ["M9", 127.32, 96.728],
  ["M9", 132.76, 84.728], ["M9", 132.76, 88.728], ["M9", 132.76, 92.728], ["M9", 132.76, 96.728],
  ["M9", 134.52, 84.728], ["M9", 134.52, 88.728], ["M9", 134.52, 92.728], ["M9", 134.52, 96.728],
  ["M9", 163.32, 84.728], ["M9", 163.32, 88.728], ["M9", 163.32, 92.728], ["M9", 163.32, 96.728],
  ["M9", 168.76, 84.728], ["M9", 168.76, 88.728], ["M9", 168.76, 92.728], ["M9", 168.76, 96.728],
  ["M9", 170.52, 84.728], ["M9", 170.52, 88.728], ["M9", 170.52, 92.728], ["M9", 170.52, 96.728],
  ["M9", 175.96, 84.728], ["M9", 175.96, 88.728], ["M9", 175.96, 92.728], ["M9", 175.96, 96.728],
  ["M9", 204.76, 84.728], ["M9", 204.76, 88.728], ["M9", 204.76, 92.728], ["M9", 204.76, 96.728],
  ["M9", 206.52, 84.728], ["M9", 206.52, 88.728], ["M9", 206.52, 92.728], ["M9", 206.52, 96.728],
  ["M9", 211.96, 84.728], ["M9", 211.96, 88.728], ["M9", 211.96, 92.728], ["M9", 211.96, 96.728],
  ["M9", 213.72, 84.728], ["M9", 213.72, 88.728], ["M9", 213.72, 92.728], ["M9", 213.72, 96.728],
  ["M9", 242.52, 84.728], ["M9", 242.52, 88.728], ["M9", 242.52, 92.728], ["M9", 242.52, 96.728],
  ["M9", 247.96, 84.728], ["M9", 247.96, 88.728], ["M9", 247.96, 92.728], ["M9", 247.96, 96.728],
  ["M9", 249.72, 84.728], ["M9", 249.72, 88.728], ["M9", 249.72, 92.728], ["M9", 249.72, 96.728],
  ["M9", 255.16, 84.728], ["M9", 255.16, 88.728], ["M9", 255.16, 92.728], ["M9", 255.16, 96.728],
  ["M9", 256.92, 84.728], ["M9", 256.92, 88.728], ["M9", 256.92, 92.728], ["M9", 256.92, 96.728],
  ["M9", 3.16, 124.728], ["M9", 3.16, 128.728], ["M9", 3.16, 132.728], ["M9", 3.16, 136.728],
  ["M9", 4.92, 124.728], ["M9", 4.92, 128.728], ["M9", 4.92, 132.728], ["M9", 4.92, 136.728],
  ["M9", 10.36, 124.728], ["M9", 10.36, 128.728], ["M9", 10.36, 132.728], ["M9", 10.36, 136.728],
  ["M9", 12.12, 124.728], ["M9", 12.12, 128.728], ["M9", 12.12, 132.728], ["M9", 12.12, 136.728],
  ["M9", 46.36, 124.728], ["M9", 46.36, 128.728], ["M9", 46.36, 132.728], ["M9", 46.36, 136.728],
  ["M9", 48.12, 124.728], ["M9", 48.12, 128.728], ["M9", 48.12, 132.728], ["M9", 48.12, 136.728],
  ["M9", 53.56, 124.728], ["M9", 53.56, 128.728], ["M9", 53.56, 132.728], ["M9", 53.56, 136.728],
  ["M9", 55.32, 124.728], ["M9", 55.32, 128.728], ["M9", 55.32, 132.728], ["M9", 55.32, 136.728],
  ["M9", 82.36, 124.728], ["M9", 82.36, 128.728], ["M9", 82.36, 132.728], ["M9", 82.36, 136.728],
  ["M9", 84.12, 124.728], ["M9", 84.12, 128.728], ["M9", 84.12, 132.728], ["M9", 84.12, 136.728],
  ["M9", 89.56, 124.728], ["M9", 89.56, 128.728], ["M9", 89.56, 132.728], ["M9", 89.56, 136.728],
  ["M9", 91.32, 124.728], ["M9", 91.32, 128.728], ["M9", 91.32, 132.728], ["M9", 91.32, 136.728],
  ["M9", 96.76, 124.728], ["M9", 96.76, 128.728], ["M9", 96.76, 132.728], ["M9", 96.76, 136.728],
  ["M9", 125.56, 124.728], ["M9", 125.56, 128.728], ["M9", 125.56, 132.728], ["M9", 125.56, 136.728],
  ["M9", 127.32, 124.728], ["M9", 127.32, 128.728], ["M9", 127.32, 132.728], ["M9", 127.32, 136.728],
  ["M9", 132.76, 124.728], ["M9", 132.76, 128.728], ["M9", 132.76, 132.728], ["M9", 132.76, 136.728],
  ["M9", 134.52, 124.728], ["M9", 134.52, 128.728], ["M9", 134.52, 132.728], ["M9", 134.52, 136.728],
  ["M9", 163.32, 124.728], ["M9", 163.32, 128.728], ["M9", 163.32, 132.728], ["M9", 163.32, 136.728],
  ["M9", 168.76, 124.728], ["M9", 168.76, 128.728], ["M9", 168.76, 132.728], ["M9", 168.76, 136.728],
  ["M9", 170.52, 124.728], ["M9", 170.52, 128.728], ["M9", 170.52, 132.728], ["M9", 170.52, 136.728],
  ["M9", 175.96, 124.728], ["M9", 175.96, 128.728], ["M9", 175.96, 132.728], ["M9", 175.96, 136.728],
  ["M9", 204.76, 124.728], ["M9", 204.76, 128.728], ["M9", 204.76, 132.728], ["M9", 204.76, 136.728],
  ["M9", 206.52, 124.728], ["M9", 206.52, 128.728], ["M9", 206.52, 132.728], ["M9", 206.52, 136.728],
  ["M9", 211.96, 124.728], ["M9", 211.96, 128.728], ["M9", 211.96, 132.728], ["M9", 211.96, 136.728],
  ["M9", 213.72, 124.728], ["M9", 213.72, 128.728], ["M9", 213.72, 132.728], ["M9", 213.72, 136.728],
  ["M9", 242.52, 124.728], ["M9", 242.52, 128.728], ["M9", 242.52, 132.728], ["M9", 242.52, 136.728],
  ["M9", 247.96, 124.728], ["M9", 247.96, 128.728], ["M9", 247.96, 132.728], ["M9", 247.96, 136.728],
  ["M9", 249.72, 124.728], ["M9", 249.72, 128.728], ["M9", 249.72, 132.728], ["M9", 249.72, 136.728],
  ["M9", 255.16, 124.728], ["M9", 255.16, 128.728], ["M9", 255.16, 132.728], ["M9", 255.16, 136.728],
  ["M9", 256.92, 124.728], ["M9", 256.92, 128.728], ["M9", 256.92, 132.728], ["M9", 256.92, 136.728],
  ["M9", 3.16, 164.728], ["M9", 3.16, 168.728], ["M9", 3.16, 172.728], ["M9", 3.16, 176.728],
  ["M9", 4.92, 164.728], ["M9", 4.92, 168.728], ["M9", 4.92, 172.728], ["M9", 4.92, 176.728],
  ["M9", 10.36, 164.728], ["M9", 10.36, 168.728], ["M9", 10.36, 172.728], ["M9", 10.36, 176.728],
  ["M9", 12.12, 164.728], ["M9", 12.12, 168.728], ["M9", 12.12, 172.728], ["M9", 12.12, 176.728],
  ["M9", 46.36, 164.728], ["M9", 46.36, 168.728], ["M9", 46.36, 172.728], ["M9", 46.36, 176.728],
  ["M9", 48.12, 164.728], ["M9", 48.12, 168.728], ["M9", 48.12, 172.728], ["M9", 48.12, 176.728],
  ["M9", 53.56, 164.728], ["M9", 53.56, 168.728], ["M9", 53.56, 172.728], ["M9", 53.56, 176.728],
  ["M9", 55.32, 164.728], ["M9", 55.32, 168.728], ["M9", 55.32, 172.728], ["M9", 55.32, 176.728],
  ["M9", 82.36, 164.728], ["M9", 82.36, 168.728], ["M9", 82.36, 172.728], ["M9", 82.36, 176.728],
  ["M9", 84.12, 164.728], ["M9", 84.12, 168.728], ["M9", 84.12, 172.728], ["M9", 84.12, 176.728],
  ["M9", 89.56, 164.728], ["M9", 89.56, 168.728], ["M9", 89.56, 172.728], ["M9", 89.56, 176.728],
  ["M9", 91.32, 164.728], ["M9", 91.32, 168.728], ["M9", 91.32, 172.728], ["M9", 91.32, 176.728],
  ["M9", 96.76, 164.728], ["M9", 96.76, 168.728], ["M9", 96.76, 172.728], ["M9", 96.76, 176.728],
  ["M9", 125.56, 164.728], ["M9", 125.56, 168.728], ["M9", 125.56, 172.728], ["M9", 125.56, 176.728],
  ["M9", 127.32, 164.728], ["M9", 127.32, 168.728], ["M9", 127.32, 172.728], ["M9", 127.32, 176.728],
  ["M9", 132.76, 164.728], ["M9", 132.76, 168.728], ["M9", 132.76, 172.728], ["M9", 132.76, 176.728],
  ["M9", 134.52, 164.728], ["M9", 134.52, 168.728], ["M9", 134.52, 172.728], ["M9", 134.52, 176.728],
  ["M9", 163.32, 164.728], ["M9", 163.32, 168.728], ["M9", 163.32, 172.728], ["M9", 163.32, 176.728],
  ["M9", 168.76, 164.728], ["M9", 168.76, 168.728], ["M9", 168.76, 172.728], ["M9", 168.76, 176.728],
  ["M9", 170.52, 164.728], ["M9", 170.52, 168.728], ["M9", 170.52, 172.728], ["M9", 170.52, 176.728],
  ["M9", 175.96, 164.728], ["M9", 175.96, 168.728], ["M9", 175.96, 172.728], ["M9", 175.96, 176.728],
  ["M9", 204.76, 164.728], ["M9", 204.76, 168.728], ["M9", 204.76, 172.728], ["M9", 204.76, 176.728],
  ["M9", 206.52, 164.728], ["M9", 206.52, 168.728], ["M9", 206.52, 172.728], ["M9", 206.52, 176.728],
  ["M9", 211.96, 164.728], ["M9", 211.96, 168.728], ["M9", 211.96, 172.728], ["M9", 211.96, 176.728],
  ["M9", 213.72, 164.728], ["M9", 213.72, 168.728], ["M9", 213.72, 172.728], ["M9", 213.72, 176.728],
  ["M9", 242.52, 164.728], ["M9", 242.52, 168.728], ["M9", 242.52, 172.728], ["M9", 242.52, 176.728],
  ["M9", 247.96, 164.728], ["M9", 247.96, 168.728], ["M9", 247.96, 172.728], ["M9", 247.96, 176.728],
  ["M9", 249.72, 164.728], ["M9", 249.72, 168.728], ["M9", 249.72, 172.728], ["M9", 249.72, 176.728],
  ["M9", 255.16, 164.728], ["M9", 255.16, 168.728], ["M9", 255.16, 172.728], ["M9", 255.16, 176.728],
  ["M9", 256.92, 164.728], ["M9", 256.92, 168.728], ["M9", 256.92, 172.728], ["M9", 256.92, 176.728],
]
sources.VSS = [
  ["M9", 22.92, 4.728], ["M9", 22.92, 8.728], ["M9", 22.92, 12.728], ["M9", 22.92, 16.728],
  ["M9", 28.36, 4.728], ["M9", 28.36, 8.728], ["M9", 28.36, 12.728], ["M9", 28.36, 16.728],
  ["M9", 30.12, 4.728], ["M9", 30.12, 8.728], ["M9", 30.12, 12.728], ["M9", 30.12, 16.728],
  ["M9", 35.56, 4.728], ["M9", 35.56, 8.728], ["M9", 35.56, 12.728], ["M9", 35.56, 16.728],
  ["M9", 64.36, 4.728], ["M9", 64.36, 8.728], ["M9", 64.36, 12.728], ["M9", 64.36, 16.728],
  ["M9", 66.12, 4.728], ["M9", 66.12, 8.728], ["M9", 66.12, 12.728], ["M9", 66.12, 16.728],
  ["M9", 71.56, 4.728], ["M9", 71.56, 8.728], ["M9", 71.56, 12.728], ["M9", 71.56, 16.728],
  ["M9", 73.32, 4.728], ["M9", 73.32, 8.728], ["M9", 73.32, 12.728], ["M9", 73.32, 16.728],
  ["M9", 102.12, 4.728], ["M9", 102.12, 8.728], ["M9", 102.12, 12.728], ["M9", 102.12, 16.728],
  ["M9", 107.56, 4.728], ["M9", 107.56, 8.728], ["M9", 107.56, 12.728], ["M9", 107.56, 16.728],
  ["M9", 109.32, 4.728], ["M9", 109.32, 8.728], ["M9", 109.32, 12.728], ["M9", 109.32, 16.728],
  ["M9", 114.76, 4.728], ["M9", 114.76, 8.728], ["M9", 114.76, 12.728], ["M9", 114.76, 16.728],
  ["M9", 116.52, 4.728], ["M9", 116.52, 8.728], ["M9", 116.52, 12.728], ["M9", 116.52, 16.728],
  ["M9", 143.56, 4.728], ["M9", 143.56, 8.728], ["M9", 143.56, 12.728], ["M9", 143.56, 16.728],
  ["M9", 145.32, 4.728], ["M9", 145.32, 8.728], ["M9", 145.32, 12.728], ["M9", 145.32, 16.728],
  ["M9", 150.76, 4.728], ["M9", 150.76, 8.728], ["M9", 150.76, 12.728], ["M9", 150.76, 16.728],
  ["M9", 152.52, 4.728], ["M9", 152.52, 8.728], ["M9", 152.52, 12.728], ["M9", 152.52, 16.728],
  ["M9", 186.76, 4.728], ["M9", 186.76, 8.728], ["M9", 186.76, 12.728], ["M9", 186.76, 16.728],
  ["M9", 188.52, 4.728], ["M9", 188.52, 8.728], ["M9", 188.52, 12.728], ["M9", 188.52, 16.728],
  ["M9", 193.96, 4.728], ["M9", 193.96, 8.728], ["M9", 193.96, 12.728], ["M9", 193.96, 16.728],
  ["M9", 195.72, 4.728], ["M9", 195.72, 8.728], ["M9", 195.72, 12.728], ["M9", 195.72, 16.728],
  ["M9", 222.76, 4.728], ["M9", 222.76, 8.728], ["M9", 222.76, 12.728], ["M9", 222.76, 16.728],
  ["M9", 224.52, 4.728], ["M9", 224.52, 8.728], ["M9", 224.52, 12.728], ["M9", 224.52, 16.728],
  ["M9", 229.96, 4.728], ["M9", 229.96, 8.728], ["M9", 229.96, 12.728], ["M9", 229.96, 16.728],
  ["M9", 231.72, 4.728], ["M9", 231.72, 8.728], ["M9", 231.72, 12.728], ["M9", 231.72, 16.728],
  ["M9", 265.96, 4.728], ["M9", 265.96, 8.728], ["M9", 265.96, 12.728], ["M9", 265.96, 16.728],
  ["M9", 267.72, 4.728], ["M9", 267.72, 8.728], ["M9", 267.72, 12.728], ["M9", 267.72, 16.728],
  ["M9", 273.16, 4.728], ["M9", 273.16, 8.728], ["M9", 273.16, 12.728], ["M9", 273.16, 16.728],
  ["M9", 274.92, 4.728], ["M9", 274.92, 8.728], ["M9", 274.92, 12.728], ["M9", 274.92, 16.728],
  ["M9", 22.92, 44.728], ["M9", 22.92, 48.728], ["M9", 22.92, 52.728], ["M9", 22.92, 56.728],
  ["M9", 28.36, 44.728], ["M9", 28.36, 48.728], ["M9", 28.36, 52.728], ["M9", 28.36, 56.728],
  ["M9", 30.12, 44.728], ["M9", 30.12, 48.728], ["M9", 30.12, 52.728], ["M9", 30.12, 56.728],
  ["M9", 35.56, 44.728], ["M9", 35.56, 48.728], ["M9", 35.56, 52.728], ["M9", 35.56, 56.728],
  ["M9", 64.36, 44.728], ["M9", 64.36, 48.728], ["M9", 64.36, 52.728], ["M9", 64.36, 56.728],
  ["M9", 66.12, 44.728], ["M9", 66.12, 48.728], ["M9", 66.12, 52.728], ["M9", 66.12, 56.728],
  ["M9", 71.56, 44.728], ["M9", 71.56, 48.728], ["M9", 71.56, 52.728], ["M9", 71.56, 56.728],
  ["M9", 73.32, 44.728], ["M9", 73.32, 48.728], ["M9", 73.32, 52.728], ["M9", 73.32, 56.728],
  ["M9", 102.12, 44.728], ["M9", 102.12, 48.728], ["M9", 102.12, 52.728], ["M9", 102.12, 56.728],
  ["M9", 107.56, 44.728], ["M9", 107.56, 48.728], ["M9", 107.56, 52.728], ["M9", 107.56, 56.728],
  ["M9", 109.32, 44.728], ["M9", 109.32, 48.728], ["M9", 109.32, 52.728], ["M9", 109.32, 56.728],
  ["M9", 114.76, 44.728], ["M9", 114.76, 48.728], ["M9", 114.76, 52.728], ["M9", 114.76, 56.728],
  ["M9", 116.52, 44.728], ["M9", 116.52, 48.728], ["M9", 116.52, 52.728], ["M9", 116.52, 56.728],
  ["M9", 143.56, 44.728], ["M9", 143.56, 48.728], ["M9", 143.56, 52.728], ["M9", 143.56, 56.728],
  ["M9", 145.32, 44.728], ["M9", 145.32, 48.728], ["M9", 145.32, 52.728], ["M9", 145.32, 56.728],
  ["M9", 150.76, 44.728], ["M9", 150.76, 48.728], ["M9", 150.76, 52.728], ["M9", 150.76, 56.728],
  ["M9", 152.52, 44.728], ["M9", 152.52, 48.728], ["M9", 152.52, 52.728], ["M9", 152.52, 56.728],
  ["M9", 186.76, 44.728], ["M9", 186.76, 48.728], ["M9", 186.76, 52.728], ["M9", 186.76, 56.728],
  ["M9", 188.52, 44.728], ["M9", 188.52, 48.728], ["M9", 188.52, 52.728], ["M9", 188.52, 56.728],
  ["M9", 193.96, 44.728], ["M9", 193.96, 48.728], ["M9", 193.96, 52.728], ["M9", 193.96, 56.728],
  ["M9", 195.72, 44.728], ["M9", 195.72, 48.728], ["M9", 195.72, 52.728], ["M9", 195.72, 56.728],
  ["M9", 222.76, 44.728], ["M9", 222.76, 48.728], ["M9", 222.76, 52.728], ["M9", 222.76, 56.728],
  ["M9", 224.52, 44.728], ["M9", 224.52, 48.728], ["M9", 224.52, 52.728], ["M9", 224.52, 56.728],
  ["M9", 229.96, 44.728], ["M9", 229.96, 48.728], ["M9", 229.96, 52.728], ["M9", 229.96, 56.728],
  ["M9", 231.72, 44.728], ["M9", 231.72, 48.728], ["M9", 231.72, 52.728], ["M9", 231.72, 56.728],
  ["M9", 265.96, 44.728], ["M9", 265.96, 48.728], ["M9", 265.96, 52.728], ["M9", 265.96, 56.728],
  ["M9", 267.72, 44.728], ["M9", 267.72, 48.728], ["M9", 267.72, 52.728], ["M9", 267.72, 56.728],
  ["M9", 273.16, 44.728], ["M9", 273.16, 48.728], ["M9", 273.16, 52.728], ["M9", 273.16, 56.728],
  ["M9", 274.92, 44.728], ["M9", 274.92, 48.728], ["M9", 274.92, 52.728], ["M9", 274.92, 56.728],
  ["M9", 22.92, 84.728], ["M9", 22.92, 88.728], ["M9", 22.92, 92.728], ["M9", 22.92, 96.728],
  ["M9", 28.36, 84.728], ["M9", 28.36, 88.728], ["M9", 28.36, 92.728], ["M9", 28.36, 96.728],
  ["M9", 30.12, 84.728], ["M9", 30.12, 88.728], ["M9", 30.12, 92.728], ["M9", 30.12, 96.728],
  ["M9", 35.56, 84.728], ["M9", 35.56, 88.728], ["M9", 35.56, 92.728], ["M9", 35.56, 96.728],
  ["M9", 64.36, 84.728], ["M9", 64.36, 88.728], ["M9", 64.36, 92.728], ["M9", 64.36, 96.728],
  ["M9", 66.12, 84.728], ["M9", 66.12, 88.728], ["M9", 66.12, 92.728], ["M9", 66.12, 96.728],
  ["M9", 71.56, 84.728], ["M9", 71.56, 88.728], ["M9", 71.56, 92.728], ["M9", 71.56, 96.728],
  ["M9", 73.32, 84.728], ["M9", 73.32, 88.728], ["M9", 73.32, 92.728], ["M9", 73.32, 96.728],
  ["M9", 102.12, 84.728], ["M9", 102.12, 88.728], ["M9", 102.12, 92.728], ["M9", 102.12, 96.728],
  ["M9", 107.56, 84.728], ["M9", 107.56, 88.728], ["M9", 107.56, 92.728], ["M9", 107.56, 96.728],
  ["M9", 109.32, 84.728], ["M9", 109.32, 88.728], ["M9", 109.32, 92.728], ["M9", 109.32, 96.728],
  ["M9", 114.76, 84.728], ["M9", 114.76, 88.728], ["M9", 114.76, 92.728], ["M9", 114.76, 96.728],
  ["M9", 116.52, 84.728], ["M9", 116.52, 88.728], ["M9", 116.52, 92.728], ["M9", 116.52, 96.728],
  ["M9", 143.56, 84.728], ["M9", 143.56, 88.728], ["M9", 143.56, 92.728], ["M9", 143.56, 96.728],
  ["M9", 145.32, 84.728], ["M9", 145.32, 88.728], ["M9", 145.32, 92.728], ["M9", 145.32, 96.728],
  ["M9", 150.76, 84.728], ["M9", 150.76, 88.728], ["M9", 150.76, 92.728], ["M9", 150.76, 96.728],
  ["M9", 152.52, 84.728], ["M9", 152.52, 88.728], ["M9", 152.52, 92.728], ["M9", 152.52, 96.728],
  ["M9", 186.76, 84.728], ["M9", 186.76, 88.728], ["M9", 186.76, 92.728], ["M9", 186.76, 96.728],
  ["M9", 188.52, 84.728], ["M9", 188.52, 88.728], ["M9", 188.52, 92.728], ["M9", 188.52, 96.728],
  ["M9", 193.96, 84.728], ["M9", 193.96, 88.728], ["M9", 193.96, 92.728], ["M9", 193.96, 96.728],
  ["M9", 195.72, 84.728], ["M9", 195.72, 88.728], ["M9", 195.72, 92.728], ["M9", 195.72, 96.728],
  ["M9", 222.76, 84.728], ["M9", 222.76, 88.728], ["M9", 222.76, 92.728], ["M9", 222.76, 96.728],
  ["M9", 224.52, 84.728], ["M9", 224.52, 88.728], ["M9", 224.52, 92.728], ["M9", 224.52, 96.728],
  ["M9", 229.96, 84.728], ["M9", 229.96, 88.728], ["M9", 229.96, 92.728], ["M9", 229.96, 96.728],
  ["M9", 231.72, 84.728], ["M9", 231.72, 88.728], ["M9", 231.72, 92.728], ["M9", 231.72, 96.728],
  ["M9", 265.96, 84.728], ["M9", 265.96, 88.728], ["M9", 265.96, 92.728], ["M9", 265.96, 96.728],
  ["M9", 267.72, 84.728], ["M9", 267.72, 88.728], ["M9", 267.72, 92.728], ["M9", 267.72, 96.728],
  ["M9", 273.16, 84.728], ["M9", 273.16, 88.728], ["M9", 273.16, 92.728], ["M9", 273.16, 96.728],
  ["M9", 274.92, 84.728], ["M9", 274.92, 88.728], ["M9", 274.92, 92.728], ["M9", 274.92, 96.728],
  ["M9", 22.92, 124.728], ["M9", 22.92, 128.728], ["M9", 22.92, 132.728], ["M9", 22.92, 136.728],
  ["M9", 28.36, 124.728], ["M9", 28.36, 128.728], ["M9", 28.36, 132.728], ["M9", 28.36, 136.728],
  ["M9", 30.12, 124.728], ["M9", 30.12, 128.728], ["M9", 30.12, 132.728], ["M9", 30.12, 136.728],
  ["M9", 35.56, 124.728], ["M9", 35.56, 128.728], ["M9", 35.56, 132.728], ["M9", 35.56, 136.728],
  ["M9", 64.36, 124.728], ["M9", 64.36, 128.728], ["M9", 64.36, 132.728], ["M9", 64.36, 136.728],
  ["M9", 66.12, 124.728], ["M9", 66.12, 128.728], ["M9", 66.12, 132.728], ["M9", 66.12, 136.728],
  ["M9", 71.56, 124.728], ["M9", 71.56, 128.728], ["M9", 71.56, 132.728], ["M9", 71.56, 136.728],
  ["M9", 73.32, 124.728], ["M9", 73.32, 128.728], ["M9", 73.32, 132.728], ["M9", 73.32, 136.728],
  ["M9", 102.12, 124.728], ["M9", 102.12, 128.728], ["M9", 102.12, 132.728], ["M9", 102.12, 136.728],
  ["M9", 107.56, 124.728], ["M9", 107.56, 128.728], ["M9", 107.56, 132.728], ["M9", 107.56, 136.728],
  ["M9", 109.32, 124.728], ["M9", 109.32, 128.728], ["M9", 109.32, 132.728], ["M9", 109.32, 136.728],
  ["M9", 114.76, 124.728], ["M9", 114.76, 128.728], ["M9", 114.76, 132.728], ["M9", 114.76, 136.728],
  ["M9", 116.52, 124.728], ["M9", 116.52, 128.728], ["M9", 116.52, 132.728], ["M9", 116.52, 136.728],
  ["M9", 143.56, 124.728], ["M9", 143.56, 128.728], ["M9", 143.56, 132.728], ["M9", 143.56, 136.728],
  ["M9", 145.32, 124.728], ["M9", 145.32, 128.728], ["M9", 145.32, 132.728], ["M9", 145.32, 136.728],
  ["M9", 150.76, 124.728], ["M9", 150.76, 128.728], ["M9", 150.76, 132.728], ["M9", 150.76, 136.728],
  ["M9", 152.52, 124.728], ["M9", 152.52, 128.728], ["M9", 152.52, 132.728], ["M9", 152.52, 136.728],
  ["M9", 186.76, 124.728], ["M9", 186.76, 128.728], ["M9", 186.76, 132.728], ["M9", 186.76, 136.728],
  ["M9", 188.52, 124.728], ["M9", 188.52, 128.728], ["M9", 188.52, 132.728], ["M9", 188.52, 136.728],
  ["M9", 193.96, 124.728], ["M9", 193.96, 128.728], ["M9", 193.96, 132.728], ["M9", 193.96, 136.728],
  ["M9", 195.72, 124.728], ["M9", 195.72, 128.728], ["M9", 195.72, 132.728], ["M9", 195.72, 136.728],
  ["M9", 222.76, 124.728], ["M9", 222.76, 128.728], ["M9", 222.76, 132.728], ["M9", 222.76, 136.728],
  ["M9", 224.52, 124.728], ["M9", 224.52, 128.728], ["M9", 224.52, 132.728], ["M9", 224.52, 136.728],
  ["M9", 229.96, 124.728], ["M9", 229.96, 128.728], ["M9", 229.96, 132.728], ["M9", 229.96, 136.728],
  ["M9", 231.72, 124.728], ["M9", 231.72, 128.728], ["M9", 231.72, 132.728], ["M9", 231.72, 136.728],
  ["M9", 265.96, 124.728], ["M9", 265.96, 128.728], ["M9", 265.96, 132.728], ["M9", 265.96, 136.728],
  ["M9", 267.72, 124.728], ["M9", 267.72, 128.728], ["M9", 267.72, 132.728], ["M9", 267.72, 136.728],
  ["M9", 273.16, 124.728], ["M9", 273.16, 128.728], ["M9", 273.16, 132.728], ["M9", 273.16, 136.728],
  ["M9", 274.92, 124.728], ["M9", 274.92, 128.728], ["M9", 274.92, 132.728], ["M9", 274.92, 136.728],
  ["M9", 22.92, 164.728], ["M9", 22.92, 168.728], ["M9", 22.92, 172.728], ["M9", 22.92, 176.728],
  ["M9", 28.36, 164.728], ["M9", 28.36, 168.728], ["M9", 28.36, 172.728], ["M9", 28.36, 176.728],
  ["M9", 30.12, 164.728], ["M9", 30.12, 168.728], ["M9", 30.12, 172.728], ["M9", 30.12, 176.728],
  ["M9", 35.56, 164.728], ["M9", 35.56, 168.728], ["M9", 35.56, 172.728], ["M9", 35.56, 176.728],
  ["M9", 64.36, 164.728], ["M9", 64.36, 168.728], ["M9", 64.36, 172.728], ["M9", 64.36, 176.728],
  ["M9", 66.12, 164.728], ["M9", 66.12, 168.728], ["M9", 66.12, 172.728], ["M9", 66.12, 176.728],
  ["M9", 71.56, 164.728], ["M9", 71.56, 168.728], ["M9", 71.56, 172.728], ["M9", 71.56, 176.728],
  ["M9", 73.32, 164.728], ["M9", 73.32, 168.728], ["M9", 73.32, 172.728], ["M9", 73.32, 176.728],
  ["M9", 102.12, 164.728], ["M9", 102.12, 168.728], ["M9", 102.12, 172.728], ["M9", 102.12, 176.728],
  ["M9", 107.56, 164.728], ["M9", 107.56, 168.728], ["M9", 107.56, 172.728], ["M9", 107.56, 176.728],
  ["M9", 109.32, 164.728], ["M9", 109.32, 168.728], ["M9", 109.32, 172.728], ["M9", 109.32, 176.728],
  ["M9", 114.76, 164.728], ["M9", 114.76, 168.728], ["M9", 114.76, 172.728], ["M9", 114.76, 176.728],
  ["M9", 116.52, 164.728], ["M9", 116.52, 168.728], ["M9", 116.52, 172.728], ["M9", 116.52, 176.728],
  ["M9", 143.56, 164.728], ["M9", 143.56, 168.728], ["M9", 143.56, 172.728], ["M9", 143.56, 176.728],
  ["M9", 145.32, 164.728], ["M9", 145.32, 168.728], ["M9", 145.32, 172.728], ["M9", 145.32, 176.728],
  ["M9", 150.76, 164.728], ["M9", 150.76, 168.728], ["M9", 150.76, 172.728], ["M9", 150.76, 176.728],
  ["M9", 152.52, 164.728], ["M9", 152.52, 168.728], ["M9", 152.52, 172.728], ["M9", 152.52, 176.728],
  ["M9", 186.76, 164.728], ["M9", 186.76, 168.728], ["M9", 186.76, 172.728], ["M9", 186.76, 176.728],
  ["M9", 188.52, 164.728], ["M9", 188.52, 168.728], ["M9", 188.52, 172.728], ["M9", 188.52, 176.728],
  ["M9", 193.96, 164.728], ["M9", 193.96, 168.728], ["M9", 193.96, 172.728], ["M9", 193.96, 176.728],
  ["M9", 195.72, 164.728], ["M9", 195.72, 168.728], ["M9", 195.72, 172.728], ["M9", 195.72, 176.728],
  ["M9", 222.76, 164.728], ["M9", 222.76, 168.728], ["M9", 222.76, 172.728], ["M9", 222.76, 176.728],
  ["M9", 224.52, 164.728], ["M9", 224.52, 168.728], ["M9", 224.52, 172.728], ["M9", 224.52, 176.728],
  ["M9", 229.96, 164.728], ["M9", 229.96, 168.728], ["M9", 229.96, 172.728], ["M9", 229.96, 176.728],
  ["M9", 231.72, 164.728], ["M9", 231.72, 168.728], ["M9", 231.72, 172.728], ["M9", 231.72, 176.728],
  ["M9", 265.96, 164.728], ["M9", 265.96, 168.728], ["M9", 265.96, 172.728], ["M9", 265.96, 176.728],
  ["M9", 267.72, 164.728], ["M9", 267.72, 168.728], ["M9", 267.72, 172.728], ["M9", 267.72, 176.728],
  ["M9", 273.16, 164.728], ["M9", 273.16, 168.728], ["M9", 273.16, 172.728], ["M9", 273.16, 176.728],
  ["M9", 274.92, 164.728], ["M9", 274.92, 168.728], ["M9", 274.92, 172.728], ["M9", 274.92, 176.728],
]


# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL carries the scan ports with scan_out tied low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["node_data[508]", "node_data[509]", "node_data[510]", "node_data[511]"]
reason = "bits 511:508 of a node line are 0 by the node format"

# CROSSINGS
# The reset entry serves both modes, because no reset is bypassed in shift.
# Once the chains are stitched, shift mode is not searched, so an entry of its
# own would match nothing there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "sens_rst_n"]
reason = "each reset enters its own domain through a two-flop synchroniser and is then used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.core_req", "u_sensor_if.sens_ack", "u_sensor_if.core_flush", "u_sensor_if.sens_flush_ack"]
reason = "four-phase measurement request and acknowledge between clk and sens_clk, and the flush that a core reset sends to the sensor side with its acknowledge, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.code_held"]
reason = "the sensor code is held stable while the acknowledge is high and is sampled in clk only after the synchronised acknowledge"

# COVERAGE
[[coverage.exclude]]
module = "rfu_encode_ctl"
text = ["saturate_increment = (exponent == 8'd255)", "saturate_shift = (shift == 9'd278)"]
reason = "inputs below 2^100 give a step exponent of at most 218 before coarsening, and at most 31 coarser frames are tried, so no step exponent reaches 255 and the saturation arms are unreachable"

[[coverage.exclude]]
module = "rfu_encode_ctl"
text = ["align_distance[value_index] = shift_negative", "if (shift_negative) begin"]
reason = "a set's step exponent is derived from the larger exponent field of that set's own extremes, so e + 23 - b is never negative for any of them"
