# Whirlwind-RFU

Whirlwind-RFU is the compressed-leaf BVH refit unit of a GPU ray-tracing core.
Each frame it reads the leaf blocks of a mesh and their new vertex positions,
re-encodes every block against a new origin and exponent (splitting blocks
that outgrow their 128-byte slot), writes the blocks back in place and refits
their 8-wide parent nodes. It is one flat level, `rfu`, in ASAP7 at 1.2 GHz,
with 16 SRAMs, a thermal and droop sensor macro and the two pipeline stations
of the cluster's 552-bit L1-to-texture bus.

![placed layout](doc/layout.png)

## Status

Not signed off. The figures below come from commit `(filled at landing)`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| steady-state cycles per block | at most 5.00 | | |
| setup WNS at placement, SS, `func` | within 5% of 833 ps | | |
| utilisation at floorplan | 52% | | |
| outline | 1.6:1 | | |
| SLVT share | at most 28% | | |
| static IR drop per rail | at most 2% | not run | |
| static IR drop at the sensor | at most 1% | not run | |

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
