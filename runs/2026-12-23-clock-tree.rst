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

Neither changed the spread. The SRAMs add a second problem. Four of them (the
triangle and vertex-ID banks) were hung on one leaf whose driver stands up to
58 um away, so their clocks arrive at 591 ps, and hold repair could not close
their data pins. Taking one leaf for each SRAM is the next change to the
stage. Cloning the clock gates that drive several hundred registers, so that
each gated subtree is small and local, is the next change for the skew.
