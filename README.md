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

## Status

Not signed off. The RTL is frozen (sources of commit ada6a3c) and the outline
is fixed. The testbench, mutants and coverage pass, and the placed design
meets the placed-timing target. The clock tree and global route have run on
it. A first detailed route was stopped unfinished (13,116 router violations
after two passes) when the clock tree stage changed, so there is no routed
database, GDS or full sign-off run yet. Figures come from the commits and runs
that each row names (`runs/`). Every CI step (`make ci`) passed on a fresh
clone of commit 31a1026 in 20.5 minutes at 4 threads.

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
| setup WNS after the clock tree, SS | 0 at sign-off | -36.3 ps (TNS -0.53 ns); -106.4 ps before the gate split | clock tree stage of commit 31a1026 (run 2026-12-23-cts-split) |
| hold WNS after the clock tree | 0 at sign-off | -39.9 ps SS, -58.6 ps FF | clock tree stage of commit 31a1026 |
| port registers within 5% of the period of the mean clock arrival, SS | all | 28 beyond (693 before the gate split) | clock tree stage of commit 31a1026 |
| global route overflow | 0 | 0 | global route at commit 5e1535c (tree of 1caf546, 1.51 m of wire) and at 31a1026 (split tree) |
| scan chains | 16 on `clk`, 1 on `sens_clk` | 17 of 17 shift through (quick placement netlist) | `checks/scan_shift.py`, commit 261b81b |
| SLVT share | at most 28% | 1.3% after the clock tree | clock tree stage at commit 1caf546 |
| router violations | 0 | not finished (13,116 after two passes) | detailed route at commit 5e1535c, stopped |
| static IR drop per rail | at most 2% | not run on a routed design | |
| static IR drop at the sensor | at most 1% | not run on a routed design | |

Open items:

- Routing. The detailed route, fill, GDS, hand-off views and the full
  `make signoff` have not completed on this design. The stages are written
  (`flow/backend.mk`), and the GDS stream was tried on a filled, unrouted
  database. The first route took 25 and 21 minutes for its first two passes
  at 12 threads.
- Global route of the split clock tree reads setup -311 ps and hold -232 ps
  (SS) and -142 ps (FF), worse than the tree before the split (-188, -80 and
  -98 ps). The worst hold paths end at the `node_data` output registers with
  -329 ps of hold skew. Their clock paths are still to be read.
- Timing after the clock tree. Setup misses by 36 ps on a deep enable cone
  into a split clock gate, and hold by 40 ps (SS) and 59 ps (FF) at the
  sensor's `meas_req` pin and SRAM data pins. Global-route parasitics cost
  about 80 ps more of setup than placement estimates. There is no repair stage
  on the routed database yet.
- 28 registers on port paths sit more than 5% of the period from the mean
  clock arrival at SS after repair.
- One mutant survives (bit 26 of a lane's shift, reached only by step
  exponents of 233 and above, which no legal input gives).
- The lane regions were dropped: with only the lane flops as members they made
  global placement diverge (`runs/2026-12-23-lane-regions.rst`). Regions that
  hold whole lanes need the lanes kept as modules in synthesis.
- The scan shift simulation has run on the quick placement's netlist only, not
  on a final one. Gate-level simulation has run on the synthesised netlist only.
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
