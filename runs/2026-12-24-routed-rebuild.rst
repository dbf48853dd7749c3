Detailed route and ECO of the rebuild
=====================================

This record covers the detailed route of the global-route database of commit
7fd4ff1 (tree of commit 1e35ddd), the ECO stage on it, the ``ir`` item of
the sign-off command on the routed database, and a scratch placement that
splits the clock gates before timing-driven placement. Scripts are those of
commit 7e4fe0e; no stage script changed in this run.

Detailed route
--------------

``make route THREADS=14`` from ``5_2_grt.odb``. A first run of the same
command, in the session before, was ended by the session's stop in its 13th
pass; the second run repeated its counts pass for pass (60,791 / 16,024 /
15,130 after the first three), as a run at a fixed thread count should.
It took 2 h 20 min (10:26 to 12:46) and peaked at 27.1 GB (40.4 GB on the
earlier grid and tree).

::

  violations per pass: 60791 16024 15130 2215 891 598 450 351 316 273
                       199 136 118 ... 52 50 48 93 59 53 53
  detailed_route violations 53
  Total wire length = 1322832 um.   Total number of vias = 1557800.
  [INFO ANT-0002] Found 0 net violations.

The 53 violations by class, from ``5_3_route_drc.rpt`` (each violation
counted once, with the nets that it names):

.. list-table::
   :header-rows: 1

   * - Class
     - Layer
     - With VDD or VSS
     - Count
   * - Short
     - M3
     - yes
     - 27
   * - Metal spacing
     - M3
     - yes
     - 7
   * - Short
     - M6
     - yes
     - 1
   * - Metal spacing
     - M6
     - yes
     - 2
   * - Short
     - M6
     - no (``wr_data[172]``, ``wr_data[173]`` and their neighbours)
     - 8
   * - End-of-line and cut spacing
     - M5, V3, V5
     - no
     - 8

So 37 of the 53 touch the power grid, 34 of them on M3, where the via stacks
from the M1 and M2 rails to M8 land. The grid of the rebuild kept the stacks
as they were; issue item 3 of the closure (pads on track, the cut pitch) is
therefore still open, and it now names M3 as the layer to work on. Clusters
lie at x = 125 to 147 um (the lane regions round the sensor, where the cell
density is highest) and at x = 251 um near y = 3 to 15 um (beside the
output staging macros at the south-east corner).

Sensor placement on the routed database
---------------------------------------

``checks/sensor_placement.py build/rfu/5_3_route.odb --routed``::

  lane centroid from sensor centre, x      pass  -0.00 um (within 5.0)
  lane centroid from sensor centre, y      pass  +0.27 um (within 5.0)
  lane 0 cells in region lane0             pass  1533 of 1540 (99.5%)
  lane 1 cells in region lane1             pass  1437 of 1441 (99.7%)
  lane 2 cells in region lane2             pass  1528 of 1533 (99.7%)
  lane 3 cells in region lane3             pass  1550 of 1554 (99.7%)
  standard cells in the 4 um keep-out      pass  0
  signal nets on M1 to M5 over the sensor  pass  0
  sensor_placement: PASS (placement and routing)

ECO stage
---------

``make eco THREADS=12`` on the routed database. The stage extracts the
routed parasitics, repairs, legalises only the new and changed cells and
reroutes their nets and their neighbours' nets.

::

  5_4_eco_routed   slow   setup wns  -151.8 ps  tns  -17318.1 ps
  5_4_eco_routed   slow   hold  wns   -43.8 ps  tns    -449.6 ps
  5_4_eco_routed   fast   hold  wns   -53.3 ps  tns   -9748.2 ps
  [INFO RSZ-0034] Found 188 slew violations.
  [INFO RSZ-0036] Found 9 capacitance violations.
  5_4_eco_repaired slow   setup wns   -57.2 ps  tns   -1106.6 ps
  5_4_eco_repaired slow   hold  wns     0.0 ps
  5_4_eco_repaired fast   hold  wns     0.0 ps
  5_4_eco_repaired SLVT share 2.18%
  cells new, resized or moved: 1404
  cells beside them: 4128, their nets added: 5653
  nets touched: 8527, routed wires removed: 7323

Setup lost 15 ps from the end of global route (-136.9 ps) to the routed
extraction (-151.8 ps), against 46 ps on the first sign-off build; hold
changed from -38.7 / -51.7 ps to -43.8 / -53.3 ps. The repaired figures are
estimates with the routed parasitics on untouched nets and global-route
estimates on the rerouted ones.

The stage's detailed route then failed. Its track assignment took wires for
the whole design (588,608 vertical and 458,563 horizontal), its first pass
printed 22,844 lines of ``Error: <net> N pin not visited #guides = M`` (on
nets that no edit touched as well), and it ended about 75 minutes after the
repair with::

  Error: checkConnectivity break, net bus_in[117]
  Segmentation fault
  make: *** [flow/backend.mk:56: build/rfu/5_4_eco.odb] Error 139

(``checkConnectivity break`` is printed for ``_000039_`` and others before
it.) No ECO database was written. The cause is not yet read. The errors name
nets whose guides no longer reach their pins, which points at the guides
that the incremental global route of a freshly read database gives to the
untouched nets, not at the 8,527 rerouted ones; the next step is to compare
one named net's guides with its pins and routed wire, and to try the route
with every wire destroyed and the guides kept, as the sign-off command's
closing notes describe for an ECO that stops on untouched nets.

Static IR drop on the routed database
-------------------------------------

``signoff run signoff/rfu.toml --only ir -j 2 -D layout=build/rfu/5_3_route
--out build/signoff/ir_route``, on the routed database before the ECO stage:

::

  OPEN  ir           0 of 2 items passed, 1933 s
    fail drop/VDD: 6.5205 % (at most 2), 41.1 mV at u_encode.u_vid_bank1.u_macro (281.332, 158.448)
    fail drop/VSS: 4.6229 % (at most 2), 29.1 mV at u_encode.u_vid_bank0.u_macro (261.316, 158.064)
    note: static, with ideal supplies: VDD at the 580 points of power.sources; VSS at the 580 points of power.sources

The derived grid cut the worst drop from 18.9% to 6.52% on VDD and from
14.4% to 4.62% on VSS (first sign-off run, route of commit 7316fc4). The
command's voltage tables (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``)
read by rail, counting nodes more than 2% (12.6 mV) from the supply:

.. list-table::
   :header-rows: 1

   * - Rail
     - Nodes
     - Over 2%
     - Over 4%
     - Where
   * - VDD
     - 274,541
     - 3,204 (24,138 of 275,266 on the earlier grid)
     - 3
     - all on M1 rails at x = 260 to 288 um, y = 40 to 180 um, with 2,466
       of them at y = 120 to 180 um (the vertex-index and triangle banks)
   * - VSS
     - 274,541
     - 30
     - 2
     - 16 at the west edge (x < 20 um, y = 80 to 100 um); of the other 14,
       eight are single SRAM pin nodes

The VDD misses lie east of the last VDD bump column. The plan places VDD
pads at x = 9.432 + 40i um, so the last column is at 249.432 um and none lies
in the east 38 um of the 287.712 um die, while the VSS column at 269.432 um
does; every VDD node east of 250 um is fed through the M8 and M9 straps
running east from that column, across the macro field of the south-east
and north-east corners. The worst nodes are the SRAM pins, each a single
node at the end of its strap. The bump model stays as the plan states it;
the fix lies in the straps east of the last VDD column (their width and the
M8 strap count over the east macros), sized for the measured current in
the plan's power grid section, and it is not made in this run.

``checks/sensor_drop.py build/signoff/ir_route/ir build/rfu/5_3_route.odb``::

  u_sensor/VDD on VDD: 3.23 mV, 0.512% of 0.630 V
  u_sensor/VSS on VSS: 3.20 mV, 0.508% of 0.630 V
  between the sensor's rails: 1.020%
  SENSOR DROP PASS: 0.512% at worst, limit 1.0%

Scratch: clock gates split before timing-driven placement
---------------------------------------------------------

The worst setup endpoints after the tree are the clock-gate enables: a gate
is clocked one gate delay before its registers, and its clones, made at the
tree stage, spread the enable over the registers without the placer or the
placement repair seeing either. A scratch copy of the placement stage
(build folder only, not in the flow) split every gate to groups of at most
16 clock pins after a first global placement without timing, then ran the
timing-driven global placement, and set a clock latency of -80 ps on every
gate's clock pin for the placement and its repair, as a pre-tree model of
the gate's early clock. Same netlist, floorplan and grid:

::

  Clock gates split: 146, clones added: 1338
  gate clock latency -0.08 ns on 1546 gate clock pins
  worst slack max -37.76        (committed placement: -49.58)
  tns max -263.39               (committed placement: -254.5)

With the gate model in place the worst placement endpoints are the
``row_data`` registers, as before, and no gate enable is among the five
worst. Its tree stage (16-pin groups, gates ICGx2 up to 6 pins, x3 up to 10,
x4 up to 13, x5 above, clustered 10 within 25 um, no level correction):

::

  Clock gates split: 79, clones added: 91      (groups cut at a macro)
  Clock gates sized: ICGx2 269, ICGx3 209, ICGx4 221, ICGx5 938
  gate offsets after the tree: 1636 gates, gated registers from -66.7 to 56.7 ps of the mean (median -1.4)
  5_1_cts_built     slow setup wns  -137.8 ps       (same point of the 16-pin trial without the split at placement: -419.5 ps)
  5_1_cts           slow setup wns   -30.1 ps  tns    -877.2 ps
  5_1_cts           slow hold  wns   -23.9 ps
  5_1_cts           fast hold  wns   -66.2 ps  tns   -3284.9 ps
  [INFO RSZ-0032] Inserted 900 hold buffers.   (6,053 in the tree stage of commit 1e35ddd)
  port_skew: 58 port registers beyond 41.65 ps of the all-register mean
  port_skew: clock slew at typical, worst 114.1 ps at _156903__split0/CLK over 27094 clock pins, 77 above 60 ps

.. list-table:: Tree stage, placement of commit b31ea30 against the scratch placement
   :header-rows: 1

   * - Tree
     - Setup WNS / TNS, SS
     - Hold SS / FF
     - Port registers beyond 41.65 ps
     - Clock pins over 60 ps at TT
   * - commit 1e35ddd (split at the tree, 32 pins)
     - -137.1 ps / -7.4 ns
     - -26.0 / -64.1 ps
     - 176
     - 2,655
   * - 16-pin trial, split at the tree
     - -173.3 ps / -44.4 ns
     - -45.6 / -65.2 ps
     - 66
     - 45
   * - 16-pin, split before timing-driven placement, gate latency modelled
     - -30.1 ps / -0.88 ns
     - -23.9 / -66.2 ps
     - 58
     - 77

The split before timing-driven placement removes most of the enable loss:
setup at the tree stage is 107 ps better than the committed tree, and the
slew misses fall from 2,655 to 77 (all at gate outputs with 14 to 16 pins on
ICGx5; the worst, 114.1 ps, at the clock pin of a clone). The port skew is
still 58 beyond the mean of all registers (4 beyond the mean of the port
registers, all on the north edge at ``u_fetch.skid_data``). The split
and the gate latency model were then moved into the flow as run here
(``flow/clock_gates.tcl``, called by the placement stage; the tree stage
splits again with clones named apart, sizes the gates as above, clusters
them 10 within 25 um and no longer corrects gate levels). The figures above
are from the scratch copies at 1 thread (placement) and 2 threads (tree);
the flow's own run of the change has not been made, and the 77 slew pins
and 58 port registers are still to be read.

The first attempt at that tree stage stopped at once: the clones made at
placement already carry the names that the tree stage's own split gives, so
``dbInst_create`` returned NULL. The scratch tree stage names its clones
apart; a flow that splits at placement needs the same.
