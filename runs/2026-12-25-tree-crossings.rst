Clock nets across macros, tree stage and global route
=====================================================

After the detailed route of commit 049306d, 315 port registers arrived more
than 41.65 ps after the mean clock arrival at SS, against 5 at the tree stage.
All of them sit below six clock nets that the global router had taken round
the output staging macro ``u_writer.u_stage_bank0`` or through the return bus
band beside it (``clknet_6_34__leaf_clk_regs`` 170 um routed against 69 um
Steiner). With those six nets given a direct route in the SPEF, no port
register was beyond the limit. The detours are already in the global-route
guides, so they are decided before the detailed route.

Two ways to keep every clock net on one side of a macro were tried at the
tree stage, on the placement of the grid of commit a6b0bc5 (8 threads). A load
counts as across a macro from its driver when both L-shaped paths between them
run over a macro box.

- Gate groups: every clock-gate group with registers on both sides of a macro
  gets a clone on each further side, however few registers lie there (the
  placement split keeps at least 4 a side). 38 clones.
- Tree nets: the loads of a tree net across a macro go to a copy of its buffer
  beside them, fed from the nearest net one level up the same tree that
  reaches the copy without a crossing, so that the copy keeps its depth.

Results
-------

Arrivals at SS with the repair estimate of the tree stage. The first trial fed
copies from the clock port's net as well.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Mean arrival
     - Gated registers about the mean
     - Port registers beyond 41.65 ps
   * - flow of commit c8d91d0 (no crossing step)
     - 413.3 ps
     - -43.6 to +35.7 ps
     - 5
   * - both steps, copies fed from the port net too (stopped)
     - 492.8 ps
     - -67.3 to +79.7 ps
     - not measured
   * - both steps, no copy under the port net (full stage)
     - 462.5 ps
     - -64.1 to +82.9 ps
     - 252 (south edge, ``wr_data`` up to +67.2 ps)
   * - tree nets only (scratch, stopped after the port balance)
     - 422.4 ps
     - -73.3 to +73.5 ps
     - 742 late with no leaf to move to

Both steps made the spread worse, for two reasons read from the clock paths:

- A copy's feed is a load pin at the far end of a level-3 or level-5 net, so
  the copy's input sits at the end of a long branch of a net that already
  spans 40 to 60 um. ``clkbuf_4_10__f_clk_side1``, 52.5 um from its feed,
  took 159.5 ps against about 50 ps for the other level-4 buffers, and its
  registers in the channel east of the macro (``wr_data[172]``) arrived
  67 ps late. Fed from the port net, the branch loaded the root and moved
  every register by 80 ps.
- The 38 gate clones took the gate tree from 5 to 6 buffers (1,676 sinks
  against 1,638), while the register tree stayed at 6. Every gated register
  then came one buffer later than the ungated ones.

Both steps were dropped, and the tree stage is as at commit c8d91d0.

Detours at global route
-----------------------

The global route stage now lists every clock net whose guides run more than
1.5 times its rectilinear spanning tree and 20 um more, and times the port
registers at SS on its own routes against the mean of all registers, as
sign-off does. On the global route of commit 0b8d28b (old grid) the list
gives 8 of 2,558 clock nets, the detoured nets of the analysis above among
them (``clknet_6_34__leaf_clk_regs`` 168.7 um of guides against 76.9 um).
``clknet_4_10__leaf_clk`` and ``clknet_4_11__leaf_clk`` (1.5 times their
Steiner length) fall under the threshold of the spanning tree.

Global route on the new grid
----------------------------

The global route stage of commit 348fb21 ran on the tree of the grid of
commit a6b0bc5 (the tree is the same as at commit c8d91d0, 8 threads,
2 h 15 min). It stopped at its last step, the detour list, on a variable that
the list used before it was set (fixed in commit 6119cfc), so it wrote no
database. Its figures, SS setup and hold:

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - Grid of commit a6b0bc5
     - Grid before it (commit 0b8d28b)
   * - first route
     - -171.6 ps / -33.2 ns, hold -43.8 ps
     - -150.7 ps / -30.1 ns, hold -19.9 ps
   * - after repair, unrouted
     - -91.7 ps / -4.52 ns, hold 0.0
     - -16.4 ps / -0.25 ns, hold 0.0
   * - after the full route
     - -309.3 ps / -10.9 ns, hold -12.4 ps
     - -271.1 ps / -9.66 ns, hold 0.0
   * - second setup round, routed
     - -167.1 ps / -6.13 ns, hold -23.6 ps
     - -150.1 ps / -4.51 ns, hold -14.3 ps
   * - slew repair, routed (new step)
     - -141.9 ps / -5.57 ns, hold 0.0 (FF -17.9 ps)
     - not run
   * - slew misses at the end
     - 337 (392 before the slew step)
     - 403

No route overflowed, and the stage found no antenna violation. The
worst path after the second round is the one that the ECO stage met after the
detailed route: a hold buffer beside its driver (``hold31086``, HB4xp67)
drives 24.9 fF into the output staging macro's write data register, 324 ps.
Enable paths of the ``_157072`` clock gates are next (-91.7 ps before the
route), where the gate is clocked 120 ps before the launching register.

To see the clock routes without the 2 hours of repair, the detour list was run
in scratch on the stage's first route alone (the same commands up to the
first route, 8 threads, 25 minutes):

::

  clock detours: 7 of 2558 clock nets
  clock detour: _157048__split8_tsplit1_gclk  guides 149.9 um, spanning tree 55.7 um
  clock detour: clknet_6_34__leaf_clk_regs    guides 148.8 um, spanning tree 77.4 um
  clock detour: _157048__split10_gclk         guides 116.8 um, spanning tree 59.2 um
  clock detour: _156991__split11_tsplit1_gclk guides 115.7 um, spanning tree 45.9 um
  clock detour: clknet_0_clk_regs             guides 108.9 um, spanning tree 70.2 um
  clock detour: _157048__split8_tsplit0_gclk  guides 104.9 um, spanning tree 50.0 um
  clock detour: _156989__split7_gclk          guides  92.3 um, spanning tree 38.5 um
  port registers on global routes: 307 beyond 41.65 ps of the mean arrival 378.3 ps at slow, worst +70.8 ps

So the new grid alone does not keep the clock nets off the detours, and the
first global route already gives about as many port registers beyond the limit
as the detailed route of the old grid did (315). This short run is now
``make clock-routes``: the global route stage with ``RFU_CLOCK_ROUTES=1``
stops after its first route, lists the detours, times the port registers and
fails on any beyond the limit.

Gate groups at the tree stage
-----------------------------

The gate side of the first trial was kept and the tree-net copies dropped,
after the clock paths showed that the copies caused its spread. Four changes
went into the tree stage, tried in five scratch trials (4 threads each) and
then run as the flow's own stage (make cts THREADS=8):

- Wide groups are halved while the spanning tree of their pins and the gate's
  place exceeds 50 um, in place of 75 um of half perimeter. The four wide
  groups over 60 ps at TT after the last detailed route had spanning trees of
  71 to 110 um and passed the old rule. 147 clones on this placement.
- Each side of a macro that holds registers of a gate group gets a clone of
  the gate, however few registers lie there. 36 clones.
- A gate that the builder leaves alone on a branch net, beside a dozen leaf
  buffers, gets a BUFx12 of its own (3 gates, 60 to 80 ps at TT without it).
- A tree balance step compares the mean arrival under each root buffer of the
  port net and delays the earlier tree, keeping a buffer only if it at least
  halves the difference. It added none here (430.7 against 421.8 ps). In a
  session with one gate-tree level forced it took a 45.7 ps difference to
  2.6 ps with two buffers.

The 38 gate clones of the first trial did not unbalance the trees by
themselves: with them alone, gated registers came 11.6 ps after ungated ones.
The "minimum of 5 buffers" of the earlier tree was one gate hung on a level-4
net, which the lone-gate buffer now covers.

.. list-table::
   :header-rows: 1

   * - Tree stage (SS, repair estimate)
     - Commit c8d91d0
     - This tree
   * - gate sinks
     - 1,638
     - 1,820
   * - gated registers about the mean
     - -43.6 to +35.7 ps
     - -36.0 to +31.5 ps
   * - port registers beyond 41.65 ps (``make port-skew``)
     - 5
     - 0
   * - clock pins over 60 ps at TT
     - 3 (60.6 ps)
     - 0 (49.0 ps)
   * - setup WNS / TNS
     - -32.8 ps / -0.94 ns
     - -19.5 ps / -0.41 ns
   * - hold WNS SS, FF
     - -26.4 ps, -67.4 ps
     - -40.2 ps, -67.2 ps

The mean arrival rose from 406 to 443 ps, because the builder placed the gate
tree's root 113 um from the clock pin in place of 77 um. Hold at SS is worse
on scan hops between the two trees, which later stages repair. The tree nets
that cross the output staging macro (``clknet_6_34__leaf_clk_regs``) are not
changed by any of this.

``make clock-routes`` on this tree (8 threads, 25 minutes) fails::

  clock detours: 2 of 2803 clock nets
  clock detour: clknet_6_34__leaf_clk_regs  guides 148.8 um, spanning tree 77.4 um
  clock detour: clknet_1_1_0_clk            guides  71.8 um, spanning tree 42.9 um
  port registers on global routes: 264 beyond 41.65 ps of the mean arrival 387.1 ps at slow, worst +77.5 ps
  port registers beyond on _156989__split17_gclk   16 from +66.9 to +68.5 ps
  port registers beyond on _156988__split10_gclk   15 from +69.5 to +70.9 ps
  port registers beyond on _080298_                 9 from +77.3 to +77.5 ps
  port registers beyond on clknet_leaf_444_clk_regs 9 from +50.6 to +51.0 ps

The gate groups no longer detour. Most of the 264 are whole groups of the
``_156988`` and ``_156989`` gates (16 registers each, +64 to +71 ps) and the
leaves ``clknet_leaf_444`` to ``447_clk_regs``, which lie behind the two
detoured nets or under the level-1 net. Which upstream net carries the delay
was not read before this record was written. The same check on the tree of
commit c8d91d0 over the old grid failed as well (9 detours, 259 beyond, exit
status 1).

A useful-skew step for gate enables was tried on the tree of commit c8d91d0
as a full stage in scratch (4 threads): after a first setup repair, each gate
enable still failing by 5 ps or more gets a BUFx4 ahead of the gate's clock
pin where the registers behind it have the launch slack and hold stays
repairable. Setup at the stage went from -32.8 ps / -0.94 ns to -5.1 ps /
-0.06 ns with 18 buffers, hold and port skew unchanged. It sits on branch
``useful-skew`` and is not yet merged with the gate-group change above.
