Layout B: useful skew on clock gates in a third ECO pass
========================================================

The sign-off run of commit 68b2bbc left setup at -52.85 ps, 137 endpoints,
most of them clock-gate enables (``runs/2026-12-27-eco-second-pass.rst``).
A gate's clock arrives about 90 ps ahead of the registers behind it, and
the worst enables, ``wr_ready`` into the output staging's gates, sit at the
end of detoured nets that setup repair cannot shorten. This record gives the
third ECO pass, which delays the clock of such gates, a fourth pass that
repairs what the third left, and their sign-off runs.

Room at the gates
-----------------

A session on the final database of the second pass (its SPEF, both flow
corners) listed, for each failing gate, the registers behind it, the setup
slack of the paths that they launch, their hold slack and, for port
registers, their clock arrival against the all-register mean (389.2 ps at
SS):

::

  gate                      slack   regs  port regs  offset        launch room  hold
  _157241__split14          -54.4    15     15       +4.3..+5.4    275.4 ps     44.1 ps
  _157241__split3           -43.4    15     15      -14.8..-13.9   206.9 ps     29.4 ps
  _157242__split17          -34.3    13     13       +4.3..+5.2    277.6 ps     37.1 ps
  _157325__split8_tsplit0   -39.4     1      0                     453.9 ps     48.4 ps

The output staging's registers launch into ``wr_data`` with over 100 ps to
spare, and they lie well inside the port skew limit (41.65 ps, 90% of it
37.5 ps), so one 25 ps step fits every such gate and two fit those below
-12.5 ps.

Change
------

The useful-skew step of the ECO stage (``flow/eco.tcl``, section USEFUL
SKEW) already delayed a failing register's clock by a BUFx4 LVT on its clock
pin where the paths that it launches keep the step and a margin and hold
into it stays within reach of repair. Commit 680b313 applies it to a failing
clock gate as well, with those rules for every register behind the gate,
and only while each port register among them stays within 90% of the skew
limit and none is the SDC's reference register. It also estimates the nets
of every moved cell from placement, like the nets with new pins, and runs
no setup round from the third pass on. ``ECO_PASSES`` is 3.

Three tries of the third pass on the second pass's route (``RFU_ECO_PASS=3``,
12 threads, the stage's own figures at SS). Tries 1 and 2 ran scratch
versions of the change, not committed, and try 3 the script of commit
680b313:

.. list-table::
   :header-rows: 1

   * - Point
     - Try 1
     - Try 2
     - Try 3 (kept)
   * - second pass's route, extracted
     - -54.4 ps / -2.41 ns
     - -54.4 ps / -2.41 ns
     - -54.4 ps / -2.41 ns
   * - setup rounds 1, 2, 3
     - -58.2 / -2.89, -58.2 / -3.13, -64.1 ps / -3.58 ns
     - none
     - none
   * - useful skew, passes 1 and 2
     - -61.0 ps / -1.00 ns (131 buffers)
     - -54.3 ps / -1.27 ns (172 buffers)
     - -27.7 ps / -0.37 ns (93 buffers)
   * - setup round after skew, hold repair
     - -66.9 ps / -2.96 ns
     - -54.3 ps / -1.27 ns
     - -27.7 ps / -0.37 ns

Try 1 showed setup repair making the stage's own figure worse in every
round on this route: repair times each net that it tries on its placement
estimate, which reads the detoured ``wr_ready`` nets at about 40% of their
extracted load. Try 2 ran no rounds, but the gate check missed the clock pin
of the SDC's reference register (``rec_data[169]``, behind
``_157325__split17``), because it skipped pins on clock nets: that gate was
delayed, every input budget moved with it by 21 ps, and ``wr_ready`` gained
nothing. Tries 1 and 2 were stopped before their routes. Try 3 delayed 91
gates and 2 registers; the gates of the output staging with port registers
near the limit took one step, and the worst enables now wait for a second
step that the port skew limit does not allow. Hold repair then added 337
hold buffers (fast hold -24.0 ps after the skew), 432 cells were new,
resized or moved, and 2,135 nets were routed in one try (0 violations, 0
antenna).

Final stage and sign-off run
----------------------------

``make build/rfu/eco.sha`` at commit 680b313 stamped the stage with three
passes, the third pass's route was copied to ``5_4_eco.odb``, and ``make
signoff THREADS=12`` ran the final stage, the GDS, the views, ``signoff run
signoff/rfu.toml -j 12 --record`` and the project's own steps. The final
stage read -30.2 ps (TNS -0.52 ns) at SS, -2.3 ps of hold at the flow's
fast corner and one slew miss by 0.03 ps. The sign-off run:

::

  PASS  lvs          7 of 7 items passed, 574 s
  FAIL  electrical   11 of 13 items passed, 578 s
        fail slew/func/SS: 1 pins over; worst u_refit.read_box[167]$_DFF_P_/D 0.32 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst u_refit.read_box[167]$_DFF_P_/D 0.32 ns (at most 0.32)
  FAIL  slack        33 of 36 items passed, 586 s
        fail hold/func/FF: -0.002321 ns (at least 0), u_writer.stage_rdata[165]$_DFF_P_/QN
             to wr_data[425]$_DFF_P_/SI; 2 of 54422 endpoints miss, by 0.003062 ns in all
        fail hold/shift/FF: (the same two endpoints)
        fail setup/func/SS: -0.029884 ns (at least 0), wr_ready to _157241__split16/ENA;
             80 of 54428 endpoints miss, by 0.5056 ns in all
  PASS  gatesim      22 of 22 items passed, 1133 s
  PASS  drc          3 of 3 items passed, 1300 s
  PASS  ir           2 of 2 items passed, 1450 s
  PASS  routing      6 of 6 items passed, 1788 s
  FAIL  clocks       15 of 16 items passed, 2181 s
        fail port_skew/func/SS/clk: 0.042367 ns (at most 0.04165), wr_data[510]$_DFF_P_/CLK
             at 0.4324, mean 0.39; 12 of 3403 port registers over
  SIGNOFF FAIL rfu (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - 68b2bbc (two passes)
     - 680b313 (three passes)
   * - setup WNS / TNS, SS
     - -52.85 ps / -2.32 ns
     - -29.88 ps / -0.51 ns
   * - failing setup endpoints
     - 137
     - 80
   * - hold WNS, FF
     - +2.7 ps
     - -2.3 ps (2 endpoints)
   * - slew pins over 320 ps, SS
     - 0
     - 1 (320.03 ps)
   * - worst port register, SS
     - +37.5 ps
     - +42.4 ps (12 over 41.65 ps)
   * - worst clock slew, TT
     - 47.1 ps
     - 46.9 ps
   * - placed cells
     - 121,933
     - 122,365

Other figures: setup +87.7 ps TT and +148.5 ps FF; hold +9.8 ps SS and
+2.5 ps TT; IR drop 1.55%; 161.7 mW; 18,904 um2; 1,347,324 um of wire.

The three new misses come from the skew step. The two hold endpoints are
scan paths (QN to SI) into ``wr_data`` registers behind a delayed gate; hold
repair met them with its 5 ps margin on the estimate, and the route of the
new clock nets took that margin. The port registers of the output staging
sat at most 12.5 ps after the mean where the stage allowed a 25 ps step,
and read up to +42.4 ps after the route, so the routed step was at least
30 ps; where the extra delay lies (the new buffer's route, or the gate's
clock input behind a BUFx4) was not traced. The port-register step of the ECO stage
speeds up late registers only through buffers of the tree stage, so a
further pass does not reach the new skew buffers.

A fourth pass (``RFU_ECO_PASS=4``, 8 threads, same scripts) on that route
met hold and slew at its own stage (-30.2 ps, TNS -0.44 ns, 13 more skew
buffers, 1,524 nets to route) and listed the 27 port registers between
+37.7 and +42.4 ps with no tree buffer left to speed up. Its first route
was stopped by the kernel's out-of-memory killer while the sign-off run
shared the machine. Its second try routed the nets in one session (0
violations, 0 antenna), and the final stage, run by hand into a second build
folder (``RFU_FINAL_INPUT``), read:

::

  6_final slow   setup wns     -29.5 ps  tns      -406.8 ps
  6_final slow   hold  wns       0.0 ps  tns         0.0 ps
  6_final fast   hold  wns       0.0 ps  tns         0.0 ps
  6_final SLVT share 1.55%

with no slew or capacitance miss in its report.

Fourth pass sign-off run
------------------------

Commit 6eb41ab makes four passes by default. ``make build/rfu/eco.sha``
stamped the stage, the fourth pass's route was copied to ``5_4_eco.odb``,
and ``make signoff THREADS=12`` ran as before:

::

  FAIL  electrical   13 of 14 items passed, 457 s
        fail pending/slew/*: nothing fails under the pending row rfu:electrical:slew/*: remove the row
  FAIL  slack        35 of 37 items passed, 461 s
        fail pending/hold/*/FF: nothing fails under the pending row rfu:slack:hold/*/FF: remove the row
        fail setup/func/SS: -0.029591 ns (at least 0), wr_ready to _157241__split16/ENA;
             67 of 54428 endpoints miss, by 0.4114 ns in all
  PASS  drc          3 of 3 items passed, 826 s
  PASS  ir           2 of 2 items passed, 874 s
  PASS  routing      6 of 6 items passed, 1191 s
  OPEN  clocks       15 of 16 items passed, 1756 s
        fail port_skew/func/SS/clk: 0.042256 ns (at most 0.04165), wr_data[510]$_DFF_P_/CLK
             at 0.4325, mean 0.3902; 12 of 3403 port registers over
  SIGNOFF FAIL rfu (not signed off): 25 passed; failed: slack, electrical; open: clocks

Slack and electrical failed only on their pending hold and slew rows, which
this commit removes. Hold is met at every corner (+9.8 ps SS, +9.5 ps TT,
+2.6 ps FF) and no pin misses its slew or capacitance limit. Other figures:
setup +85.4 ps TT and +148.5 ps FF; worst clock slew 46.9 ps at TT; IR drop
1.55%; 161.7 mW; 122,461 placed cells, 18,914 um2; 1,347,517 um of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - 68b2bbc (two passes)
     - 680b313 (three)
     - 6eb41ab (four)
   * - setup WNS / TNS, SS
     - -52.85 ps / -2.32 ns
     - -29.88 ps / -0.51 ns
     - -29.59 ps / -0.41 ns
   * - failing setup endpoints
     - 137
     - 80
     - 67
   * - hold WNS, FF
     - +2.7 ps
     - -2.3 ps
     - +2.6 ps
   * - slew pins over 320 ps
     - 0
     - 1
     - 0
   * - port registers beyond 41.65 ps, SS
     - 0
     - 12 (+42.4 ps)
     - 12 (+42.3 ps)

The project's own steps in the same make: scan shift 17 of 17 chains;
four-state pass; sensor drop 0.611%; outline 1.6000; SLVT 1.55% of 122,461
cells; sensor placement pass; views written. ``make rate`` (5 errors) and
``make port-skew`` on the tree stage's database (21 beyond) failed as
before.

The project's own steps in the same make: scan shift 17 of 17 chains;
four-state pass; sensor drop 0.611%; outline 1.6000; SLVT 1.56% of 122,365
cells; sensor placement pass; views written. ``make rate`` (5 errors) and
``make port-skew`` on the tree stage's database (21 port registers beyond
the limit on that stage's estimate) failed as before.

Not run or not done
-------------------

- The database was made by passes of different scripts: the first pass by
  commit 26c9a7c (route of 8915b77, one try seeded by hand), the second by
  bb1f033, and the third and fourth by 680b313. ``make`` at commit 6eb41ab
  runs the useful skew on gates in all four passes and no rounds in the
  third and fourth; that sequence has not been run.
- ``make signoff`` ran in the main checkout on a build folder whose stages
  were already made, not from a clean checkout.
- The ECO stage has no way yet to speed up its own skew buffers for late
  port registers, so the port skew of the output staging stays open.
- ``signoff run --only slack,electrical`` on the third pass's database read
  both checks OPEN with the pending rows written for it.
