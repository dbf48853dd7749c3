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
meets the placed-timing target. The clock tree was rebuilt (commit 1a7d8c8)
after global-route timing showed detours over two SRAMs and a clock-gate clone
across a macro, and the global route stage now repairs setup and hold. That
build has been routed in detail with 6 violations left against the power
grid. The first full sign-off run on its GDS, without the ECO stage, is under
way; its verdict is not in this commit. Figures come from the commits and runs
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
| setup WNS after the clock tree, SS | 0 at sign-off | -14.6 ps (TNS -0.07 ns) | clock tree stage of commit 1a7d8c8 (run 2026-12-23-cts-rebuild) |
| hold WNS after the clock tree | 0 at sign-off | -34.0 ps SS, -89.8 ps FF | clock tree stage of commit 1a7d8c8 |
| setup WNS at global route, SS, after its repair | 0 at sign-off | -25.4 ps (TNS -0.25 ns); -311.3 ps on the tree of 31a1026 without repair | global route stage of commit 1a7d8c8 (run 2026-12-23-grt-rebuild) |
| hold WNS at global route, after its repair | 0 at sign-off | 0.0 ps SS, -1.7 ps FF; -232.3 and -141.6 ps before | global route stage of commit 1a7d8c8 |
| global route overflow | 0 | 0 before the stage's repair; not measured after it | global route stage of commit 1a7d8c8 |
| setup WNS routed, SS, extracted | 0 at sign-off | -71.2 ps (TNS -4.18 ns), `pos_data[133]` to `u_fetch.hold_triangles[93]` | finish stage on the detailed route of commit 7316fc4, no ECO (`RFU_FINAL_INPUT`) |
| hold WNS routed, extracted | 0 at sign-off | 0.0 ps SS, -5.1 ps FF (TNS -60 ps, `u_writer` skid registers) | same run |
| router violations | 0 | 6 after 20 passes (5 shorts and 1 spacing to VDD or VSS on M6 and M3) | detailed route of commit 7316fc4, 14 threads, 1 h 50 min |
| antenna violations | 0 | 0 (`check_antennas`) | detailed route of commit 7316fc4 |
| scan chains | 16 on `clk`, 1 on `sens_clk` | 17 of 17 shift through, 25,437 flops | `checks/scan_shift.py` on the global-routed netlist of commit 1a7d8c8 |
| SLVT share | at most 28% | 1.48% at global route | global route stage of commit 1a7d8c8 |
| static IR drop per rail | at most 2% | not run on a routed design yet | |
| static IR drop at the sensor | at most 1% | not run on a routed design yet | |

Open items:

- The full sign-off run on the routed GDS (both modes, SS and FF) has not
  finished, so there is no verdict, no failing-check list and no
  `signoff/pending` yet.
- The ECO stage on the routed database (`flow/eco.tcl`: extraction, clock-gate
  move, repair, incremental route) is written but has not run. `make final`
  depends on it, and the first sign-off GDS is finished from the detailed
  route directly (`RFU_FINAL_INPUT`).
- Six router violations are left at the power grid on M6 near
  (93-97, 134-137) um and on M3 at (240.6, 93.7) um.
- Setup misses by 71 ps after routing (flow's own extracted timing at SS),
  on the fetcher's triangle registers from `pos_data`; hold misses by 5 ps at
  FF. The ECO stage is meant for both.
- The earlier route, on the tree of commit 31a1026, was stopped after 58
  passes with 2 violations left, because its timing at global route was far
  from met (`runs/2026-12-23-global-route-loss.rst`).
- One mutant survives (bit 26 of a lane's shift, reached only by step
  exponents of 233 and above, which no legal input gives).
- The lane regions were dropped: with only the lane flops as members they made
  global placement diverge (`runs/2026-12-23-lane-regions.rst`). Regions that
  hold whole lanes need the lanes kept as modules in synthesis.
- Gate-level simulation has run on the synthesised netlist only.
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
