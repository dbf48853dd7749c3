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
stage (`flow/gds_picture.py`, `make routed-picture`, on the GDS of the final
stage of commit a427859).

## Status

Not signed off, and release 1.0 has not been made.

Layout B is the RTL of commit 117cbea on the 1.6:1 die
(`runs/2026-12-26-first-layout-16.rst`), taken through the detailed route,
the ECO stage and fill, and signed off by `make signoff THREADS=12` at commit
763939f (`runs/2026-12-26-layout-b-signoff.rst`). The command gave SIGNOFF
FAIL: 24 checks pass, and drc, clocks, electrical and record fail, with
slack open. Since that run the final stage mends the M8 spacing miss and the
ECO stage judges each repair on the extraction. Their run (by hand, in a
second build folder) was signed off by `signoff run -j 12 --record` at commit
1efd338: SIGNOFF FAIL, 25 checks pass (drc among them), record fails only on
its stale pending row (now removed), and slack, clocks and electrical stay
open with setup -56.8 ps (259 endpoints, TNS -3.67 ns), the same port
register at +46.8 ps, 7 clock pins over 60 ps (104.5 ps) and 11 slew pins.

### Layout B (RTL of commit 117cbea)

| Target | Limit | Measured | Run |
|---|---|---|---|
| steady-state cycles per block | at most 5.00 | 4.95 | bench run `workload`, sign-off run of commit 763939f |
| cycles per block, one block in four split, latency 40 | at most 5.00 | 5.00 | that run (`workload`) |
| cycles per block, one in eight split with coarsened halves, latency 600 | at most 5.00 | 5.30 (miss; the workload run holds it to 5.30) | `make rate`, and `workload` in that run |
| read window | `rd_rsp_ready` falls only with 32 blocks in the vertex buffer | held 89 cycles with fewer (miss) | `make rate` in that run |
| cycles added by a lone `wr_ready` stall of S cycles | 0 for S up to 5, at most 1.4 S above | 48, 102 and 432 for S of 50, 100 and 400 (S of 5 not recorded) | scratch run of the RTL repair record, 480 unsplit blocks, latency 40 |
| bench runs, coverage | all pass; 90% lines and branches | 11 of 11 runs; 99.8% lines, 99.5% branches | sign-off run of commit 763939f |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; one survivor (bit 26 of a lane's shift) | that run |
| equivalence, gate-level simulation, crossings | pass | 6 of 6; 22 of 22 on the synthesised and final netlists; 5 of 5 | that run |
| synthesised cells | 1.5 x 100,000 | 101,957 | `make synth` at commit 117cbea |
| outline | 1.6:1, 52,202 to 52,204 um2 | die 289.008 x 180.630 um, 1.6000, 52,203.5 um2 | `checks/outline.py` in that run |
| setup WNS at placement, SS, `func` | -42 ps (5% of 833 ps) | -0.08 ps (TNS -0.00 ns) | `make place THREADS=6` at commit 117cbea |
| global route | no overflow | none; setup -57.6 ps (TNS -4.21 ns) | `make global-route THREADS=8` at commit a6f2061 |
| router violations | 0 | 0 after 13 passes; 0 after the ECO stage's route (15 passes); 0 antenna violations | `make route THREADS=12`, `make gds THREADS=12` at commit ec815df |
| setup WNS, SS | 0 | -68.6 ps, 490 of 54,428 endpoints, TNS -9.51 ns (miss); with the changed ECO stage -56.8 ps, 259 endpoints, TNS -3.67 ns (miss) | sign-off run of commit 763939f; `signoff run` at commit 1efd338 on the ECO stage of commit 56e90ad, by hand |
| hold WNS, SS, TT and FF, both modes | 0 | met (+2.4 ps at FF) | sign-off run of commit 763939f |
| slew and capacitance | Liberty and SDC limits | 11 slew misses at SS (worst 331.8 ps against 320 ps); no capacitance miss | that run (`electrical`) |
| port registers within 5% of the mean clock arrival | 41.65 ps | 1 of 3,403 beyond at SS (+45.9 ps), none at TT and FF; 21 beyond on the tree stage's estimate | that run (`clocks`); `make port-skew` in that run |
| clock slew at TT | 60 ps | 7 of 25,515 pins over, worst 108.9 ps (miss) | that run (`clocks`) |
| kit rules | none broken | 15 M8.S.5 markers (miss); 3 of 3 items pass after the final stage's M8 mend | that run (`drc`); `signoff run` at commit 1efd338 on the changed ECO stage's database |
| LVS, routing, placement, macros, grid | pass | pass | that run |
| static IR drop per rail | at most 2% | 1.55% VDD, 1.44% VSS | that run (`ir`) |
| static IR drop at the sensor | at most 1% per rail | 0.611% VDD, 0.459% VSS | `checks/sensor_drop.py` in that run |
| lane centroid from the sensor centre | within 5 um in x and y | -0.21 um, +0.50 um; no cell in the keep-out; no signal on M1 to M5 over the sensor | `checks/sensor_placement.py --routed` in that run |
| SLVT share | at most 28% | 1.5% of 121,859 cells | `checks/slvt_share.py` in that run |
| scan shift on the final netlist | 17 chains | 17 of 17 | `checks/scan_shift.py` in that run |
| dynamic power at SS | reported | 161.3 mW | that run (`power`) |
| four-state simulation | no control output unknown after reset | pass, 400 cycles after reset, on the RTL as Yosys elaborates it (in the sign-off run it could not compile the RTL) | `checks/four_state.py` at commit f50b887 |
| sign-off record | figures within 2% of `runs/signoff.csv` | 4 figures off and 2 missing in the run of 763939f; written by the run of 1efd338 (`--record`) | those runs (`record`) |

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
  hold met at every corner, IR drop within its limits.

## Open

- Setup: -68.6 ps at SS in the sign-off run. 180 of the 490 missing
  endpoints are clock-gate enables, whose gates take their clock about
  110 ps ahead of their registers; the worst is the input `wr_ready` into
  the `_157242` gates. The ECO stage then in use repaired on estimates that
  it made itself and left the worst paths as they were. It now reads the
  extraction again after each repair and runs three setup rounds: -42.7 ps
  (TNS -0.39 ns) before its route, -56.8 ps (TNS -3.67 ns) after it, with the
  same `wr_ready` path worst. The stage routes every net again, which moves
  nets that no repair touched; an incremental route is the next change.
- Clock slew: 7 pins over 60 ps at TT, behind gate `_157173__split15`
  (ICGx2), whose net the ECO stage's full reroute made 84 um long.
- Port skew: one port register (`u_writer.u_stage.parked[4]`) is 4.3 ps
  beyond the limit at SS. The tree stage's own estimate (`make port-skew`)
  still puts 21 north-edge skid registers beyond it, so that check of
  `make signoff` fails.
- Slew: 11 pins over 320 ps at SS, on routes that the ECO stage's full
  reroute made longer.
- Kit rules: the sign-off run of 763939f failed M8.S.5 at the sensor
  keep-out. The final stage now extends the 33 affected straps, and drc
  passes on the changed ECO stage's database (111 of 551 windows, the
  command's draw). The grid stage still draws the stubs.
- Sign-off record: `runs/signoff.csv` now holds the figures of the changed
  ECO stage's sign-off run (written by `signoff run --record`), and `make
  signoff` passes `--record`.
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
- `make signoff` has not run from a clean checkout.
- The locked limits give `cells = 100000` where the requirements say about
  50,000. The design (101,957 synthesised cells) lies inside the lock.

CI (`make ci`, through `.ci/run` with an empty HOME) passed 7 of 7 steps on a
clean worktree of commit 1efd338 at 3 threads (12 min).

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
views. `make signoff` rebuilds everything and runs `signoff run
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
