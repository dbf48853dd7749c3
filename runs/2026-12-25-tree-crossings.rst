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

The grid of commit a6b0bc5 frees 132 M6 tracks in each stack column over the
macros, where the old grid's off-track pads closed four tracks a stack. Its
global route shows whether the clock nets still detour.
