Layouts of the repaired RTL on the 1.6:1 die
============================================

The RTL of the repairs (``runs/2026-12-26-rtl-repairs.rst``) was laid out
with the die, gate-latency model and placement order of
``runs/2026-12-26-die-and-placement.rst``, each stage by ``make`` on a build
folder laid anew. Layout A is that RTL as first repaired; layout B adds the
rewritten fit test described below.

Layout A
--------

Every stage at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS, SS
     - Hold SS / FF
     - Notes
   * - synthesis and floorplan
     - 4 min
     -
     -
     - 101,538 cells, 52.44% of the core
   * - placement
     - 31 min
     - -114.3 ps / -0.12 ns
     -
     - one endpoint, ``u_encode.e3_fit``; 29,262 um2
   * - clock tree
     - 30 min
     - -85.5 ps / -1.32 ns
     - -21.2 / -64.7 ps
     - worst again ``u_encode.e3_fit``
   * - global route, first route
     - 
     - -292.1 ps / -55.9 ns
     - -32.1 / -46.6 ps
     - no overflow after 13 extra iterations; 1,568,101 um
   * - global route, end (repair on placement estimates)
     - 21 min
     - -294.0 ps / -22.9 ns
     - 0.0 / 0.0 ps
     - 244 port registers beyond 41.65 ps (worst +52.7 ps); 3 clock nets
       detoured; no antenna violation

The fit test
------------

The worst path from placement on is the encoder's fit test, from
``u_encode.e2_code`` through 22 cells to ``u_encode.e3_fit``. In the
placement of the netlist of commit 22f6fbe (scratch run of the same flow) the
same logic was +76.1 ps with 17 cells. Synthesis mapped the sum differently,
and global placement put the fit logic at x = 259 um, 145 um east of the
buffer that ``e2_code`` drives (``u_encode.e3_fit`` was at x = 184 um here and
x = 279 um in the scratch run). On the global routes that net had 593 ps of
slew (642 ps with the stage's 1.05 wire scale):

::

   place14410/Y (BUFx10_ASAP7_75t_SL)   51.8 fF   33.0   545.3
   _152336_/Y   (OA211x2_ASAP7_75t_SL)   1.3 fF  412.1   957.3
   ...
   u_encode.e3_fit$_DFF_P_/D                              1458.0
   slack (VIOLATED)                                       -294.0

The fit test was rewritten: stage 2, where the count, multiples and limit
have about 260 ps of slack, now registers for each z-axis code the room that
the x and y terms may use (seven 10-bit values in place of the 12-bit limit),
and stage 3 keeps only the selects by ``e2_code``, one carry-save level and a
10-bit add. A SAT miter over all 137 input bits proves the new ``size_fits``
equal to the old one; the registers load in every cycle, so ``e3_fit`` is
the same in every cycle after the first. Synthesis alone (Yosys and the
flow's ABC script) moved the path from 687 to 654 ps, a small gain, so the
placement decided: see layout B.

Repair on placement estimates
-----------------------------

The global route stage's rounds set the parasitic source to placement, so
that the nets a repair edits are estimated before they are routed. Repair
then estimated every net that it examined from placement. The 145 um net above
read 179 ps of slew there and was never buffered, and each round lost about
200 ps between its unrouted figure and its route (-72.4 to -279.4 ps in the
first, -74.6 to -294.0 ps in the second). A scratch run on the stage's
database (6 threads) ran ``repair_design`` on the global-route parasitics
inside ``global_route -start_incremental`` and ``-end_incremental``:

::

   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 120 buffers in 66 nets.

.. list-table::
   :header-rows: 1

   * - Point
     - Slew at ``_152336_/C``
     - Worst setup / TNS, SS (no wire scale)
   * - stage's end
     - 593.5 ps
     - -260.9 ps / -9.42 ns
   * - after ``repair_design``, unrouted
     - 80.0 ps
     - -75.3 ps / -7.97 ns
   * - after the incremental route
     - 136.0 ps
     - -90.3 ps / -7.81 ns

The rounds now run ``repair_design`` on the global-route parasitics. The
first stage run of layout B with every repair of the rounds on that source
found 349 slew and 7 capacitance violations and inserted 586 buffers (setup
-195.5 to -116.1 ps before routing), then stopped in the setup repair that
followed:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (429, 74) usage=65535 limit=3400

The incremental router updates the routes of edited nets while repair runs
on that source, and an edge count fell below zero. The stage
now gives ``repair_design`` an incremental round of its own before each
timing round, which estimates from placement as before. Its rounds on
layout B:

.. list-table::
   :header-rows: 1

   * - Round
     - Before its route
     - After its route
   * - first route
     -
     - -195.5 ps / -46.4 ns
   * - slew and capacitance, routed parasitics
     - -116.1 ps / -41.0 ns
     - -160.6 ps / -32.0 ns
   * - setup and hold, placement estimates
     - -3.8 ps / -0.02 ns
     - -91.9 ps / -7.76 ns
   * - slew and capacitance again
     - -79.6 ps / -7.58 ns
     - -79.7 ps / -7.55 ns
   * - setup and hold again
     - -34.7 ps / -0.05 ns
     - -57.6 ps / -4.21 ns

The timing rounds still lose 60 to 90 ps to their routes, because the nets
that they edit are estimated from placement.

Layout B
--------

The same flow with the fit test rewritten, 101,957 synthesised cells (52.56%
of the core). Placement ran at 6 threads (scratch folder, then taken over by
the build folder, whose stamps matched), the later stages at 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS, SS
     - Hold SS / FF
     - Notes
   * - placement
     - 30 min
     - -0.08 ps / -0.00 ns
     -
     - repair ended at +0.15 ps with no violation before the second
       legalisation (7.3 um at most); worst a gate enable
       (``_157308__split0``); 29,316 um2
   * - clock tree
     - 29 min
     - -3.5 ps / -0.01 ns
     - -47.1 / -65.8 ps (FF TNS -4.14 ns)
     - ``make port-skew``: 21 port registers beyond 41.65 ps of the
       all-register mean, worst ``u_fetch.skid_data[233]`` at +46.2 ps; no
       clock pin over 60 ps at TT (worst 50.7 ps)
   * - global route
     - 31 min
     - -57.6 ps / -4.21 ns
     - 0.0 / 0.0 ps
     - stage script of commit a6f2061; no overflow in any route; no antenna
       violation; 1 clock net detoured; 0 port registers beyond 41.65 ps on
       the global routes (worst +39.7 ps, mean 390.3 ps); worst path the
       input ``wr_ready`` into the enable of gate ``_157241__split14``; 40
       slew misses on its report

Not run
-------

The detailed route, the ECO stage, fill and sign-off have not run on either
layout.
