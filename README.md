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
is fixed.

The last complete layout is the route of commit 7316fc4, and its full
sign-off run (`runs/2026-12-23-first-signoff.rst`) gave SIGNOFF FAIL: 22
checks passed, among them drc, gatesim, equiv, rtl, mutants, coverage,
crossings and power at 166.7 mW, while routing, lvs, slack, clocks,
electrical and ir failed. Every miss is listed in `signoff/pending`.

The design is being rebuilt for closure (`runs/2026-12-23-closure-rebuild.rst`,
`runs/2026-12-24-gate-leaves.rst`, `runs/2026-12-24-routed-rebuild.rst`):

- The four lanes are kept as named cells in synthesis and placed in four
  regions round the sensor. On the new placement their centroid lies within
  0.25 um of the sensor centre (`make sensor-placement`). Gate-level
  simulation of this netlist passes all 11 bench runs.
- The power grid was derived again from the measured 265 mA a rail (plan,
  power grid section). On the rebuild's route it gives 6.52% VDD and 4.62%
  VSS (18.9% and 14.4% before), still above the 2% limit.
- The scan_en tree is built again after the clock tree and repaired with
  scan_en free, and every tie load has its own tie cell.
- The clock tree is built on the port clock nets alone, with every clock
  gate a sink beside its registers, driving them directly (commit 1e35ddd).
  Setup after the tree went from -188.4 ps to -137.1 ps (TNS -38.1 to
  -7.4 ns). The port skew and clock slew check at that stage
  (`make port-skew`) still fails: 176 port registers beyond 41.65 ps of the
  mean and 2,655 clock pins over 60 ps at TT, most at the gates' own clock
  pins. A scratch tree with the gates clustered as the registers are met the
  port skew (0 beyond), and left 2,678 gated register pins over 60 ps of slew
  from the gates' own drive.

The rebuild was made again from synthesis on a new machine at commit
b31ea30 (same synthesis and placement figures) and has been routed
(`runs/2026-12-24-routed-rebuild.rst`, scripts of commit 7e4fe0e): 53 router
violations after 20 passes, 37 of them touching VDD or VSS (34 on M3). The
ECO stage's repair brought setup from -151.8 ps (routed extraction) to an
estimated -57.2 ps with hold at 0 in both corners, but its detailed route
failed (guide errors, then a segmentation fault), so no final database, GDS
or full sign-off run exists for the rebuild, and the routed rows below name the run that made
each figure. On the routed database the sign-off command's `ir` item
measured the new grid at 6.52% VDD and 4.62% VSS (18.9% and 14.4% before),
still above 2%. A scratch placement that splits the clock gates before
timing-driven placement gave -30.1 ps after the tree instead of -137.1 ps;
the flow now splits them there, and the rebuild with it has not yet run. CI (`make ci`) passed on a fresh clone of commit
b31ea30: 7 steps in 18.8 minutes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| steady-state cycles per block | at most 5.00 | 4.95 | bench run `workload`, commit 5642427 |
| bench runs | all pass | 11 of 11 | `signoff run --only lock,design,bench`, commit 5642427 |
| mutants caught | 85% general, 70% control | 96.7%, 100% (1 survivor) | `signoff run --only mutants`, commit 5642427 |
| coverage | 90% lines and branches | 100% lines, 99.88% branches | `signoff run --only coverage`, commit 5642427 |
| synthesised cells | 1.5 x 100,000 | 101,872 | synthesis at commit 4f641e0 (lanes kept as modules) |
| equivalence | pass | 6 of 6 items | `signoff run --only equiv`, synthesis of commit 4f641e0 against the route of 7316fc4 |
| utilisation at floorplan | 52% | 52.51% | floorplan at commit 4f641e0 |
| outline | 1.6:1, 52,202 to 52,203 um2 | 1.600 (core 283.392 x 177.120 um, die 287.712 x 181.440 um, 52,202 um2) | floorplan at commit 4dbbe31, unchanged since |
| lane centroid from the sensor centre | within 5 um in x and y | -0.00 um, +0.27 um; 99.5% or more of each lane's cells in its region; no cell in the keep-out; no signal on M1 to M5 over the sensor | `checks/sensor_placement.py --routed` on the rebuild's route |
| setup WNS at placement, SS, `func` | -42 ps (5% of 833 ps) | -49.6 ps (TNS -0.25 ns), ideal clocks | placement of commit a88bf87 |
| setup WNS after the clock tree, SS | 0 at sign-off | -137.1 ps (TNS -7.4 ns), clock-gate enables | clock tree stage of commit 1e35ddd |
| hold WNS after the clock tree | 0 at sign-off | -26.0 ps SS, -64.1 ps FF | clock tree stage of commit 1e35ddd |
| global route overflow | 0 | 0, before and after repair | global route stage of commit 7fd4ff1 |
| setup WNS at global route, SS | 0 at sign-off | -136.9 ps (TNS -14.1 ns) at the end of the stage, after a second setup repair and full route; -204.1 ps before repair, -251.9 ps after the first repair and route | global route stage of commit 7fd4ff1 |
| hold WNS at global route | 0 at sign-off | -38.7 ps SS, -51.7 ps FF (TNS -9.66 ns) at the end of the stage | global route stage of commit 7fd4ff1 |
| setup WNS routed, SS | 0 | -151.8 ps (TNS -17.3 ns) at the routed extraction; -57.2 ps (TNS -1.1 ns) estimated after the ECO stage's repair, before its route. The first sign-off run read -71.2 ps on the route of 7316fc4 | ECO stage of commit 7e4fe0e on the rebuild's route |
| hold WNS routed | 0 | -43.8 ps SS, -53.3 ps FF at the routed extraction; 0.0 ps in both estimated after the ECO repair | same run |
| router violations | 0 | 53 after 20 passes, 37 of them at VDD or VSS (34 on M3) | detailed route of the rebuild, scripts of commit 7e4fe0e, 14 threads |
| antenna violations | 0 | 0 (`check_antennas`) | same route |
| SLVT share | at most 28% | 1.52% after the clock tree; 1.48% routed | clock tree stage of commit a88bf87; route of commit 7316fc4 |
| static IR drop per rail | at most 2% | 6.52% VDD, 4.62% VSS (3,204 VDD nodes over 2%, all east of the last VDD bump column); 18.9% and 14.4% on the earlier grid | `signoff run --only ir` on the rebuild's route before ECO |
| static IR drop at the sensor | at most 1% per rail | 0.51% VDD, 0.51% VSS (1.02% between the rails); 0.87% and 0.74% on the earlier grid | `checks/sensor_drop.py` on the `ir` results of the rebuild's route |
| slew and capacitance | Liberty and SDC limits | 1,741 slew misses at SS (893 clock-gate `SE` pins), 1 capacitance miss | first sign-off run (`electrical`) |
| port registers within 5% of the mean clock arrival | all | 277 of 3,395 beyond 41.65 ps (worst +66.3 ps) | first sign-off run (`clocks`) |
| gate-level simulation | all runs pass | 11 of 11 on the synthesised netlist with the lane hierarchy; 22 of 22 on the synthesised and final netlists before it | `signoff run --only gatesim`, synthesis of commit b31ea30; first sign-off run |
| scan shift on the final netlist | 17 chains | 17 of 17, 25,437 flops | `checks/scan_shift.py` on the route of commit 7316fc4 |

Open items:

- Setup after the clock tree (-137.1 ps on the committed flow). The worst
  endpoints are the enables of the `u_fetch.record_load` gate clones, split
  at the tree stage and so never seen by timing-driven placement. A scratch
  run split the gates to 16 pins before timing-driven placement and modelled
  each gate's early clock (-80 ps at its clock pin) for placement and its
  repair: -30.1 ps after the tree, 58 port registers beyond 41.65 ps and 77
  clock pins over 60 ps at TT (`runs/2026-12-24-routed-rebuild.rst`). The
  flow now does the same (`flow/clock_gates.tcl`, at placement), but its own
  run of the change has not been made; the 77 slew pins and 58 port
  registers are still open.
- Power grid: 6.52% VDD and 4.62% VSS on the rebuild's route against 2%. The
  VDD misses lie east of the last VDD bump column (x = 249.4 um), fed along
  the straps across the east macro field; the straps there are to be sized
  again in the plan. The VSS misses are 30 nodes.
- Router violations at the grid: 37 of 53 on the rebuild's route touch VDD or
  VSS, 34 of them on M3 where the rail-to-M8 stacks land (issue item 3 of the
  closure, unchanged by the rebuild).
- The global route stage repairs outside an incremental route: setup repair
  inside one stopped with GRT-0228 (an edge-usage underflow in the router),
  and on this build the estimate after the incremental route of
  repair_design had not ended after 50 minutes. Hold repair still reroutes
  each new buffer's nets, which makes the stage slow (about 2 h 20 min at 8
  threads). Each full route after repair reads differently from repair's
  estimate (-180.2 to -251.9 ps after the first round, -200.1 to -136.9 ps
  after the second), and the cause is not yet read.
- The ECO stage repaired the rebuild's route (estimate -57.2 ps, hold 0),
  but its detailed route failed: 22,844 "pin not visited" guide errors,
  also on untouched nets, then a segmentation fault after a connectivity
  break (`runs/2026-12-24-routed-rebuild.rst`). The cause is not yet read.
  So `make final` and `make signoff` have still not run end to end on the
  rebuild, and the scan_en tree and tie cells are unmeasured by the sign-off
  command.
- Gate-level simulation of the final netlist with the lane hierarchy has not
  run (the synthesised netlist passes).
- One mutant survives (bit 26 of a lane's shift, reached only by step
  exponents of 233 and above, which no legal input gives).
- The locked limits give `cells = 100000` where the requirements say about
  50,000. The design (101,872 synthesised cells) lies inside the lock.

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

`make` builds through placement, `make gds` through the clock tree, routing
and fill to `build/rfu/6_final.gds`, and `make views` writes the hand-off
views. `make signoff` rebuilds everything and runs `signoff run
signoff/rfu.toml` with the project's own checks: the scan shift simulation
(`checks/scan_shift.py`), the four-state simulation, the drop at the sensor's
pins, the sensor placement on the routed database, the port skew at the
clock tree stage, the outline and utilisation, and the SLVT share. Build
output goes to `build/`. The back-end figures above come from runs at
`THREADS=8` (global route onwards) and 14 (detailed route); placement gave
the same figures at 4 and 8 threads.
