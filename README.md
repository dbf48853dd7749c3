# Whirlwind-RFU

Whirlwind-RFU is the compressed-leaf BVH refit unit of a GPU ray-tracing core.
Each frame it reads the leaf blocks of a mesh and their new vertex positions,
re-encodes every block against a new origin and exponent (splitting blocks
that outgrow their 128-byte slot), writes the blocks back in place and refits
their 8-wide parent nodes. It is one flat level, `rfu`, in ASAP7 at 1.2 GHz,
with 16 SRAMs, a thermal and droop sensor macro and the two pipeline stations
of the cluster's 552-bit L1-to-texture bus.

![placed layout](doc/layout.png)

The picture is drawn by `flow/picture.py` from the timing-driven placement at
commit eff1d5a: the input buffer (north-west), partial nodes (south-west),
vertex buffer (north), split queue (north-east) and output staging
(south-east), the sensor with its keep-out (red) and the bus-station fences
(green).

![routed layout, M4 to M7](doc/layout_routed.png)

The routed layout (M4 blue, M5 red, M6 green, M7 orange) is drawn by
`flow/gds_picture.py` (`make routed-picture`) from the GDS of the first
sign-off run, route of commit 7316fc4. M6 carries the signals that cross the
SRAM fields.

## Status

Not signed off. The RTL is frozen (sources of commit ada6a3c) and the outline
is fixed. The clock tree was rebuilt (commit 1a7d8c8) after global-route
timing showed detours over two SRAMs and a clock-gate clone across a macro,
and the global route stage now repairs setup and hold. That build was routed
in detail (6 router violations left at the supply grid) and finished without
the ECO stage, and the first full sign-off run on its GDS covered both modes
at every corner (`runs/2026-12-23-first-signoff.rst`). Its verdict is SIGNOFF
FAIL: 22 checks passed (among them drc on 111 windows, gatesim, equiv, rtl,
mutants, coverage, crossings and power at 166.7 mW), and routing, lvs, slack,
clocks, electrical and ir failed. The pending list was written while the run
was under way, so it did not yet cover them; every miss is now listed in
`signoff/pending`. The hand-off views (`make views`) were built from that
GDS.
Figures come from the commits and runs that each row names (`runs/`). Every
CI step (`make ci`) passed on a fresh clone of commit 31a1026 in 20.5 minutes
at 4 threads.

| Target | Limit | Measured | Run |
|---|---|---|---|
| steady-state cycles per block | at most 5.00 | 4.95 | bench run `workload`, commit 5642427 |
| bench runs | all pass | 11 of 11 | `signoff run --only lock,design,bench`, commit 5642427 |
| mutants caught | 85% general, 70% control | 96.7%, 100% (1 survivor) | `signoff run --only mutants`, commit 5642427 |
| coverage | 90% lines and branches | 100% lines, 99.88% branches | `signoff run --only coverage`, commit 5642427 |
| synthesised cells | 1.5 x 100,000 | 101,532 | synthesis at commit db7b38c |
| placed cells | | 104,703 | placement at commit eff1d5a |
| utilisation at floorplan | 52% | 52.49% | floorplan at commit 4dbbe31 (fixed outline) |
| outline | 1.6:1 | 1.600 (core 283.392 x 177.120 um, die 287.712 x 181.440 um, 52,202 um2) | floorplan at commit 4dbbe31 |
| setup WNS at placement, SS, `func` | -42 ps (5% of 833 ps) | -4.8 ps (TNS -25 ps), ideal clocks | placement at commit eff1d5a, repeated exactly at 96fcb70 with the fixed outline |
| setup WNS after the clock tree, SS | 0 at sign-off | -14.6 ps (TNS -0.07 ns) | clock tree stage of commit 1a7d8c8 (run 2026-12-23-cts-rebuild) |
| hold WNS after the clock tree | 0 at sign-off | -34.0 ps SS, -89.8 ps FF | clock tree stage of commit 1a7d8c8 |
| setup WNS at global route, SS, after its repair | 0 at sign-off | -25.4 ps (TNS -0.25 ns); -311.3 ps on the tree of 31a1026 without repair | global route stage of commit 1a7d8c8 (run 2026-12-23-grt-rebuild) |
| hold WNS at global route, after its repair | 0 at sign-off | 0.0 ps SS, -1.7 ps FF; -232.3 and -141.6 ps before | global route stage of commit 1a7d8c8 |
| global route overflow | 0 | 0 before the stage's repair; not measured after it | global route stage of commit 1a7d8c8 |
| setup WNS routed, SS | 0 | -71.2 ps (298 endpoints, TNS -4.18 ns), `pos_data[133]` to `u_fetch.hold_triangles[93]` | first sign-off run (`slack`) on the route of commit 7316fc4, no ECO |
| hold WNS routed | 0 | 0.0 ps SS, -5.1 ps FF (26 endpoints, TNS -60 ps, `u_writer` skid registers) | same run |
| router violations | 0 | 6 after 20 passes (5 shorts and 1 spacing to VDD or VSS on M6 and M3) | detailed route of commit 7316fc4, 14 threads, 1 h 50 min |
| antenna violations | 0 | 0 (`check_antennas`) | detailed route of commit 7316fc4 |
| SLVT share | at most 28% | 1.48% | `checks/slvt_share.py` on the route of commit 7316fc4 |
| static IR drop per rail | at most 2% | 18.9% VDD, 14.4% VSS, worst at the north-east SRAMs | first sign-off run (`ir`), route of commit 7316fc4 |
| static IR drop at the sensor | at most 1% per rail | 0.87% VDD, 0.74% VSS | `checks/sensor_drop.py` on that run's `ir` results |
| slew and capacitance | Liberty and SDC limits | 1,741 slew misses at SS (893 clock-gate `SE` pins), 1 capacitance miss | first sign-off run (`electrical`) |
| gate-level simulation | all runs pass | 22 of 22 on the synthesised and the final netlist | first sign-off run (`gatesim`) |
| scan shift on the final netlist | 17 chains | 17 of 17, 25,437 flops | `checks/scan_shift.py` on the route of commit 7316fc4 |

Open items:

- The ECO stage on the routed database (`flow/eco.tcl`: extraction, clock-gate
  move, repair, incremental route) is written but has not run. `make final`
  depends on it. The sign-off GDS was finished from the detailed route
  directly (`RFU_FINAL_INPUT`).
- Two shorts (`lvs`) from the six router violations at the grid, on M6 beside
  `u_gather.u_vbuf_bank1` and on M3 at (240.6, 93.7) um.
- Setup misses by 71 ps and hold by 5 ps at FF after routing.
- Slew. The flow's constraints hold `scan_en` at 0 by case analysis, so the
  enable net of the 923 clock gates is never repaired, and sign-off finds up
  to 1.18 ns there. The constant `node_data[511:508]` buffers share one tie
  cell (3.64 ns). About 850 other pins are over 320 ps and not yet read.
- IR drop of 18.9% (VDD) and 14.4% (VSS) against 2%, worst at the SRAMs in
  the north-east. 24,138 of 275,266 supply nodes drop more than 2%. The grid
  and the SRAM connections are still to be read.
- Clocks: 277 of 3,395 port registers sit more than 5% of the period from
  the mean clock arrival at SS (worst +66.3 ps), and 12 register clock pins
  exceed 60 ps of slew at TT.
- One mutant survives (bit 26 of a lane's shift, reached only by step
  exponents of 233 and above, which no legal input gives).
- The lane regions were dropped: with only the lane flops as members they made
  global placement diverge (`runs/2026-12-23-lane-regions.rst`). Regions that
  hold whole lanes need the lanes kept as modules in synthesis.
- The locked limits give `cells = 100000` where the requirements say about
  50,000. The design (101,532 synthesised cells) lies inside the lock.

## Documents

- `doc/interface.rst`: ports, registers, block and node formats, encoding rule, resets
- `doc/microarchitecture.rst`: units, memories and internal streams
- `doc/plan.rst`: rate, fit limits, budgets, clocking, floorplan and power grid
- `doc/design_review.rst`: review cases and what covers each
- `runs/`: run table and records

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's self-checks, `signoff run signoff/rfu.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement,
`signoff run --early` on the placed database and the floorplan check.

`make` builds through placement, `make gds` through the clock tree, routing
and fill to `build/rfu/6_final.gds`, and `make views` writes the hand-off
views. `make signoff` rebuilds everything and runs `signoff run
signoff/rfu.toml` with the project's own checks: the scan shift simulation
(`checks/scan_shift.py`), the four-state simulation, the drop at the sensor's
pins, the outline and utilisation, and the SLVT share. Build output goes to
`build/`.
