Design review
=============

The plan was reviewed against the requirements before any unit was written,
from three sides: ordinary traffic, limits with errors and mode changes, and
budgets. Each row is a case that was worked by hand and showed a fault, with
the fix that the plan and the specification now carry and the test or run
that covers it. A second reading of the plan added rows S1 to S3, rows P1
and P2 came from writing the specification, and rows V1 to V6 came from runs
of the RTL against the specification after its first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Vertex IDs are a base and 8-bit deltas, so positions addressed by ID
       spread over four lines and are known only after line 0 returns.
     - serious
     - Block ``i``'s positions are the three lines at ``POSITION_BASE + 3i``,
       vertex ``k`` at bit ``96k``. IDs are carried through unchanged.
     - bench run ``random``
   * - R2
     - Holding a vertex-buffer slot from request to lane read allows 32 blocks
       in flight, about 10 cycles a block at a 300-cycle round trip.
     - serious
     - Requests are limited to 640 lines in flight (128 blocks). Vertex-buffer
       rows are taken on arrival.
     - bench run ``workload`` at 300 cycles of latency
   * - R3
     - A split block's second half is never read again, so it goes stale, and
       re-splits use up the overflow area.
     - serious
     - The own slot keeps the whole topology and a refit reads only that slot.
       A block keeps its link for life and reuses its slot (see S2).
     - bench run ``frames``
   * - R4
     - A node of five leaves never closes without its child count, and 16 such
       nodes deadlock the refit.
     - serious
     - The header carries the child count. Empty child slots hold an empty box.
       A 17th open node drops the oldest, and nodes open at job end are not
       written. Both are flagged and counted.
     - bench run ``nodes``
   * - R5
     - A full block carried about 525 fixed bits, so splits were common and
       cost about 30 cycles each.
     - serious
     - The header is 192 bits, and a full block fits at 10 bits an axis. Splits
       are decided from the gather's boxes before lane work and cost about
       four lane cycles. The plan derives the split share that five cycles
       carry.
     - bench run ``workload`` (one split in eight)
   * - R6
     - A core reset with reads outstanding lets stale returns be taken as the
       restarted job's first block.
     - serious
     - The L1 drops the returns of every request accepted before ``rst_n``
       rises (see S3).
     - bench run ``reset_core``
   * - R7
     - A half written at 16 bits can need 1,052 bits and overrun its slot.
     - serious
     - A set that does not fit is written with the smallest coarser exponent
       that fits, and ``COARSE`` is set. A one-triangle block never splits.
     - bench run ``strip``; the model's slot-size check
   * - R8
     - A registered ``ready`` makes a port hold a request one cycle too long or
       too short.
     - moderate
     - No input reaches an output without a flop. ``ready`` acts on the output
       register in the same cycle, behind a two-entry skid register.
     - bench run ``ready``
   * - R9
     - M5 straps over the SRAMs put power on a signal layer, and the sensor's
       M6 stripes met M8 only by chance.
     - serious
     - M9 straps cross every macro and the sensor, with via stacks to their M4
       and M6 supply pins. No power straps on M3 to M7.
     - floorplan check in CI; sign-off grid and routing checks
   * - R10
     - Choosing the lane count nearest 50,000 cells can pick three lanes from
       estimate error alone.
     - moderate
     - None to the rule, which the requirements set. All three counts are
       synthesised and recorded, and the rate follows the count.
     - trial synthesis record in ``runs/``
   * - R11
     - One feed point per bump at 50 um reads about 3% of drop at 1.75 W/mm2.
     - moderate
     - Bumps are modelled as 16 um pads at a 40 um pitch per rail, with a pad
       of each rail over the sensor.
     - sign-off ``ir``; the sensor-pin drop script. ``ir`` passes on the
       route of the derived grid (1.65% VDD, 1.52% VSS, sensor 0.49%; run
       record "ECO estimate and the new grid's route"), before the ECO stage.
   * - S1
     - The leaf box was the FP32 box of the positions, but offsets round to
       nearest, so a decoded vertex can lie outside it (x from 0.25 to 1000 at
       step 1 decodes 1000.25 against a box that ends at 1000).
     - serious
     - The leaf box is formed from the decoded extremes on the written frame,
       and a split block's box is the union of its two halves as encoded. The
       node rounds outward from there.
     - model self-check; bench runs ``random`` and ``workload``
   * - S2
     - Overflow slots were either handed out again while still linked, when
       allocation restarted each job, or leaked when a block that fit again
       cleared its link.
     - serious
     - A block keeps ``LINK`` for life with a separate ``SPLIT`` bit.
       ``OVERFLOW_NEXT`` is a readable and writable register that keeps its
       value through a core reset and that software restores across meshes.
     - bench run ``frames``
   * - S3
     - Requests accepted in the synchroniser delay after ``rst_n`` falls return
       after the reset, and every later line is then off by one.
     - serious
     - The L1 contract covers every request accepted before ``rst_n`` rises.
     - bench run ``reset_core`` with requests in each cycle of the delay
   * - P1
     - Routing every block's topology through the 32-bit triangle-index and
       vertex-ID memories needs 704 bits of port traffic a block, 5.5 cycles
       of their combined ports, against five.
     - serious
     - Those memories hold only the topology of split blocks, as the plan
       intended.
     - bench run ``workload``
   * - P2
     - The node exponent was left open. A plain log2 of the extent can give a
       range of 256 steps after outward rounding.
     - moderate
     - The specification computes the extent on the grid of the larger
       coordinate and tries two exponents, so every child box fits 8 bits.
     - model self-check; bench run ``nodes``
   * - V1
     - From ``OVERFLOW_NEXT`` 65534 with ``OVERFLOW_LIMIT`` 0x10000 the count
       wrapped, and slots 0 to 3 were handed out again.
     - serious
     - Slot 65,535 is never handed out and the count stops there.
     - bench run ``overflow``
   * - V2
     - A core reset in mid-job cleared ``OVERFLOW_NEXT`` while the slots that
       the job had linked stayed in memory.
     - serious
     - ``OVERFLOW_NEXT`` keeps its value through a core reset.
     - bench runs ``reset_core`` and ``regs``
   * - V3
     - A core reset shorter than a ``sens_clk`` period could go unseen by the
       sensor side, which then acknowledged the old conversion to the next
       request.
     - serious
     - A core reset sets a flush that the sensor side echoes before the core
       raises a request.
     - bench run ``reset_sens``
   * - V4
     - A block's record credit returned with its position lines still out,
       so 643 lines could be in flight.
     - moderate
     - The fetcher counts lines in flight and starts a block only with room
       for its five.
     - bench run ``ready``
   * - V5
     - Split blocks cost a lane cycle each, and split decisions take 6 + 2k
       cycles for k coarsening steps, so the plan's split workloads ran at
       5.25 and 5.35 cycles a block.
     - serious
     - Passes take the lanes as the last row is read, which meets the rate
       with one block in four split. One in eight with coarsened halves
       stays at 5.30, which needs faster decisions than the core has room
       for.
     - bench run ``workload``; ``make rate``
   * - V6
     - Under write back-pressure, parked lines left at one every six cycles
       and arriving lines stopped behind them.
     - serious
     - Lines take three rows and are read back at one every three cycles,
       the most that the staging pair moves. What write stalls cost in rate
       is given in the plan, section Output staging.
     - ``make rate``

Cases worked that showed no fault: the position lines into four vertex-buffer
rows, memory use per block in the steady state, the node line format, the
exponent, width and offset rule across zero, the bus stations through reset,
the sensor handshake under a sensor-domain reset, ``rd_req_ready`` held low,
``shift`` mode with the clock gates, macro areas and the outline, pin
counts on every edge, bus tracks over the macros, port and register budgets,
the SLVT share and the size check.
