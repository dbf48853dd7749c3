Clock tree rebuilt and repair at global route
=============================================

The clock tree and global route stages were run again on the placement of
commit eff1d5a with three changes that the global-route analysis called for
(see the record *Timing lost at global route*). Both stages ran at 3 threads
in a scratch folder, from scripts equal to the committed ``flow/cts.tcl`` and
``flow/global_route.tcl``, and their databases became the main build's.

Changes
-------

- Clock-gate split. A pin group is cut at the widest gap between its pins
  that a macro fills, with at least 4 pins on each side, and gates of 32 pins
  or fewer are checked too. 93 gates were split into 722 clones (84 and 515
  before). Gates more than 5 um from their loads are moved beside them after
  the tree is built, which moved none on this placement.
- Repair after the tree sees the platform's clock wire resistance with 1.28
  times its capacitance, the ratio of global-route to Steiner capacitance on
  the clock nets. The tree itself is still built at the M5 RC.
- The global route stage repairs design rules, setup and hold on global-route
  parasitics, each inside ``global_route -start_incremental`` and
  ``-end_incremental`` with a legalisation.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS, SS
     - Hold WNS, SS
     - Hold WNS / TNS, FF
   * - after the tree, before
     - -36.3 ps / -0.53 ns
     - -39.9 ps
     - -58.6 ps / -0.85 ns
   * - after the tree, rebuilt
     - -14.6 ps / -0.07 ns
     - -34.0 ps
     - -89.8 ps / -2.70 ns
   * - global route, before (no repair)
     - -311.3 ps / -65.1 ns
     - -232.3 ps
     - -141.6 ps / -15.4 ns
   * - global route, rebuilt, before its repair
     - -181.2 ps / -29.4 ns
     - -24.9 ps
     - -56.8 ps / -4.32 ns
   * - global route, rebuilt, after repair
     - -25.4 ps / -0.25 ns
     - 0.0 ps
     - -1.7 ps / -0.002 ns

The fast-corner hold left after the tree is mostly at the sensor's
``meas_req`` pin, which that stage's repair does not fix either way. Global
routing found no overflow before repair, with 1.51 m of wire. The stage then
holds 14,108 hold buffers, 6,264 clock tree cells, 923 clock gates and 25,437
scan flops, with 1.48% SLVT cells.

Run times at 3 threads: tree stage 25 minutes (setup repair 425 s, hold
repair 288 s); global route stage 54 minutes (first route 550 s,
``repair_design`` 295 s with a 152 s reroute, setup repair 330 s, hold repair
1,430 s).

What is not checked
-------------------

- The incremental router prints no congestion table, so overflow after the
  repairs is not measured in this stage. The detailed router is the judge.
- The hold buffers made setup worse again, from -5.7 to -25.4 ps
  (``u_stage_bank0`` write data and ``u_gather``). A second setup pass was not
  tried.
- Wrapping the repair in an incremental route does not stop the resizer from
  rerouting per buffer, since its parasitics estimator opens an incremental
  route of its own. Hold repair at both corners took 24 minutes here.
