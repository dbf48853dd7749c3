Layout B: clock-gate flavours, sizing and a long route in ECO passes five to seven
==================================================================================

The sign-off run of commit 6eb41ab (four ECO passes) left two items open
(``runs/2026-12-27-eco-gate-skew.rst``): setup at -29.59 ps, 67 endpoints,
TNS -0.41 ns, worst ``wr_ready`` into the output staging's clock gate
``_157241__split16``; and 12 port registers of the output staging up to
+42.3 ps at SS against the 41.65 ps skew limit. This record gives the fifth
pass, which swaps clock gates to their LVT flavour, and its sign-off run,
then a sixth pass that only resizes cells, a seventh that buffered a long
route on the worst path and was dropped, and the sign-off run of six passes.

Where the time went
-------------------

A session on the fourth pass's final database (its SPEF, both flow
corners; scratch scripts, not committed) traced the clock of the late port
registers and timed the worst enable path:

- Every late port register (``wr_data[387]`` to ``wr_data[510]``) sits
  behind ``_157241__split12`` or ``_157241__split0``, ICGx5 RVT gates, each
  behind one skew buffer (``eco_skew_1_*``, BUFx4 LVT) of the third pass.
  The stage's port-register step walked only tree buffers, so it found no
  driver to speed up (``5_4_eco4_port_registers.rpt``: "no clock buffer
  left to speed up").
- The worst enable path: ``wr_ready`` arrives at 753.6 ps, 353 ps of logic
  and wire reach ``_157241__split16/ENA`` at 1106.6 ps, and the gate's
  clock is at 1181.0 ps, less 25 ps of uncertainty and a library setup time
  of 79.0 ps for the RVT ICGx5 at SS.

Swapping gates in that session, with the extraction kept:

.. list-table::
   :header-rows: 1

   * - Swap
     - setup WNS / TNS, SS
     - hold WNS, FF
     - worst port register, SS
   * - none (fourth pass's final)
     - -29.5 ps / -406.8 ps
     - +2.6 ps
     - +42.3 ps
   * - the two gates of the late port registers to LVT
     - -29.5 ps
     - not read
     - under +35 ps for every register behind them
   * - the 40 gates of failing enables to LVT
     - -23.9 ps / -173.4 ps
     - -0.4 ps
     - +37.8 ps
   * - the same 40 to SLVT
     - -23.9 ps / -190.3 ps
     - -2.8 ps
     - +37.9 ps

The LVT flavour keeps the cell's footprint and pins, shortens the latch's
setup time and brings the gated clock earlier; the enable check stays at the
gate's clock pin, so the setup gained by the skew buffer stays. SLVT gained
nothing more and cost hold, so it is not used.

Changes
-------

- Commit f22bb14: the port-register step of the ECO stage (``flow/eco.tcl``,
  PORT REGISTERS) swaps a clock gate in front of a late port register to
  its next faster flavour, as it does tree buffers. The skew buffer in front
  of the gate is never sped up.
- Commit 78d76a4: each clock gate whose enable fails at SS takes its LVT
  flavour (section CLOCK GATE ENABLES), unless a register behind it is the
  SDC's reference register. The same commit mends a fault found by the
  fifth pass's first try, which stopped with RSZ-0074 in the drive repair
  after hold (net7366, whose incremental global route reached one of its
  two loads): ``repair_timing`` sets the parasitics source to detailed
  routing on a routed design, so the later ``repair_design`` built its
  trees from the global route instead of the placement estimate that the
  slew repair sets. Every ``repair_timing`` call is now followed by the
  placement source. A second try that only refreshed the incremental
  global route before that repair stopped the same way.
- Commit 8f8a777: ``ECO_PASSES`` is 5.

Fifth pass
----------

``RFU_ECO_PASS=5`` by hand on the fourth pass's route, 12 threads, scripts
of commit 78d76a4 (the stage's own figures at SS):

::

  5_4_eco5_routed          slow setup wns -29.5 ps  tns -406.7 ps
  5_4_eco5_drv_estimated   slow setup wns -29.5 ps  tns -363.6 ps   (2 gates, 1 port delay swapped)
  5_4_eco5_gate_flavours   slow setup wns -23.9 ps  tns -173.4 ps   (38 gates to LVT; fast hold -0.4 ps)
  5_4_eco5_repaired        slow setup wns -23.9 ps  tns -173.4 ps   (fast hold 0.0 ps)

No skew buffer was added. 50 cells were new, resized or moved, 18 nets had
new pins, and 1,443 nets were routed (76 of them clock nets of the swapped
gates, and the scan-enable tree) in one try: 0 violations after 4 passes,
0 antenna violations, 1,347,555 um of wire. The stage took 8 minutes and
the route 19.

Sign-off run
------------

``flow/stamp.py`` stamped ``eco.sha`` for five passes as make does, the
fifth pass's route was copied to ``5_4_eco.odb``, and ``make signoff
THREADS=12`` at commit 8f8a777 ran the final stage (-23.9 ps, TNS
-0.18 ns, hold and slew met), the GDS, the views, ``signoff run
signoff/rfu.toml -j 12 --record`` and the project's own steps:

::

  OPEN  slack        35 of 36 items passed, 470 s
        setup/func/SS: -0.023905 ns (at least 0), u_encode.e2_code[0][5]$_SDFF_PP1_/QN
             to u_encode.e3_fit$_DFF_P_/D; 33 of 54428 endpoints miss, by 0.1409 ns in all
  PASS  electrical   13 of 13 items passed, 463 s
  PASS  gatesim      22 of 22 items passed, 910 s
  PASS  drc          3 of 3 items passed, 1066 s
  PASS  ir           2 of 2 items passed, 1143 s
  PASS  routing      6 of 6 items passed, 1529 s
  FAIL  clocks       16 of 17 items passed, 1883 s
        fail pending/port_skew/func/SS/clk: nothing fails under the pending row
             rfu:clocks:port_skew/func/SS/clk: remove the row
  SIGNOFF FAIL rfu (not signed off): 26 passed; failed: clocks; open: slack

Clocks failed only on its pending row, now removed: no port register lies
beyond the limit at any corner (worst ``wr_data[144]`` at +37.2 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - 6eb41ab (four passes)
     - 8f8a777 (five passes)
   * - setup WNS / TNS, SS
     - -29.59 ps / -0.41 ns
     - -23.91 ps / -0.14 ns
   * - failing setup endpoints
     - 67
     - 33
   * - hold WNS, FF / TT / SS
     - +2.6 / +9.5 / +9.8 ps
     - +2.7 / +9.6 / +9.8 ps
   * - slew, worst at SS
     - met
     - met (317.5 ps against 320 ps)
   * - worst port register, SS
     - +42.3 ps (12 over 41.65 ps)
     - +37.2 ps (none over)
   * - worst clock slew, TT
     - 46.9 ps
     - 46.9 ps
   * - placed cells
     - 122,461
     - 122,470

Other figures of the run: IR drop 1.55% VDD and 1.44% VSS; 161.7 mW at SS;
18,914.5 um2 of cells; 1,347,555 um of wire; mutants 29 of 30; bench 15 of
15. Own steps: scan shift 17 of 17 chains, four-state pass, sensor drop
0.611%, outline 1.6000, SLVT 1.55% of 122,470 cells, sensor placement pass.
``make rate`` fails with its 5 listed errors, and the port skew at the clock
tree stage fails as before (21 registers beyond on the tree stage's
estimate; the routed database has none).

The worst setup paths are now in the encoder: ``u_encode.e3_fit`` (-23.9
ps), whose path from ``e2_code`` crosses 143 um on one net
(``place14421``, a BUFx12 SLVT on 36 fF of wire, 129.6 ps to the next
buffer), and is already SLVT throughout; and ``issue_values[107]``
(-22.8 ps), whose path holds a hold buffer of 113.6 ps (``hold30306``,
HB4xp67).

Sixth pass: a setup round that only resizes
-------------------------------------------

Setup rounds had been barred from the third pass on, because repair judged
the nets that it rebuffered on their placement estimate. A round that only
resizes adds no net and changes no net's pins, so every net keeps its
extracted load. A scratch session on the fifth pass's final database ran
``repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning
-skip_pin_swap -skip_buffer_removal``: 24 cells resized (14 to a faster
threshold voltage, 10 up, among them the 113.6 ps hold buffer ``hold30306``
to a BUFx4 SLVT), TNS -175.1 to -72.1 ps, failing endpoints 36 to 11, hold
unchanged, the worst slack unchanged at -23.9 ps. The same figures came
from the extraction read again, since no net changed. With
``-match_cell_footprint`` 9 of the 19 changed masters still changed width:
the Liberty files carry no footprints. Commit 1481609 adds this round to
every pass from the third on (section SIZING ROUND).

``RFU_ECO_PASS=6`` by hand on the fifth pass's route, 12 threads, from a
worktree with that change (the script of commit 1481609): -23.9 ps, TNS
-72.1 ps before the route, 20 cells new, resized or moved, 1,386 nets routed
in one try (0 violations, 0 antenna). The final stage, run by hand into a
second build folder (``RFU_FINAL_INPUT``, 3 threads), read -23.8 ps and TNS
-119.0 ps at SS, hold met: TNS read 47 ps worse than the stage's own
figure. The nets of the resized cells were routed again; where the loss
lies was not traced.

Seventh pass: a long route on the worst path
--------------------------------------------

The worst path, into ``u_encode.e3_fit``, crossed 143 um on ``net14421``:
``place14421`` (BUFx12 SLVT) at x = 121 um drove 36.1 fF of route to four
loads at x = 263 to 264 um, with 246 ps of slew and 81.7 ps of wire at the
far load, within every drive limit. A scratch session listed, for each of
the 36 failing endpoints of the fifth pass's final database, the nets of its
worst path whose farthest load lies more than 60 um from the driver: only
``net14421`` exceeded 100 um; the others spanned 70.7 to 99.6 um. Commit
9e381a2 (section LONG ROUTES ON FAILING PATHS) buffers a net on the worst
path of a failing endpoint whose loads all lie more than 100 um from the
driver, with a buffer of the driver's size halfway to them, and makes seven
passes by default.

``RFU_ECO_PASS=7`` by hand on the sixth pass's route, 12 threads, script of
commit 9e381a2 (the stage's own figures at SS):

::

  5_4_eco7_routed          slow setup wns -23.8 ps  tns -119.0 ps
  5_4_eco7_gate_flavours   slow setup wns -23.8 ps  tns -118.4 ps   (2 gates to LVT)
  5_4_eco7_sizing          slow setup wns -23.8 ps  tns  -82.4 ps   (13 cells resized)
  5_4_eco7_path_routes     slow setup wns -13.7 ps  tns  -58.8 ps   (eco_path_buf0 on net14421)
  5_4_eco7_repaired        slow setup wns -13.7 ps  tns  -58.8 ps   (hold met)

The worst endpoints are then ``wr_ready`` into the output staging:
``u_writer.u_stage.parked[6]`` (-13.7 ps), the gates ``_157241__split16``
and ``split15`` (-9.9 and -8.0 ps), ``write_base[6]`` and ``parked[2]``
(about -6 ps). 12 cells were new, resized or moved, and 1,365 nets were
routed in one try: 0 violations after 4 passes, 0 antenna, 1,347,546 um of
wire.

The final stage of ``make signoff`` at commit 9e381a2 then read -33.0 ps,
TNS -90.7 ps at SS:

::

  u_encode.e2_code[0][5]$_SDFF_PP1_/QN   69.0   521.8
  place14421/Y (BUFx12 SLVT, 20.0 fF)    32.8   554.6
  eco_path_buf030883/Y (21.4 fF)         73.3   627.9
  rebuffer18314/Y                        68.1   696.0
  ...
  u_encode.e3_fit$_DFF_P_/D                    -33.0 ps slack

The route laid both halves through M2 to M4 in short pieces with many vias
(read from the final DEF), so each half of about 71 um cost as much as the
placement estimate gave the whole net; the estimate knows the length and not
the layers. The sign-off run was stopped before its figures were written,
and commit 829e0db removes the step and makes six passes by default. A fix
for this path has to reach the layer assignment of its route, which the ECO
stage does not control.

Sign-off run of six passes
--------------------------

``flow/stamp.py`` stamped ``eco.sha`` for six passes with the scripts of
commit 829e0db (the ECO stage as commit 1481609 ran it), the sixth pass's
route was copied to ``5_4_eco.odb``, and ``make signoff THREADS=12`` at
commit 829e0db ran the final stage (-23.8 ps, TNS -119.0 ps, hold and slew
met, the same as the by-hand final at 3 threads), the GDS, the views,
``signoff run signoff/rfu.toml -j 12 --record`` and the project's own steps:

::

  OPEN  slack        35 of 36 items passed, 482 s
        fail setup/func/SS: -0.023846 ns (at least 0), u_encode.e2_code[0][5]$_SDFF_PP1_/QN
             to u_encode.e3_fit$_DFF_P_/D; 23 of 54428 endpoints miss, by 0.1283 ns in all
  PASS  electrical   13 of 13 items passed, 477 s
  PASS  drc          3 of 3 items passed, 807 s
  PASS  ir           2 of 2 items passed, 1047 s
  PASS  routing      6 of 6 items passed, 1319 s
  PASS  clocks       16 of 16 items passed, 1817 s
  SIGNOFF OPEN rfu (not signed off): 27 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - 6eb41ab (four passes)
     - 8f8a777 (five passes)
     - 829e0db (six passes)
   * - setup WNS / TNS, SS
     - -29.59 ps / -0.41 ns
     - -23.91 ps / -0.14 ns
     - -23.85 ps / -0.13 ns
   * - failing setup endpoints
     - 67
     - 33
     - 23
   * - hold WNS, FF / TT / SS
     - +2.6 / +9.5 / +9.8 ps
     - +2.7 / +9.6 / +9.8 ps
     - +2.6 / +9.5 / +9.8 ps
   * - worst port register, SS
     - +42.3 ps (12 over)
     - +37.2 ps
     - +37.2 ps
   * - worst clock slew, TT
     - 46.9 ps
     - 46.9 ps
     - 46.9 ps
   * - placed cells
     - 122,461
     - 122,470
     - 122,471

Other figures of the six-pass run: IR drop 1.55% VDD and 1.44% VSS; 161.7 mW
at SS; 18,915.2 um2 of cells; 1,347,532 um of wire; mutants 29 of 30; bench
15 of 15; gatesim 22 of 22. Own steps: scan shift 17 of 17 chains,
four-state pass, sensor drop 0.611%, outline 1.6000, SLVT 1.56% of 122,471
cells, sensor placement pass. ``make rate`` fails with its 5 listed errors,
and the port skew at the clock tree stage fails as before (21 registers
beyond on the tree stage's estimate).

CI (``.ci/run`` with an empty HOME, ``THREADS=3``) passed 7 of 7 steps on a
clean worktree of commit 829e0db in 11 minutes.

What is left, from the final stage's report of the signed database:
``u_encode.e3_fit`` at -23.8 ps behind the route of ``net14421`` (see the
seventh pass), ``u_encode.issue_values[140]`` at -21.7 ps and
``issue_values[136]`` at -12.6 ps, and ``wr_ready`` into the output staging
(``u_writer.u_stage.parked[6]`` at -13.7 ps, the gate ``_157241__split16``
at -9.9 ps). The signed database's six passes ran with the scripts of five commits (26c9a7c
with the route script of 8915b77, bb1f033, 680b313 twice, 78d76a4 and
1481609); ``make`` at commit 829e0db has not run them in sequence.
