# Whirlwind-RFU

Whirlwind-RFU is the compressed-leaf BVH refit unit of a GPU ray-tracing core.
Each frame it reads the leaf blocks of a mesh and their new vertex positions,
re-encodes every block against a new origin and exponent (splitting blocks
that outgrow their 128-byte slot), writes the blocks back in place and refits
their 8-wide parent nodes. It is one flat level, `rfu`, in ASAP7 at 1.2 GHz,
with 16 SRAMs, a thermal and droop sensor macro and the two pipeline stations
of the cluster's 552-bit L1-to-texture bus.

![placed layout](doc/layout.png)

The picture is drawn by `flow/picture.py` from the placement of the CI flow
(commit 1ed6e28): the input buffer (north-west), partial nodes (south-west),
vertex buffer (north), split queue (north-east) and output staging
(south-east), the sensor with its keep-out (red), the lane regions (orange)
and the bus-station columns (green).

## Status

Not signed off. The RTL of every unit is written and passes all eleven runs of
the testbench, and the flow reaches global placement. Routing, the clock tree
and the full sign-off have not been run. Figures come from commits `5f3a1c1` to `70b008d`, as each row names, and the
runs in `runs/`. Every CI step (`make ci`) passed in fresh clones: the function
checks at afa2e52 and the flow steps at 70b008d, which share the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| steady-state cycles per block | at most 5.00 | 4.95 | bench run `workload`, commit ada6a3c |
| bench runs | all pass | 11 of 11 | `signoff run --only design,bench`, commit ada6a3c |
| mutants caught | 85% general, 70% control | 93.3%, 90.0% (4 survivors) | `signoff run --only mutants`, commit ada6a3c |
| synthesised cells | 1.5 x 100,000 | 94,396 | synthesis at commit 5f3a1c1 |
| utilisation at floorplan | 52% | 52.25% | CI floorplan at commit 9810ab2 |
| outline | 1.6:1 | 1.600 (287.7 x 181.4 um die) | CI floorplan at commit 9810ab2 |
| setup WNS at placement, SS, `func` | within 5% of 833 ps | not measured: the CI placement (no timing-driven placement, no timing repair) reads -717 ps at 1ed6e28 and -1105 ps at 70b008d | `runs/runs.csv` |
| SLVT share | at most 28% | 0% at synthesis | synthesis at commit 5f3a1c1 |
| static IR drop per rail | at most 2% | not run | |
| static IR drop at the sensor | at most 1% | not run | |

Open items:

- Four mutants survive and need better tests: the ceiling increment for
  negative values in the refit's grid rounding, the top bit of a lane's shift
  (step exponents above 232), bit 8 of the refit's leaf count at job start (no
  job has 256 to 511 blocks), and the sensor-code capture enable (the bench
  does not check the code's value).
- Timing: the CI placement, which places without timing and runs no timing
  repair, reads -717 ps at commit 1ed6e28 and -1105 ps at 70b008d, where it also
  stops at 20% overflow; neither is a timing figure of the design. Gather, writer and refit have been re-pipelined
  and so have encode control and the lanes (+51 to +199 ps in placed unit
  estimates with a repair margin). A timing-driven placement of the current RTL
  with timing repair is still to be run; the -717 ps figure predates the last
  encode control changes.
- The lane regions hold only the lane registers, because flat synthesis drops
  the names of the lanes' logic cells.
- Coverage, gate-level simulation, the clock tree, routing, GDS and the full
  sign-off have not been run.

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
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database and the floorplan check.

`make` builds through placement. Build output goes to `build/`.
