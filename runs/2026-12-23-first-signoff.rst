First full sign-off run
=======================

The rebuilt clock tree of commit 1a7d8c8 was routed in detail at commit
7316fc4 (``make route THREADS=14``) and finished without the ECO stage, from
the detailed route directly::

    RFU_BUILD=build/rfu-pre RFU_FINAL_INPUT=build/rfu/5_3_route.odb ... openroad flow/finish.tcl
    make -o build/rfu-pre/6_final.odb build/rfu-pre/6_final.gds DESIGN_WORK=build/rfu-pre
    signoff run signoff/rfu.toml -D layout=build/rfu-pre/6_final -j 5 --record

The run covers both modes (``func`` and ``shift``) at every corner and took
88 minutes at 5 cores. Its last line::

    SIGNOFF FAIL rfu (not signed off): 22 passed; failed: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list was written while the run was under way, so the run judged
without it. Its figures went to ``runs/signoff.csv`` (``--record``): die
52,202 um2, cell area 19,531 um2, 1.30 m of wire, 166.7 mW, setup slack
-71.2 ps, hold slack -5.1 ps.

Detailed route
--------------

The router ran 20 passes in 1 h 50 min at 14 threads, with a peak of 40.4 GB.
Its violations fell from 61,932 after the first pass to 1,062 after the fourth
and 6 after the nineteenth. The six left are five shorts and one spacing
error against the supply straps, four of them on M6 beside
``u_gather.u_vbuf_bank1`` near (93 to 97, 134 to 137) um and one on M3 at
(240.6, 93.7) um::

    violation type: Short
        srcs: net:u_gather.u_vbuf_bank1.macro_rdata\[25\] net:VDD
        bbox = (96.5620, 134.8050) - (96.9580, 134.8160) on Layer M6

``check_antennas`` found no violation, and the route holds 1.30 m of wire.

Timing
------

The flow's own extraction in the finish stage and the sign-off timing agree
on the worst paths.

.. list-table::
   :header-rows: 1

   * - Check
     - Global route, after repair
     - Routed (sign-off)
   * - setup WNS, SS
     - -25.4 ps
     - -71.2 ps, 298 of 53,398 endpoints, TNS -4.18 ns
   * - hold WNS, SS
     - 0.0 ps
     - 0.0 ps
   * - hold WNS, FF
     - -1.7 ps
     - -5.1 ps, 26 endpoints, TNS -0.060 ns

The worst setup path runs from the ``pos_data`` input register to the
fetcher's triangle count (``pos_data[133]`` to ``u_fetch.hold_triangles[93]``).
The worst hold paths end at the writer's skid registers
(``u_writer.u_packer.next_header[64]`` to ``u_writer.u_stage.skid_data[64]``).

Electrical
----------

Slew misses 1,741 pins at SS (566 at TT, 465 at FF) against the 320 ps limit,
and one pin misses capacitance (``_095344_/Y``, 24.01 fF against 23.04 fF).

- 893 of the SS misses are the ``SE`` pins of clock gates. The flow's
  constraints hold ``scan_en`` at 0 by case analysis, so the flow never
  repairs that net, while sign-off checks its slew. The clones of the split
  gates share the original gate's enable net, which reaches up to 1.18 ns.
- The four output buffers of ``node_data[511:508]``, which are constant,
  hang on one ``TIELOx1`` cell with a 3.64 ns slew.
- The other misses, about 850 pins, are on logic nets and were not read
  further in this run.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``ir``
     - fail: 18.9% on VDD at ``u_encode.u_vid_bank1`` (281.3, 158.4) um and
       14.4% on VSS at ``u_encode.u_vid_bank0``, against 2%; 24,138 of
       275,266 supply nodes drop more than 2%
   * - ``lvs``
     - fail: 2 shorts (VDD and VSS to signal nets), the router's violations
   * - ``clocks``
     - fail: 277 of 3,395 port registers beyond 41.65 ps of the mean arrival
       at SS (worst ``u_writer.stage_rdata[129]``, +66.3 ps); 12 register
       clock pins over 60 ps of slew at TT (worst 104.1 ps)
   * - ``make views`` (GDS, netlist, LEF, SDC, SPEF, Liberty at three corners,
       one session a corner)
     - built
   * - ``routing``
     - fail: the router's 6 violations (5 shorts, 1 M6 spacing)
   * - ``drc``
     - pass on 111 of the die's 551 windows; 131,463 markers in 18 rules
       that stock blocks break too are not judged by the command
   * - ``mutants``
     - pass; the survivor is bit 26 of a lane's shift, as before
   * - ``power``, ``gatesim`` (22 of 22 on both netlists), ``rtl``,
       ``equiv``, ``macros``, ``grid``, ``placement``, ``crossings``,
       ``structure``, ``parasitics``, ``corners``, ``sdc``,
       ``constrained``, ``exceptions``
     - pass
   * - ``checks/scan_shift.py`` on the final netlist
     - pass: 17 of 17 chains, 25,437 flops, 2,101 cycles
   * - ``checks/sensor_drop.py`` on the run's ``ir`` results
     - pass: 0.872% on VDD and 0.738% on VSS at the sensor, limit 1% a rail
   * - ``checks/outline.py``
     - pass: core ratio 1.6000, starting utilisation 52.49%
   * - ``checks/slvt_share.py``
     - pass: 1.48% of 126,731 cells
   * - ``checks/four_state.py``
     - pass on the RTL, 400 cycles after reset

Not run or not read
-------------------

- The ECO stage (``flow/eco.tcl``) did not run, so the six router violations,
  the setup and hold misses and the slew misses stand as routed.
- The project's own checks ran one by one on the same files, not through
  ``make signoff``, which needs the ECO stage.
