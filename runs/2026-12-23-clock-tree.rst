First clock tree
================

The clock tree stage ran on the placement of commit eff1d5a (``make cts``, 8
threads). The SRAM clock pins were taken off before the tree was built and
hung on the nearest register leaf of their own tree afterwards. The SDC was
then read again with ``::clock_tree_built`` set, and repair ran at the slow
and fast corners.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ns)
     - Hold WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - placement, ideal clocks
     - -4.8
     - -0.025
     - -59.8
     - not timed
   * - tree built, before repair
     - -248.0
     - -35.0
     - -182.1
     - -173.3
   * - after repair
     - -106.4
     - -4.8
     - -58.6
     - -83.0
   * - after global route, before its repair
     - -188.0
     - -44.7
     - -79.6
     - -97.5

Setup repair stopped on a clock gate's enable::

    final |  5 | 674 | 177 |  1 | 35 | +0.1% | -106.537 | -106.5 | -385.2 | 9 | _162577_/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair added 13,881 buffers, most of them on scan paths between
neighbouring flops, and stopped at the SRAMs' data pins::

    final | 17 | 279 | 0 | +4.8% | -85.325 | -7930.393 | u_encode.u_vid_bank1.u_macro/wd_in[13]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Skew
----

The register latency at the slow corner spreads from 370 ps (1st percentile)
to 518 ps, with a median of 439 ps. The tree builder made a tree of 200
sinks for the clock gates and one of 5,261 sinks for the ungated registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 200 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5261 sinks.

Behind the gates it built subtrees of 7 to 540 registers. Traced from the
registers back to the port, the earliest and the latest registers both sit
behind clock gates, at 8 and 10 buffer levels. The late branch runs from the
gate at (107, 85) um to registers near (173, 104) um.

We tried two changes on the same placement, judged by the latency spread and
by setup before repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - 1st percentile (ps)
     - Median (ps)
     - 95th percentile (ps)
     - Latest (ps)
     - Setup WNS (ps)
   * - as built by the flow
     - 370
     - 439
     - 503
     - 518
     - -248
   * - level balancing (``-balance_levels``)
     - 370
     - 439
     - 503
     - 518
     - -248
   * - gates moved to their registers' centroid first
     - 377
     - 458
     - 516
     - 531
     - -240

Neither changed the spread.

Clock gate splitting
--------------------

Traced register by register, the spread inside each gate's subtree was only
5 to 20 ps, so it lay between subtrees. The subtrees below the gates took 27
to 111 ps for 4 to 1,016 registers, and the clock reached the gates between
214 and 453 ps, which did not offset the depth. For example, the gate
``_162577_`` (545 registers) was clocked at 254 ps and its registers at 371
ps, while ``_162571_`` (8 registers) was clocked at 453 ps and its registers
at 518 ps.

The stage now clones every gate with more than 32 clock pins, one clone for
each compact group of pins placed at the group's centre, and repairs the
enable nets before the tree is built, because one enable reached 18 clones at
860 ps of slew. Each SRAM also takes a leaf of its own. Figures from the tree
built on the same placement, before repair, at SS (port registers are those
on paths from the bus, read, write, node and register ports):

.. list-table::
   :header-rows: 1

   * - Tree
     - 1st percentile (ps)
     - Median (ps)
     - Latest (ps)
     - Port registers beyond 41.65 ps of the mean
     - Setup WNS (ps)
   * - as built before
     - 370
     - 439
     - 518
     - 672
     - -248
   * - gates on the register tree (``-no_insertion_delay``)
     - 293
     - 435
     - 533
     - 2,982
     - -303
   * - gates split at 16 pins, enables repaired
     - 373
     - 404
     - 446
     - 0
     - -284
   * - gates split at 32 pins, enables repaired
     - 369
     - 406
     - 441
     - 0
     - -241
   * - gates split at 64 pins, enables repaired
     - 339
     - 394
     - 432
     - 64
     - -224

We kept the split at 32 pins. The whole stage with repair, run on the same
placement with 4 threads in about 17 minutes, compares with the stage as it
ran before:

.. list-table::
   :header-rows: 1

   * - After repair
     - Before
     - Gates split at 32 pins
   * - setup WNS / TNS, SS
     - -106.4 ps / -4.8 ns
     - -36.3 ps / -0.53 ns
   * - hold WNS, SS
     - -58.6 ps
     - -39.9 ps
   * - hold WNS, FF
     - -83.0 ps
     - -58.6 ps
   * - hold buffers
     - 13,881
     - 10,773
   * - clock gates / tree cells
     - 201 / 5,491
     - 716 / 6,335
   * - register latency, SS
     - 406 to 534 ps
     - 395 to 480 ps
   * - port registers beyond 41.65 ps, SS
     - 693
     - 28

Setup repair now stops on an enable path into a clone (``_162577__split9/ENA``
at -37.5 ps), whose cone is deep, and hold repair on the sensor's ``meas_req``
pin (-57.5 ps). The ``vid`` SRAM banks still hang on leaves 56 and 70 um away.
These figures use placement parasitics. The split netlist has not been through
global route or the sign-off run. The detailed route started at commit
5e1535c uses the tree built before the split.

Global route of the split tree
------------------------------

The split tree was globally routed in the main build at commit 31a1026
(overflow 0, no repair in the stage). With global-route parasitics it reads
worse than the tree before the split did:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup WNS / TNS, SS
     - Hold WNS, SS
     - Hold WNS, FF
   * - tree before the split (1caf546)
     - -188.0 ps / -44.7 ns
     - -79.6 ps
     - -97.5 ps
   * - split tree (31a1026)
     - -311.3 ps / -65.1 ns
     - -232.3 ps
     - -141.6 ps

The worst setup paths start at ``u_refit.bank_select_low``, a select that
fans out to the partial-node read mux, and the worst hold paths end at the
``node_data`` output registers, with a hold skew of -329 ps at SS against
-68 ps for ``sens_clk``. The clock paths of those registers have not been
read yet, so the split is kept provisionally. It must be judged again at
global route before the next detailed route.
