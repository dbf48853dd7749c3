Lane regions and the first timing-driven placement
==================================================

The first full placement at commit db7b38c ran timing-driven global placement
and then ``repair_timing`` at the slow corner before legalisation. It did not
reach a placed database.

Global placement
----------------

Global placement diverged and fell back to an early snapshot::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  235 overflow: 0.243 HPWL: 973700681

At the snapshot the top level still stood at 68% overflow. The quick placement
of continuous integration had diverged in the same way near 10%, which is why
it stops at 20%.

Setup repair then took the worst slack from -564 ps to -51 ps on the unlegalised
cells (2,286 failing endpoints at the start). Legalisation ran for 48 minutes
and gave up::

    Diamond Move Failure:             93
    Total Placement Failures:         93
    [ERROR DPL-0036] Detailed placement failed.

Of the 93 cells, 66 were output port buffers at the east slit.

Cause
-----

The four lane regions and the sensor interface region were inclusive regions
whose members were only the flops, because a flat netlist keeps no other cell
names of a module. Their fill was tiny:

.. list-table::
   :header-rows: 1

   * - Region
     - Type
     - Area (um2)
     - Members
     - Member area (um2)
     - Fill
   * - bus_west, bus_east
     - exclusive
     - 356.4
     - 552
     - 201.2
     - 0.56
   * - lane0
     - inclusive
     - 2,056.8
     - 320
     - 116.6
     - 0.06
   * - lane1 to lane3
     - inclusive
     - 2,056.8
     - 243
     - 88.6
     - 0.04
   * - sensor_if
     - inclusive
     - 116.6
     - 16
     - 5.8
     - 0.05

Global placement spreads each region's group inside the region and the rest of
the design outside, so 16% of the core was kept nearly empty while the rest
had to reach the target density around it. We repeated the quick placement on
the same database with the five inclusive regions removed and the station
fences kept. It converged without divergence at the default stop::

    366 |   0.0997 |  9.772583e+05 |          |  2.72e-05 |

Fix
---

The floorplan keeps the two station fences and no longer makes the lane and
sensor interface regions. The sensor stays at the centre of the lane block,
and global placement pulls the lane logic and the interface towards it through
their nets. Regions that hold whole lanes need the lanes kept as modules in synthesis.
A trial synthesis with ``keep_hierarchy`` on ``rfu_lane`` gave 1,523 to 1,642
cells (182 to 195 um2) a lane, so a lane is about a tenth of the region that
the floorplan gave it. Whole-lane regions would be about 320 um2 each at the
placement density of 0.6. The trial stopped at synthesis, and the flow keeps
the flat netlist.

The repair log also shows that the timing-driven placement left 51 ps to
recover at the slow corner before legalisation, against the target of -42 ps.

Result
------

The full placement was run again at commit eff1d5a (``make place``, 8
threads). Timing-driven global placement converged at 9.96% overflow without
divergence, setup repair needed two minutes, and legalisation placed every
cell::

    [INFO RSZ-0094] Found 330 endpoints with setup violations.
          0* | ... | -141.647 |    -1659.2 |    -5636.2 |    330 | u_writer.u_stage.parked\[6\]$_SDF...
       final | ... |    0.280 |        0.0 |        0.0 |      0 | u_encode.e3_fit$_DFF_P_/D
    wns max -4.77

.. list-table::
   :header-rows: 1

   * - Placement
     - Global overflow
     - WNS before repair (ps)
     - WNS placed (ps)
     - TNS placed (ps)
     - Hold (ps)
   * - with inclusive regions (db7b38c)
     - 24.3% (diverged)
     - -564
     - legalisation failed
     -
     -
   * - station fences only (eff1d5a)
     - 9.96%
     - -142
     - -4.8
     - -25
     - -59.8

Both are at the slow corner in ``func`` with ideal clocks, scan flops, clock
gates, 5% derates and 25 ps of setup uncertainty. The placed-timing target of
-42 ps is met. Hold is left to the stages after the clock tree. The placed
design holds 104,703 cells (25,437 scan flops, 201 clock gates) at 57%
utilisation.
