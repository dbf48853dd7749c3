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
`doc/layout_routed.png` shows the M4 to M7 wiring of the earlier layout (ECO
route, commit 6cedc56, die 287.712 by 181.440 um).

## Status

Not signed off, and release 1.0 has not been made.

The RTL of commit 117cbea repairs six faults against the interface
specification and the plan (`runs/2026-12-26-rtl-repairs.rst`): overflow slot
65,535, `OVERFLOW_NEXT` kept through a core reset, a flush of the sensor
handshake on a core reset, the 640-line read window, the rate with one block
in four split and, in part, the rate under write back-pressure. The die is now
1.6:1, and placement models the early gate clock as the plan says
(`runs/2026-12-26-die-and-placement.rst`). A new layout of this RTL has been
built through the global route stage (layout B of
`runs/2026-12-26-first-layout-16.rst`); the detailed route, the ECO stage,
fill and a sign-off run have not run on it. The figures of the earlier layout (RTL of ada6a3c, die 287.712 by
181.440 um) are kept in the second table below as the last measured ones of
those checks; they are not figures of this design.

### This design (RTL and flow of commit 117cbea)

| Target | Limit | Measured | Run |
|---|---|---|---|
| steady-state cycles per block | at most 5.00 | 4.95 | bench run `workload`, `signoff run --only lock,design,bench,mutants,coverage -j 4` at commit 117cbea |
| cycles per block, one block in four split, latency 40 | at most 5.00 | 5.00 | the same run (`workload`) |
| cycles per block, one in eight split with coarsened halves, latency 600 | at most 5.00 | 5.30 (miss) | `make rate` at commit 117cbea |
| read window | `rd_rsp_ready` falls only with 32 blocks in the vertex buffer | held 89 cycles with fewer (miss) | `make rate` |
| cycles per block, `wr_ready` 40 on and 40 off | at most 5.00 | 10.33 (miss); parked lines leave at one every three cycles | `make rate` |
| bench runs | all pass | 11 of 11 runs, 15 of 15 bench items | function run above |
| mutants caught | 26 of 30, 14 of 20 in control | pass; 2 survivors (bit 26 of a lane's shift; `want_b`'s early stop inverted, which moves only the one-in-eight rate from 5.30 to 5.35) | function run above |
| coverage | 90% lines and branches | pass, 7 of 7 items | function run above |
| synthesised cells | 1.5 x 100,000 | 101,957 | `make synth` at commit 117cbea |
| utilisation at floorplan | 52% +- 1 | 52.56% | floorplan of that run |
| outline | 1.6:1, 52,202 to 52,204 um2 | die 289.008 x 180.630 um, 1.6000, 52,203.5 um2 | floorplan of that run |
| setup WNS at placement, SS, `func` | -42 ps (5% of 833 ps) | -0.08 ps (TNS -0.00 ns) after legalisation, worst a gate enable | `make place THREADS=6` at commit 117cbea (layout B of `runs/2026-12-26-first-layout-16.rst`) |
| setup and hold after the clock tree, SS and FF | 0 at sign-off | setup -3.5 ps (TNS -0.01 ns); hold -47.1 ps SS and -65.8 ps FF before later repair | `make cts THREADS=8` on that placement (29 min) |
| global route | no overflow | none in any route; setup -57.6 ps (TNS -4.21 ns), hold met at SS and FF on the global routes; no antenna violation; 40 slew misses | `make global-route THREADS=8` at commit a6f2061 on that tree (31 min) |
| detailed route | no violation | not run | |

### Earlier layout (RTL of ada6a3c, die 287.712 x 181.440 um)

| Target | Limit | Measured | Run |
|---|---|---|---|
| equivalence | pass | 6 of 6 items | sign-off run of commit 6cedc56 |
| gate-level simulation | all runs pass | 22 of 22 on the synthesised and final netlists | that run |
| lane centroid from the sensor centre | within 5 um in x and y | +0.03 um, +0.27 um; no cell in the keep-out; no signal on M1 to M5 over the sensor | `checks/sensor_placement.py --routed` on that run's finished database |
| setup WNS, SS | 0 | -102.8 ps (301 of 54,120 endpoints, TNS -5.63 ns) | that run |
| hold WNS, SS and FF, both modes | 0 | met | that run |
| router violations | 0 | 0 after 12 passes, 0 antenna violations | detailed route at commit e711e47, old global route stage |
| SLVT share | at most 28% | 1.51% of 124,562 cells | `checks/slvt_share.py` on that route |
| static IR drop per rail | at most 2% | 1.65% VDD, 1.52% VSS | `signoff run --only ir`, sign-off run of commit 6cedc56 |
| static IR drop at the sensor | at most 1% per rail | 0.493% VDD, 0.492% VSS | `checks/sensor_drop.py` on that run |
| slew and capacitance | Liberty and SDC limits | 171 slew misses at SS, 1 capacitance miss | that run (`electrical`) |
| port registers within 5% of the mean clock arrival | 41.65 ps | 901 of 3,397 beyond at SS on the route of commit e711e47; 0 beyond on the global routes of the stage of commit 6a49bf8; 16 beyond on the tree stage's estimate | `signoff run --only routing,clocks`; `make global-route`; `make port-skew` |
| scan shift on the final netlist | 17 chains | 17 of 17 | `checks/scan_shift.py`, sign-off run of commit 6cedc56 |
| dynamic power at SS | reported | 128.1 mW | that run (`power`) |
| four-state simulation | no control output unknown after reset | pass, 400 cycles after reset | `checks/four_state.py` at commit 7eb6def |

## Closed

- Function of the repaired RTL: the 11 bench runs, mutants and coverage pass
  (function run at commit 117cbea), and the reference model passes its
  own tests. The four functional faults of the record above are mended, each
  with a bench check that failed before.
- Outline: the die is 1.6000:1, and `checks/outline.py` and the floorplan
  check now hold the die, not the core, to it.
- Placement model: the early gate clock is -80 ps on the gates' clock pins
  only, and detailed placement repairs on legal positions.

## Open

- Rate: one block in eight split with coarsened halves runs at 5.30 cycles a
  block, because split decisions take about 6 + 2k cycles for k coarsening
  steps and the input buffer stages one record. The read-window rule fails
  with every block coarsened (decisions take 4 + k cycles). Three passes were
  made (record above); the remaining fixes are changes of the architecture
  that the fixed core has no room for.
- Write back-pressure: 10.33 cycles a block with `wr_ready` 40 cycles on and
  40 off, and parked lines leave at one every three cycles, not one a cycle.
  The staging pair that the requirements fix moves one 256-bit row a cycle and
  a parked line takes three, so the rule cannot be met with it. The plan gives
  the depth (85 lines) and the longest stall absorbed (five cycles).
- One mutant survivor (`want_b`'s early stop) has no bench check that meets
  its target and sees it; only `make rate` measures its effect.
- The new layout has not been through the ECO stage, fill or sign-off; gate-level
  simulation, equivalence and the clock-domain crossings (two new synchronisers
  of the sensor flush) wait for its final netlist.
- Port skew: on layout B the tree stage's own estimate (`make port-skew`)
  puts 21 port registers beyond 41.65 ps of the all-register mean (17 of
  the port mean), worst `u_fetch.skid_data[233]` at +46.2 ps, the same
  north-edge skid class as on the earlier tree (16 beyond, +45.4 ps); no
  clock pin is over 60 ps at TT (worst 50.7 ps). On the global routes at the
  end of the global route stage no port register is beyond (worst +39.7 ps,
  one clock net detoured). The detailed route decides it.
- Setup: -57.6 ps (TNS -4.21 ns) at the end of the global route stage, worst
  the input `wr_ready` into the enables of the `_157241` clock gates. The
  stage's timing rounds still lose 60 to 90 ps to their routes, because the
  nets that they edit are estimated from placement, and the ECO stage has
  not run on this layout.
- `make signoff` has not run from a clean checkout, so release 1.0 is not
  made, and the hand-off views and the integration and sensor notes still
  carry figures of the first sign-off run, whose die was smaller.
- One mutant survives in a lane's shift (bit 26, reached only by step
  exponents of 233 and above, which no legal input gives).
- The locked limits give `cells = 100000` where the requirements say about
  50,000. The design (101,957 synthesised cells) lies inside the lock.

CI (`make ci`, through `.ci/run` with an empty HOME) passed 7 of 7 steps on a
clean worktree of commit 117cbea at 3 threads.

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
