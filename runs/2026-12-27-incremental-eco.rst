Layout B: ECO stage with an incremental route and useful skew
===============================================================

The ECO stage of layout B routed every signal and clock net again after its
repairs. That moved nets that no repair had touched, and setup came out
14 ps worse than the stage's own figure (-56.7 ps against -42.7 ps). The
layout B record also put the 84 um clock net of gate ``_157173__split15``,
behind the 7 clock pins over 60 ps at TT, on that reroute; this record shows
that the route stage laid it. It gives the changes to the stage, the runs
that showed what they needed, and the run of the changed stage with its
sign-off.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - fc2aafe
     - The router lays only the nets whose wires the incremental global
       route took off (nets whose pins changed or whose cells moved) and
       keeps every other wire. A stop on a pin without an access point
       (DRT-1231) takes that net's wire off too and routes again, up to four
       times. Rerouted clock nets and their lengths are reported.
   * - 2fdf87d
     - A port register beyond 90% of the port skew limit whose clock comes
       through a useful-skew delay buffer of the tree stage gets the next
       faster flavour of that buffer (same footprint and pins).
   * - 35b5d20
     - Useful skew after the three setup rounds: a failing register (no
       port register, no gate) whose launch paths keep 25 ps plus a 10 ps
       margin and whose hold stays within reach of repair gets a BUFx4 delay
       on its clock pin, in up to two passes, then one more setup round. The
       flavour order of the port-register swap is R, L, SL (LVT is the
       faster one; 2fdf87d went from L to R first).
   * - bac5fa3
     - The routed database is extracted in a session of its own
       (``flow/extract.tcl``).
   * - 791b533
     - The scan-enable tree's nets are routed again with the edited ones.

Probe of the kept wires
-----------------------

A scratch session on the route of layout B resized 40 buffers, inserted 10
more, legalised them with every other cell locked, and ran the incremental
global route and the router (8 threads). The global route took the wires off
the nets it had marked and kept the guides of every net. The router's first
pass, which leaves nets with wires alone, ended at 947 violations (most of
them shorts on M2 to M6 round the new wires), 1,356,335 um of wire against
1,352,415 um, peak 26.3 GB; the probe was stopped in the second pass (558
violations at 70%), so its end was not seen.

Runs of the stage
-----------------

The first ``make gds`` at fc2aafe stopped at once: its script was edited while
it ran. The second, at 2fdf87d (12 threads), repaired as before (-42.7 ps,
TNS -0.39 ns) and left 1,462 nets to route, 2 of them clock nets; its router
was stopped by the kernel at 42.6 GB in its first pass while a second run
shared the machine. A run of 35b5d20 by hand in a second build folder (6
threads) showed the cause: its router reported 3,574,090 violations at 60% of
the first pass, on wires that it had kept. The same database routed in a
fresh session gave 2,227,347 at 30% of the pass. In one session on the route,
the encoding of all wires fell from 15,886,620 to 7,012,452 words across
``extract_parasitics``, which drops the router's patches (the final stage
already writes its database ahead of extraction for that reason), so the
router found the kept wires broken. Commit bac5fa3 extracts in a session of
its own.

The stage's own figures in that run (setup at SS on the extraction, with the
nets whose pins changed estimated from placement):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS, SS
   * - routed, extracted
     - -74.2 ps / -7.37 ns
   * - after slew repair and 63 long-route and load-group buffers
     - -65.3 ps / -6.18 ns
   * - setup rounds 1, 2 and 3
     - -43.0 / -1.22, -50.8 / -0.78, -42.7 ps / -0.39 ns
   * - useful skew, passes 1 and 2 (9 and 3 buffers)
     - -19.4 / -0.24, -19.4 ps / -0.21 ns
   * - fourth setup round
     - -27.5 ps / -0.41 ns
   * - after hold repair
     - -27.5 ps / -0.41 ns

The skew passes put ``u_encode.e3_fit`` (-42.7 ps, 47.2 ps of launch room)
behind one buffer and the writer's ``compact_ranked[0]`` registers (-37.3 to
-7.9 ps, over 200 ps of room) behind one or two; e3_fit had 10.6 ps of room
left for a second. The fourth setup round lost 8 ps once the extraction was
read again, as the second round had. The port register
``u_writer.u_stage.parked[4]`` read +40.1 ps on the route, and its delay
buffer ``skew_delay_1_1`` went from BUFx4 L to SL.

Route of the changed stage
--------------------------

``make gds THREADS=12`` at bac5fa3 repaired exactly as above (the same
figures at 6 and 12 threads) and left 1,505 nets to route, 7 of them clock
nets. Its router stopped three times in the third pass on SE pins of scan
flops (``u_encode.vbuf_rd_data[135]``, ``...index_term[8]`` and
``u_encode.next_shift[0][8]``) with DRT-1231, on the scan-enable tree nets
``scan_en_tree_0_497``, ``_491`` and ``_498``, which no edit had touched; the
retry took those wires off and started over each time. The run was stopped
in its third attempt. Commit 791b533 routes the scan-enable tree (1,334
nets) again with the edited nets. The stage's database before routing
(``5_4_eco_guided.odb`` of that run) was then routed by hand with the part of
``flow/eco.tcl`` of 791b533 from its ``WIRES`` section on, in a fresh session
(12 threads), and the final stage and the GDS were run by hand with the
commands of ``flow/backend.mk``:

::

  nets to route: 2839
  [INFO DRT-0199]   Number of violations = 19946.    (pass 0)
  [INFO DRT-0199]   Number of violations = 0.        (pass 6)
  detailed_route violations 0
  Total wire length = 1345593 um.
  Total number of vias = 1563743.
  [INFO ANT-0002] Found 0 net violations.

The session took 29 min, 22 of them in the router, peak 25.6 GB (the
stage's own session, which also holds its timing data, reached 43.5 GB). The final stage extended the 33
M8 strap ends and added no fill.

.. list-table::
   :header-rows: 1

   * - Point (final stage's report, SS)
     - Setup WNS / TNS
     - Hold
     - Slew misses
   * - the stage's own figure before its route
     - -27.5 ps / -0.41 ns
     - met
     -
   * - final, extracted
     - -64.0 ps / -6.10 ns
     - met at SS and FF
     - 1 (323.9 ps)
   * - full reroute of the earlier stage (56e90ad), for comparison
     - -56.7 ps / -3.66 ns
     - met
     - 11

The worst path is again ``wr_ready`` into the ``_157242`` gate enables
through ``place14009`` (BUFx2, 26.1 fF) and ``_157069_`` (OAI21x1, 127 ps).
Setup repair had swapped that OAI21's A1 and A2 pins: its two input nets
(``net14009`` and the 79-load ``net14049``) then had new pins, so the stage
estimated both from placement, read the path as mended, and the router laid
them again at their old length. A pin swap therefore mends nothing on a
routed database and hides the path from the later rounds. Barring pin swaps
in the stage's setup repair (or keeping the routed parasitics of a net whose
loads stay the same) is the next change; it has not been run.

Clock slew behind ``_157173__split15``
--------------------------------------

The incremental route kept the clock net of gate ``_157173__split15``
(ICGx2), and it is 84.30 um long on the route stage's database as well
(``report_wire_length -detailed_route`` on both). Its six registers lie
within 16.6 by 13.8 um of the gate, so the route stage, not the ECO stage's
reroute, laid the detour that gives the slew at TT; the layout B sign-off
record put it on the reroute without measuring the route stage's wire. The
gate sits 2.8 um from its leaf buffer ``clkbuf_leaf_94_clk`` (20.0 um of
wire). Driving that route from a larger gate, or moving the gate into its
loads, is an edit the stage does not yet make.

Sign-off run
------------

``signoff run signoff/rfu.toml -j 12 --record --out build/signoff/rfu`` at
commit 791b533 on that database (``build/rfu``), 53 min:

::

  PASS  bench        15 of 15 items passed, 45 s
  PASS  coverage     7 of 7 items passed, 99 s
  PASS  equiv        6 of 6 items passed, 167 s
  PASS  crossings    5 of 5 items passed, 213 s
  PASS  mutants      2 of 2 items passed, 384 s
  PASS  lvs          7 of 7 items passed, 523 s
  OPEN  electrical   11 of 13 items passed, 957 s
        fail slew/func/SS: 1 pins over; worst _087064_/A 0.3239 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed, 969 s
        fail setup/func/SS: -0.063775 ns (at least 0), wr_ready to _157242__split17/ENA;
             318 of 54428 endpoints miss, by 6.077 ns in all
  PASS  gatesim      22 of 22 items passed, 1173 s
  PASS  drc          3 of 3 items passed, 1422 s
  PASS  ir           2 of 2 items passed, 1452 s
  PASS  routing      6 of 6 items passed, 2132 s
  PASS  exceptions   3 of 3 items passed, 3145 s
  OPEN  clocks       13 of 16 items passed, 3146 s
        fail port_skew/func/SS/clk: 0.044239 ns (at most 0.04165),
             u_fetch.skid_data[160]$_DFF_P_/CLK at 0.4332, mean 0.389; 15 of 3403 port registers over
        fail slew/func/TT: 103.99 ps (at most 60), u_encode.hdr_addr[0][1]$_DFF_P_/CLK; 7 of 25515 pins over
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rfu (not signed off): 25 passed; open: slack, clocks, electrical

Every open item has its row in ``signoff/pending``. Other figures of the
run: hold +5.3 ps SS, +5.9 ps TT, +2.5 ps FF; setup +50.8 ps TT and +112.5 ps
FF; IR drop 1.55% VDD (9.78 mV) and 1.44% VSS; 161.4 mW at SS on
``test=workload``; 121,878 placed cells, 18,851 um2, 61.8% of the core;
1,345,593 um of wire; 29 of 30 mutants and 20 of 20 control mutants caught.

.. list-table:: Against the sign-off runs of the ECO stage that routed every net again
   :header-rows: 1

   * - Figure
     - 763939f (a6f2061 stage)
     - 1efd338 (56e90ad stage)
     - 791b533
   * - setup WNS / TNS, SS
     - -68.6 ps / -9.51 ns
     - -56.8 ps / -3.67 ns
     - -63.8 ps / -6.08 ns
   * - failing endpoints
     - 490
     - 259
     - 318
   * - slew pins over 320 ps, SS
     - 11
     - 11
     - 1
   * - clock pins over 60 ps, TT
     - 7 (108.9 ps)
     - 7 (104.5 ps)
     - 7 (104.0 ps)
   * - port registers beyond 41.65 ps, SS
     - 1
     - 1
     - 15 (+44.2 ps)
   * - kit rules
     - 15 M8.S.5
     - pass
     - pass

The port skew moved with the clock wires. The ECO stage now keeps the route
stage's clock wiring, on which the worst port register is the fetch stage's
``u_fetch.skid_data[160]`` (the tree stage's own estimate puts 21 north-edge
skid registers beyond the limit); the full reroute had laid those nets again
and left one register beyond. The other 14 registers of this run were not
listed by the command. ``u_writer.u_stage.parked[4]`` is within the limit after its
delay buffer's swap.

The project's own steps, run by hand on the same database (the commands of
``make signoff``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``checks/scan_shift.py``
     - PASS, 17 of 17 chains, 25,515 scan flops
   * - ``make four-state`` (commit bac5fa3, same RTL)
     - PASS, 400 cycles after reset
   * - ``make rate`` (commit bac5fa3, same RTL)
     - FAIL, as listed: 5.30, 89 held cycles, 10.33 with ``wr_ready`` 40 on
       and 40 off, one line every three cycles after a 200-cycle stall
   * - ``checks/sensor_drop.py``
     - PASS, 0.611% at worst
   * - ``checks/outline.py``
     - PASS, die 1.6000, 52.56% at the start
   * - ``checks/slvt_share.py``
     - PASS, 1.50% of 121,878 cells
   * - ``checks/sensor_placement.py --routed``
     - PASS: centroid -0.21 / +0.50 um, 99.0 to 99.4% of each lane in its
       region, no cell in the keep-out, no signal on M1 to M5 over the sensor
   * - hand-off views (``flow/views.tcl``, physical, slow, typical, fast)
     - written
   * - ``make port-skew`` (tree stage's estimate)
     - not run this time; the tree stage is unchanged since the run of
       763939f, where it failed with 21 registers

What is still open: setup (the pin-swap estimate above), the clock slew
behind ``_157173__split15``, the port skew of the fetch stage's skid
registers on the route stage's clock wires, and one slew pin. The stage's
``make`` stamp is that of commit bac5fa3, so ``make gds`` runs the ECO stage
again.
