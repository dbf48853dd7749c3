Layout B: ECO stage with clock-gate sizing and the all-register port mean
=========================================================================

The sign-off run of commit 791b533 left three items of layout B open besides
the rate: setup (-63.8 ps), 7 clock pins over 60 ps at TT and 15 port
registers beyond the skew limit at SS. This record gives what was read on
that database, the changes to the ECO stage, and the run of the changed
stage with its sign-off.

Causes read on the database of commit 791b533
---------------------------------------------

Clock slew. A session on that database (SPEF of the final stage, both flow
corners) listed every clock gate and clock buffer with the worst slew at its
loads. Gate ``_157173__split15`` (ICGx2) reads 150.1 ps at SS on 14.5 fF of
wire, where the other ICGx2 gates of six loads carry 6 to 9 fF and read 70
to 94 ps. Its route leaves the gate north along M3 for 17 um, crosses on M4
and comes back 30 um south to ``u_encode.hdr_addr[0][1]``, the one load 14 um
east of the others. The sign-off's TT slew of that pin (104.0 ps) is 0.69 of
the SS figure. The seventh pin over 60 ps at TT was
``u_encode.stage_origin[0][140]`` (60.3 ps); its gate was not traced.

Port skew. The sign-off measures a port register against the mean clock
arrival at all registers (389.0 ps at SS). The ECO stage measured it against
the mean of the port registers alone (395.6 ps), so its report found no
register beyond 90% of the limit while the sign-off found 15. All 15 are the
fetch stage's north-edge skid registers behind leaf buffers
``clkbuf_leaf_253_clk_regs`` and ``clkbuf_leaf_254_clk_regs`` (BUFx12 L),
and ``u_writer.u_stage.parked[4]`` and ``[6]``, behind a skew delay and a
port delay of the tree stage.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - f83f3dd
     - Port registers are measured against the all-register mean. A late
       one's clock driver (leaf buffer, skew delay) takes the next faster
       flavour, passing to its own driver when it is SLVT already, at most
       two levels up. Clock gates whose loads exceed 75 ps at SS on the
       extraction (about 52 ps at TT by the ratio above) are sized up until
       they meet it. Setup repair swaps no pins. The detailed route runs in
       a session of its own (``flow/eco_route.tcl``).
   * - 26c9a7c
     - ECO passes: each reads the route of the one before
       (``flow/eco_setup.tcl``, ``RFU_ECO_PASS``), and reports and databases
       carry the pass number. Port delays of the tree stage join the flavour
       swap.
   * - 8915b77
     - A DRT-1231 stop lists the signal nets on the stuck cell and on the
       cells touching it and exits with code 3. The flow starts a fresh
       session from the guided database, which takes those wires off, up to
       six tries.
   * - bb1f033
     - One pass by default (``ECO_PASSES``).
   * - e134b06
     - The scan-shift check has models of ICGx6p67DC and ICGx8DC.

Run
---

``make eco THREADS=12`` at commit 26c9a7c ran the first pass. Its repair is
the same at commit bb1f033 (``flow/eco.tcl``, ``flow/extract.tcl`` and
``flow/eco_setup.tcl`` are unchanged since):

.. list-table::
   :header-rows: 1

   * - Point (the stage's own figures, SS)
     - Setup WNS / TNS
   * - route stage, extracted
     - -74.2 ps / -7.37 ns
   * - slew repair and 63 long-route and load-group buffers
     - -69.8 ps / -6.18 ns
   * - setup rounds 1, 2 and 3
     - -56.0 / -3.12, -55.9 / -2.76, -55.9 ps / -2.18 ns
   * - useful skew, 15 buffers in two passes
     - -40.1 ps / -1.98 ns
   * - fourth setup round, hold repair
     - -41.5 ps / -1.77 ns

The port-register swaps took ``clkbuf_leaf_242``, ``_253``, ``_254`` and
``_256_clk_regs``, then ``clkbuf_6_51__f_clk_regs``, to SLVT, and
``skew_delay_1_0``, ``skew_delay_1_1``, ``port_delay_3_3`` and
``port_delay_3_4`` to SLVT, after which no port register was beyond 90% of
the limit on the extraction. Fifteen gates were sized: fourteen ICGx2 to
ICGx3 (54.0 to 66.2 ps at SS after) and ``_157173__split15`` to ICGx6p67DC
(152.6 to 72.0 ps). Without pin swaps the setup rounds reached -55.9 ps,
where the rounds with them had read -42.7 ps. The stage left 2,893 nets to
route, 45 of them clock nets.

The router of commit 26c9a7c stopped twice on DRT-1231 at SI pins of
registers beside ``u_refit.u_pnode_bank1`` (``wdata_q[47]``, then
``wdata_q[52]``), and its third try in the same session ended at 1,542
violations (523 shorts, 408 end-of-line keep-outs, 360 rechecks), flat from
its fifth iteration to its twentieth. That database was dropped, and commit
8915b77 starts every try in a fresh session. Its first try, from the
stage's guided database, stopped at ``wdata_q[47]`` again (14 nets listed).
The second try was started with 20 more nets listed by hand, those round
``wdata_q[52]``, the pin of the dropped run's second stop, and routed clean:

::

  [INFO DRT-0199]   Number of violations = 0.
  detailed_route violations 0
  Total wire length = 1346573 um.
  [INFO ANT-0002] Found 0 net violations.

``make build/rfu/eco.sha`` at commit bb1f033 then stamped the stage, the
route was copied to ``5_4_eco.odb``, and ``make gds THREADS=12`` ran the final
stage and the GDS. The route of ``_157173__split15_gclk`` is now 39.3 um
(84.3 um before).

The final stage read -64.0 ps (TNS -3.97 ns) at SS and 18 slew misses. The
estimate ran 22.5 ps ahead of the route again. The worst path is now
``u_writer.u_stage.skid_valid`` through its fan-out tree into ``wr_data``:
setup repair resized ``place11633`` (BUFx5 to BUFx6f) and ``_086614_``, the
legaliser moved them, and the router laid their nets again 13% and 16%
longer (``net11636`` 32.2 to 36.3 fF, ``net11633`` 17.5 to 20.3 fF) while the
stage had timed them on their old extraction. That also gives the slew
misses at ``place11633/A`` and ``place11635/A``. A net whose pins stay the
same but whose cells move is therefore a second source of optimism, beside
the placement estimate of nets with new pins.

Sign-off run
------------

``signoff run signoff/rfu.toml -j 12 --record --out build/signoff/rfu`` in a
worktree of commit bb1f033 on that database (``build/rfu``), 50 min:

::

  PASS  bench        15 of 15 items passed, 55 s
  PASS  mutants      2 of 2 items passed, 330 s
  PASS  lvs          7 of 7 items passed, 556 s
  OPEN  electrical   7 of 13 items passed, 710 s
        fail slew/func/SS: 18 pins over; worst place11633/A 0.3353 ns (at most 0.32)
        fail slew/func/TT: 4 pins over; worst u_refit.u_output.children[148]$_DFF_P_/D 0.3284 ns
  OPEN  slack        35 of 36 items passed, 717 s
        fail setup/func/SS: -0.06395 ns (at least 0), u_writer.u_stage.skid_valid$_SDFFE_PN0P_/QN
             to wr_data[484]$_DFF_P_/D; 268 of 54428 endpoints miss, by 4.006 ns in all
  PASS  gatesim      22 of 22 items passed, 1109 s
  PASS  drc          3 of 3 items passed, 1443 s
  PASS  ir           2 of 2 items passed, 1527 s
  PASS  routing      6 of 6 items passed, 2115 s
  FAIL  clocks       16 of 18 items passed, 2943 s
        fail pending/port_skew/*: nothing fails under the pending row rfu:clocks:port_skew/*: remove the row
        fail pending/slew/*: nothing fails under the pending row rfu:clocks:slew/*: remove the row
  SIGNOFF FAIL rfu (not signed off): 24 passed; failed: clocks; open: slack, electrical

The clocks check failed only on its two pending rows, which this commit
removes: no clock pin is over 60 ps at TT (worst 46.8 ps at
``u_encode.stage_frames[336]``), and no port register is beyond 41.65 ps at
any corner (worst ``u_fetch.skid_data[232]``, +37.5 ps at SS). The lock
check reads N/A in a worktree; ``signoff run --only lock`` in the main
checkout passes 2 of 2. Other figures of the run: hold +9.8 ps SS, +8.5 ps
TT, +2.6 ps FF; setup +66.1 ps TT and +128.1 ps FF; IR drop 1.55% VDD and
1.44% VSS; 161.4 mW at SS on ``test=workload``; 121,879 placed cells; 18,852
um2; 1,346,574 um of wire; 29 of 30 mutants and 20 of 20 control mutants
caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - 791b533
     - bb1f033
   * - setup WNS / TNS, SS
     - -63.8 ps / -6.08 ns
     - -63.95 ps / -4.01 ns
   * - failing endpoints
     - 318
     - 268
   * - slew pins over 320 ps (SS, TT)
     - 1, 0
     - 18, 4
   * - clock pins over 60 ps, TT
     - 7 (104.0 ps)
     - 0 (46.8 ps)
   * - port registers beyond 41.65 ps, SS
     - 15 (+44.2 ps)
     - 0 (+37.5 ps)

The project's own steps on the same database: scan shift 17 of 17 chains,
25,515 scan flops, after the models of commit e134b06 (it first stopped with
no model for ICGx6p67DC); sensor drop 0.611%; sensor placement pass (-0.21
um, +0.50 um); outline 1.6000; SLVT 1.53% of 121,879 cells; hand-off views
and the routed picture written. CI (``.ci/run``, empty HOME, 3 threads)
passed 7 of 7 steps on a clean worktree of commit 8915b77.

Second pass
-----------

The second pass (``flow/eco.tcl`` with ``RFU_ECO_PASS=2``, 12 threads, by
hand in the same worktree) was started on the first pass's route after the
sign-off run:

.. list-table::
   :header-rows: 1

   * - Point (the stage's own figures, SS)
     - Setup WNS / TNS
   * - first pass's route, extracted
     - -63.9 ps / -3.97 ns
   * - slew repair and 2 long-route buffers (18 nets estimated)
     - -46.5 ps / -2.82 ns
   * - setup rounds 1, 2 and 3
     - -50.9 / -1.37, -45.8 / -1.22, -45.9 ps / -1.06 ns
   * - hold repair (no useful skew buffer)
     - -45.9 ps / -1.08 ns

It touched 101 cells, no port register or clock gate, and left 1,535 nets
to route (1,334 of them the scan-enable tree). Its route ran in one try, with
no DRT-1231 stop (29 min, 0 violations, 0 antenna, 1,346,675 um). The final
stage, run by hand into a second build folder (``RFU_FINAL_INPUT``), read:

::

  6_final slow   setup wns     -54.4 ps  tns     -2409.3 ps
  6_final slow   hold  wns       0.0 ps  tns         0.0 ps
  6_final fast   hold  wns       0.0 ps  tns         0.0 ps
  6_final SLVT share 1.56%

with no slew or capacitance miss in its report. The estimate ran 8.5 ps
ahead of the route, against 22.5 ps in the first pass, and the worst path is
``wr_ready`` into the ``_157241`` gate enables again. That database was not
signed off: the sign-off run would have ended past the session's time.

Not run or not done
-------------------

- The second ECO pass was not signed off. The first pass took 23 min up to
  its route and two route tries of 27 and 29 min at 12 threads (the dropped
  route in one session took 81 min).
- The second route try was given the nets round ``wdata_q[52]`` by hand.
  ``make`` would find that pin in a try of its own; whether it stops there
  again was not seen.
- ``make signoff`` from a clean checkout has not run.
