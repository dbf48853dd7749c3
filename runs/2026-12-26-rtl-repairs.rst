RTL repairs: overflow slots, reset recovery, sensor flush, read window, rate
===========================================================================

Six faults against the interface specification and the plan were found on the
RTL of commit 22f6fbe (sources of ada6a3c). Each has a bench check that fails
on that RTL. Four are mended and their checks pass. The rate with splits now
meets its target with one block in four split, which the bench's workload run
checks, but not with one in eight, and the rate under write back-pressure is
improved but still misses. The checks that miss run as ``make rate``, outside
the sign-off bench runs, so that gate-level runs and mutants still judge the
others. Bench figures below come from ``signoff run signoff/rfu.toml --only
lock,design,bench,mutants,coverage -j 4`` on the repaired RTL and from
``checks/rate.py``, unless named.

Faults and mends
----------------

- Overflow slot wrap. The availability test compared the 16-bit
  ``overflow_next`` with the 17-bit limit only, and the count wrapped. From
  ``OVERFLOW_NEXT`` 65534 six splitting blocks took slots 65534, 65535, 0, 1,
  2 and 3. The test now also requires ``overflow_next`` below 65,535, so the
  count stops there and later blocks are written whole with ``OVERFLOW_FULL``
  set. The reference model had the same wrap and keeps the same rule now.
- Recovery after a core reset in mid-job. ``rst_n`` cleared ``OVERFLOW_NEXT``
  while the slots that the cut job had linked stayed in memory, so the
  documented write-back handed them out again (305 misses over ten reset
  points). ``OVERFLOW_NEXT`` now has no reset. Decisions run up to a split
  queue ahead of the writes, so a reset may leave slots unused: after a reset
  10 own slots into a 40-block job from slot 100 the register read 140.
- Stale sensor code. A core reset shorter than a ``sens_clk`` period could go
  unseen by the sensor side, which then acknowledged the old conversion to the
  new request (stale at 5 of 40 points with the request in the first cycle
  after reset, 3 of 40 eight cycles later). A core reset now sets a flush that
  crosses to ``sens_clk`` and is echoed back, each through two flip-flops, and
  the core raises no request until the echo has fallen. 0 of 40 at both
  points.
- Read window. A block's record credit came back once its two block lines had
  been read out, with its position lines still in flight, so 643 lines were
  out at L1 latency 700. The fetcher now counts lines from request to return
  and starts a block only with at most 635 counted: at most 640 at latency
  700 and 1000.
- Rate with splits. See below.
- Write back-pressure. See below.

Rate with splits
----------------

Three passes were made at the causes found with counters in the RTL.

1. A one-row skid at the slot packer's row intake, so that the lanes never
   drop and reread rows, and whole-frame tries ahead for blocks that cannot
   split. Inserting a split's passes on the last pending row together with two
   boxes ahead made the one-in-eight workload slower (5.63 and 5.86 cycles a
   block in that pass's scratch cases) and was not kept.
2. The split's passes take the lanes in the cycle that reads the last waiting
   row, except while a whole-block frame is in stage 2, which would otherwise
   queue behind both passes; and a half stops being tried in the cycle its
   frame fits, a cycle before it counts as resolved, so the other half gets
   that slot. Two flip-flops. Reading the next record in the cycle the last
   one leaves (kA = 4 went to 5.36 but kA = 2 to 5.28) and a second topology
   place in the encoder (no figure moved) were tried in scratch and dropped.
3. The row skid of the first pass was taken out again (below).

On the bench's own cases (``make rate``):

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 22f6fbe
     - first pass
     - second pass, without the row skid (kept)
   * - one block in four split, latency 40
     - 5.25
     - 5.25
     - 5.00
   * - one in eight, kA + kB 1 to 4, latency 600
     - 5.35
     - 5.35
     - 5.30
   * - returns held with fewer than 32 blocks in the vertex buffer
     - 713 cycles
     - 89 cycles
     - 89 cycles

The row skid (193 flip-flops) gained nothing on these cases, and with the
kept output staging below it took the ``wr_ready`` 40-on, 40-off case from
10.33 to 13.33 cycles a block, so it was dropped.

What limits the one-in-eight case is the decision time of split blocks,
about 6 + 2k cycles for k coarsening steps on one half, because there is one
evaluation a cycle and the halves alternate. Decisions cannot run ahead to
make up for it, because the input buffer stages one record and delivers at
most one every five cycles. A second staged record is about 180 flip-flops
and gave mixed results; a second evaluation pipeline is about 1,200, beyond
the area that the fixed core leaves. The read-window check fails for the same
reason: with every block coarsened, decisions take 4 + k cycles a block, and
only a box store for each vertex-buffer slot would let the gather run ahead.

Write back-pressure
-------------------

The staging pair, two ``fakeram_256x128`` as the requirements fix it, moves
one 256-bit row a cycle, read or write, and a parked line of 545 bits takes
three rows. Parked lines cannot leave at one a cycle, and five cycles a block
under a ``wr_ready`` pattern of 40 on and 40 off would need the pair to store
and read back about 1.4 lines a cycle. Two mends were run:

.. list-table::
   :header-rows: 1

   * - Scratch run, 480 unsplit blocks, latency 40
     - RTL of 22f6fbe
     - fill register
     - direct landing with replay (kept)
   * - all ports ready
     - 5.00
     - 5.00
     - 5.00
   * - ``wr_ready`` 40 on, 40 off
     - 22.86
     - 13.33
     - 10.33
   * - 10 on, 10 off
     - 10.00
     - 10.03
     - 13.33
   * - 200 on, 200 off
     - 23.53
     - 13.14
     - 10.67
   * - cycles added by one stall of 50, 100, 400
     - 72, 156, 618
     - 60, 114, 504
     - 48, 102, 432
   * - flip-flops of ``rfu_line_stage`` (Yosys)
     - 1,126
     - 1,677
     - 1,129

Both store a line in three rows (85 lines, 64 before). The fill register
holds read rows while the output register is full; the kept version lands
rows directly in the output register, reads the next line ahead and reads it
again when the port holds it. With the fill register (and the first rate
pass) the synthesised netlist filled 53.09% of the fixed core, beyond the
52% +- 1 of the floorplan, so it was dropped. Without it the netlist filled
52.44% (101,538 cells), and with the rewritten fit test of
``runs/2026-12-26-first-layout-16.rst`` it fills 52.56% (101,957 cells).

After a 200-cycle stall the bench now sees 16, 17, 22 and 20 lines in the
following 50-cycle windows (9, 8, 8 and 9 before) and a return held in 114
of the 200 cycles (197 before).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, 11 runs
     - pass; ``FIGURE cycles_per_block 4.95``, ``cycles_per_block_split4 5.00``
   * - coverage
     - pass, 7 of 7 items
   * - mutants
     - pass; the one known survivor (bit 26 of a lane's shift)
   * - ``model/test_model.py``
     - 8 passed
   * - ``make rate``
     - fails: 5.30 with one block in eight split, 89 cycles held, 10.33, and
       after the stall a cycle without a line and 114 cycles held

Not run on this RTL yet: gate-level simulation, equivalence, clock-domain
crossings (the flush adds two synchronisers, listed in the configuration) and
the layout checks, which need the new layout.
