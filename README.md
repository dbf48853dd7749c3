# Whirlwind-RFU

Whirlwind-RFU is the compressed-leaf BVH refit unit of a GPU ray-tracing core.
Each frame it reads the leaf blocks of a mesh and their new vertex positions,
re-encodes every block against a new origin and exponent (splitting blocks
that outgrow their 128-byte slot), writes the blocks back in place and refits
their 8-wide parent nodes. It is one flat level, `rfu`, in ASAP7 at 1.2 GHz,
with 16 SRAMs, a thermal and droop sensor macro and the two pipeline stations
of the cluster's 552-bit L1-to-texture bus.

![placed layout](doc/layout.png)

The picture is drawn by `flow/picture.py` (`make picture`) from the placement
of commit 117cbea on the 1.6:1 die: the input buffer (north-west),
partial nodes (south-west), vertex buffer (north), split queue (north-east)
and output staging (south-east), the sensor with its keep-out (red), the four
lane regions round it (orange) and the bus-station fences (green).
`doc/layout_routed.png` shows the M4 to M7 wiring of layout B after the ECO
stage (`flow/gds_picture.py`, `make routed-picture`, on the GDS of the
sign-off run of commit 829e0db).

## Status

Not signed off, and release 1.0 has not been made.

Layout B is the RTL of commit 117cbea on the 1.6:1 die
(`runs/2026-12-26-first-layout-16.rst`), taken through the detailed route,
six ECO passes and fill. The ECO stage keeps every wire that its edits do
not touch, holds the port registers to the mean clock arrival at all
registers, sizes clock gates by their routed slew, swaps no pins in setup
repair (`runs/2026-12-27-eco-gates-and-port-mean.rst`), delays the clock
of failing clock gates (`runs/2026-12-27-eco-gate-skew.rst`) and gives
failing clock gates, and the gates of late port registers, their LVT
flavour and, from the third pass on, runs a setup round that only resizes
cells (`runs/2026-12-27-eco-gate-flavours.rst`). The first
pass ran under `make eco THREADS=12` at commit 26c9a7c, which repairs as
commit bb1f033 does, and its route in fresh sessions with the script of
commit 8915b77, the second try given the nets round one stuck pin by hand.
The second to sixth passes ran by hand, each on the route before it, the
second with the scripts of commit bb1f033, the third and fourth with those
of commit 680b313, the fifth with those of commit 78d76a4 and the sixth with
those of commit 1481609. `make signoff THREADS=12` at commit 829e0db, which
makes six passes by default, ran the final stage, the GDS, the views,
`signoff run signoff/rfu.toml --record` and the project's own checks on the
stage stamped for six passes. The run ended SIGNOFF OPEN: 27 checks pass,
among them drc, lvs, ir, routing, clocks, electrical, gatesim, equiv and
crossings, and only setup is open, at -23.85 ps (23 endpoints, TNS
-0.13 ns) on encoder paths and `wr_ready`. Hold, slew and the port skew are
met at every corner. The five-pass sign-off run (commit 8f8a777, setup
-23.91 ps) and a seventh pass that was dropped are in
`runs/2026-12-27-eco-gate-flavours.rst`. The fourth
pass's sign-off run (commit 6eb41ab, setup -29.59 ps, 12 port registers
beyond the skew limit) and the third pass's (commit 680b313) are in
`runs/2026-12-27-eco-gate-skew.rst`, the second pass's (commit 68b2bbc,
setup -52.85 ps, hold, slew and clocks met) in
`runs/2026-12-27-eco-second-pass.rst`, and the earlier ones in
`runs/2026-12-27-eco-gates-and-port-mean.rst`,
`runs/2026-12-27-incremental-eco.rst` and
`runs/2026-12-26-layout-b-signoff.rst`.

### Layout B (RTL of commit 117cbea)

| Target | Limit | Measured | Run |
|---|---|---|---|
| steady-state cycles per block | at most 5.00 | 4.95 | bench run `workload`, sign-off run of commit 829e0db |
| cycles per block, one block in four split, latency 40 | at most 5.00 | 5.00 | that run (`workload`) |
| cycles per block, one in eight split with coarsened halves, latency 600 | at most 5.00 | 5.30 (miss; the workload run holds it to 5.30) | `make rate` at commit bac5fa3, and `workload` in that run |
| read window | `rd_rsp_ready` falls only with 32 blocks in the vertex buffer | held 89 cycles with fewer (miss) | `make rate` at commit bac5fa3 |
| cycles added by a lone `wr_ready` stall of S cycles | 0 for S up to 5, at most 1.4 S above | 48, 102 and 432 for S of 50, 100 and 400 (S of 5 not recorded) | scratch run of the RTL repair record, 480 unsplit blocks, latency 40 |
| bench runs, coverage | all pass; 90% lines and branches | 11 of 11 runs; 99.8% lines, 99.5% branches | sign-off run of commit 829e0db |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; one survivor (bit 26 of a lane's shift) | that run |
| equivalence, gate-level simulation, crossings | pass | 6 of 6; 22 of 22 on the synthesised and final netlists; 5 of 5 | that run |
| synthesised cells | 1.5 x 100,000 | 101,957 | `make synth` at commit 117cbea |
| outline | 1.6:1, 52,202 to 52,204 um2 | die 289.008 x 180.630 um, 1.6000, 52,203.5 um2 | `checks/outline.py` on that database |
| setup WNS at placement, SS, `func` | -42 ps (5% of 833 ps) | -0.08 ps (TNS -0.00 ns) | `make place THREADS=6` at commit 117cbea |
| global route | no overflow | none; setup -57.6 ps (TNS -4.21 ns) | `make global-route THREADS=8` at commit a6f2061 |
| router violations | 0 | 0 after 13 passes; 0 after the first ECO pass's route of 2,893 nets and 34 more round two stuck pins, the second pass's 1,535 nets, the third pass's 2,135, the fourth's 1,524, the fifth's 1,443 and the sixth's 1,386; 0 antenna violations | `make route THREADS=12` at commit ec815df; the ECO routes of commits 8915b77, bb1f033, 680b313, 78d76a4 and 1481609 |
| setup WNS, SS | 0 | -23.85 ps, 23 of 54,428 endpoints, TNS -0.13 ns (miss); -23.91, -29.59, -29.88, -52.85, -63.95, -63.8 and -56.8 ps with the earlier ECO stages | sign-off run of commit 829e0db; sign-off runs of commits 8f8a777, 6eb41ab, 680b313, 68b2bbc, bb1f033, 791b533 and 1efd338 |
| hold WNS, SS, TT and FF, both modes | 0 | met (+2.6 ps at FF, +9.5 ps TT, +9.8 ps SS); -2.3 ps at FF on 2 scan endpoints after the third pass | sign-off run of commit 829e0db |
| slew and capacitance | Liberty and SDC limits | no miss at SS, TT or FF; 1 pin at 320.03 ps after the third pass | that run (`electrical`) |
| port registers within 5% of the mean clock arrival | 41.65 ps | none beyond at any corner, worst `wr_data[144]` at +37.2 ps at SS; 12 beyond at SS after the third and fourth passes; 21 beyond on the tree stage's estimate | that run (`clocks`); `make port-skew` in `make signoff` at commit 829e0db |
| clock slew at TT | 60 ps | 0 of 25,515 pins over, worst 46.9 ps | that run (`clocks`) |
| kit rules | none broken | 3 of 3 items pass | that run (`drc`) |
| LVS, routing, placement, macros, grid | pass | pass | that run |
| static IR drop per rail | at most 2% | 1.55% VDD, 1.44% VSS | that run (`ir`) |
| static IR drop at the sensor | at most 1% per rail | 0.611% at worst | `checks/sensor_drop.py` on that run |
| lane centroid from the sensor centre | within 5 um in x and y | -0.21 um, +0.50 um; no cell in the keep-out; no signal on M1 to M5 over the sensor | `checks/sensor_placement.py --routed` on that database |
| SLVT share | at most 28% | 1.56% of 122,471 cells | `checks/slvt_share.py` on that database |
| scan shift on the final netlist | 17 chains | 17 of 17 | `checks/scan_shift.py` in `make signoff` at commit 829e0db |
| dynamic power at SS | reported | 161.7 mW | that run (`power`) |
| four-state simulation | no control output unknown after reset | pass, 400 cycles after reset, on the RTL as Yosys elaborates it | `make four-state` in `make signoff` at commit 829e0db |
| sign-off record | figures within 2% of `runs/signoff.csv` | written by that run (`--record`) | sign-off run of commit 829e0db |

## Closed

- Function of the repaired RTL: the 11 bench runs, mutants and coverage
  pass, and the reference model passes its own tests. The four functional
  faults of the RTL repair record are mended, each with a bench check that
  failed before. The want_b mutant is now caught by the workload run.
- Outline: the die is 1.6000:1, and `checks/outline.py` and the floorplan
  check hold the die, not the core, to it.
- Placement model: the early gate clock is -80 ps on the gates' clock pins
  only, and detailed placement repairs on legal positions.
- Layout B's route: no router violation, no antenna violation, LVS clean,
  kit rules clean, hold met at every corner, IR drop within its limits.
- Slew and capacitance of layout B: no miss at any corner.
- Port skew of layout B: no port register beyond 41.65 ps of the mean at
  any corner after the fifth ECO pass.

## Open

- Setup: -23.85 ps at SS, 23 endpoints, TNS -0.13 ns. The worst path, into
  `u_encode.e3_fit`, crosses 143 um on one net and is SLVT throughout; a
  buffer halfway along that net made it -33.0 ps, because the route laid
  both halves on M2 to M4, and was dropped. Next are
  `u_encode.issue_values[140]` (-21.7 ps) and `wr_ready` into the output
  staging (-13.7 ps, its clock gates -9.9 ps). Eight ECO stages have missed
  the target (-56.8, -63.8, -63.95, -52.85, -29.88, -29.59, -23.91 and
  -23.85 ps).
- The first ECO pass's route needed a second try after a DRT-1231 stop, and
  that try was given the nets round the next stuck pin by hand; `make` would
  find it in a try of its own.
- The grid stage still draws the M8 stubs at the sensor keep-out, which the
  final stage mends.
- Rate: one block in eight split with coarsened halves runs at 5.30 cycles a
  block, because split decisions take about 6 + 2k cycles for k coarsening
  steps and the input buffer stages one record. The read-window rule fails
  with every block coarsened (decisions take 4 + k cycles). Three passes were
  made (RTL repair record); the remaining fixes are changes of the
  architecture that the fixed core has no room for.
- Write stall: after a 200-cycle `wr_ready` stall, parked lines leave at one
  every three cycles, which is all that the staging pair moves (the plan,
  section Output staging), and a return is held in 114 of 200 cycles. `make
  rate` fails there, because it expects one line a cycle and at most 32 held
  cycles. It also still holds `wr_ready` 40 cycles on and 40 off to 5.00
  cycles a block (10.33), a limit that no requirement sets.
- One mutant survives in a lane's shift (bit 26, reached only by step
  exponents of 233 and above, which no legal input gives).
- `make signoff` has not run from a clean checkout (it ran at commit 829e0db
  on a build folder whose stages were already made), and `make` at that
  commit has not run the six passes in sequence: the signed database's
  passes ran with the scripts of five different commits.
- The locked limits give `cells = 100000` where the requirements say about
  50,000. The design (101,957 synthesised cells) lies inside the lock.

CI (`make ci`, through `.ci/run` with an empty HOME) passed 7 of 7 steps on a
clean worktree of commit 829e0db at 3 threads (11 min).

## Documents

- `doc/interface.rst`: ports, registers, block and node formats, encoding rule, resets
- `doc/microarchitecture.rst`: units, memories and internal streams
- `doc/plan.rst`: rate, fit limits, budgets, clocking, floorplan and power grid
- `doc/design_review.rst`: review cases and what covers each
- `doc/sensor.rst`: the sensor's placement, drop, interface timing and views
- `doc/integration.rst`: ports, clocks, resets, scan, supply and hand-off views for the chip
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

`make` builds through placement, `make gds` through the clock tree, routing,
the ECO stage and fill to `build/rfu/6_final.gds`, and `make views` writes the hand-off
views. The ECO stage makes six passes (`ECO_PASSES`), each on the
extraction of the route before it. `make signoff` rebuilds everything and runs `signoff run
signoff/rfu.toml` with the project's own checks: the scan shift simulation
(`checks/scan_shift.py`), the four-state simulation, the rate run, the drop at the sensor's
pins, the sensor placement on the routed database, the port skew at the
clock tree stage, the outline and utilisation, and the SLVT share.
`make rate` builds the bench and runs its `rate` run, which holds the plan's
one-in-eight split workload, the read window with every block coarsened and
the write back-pressure cases, outside the sign-off bench runs.
`make clock-routes` runs the global route stage's first route alone on the
clock tree stage's database (about 25 minutes), lists the clock nets that
detour and fails if any port register lies beyond the skew limit there, so a
tree can be judged before the stage's repair rounds. Build
output goes to `build/`. Each back-end figure above names its run, and each
run record gives the thread count it used, since a run repeats exactly only
at a fixed count.
