ECO stage with the placement source
===================================

This record covers the ECO stage's parasitics during repair, its run on the
route of the new grid (route stage at commit 049306d, inputs of c8d91d0), and
the M6 stack pads behind the route's last 7 violations.

Parasitics during repair
------------------------

After ``read_spef`` the estimator has no parasitic source. Every net that
repair made, split or edited then lost its extracted figures and read no wire
at all, so the stage's figures after each repair were optimistic. Two earlier
symptoms had the same cause: pin swaps left a net's extracted tree without a
node for the new pin (0 ps of wire where the route gave 40 to 49 ps), and
``est::estimate_parasitic_net`` changes a net's parasitics without
invalidating its delays, so a report right after it still read the old ones.

A first fix set the detailed-routing source between repairs. Repair then
looks for global routes of the nets it edits and stopped at once::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_encode.park_step\[1\]$_SDFFE_PN0P_/QN' and net '_003293_' ...

OpenROAD's repair commands estimate, within their incremental guard, only the
nets that they invalidate, and with the placement source they do so from a
Steiner tree. The stage therefore sets the placement source before
``repair_design`` and keeps it. Every net whose pins differ from the routed
database is estimated again after each repair and delays are recomputed, and
the unannotated drivers are listed at each step (368 throughout, all drivers
without loads: tree dummy loads, unused SRAM outputs). Buffer removal stays
barred, since it stopped the incremental global route with GRT-0703 before.

Repair in scratch, on the route of the new grid, 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS, SS
     - Hold SS / FF
   * - routed extraction
     - -153.9 ps / -12.0 ns
     - -17.8 / -43.0 ps
   * - repair_design and 134 long-route buffers, 509 nets estimated
     - -126.0 ps / -11.1 ns
     - -17.8 / -69.4 ps
   * - setup repair (31 buffers, 93 resized, 12 pin swaps, 1 clone)
     - -27.3 ps / -0.26 ns
     - -17.8 / -69.4 ps
   * - second setup round
     - -23.4 ps / -0.45 ns (43 endpoints, from 23)
     - unchanged
   * - hold repair (247 buffers)
     - -23.4 ps / -0.50 ns
     - 0.0 / 0.0 ps

The re-estimate after each repair changed no figure, so repair's own
estimates were complete. The second setup round gained 3.9 ps of WNS and lost
0.18 ns of TNS, so the stage keeps one. The earlier version of the stage, on
the same route, stopped hold repair at -58.4 ps FF with RSZ-0064 on the
``wr_ready`` input paths, and its setup figure of 0.0 ps after setup repair
was read with no wire on the edited nets.

The ``wr_ready`` paths end at ``u_writer.u_stage.spill_row`` and its
neighbours, clocked through ``clkbuf_leaf_444_clk_regs``. Its parent,
``clkbuf_6_34__f_clk_regs`` at (232.2, 67.2) um, drives 44.9 fF to loads
25 to 37 um east, and the stage to the leaf takes 135.0 ps at SS, so these
port registers are clocked at 490.4 ps at SS, against 341.8 ps at the input
delay's reference register. Hold repair now delays those paths, but the
registers stay outside the 41.65 ps port window, which is a clock tree matter.

Flow run
--------

``make eco THREADS=12`` at commit 6cedc56 gave the same repair as the scratch
run with one setup round: setup -27.3 ps (TNS -0.57 ns) and hold 0.0 ps at
both corners after 246 hold buffers, 1,009 cells new, resized or moved, and
1,751 nets with new pins. Legalisation moved cells at most 19.0 um.

Its detailed route, on the guides of every net with all wires destroyed,
took 1 h 38 min at 12 threads (peak 29.9 GB) and converged without a stop::

  [INFO DRT-0199]   Number of violations = 54561.   (first pass)
  [INFO DRT-0199]   Number of violations = 1235.    (fourth)
  [INFO DRT-0199]   Number of violations = 2.       (last)
  [INFO ANT-0002] Found 0 net violations.

The 2 left are M6 spacing against the same stack fill shapes as before
(x = 132.56 um over ``u_gather.u_vbuf_bank2`` and x = 143.36 um over
``u_vbuf_bank3``). Wire length is 1,357,453 um (1,368,174 um on the route
stage's database).

M6 stack pads
-------------

The 7 violations of the route stage are M6 wires against 0.396 x 0.054 um
DRCFILL shapes that pdngen draws in every stack (22,924 of them), where it
joins the V6 via's M6 (0.396 x 0.032 um) with the V5 cut's M6, which carries
11 nm of end-of-line enclosure on all four sides. Over a macro the stack sits
at the centre of the M4 stripe, half way between two M6 tracks, and with the
72 nm spacing of metal wider than 32 nm it closes 4 M6 tracks. M6 is the only
horizontal layer over the macros, and the columns of stacks over vertex
buffer banks 2 and 3 ran out of tracks (349 of 349 free tracks used at
x = 132.76 um, where 5 of the 7 markers lie).

A change to the grid script was prepared on a scratch copy of the grid: V5
and V6 of every stack on an M6 track (``-ongrid``), V5 cuts drawn without the
M6 overhang across the track, as the kit's own VIA56 has it, and the fill
removed, so that each stack's M6 is one wire on one track. It frees 132
tracks in each of those columns and leaves the strap, V8 and V5 counts as
they were. It was not routed, and the sign-off DRC deck has not read it. It
needs a rebuild from the grid, so this run keeps the old grid.

Clock arrival at the port registers after the route
---------------------------------------------------

At the clock tree stage 5 port registers lay beyond 41.65 ps of the mean
arrival at SS. On the routed extraction of the same tree (before the ECO
stage) 315 do at SS and 280 at FF, all late. Every one hangs below one of six
clock nets whose route detoured:

.. list-table::
   :header-rows: 1

   * - Clock net
     - Port registers
     - Offset at the tree stage, SS
     - Offset routed, SS
     - Routed / Steiner length
   * - ``clknet_4_10__leaf_clk``
     - 222 (south)
     - -1.3 to +14.6 ps
     - +43.4 to +59.2 ps
     - 211.5 / 140.0 um
   * - ``clknet_5_20_0_clk_regs``
     - 55 (east)
     - +14.6 to +19.1 ps
     - +48.5 to +52.0 ps
     - 73.0 / 29.1 um
   * - ``clknet_6_34__leaf_clk_regs``
     - 28 (south)
     - +20.1 to +23.3 ps
     - +90.9 to +94.2 ps
     - 170.0 / 69.4 um
   * - ``clknet_4_11__leaf_clk``
     - 9 (south)
     - +6.1 ps
     - +76.3 ps
     - 264.5 / 175.7 um
   * - ``_156989__split5_tsplit0_gclk``
     - 1 (south)
     - +1.2 ps
     - +45.7 ps
     - 86.9 / 26.0 um

The routed mean also lies 37 ps (SS) and 43 ps (FF) earlier than the tree
stage's estimate, so branches that kept their delay read later against it.
Three parents stand 2.5 to 7.6 um west of the output staging macro
``u_writer.u_stage_bank0`` and drive leaves in the 16.5 um channel east of it.
The global-route guides already carry the detour: ``clknet_6_34`` runs north
on M5 to y = 127 um, round the macro and the return-bus band, and back south.
The tree's H-tree regions at those levels (65 x 42 and 31 x 22 um) are wider
than the macro, so a branch point can fall on it and its buffer is then moved
off to one side. Gate groups with 1 to 3 registers across a macro are not cut
by the gate split, and they carry 5 of the 9 nets with clock pins over 60 ps
at TT (37 pins on the route, 3 at the tree stage).

With those six nets given a direct route in the SPEF, and nothing else
changed, no port register lies beyond 41.65 ps at either corner (worst
``pos_data[397]`` at +38.9 ps). That shows what direct routes are worth, not
that the router finds them. The tree stage is to feed the channel from its
north end, cut tree nets and gate groups at macros, place a buffer beside its
loads when they all lie on one side, and list clock nets whose global route
exceeds 1.5 times the Steiner length before the detailed route. None of it
is done yet.

Finished database
-----------------

``make signoff THREADS=12`` at commit 6cedc56 finished the ECO database
(fill check clean) and extracted it. The flow's own report reads setup
-102.8 ps (TNS -5.66 ns) at SS and no hold miss at either corner, against
-27.3 ps estimated before the route, so the route lost 75.5 ps. The worst
path ends at ``u_writer.u_stage_bank0.wdata_q[97]`` in the channel east of
the output staging macro. Hold repair put its buffer ``hold32920``
(HB4xp67) at (232.4, 52.7) um, 3 um from its driver, and the buffer then
drives the 38 um net to the register round the macro: 23.4 fF, 547 ps of
slew and 318.6 ps of delay, where the Steiner estimate saw about 7 fF. The
second path runs through ``hold32993``, a hold buffer of 147.4 ps on a path
of the gather's per-axis loop. These are the same detours round the output
staging macro as on the clock nets above.

A second ECO repair on that database (scratch, repair only, 2 threads),
with one more ``repair_design`` after hold repair: 22 slew misses on the
extraction, 12 long-route buffers, setup -102.8 to -70.8 ps after them and
-18.1 ps (TNS -0.18 ns) after setup repair, 31 hold buffers to 0.0 ps at both
corners, and 1 slew miss left for the last ``repair_design``, which changed
no figure. It was not routed.

Sign-off run
------------

``make signoff THREADS=12`` at commit 6cedc56 (``signoff run signoff/rfu.toml
-j 12``), on the build folder that held the earlier stages, not a clean
checkout. Its checks as they were printed::

  PASS  bench        15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  FAIL  lvs          7 of 8 items passed
          fail pending/shorts: nothing fails under the pending row rfu:lvs:shorts: remove the row
  PASS  power        4 of 4 items passed
  OPEN  electrical   1 of 13 items passed
          fail slew/func/SS: 171 pins over; worst u_writer.u_stage_bank0.wdata_q[97]$_SDFF_PN0_/D 0.5525 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst hold32920/Y 23.43 fF (at most 23.04)
  FAIL  slack        35 of 38 items passed
          fail pending/hold/func/FF: nothing fails under the pending row rfu:slack:hold/func/FF: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row rfu:slack:hold/shift/FF: remove the row
          fail setup/func/SS: -0.10282 ns (at least 0), ... 301 of 54120 endpoints miss, by 5.627 ns in all

The run was stopped after 2 h 25 min, during its timing audit of ``func``
at SS (the audit of ``shift`` at SS alone took 66 min), so it printed no
verdict, and routing, antenna, ir, clocks, sdc, constrained and exceptions
were not reported. ``make signoff`` did not reach its own steps, so they were
run on the finished database, from the landing's checks: scan shift 17 of 17
chains with 25,440 scan flops (it first stopped with ``no model for 4 cells:
ICGx2_ASAP7_75t_R ...``, the gates that the tree sizes, which now have the
ICGx1 model), four-state PASS, sensor placement PASS (+0.03 / +0.27 um,
98.7% or more of each lane in its region), outline PASS and SLVT 1.51% of
124,562 cells. The port skew and sensor drop steps did not run.

Hold is met at every corner in both modes, and LVS finds no short, so their
pending rows were removed, with the row for router shorts. The slew misses fall into these classes (SS):

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
   * - behind the ECO's long-route buffers (BUFx4f on nets of 103, 67, 5, 8 and 2 loads)
     - 143
   * - a 70-load net of a placement buffer (BUFx10)
     - 8
   * - hold buffers (HB4xp67) on detoured single nets, with their loads
     - 5
   * - INVx1 and INVx2 cells on detoured single nets
     - 7
   * - other single nets into register D pins, and one register output
     - 8

The long-route step put one BUFx4f in front of every net that still missed
slew on the extraction, and two of those nets had 67 and 103 loads, so the
buffer itself became the weak driver. It is to size the buffer by the load
it takes over, and the stage is to run ``repair_design`` again after hold
repair. Neither is done yet.

Drop on the ECO route
---------------------

``signoff run signoff/rfu.toml --only ir -j 4`` was run afterwards on the
same finished database (26 min), from a checkout whose build folder held it:

::

  PASS  ir           2 of 2 items passed, 1581 s
  drop/VDD  1.6525 % (at most 2), 10.4 mV at u_encode.u_vid_bank1.u_macro (281.332, 158.448)
  drop/VSS  1.5179 % (at most 2), 9.56 mV at clkbuf_sram_9 (90.072, 162.54)

``checks/sensor_drop.py`` on its results gives 0.493% on the sensor's VDD and
0.492% on its VSS against 1%. These are the figures of the route before the
ECO stage, so the ECO's 380 new cells moved the drop by less than 0.01%.
