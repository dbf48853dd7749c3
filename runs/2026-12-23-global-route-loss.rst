Timing lost at global route
===========================

The split clock tree of commit 31a1026 timed at -36.3 ps of setup after its
repair, and at -311.3 ps once global-route parasitics replaced the placement
estimate. The netlist does not change in the global route stage, so the whole
loss is in the parasitics. We timed the same database three ways in separate
OpenROAD sessions (3 threads) to find where it went.

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ns)
     - Hold WNS SS / FF (ps)
     - Hold TNS, FF (ns)
   * - 5_1_cts, clock wires at M5 RC (as the stage repairs)
     - -36.3
     - -0.51
     - -39.9 / -58.6
     - -0.85
   * - 5_1_cts, platform clock RC
     - -47.5
     - -1.22
     - -43.6 / -81.0
     - -10.6
   * - 5_2_grt, placement estimate
     - -47.5
     - -1.05
     - -43.6 / -81.0
     - -13.0
   * - 5_2_grt, global-route estimate
     - -311.3
     - -64.5
     - -232.3 / -141.6
     - -15.5

Setup
-----

Of the 200 worst setup endpoints, 184 paths were timed again with placement
parasitics. They lost a median of 245 ps. Nets whose route ran at least 1.3
times their Steiner length over a macro added 29.3 ns of stage delay over 98
nets, against 0.5 ns for detours clear of the macros and 2.1 ns for nets
routed mostly on M2 and M3. Of the nets whose route box overlaps a macro, 67
cross ``u_pnode_bank1`` and 36 cross ``u_stage_bank0``. M1 to M4 are blocked
over the SRAMs, and M6 is the only horizontal layer left there. The
placement buffer ``place11691`` (fanout 67) crosses ``u_pnode_bank1`` and lies
on 76 of the 200 paths: its route is 241 um against a Steiner length of 144 um,
and its wire delay is 276 ps against 81 ps.

The placement repair times Steiner trees that pass straight over the
macros, so it never sees these detours. The ``node_data`` and ``wr_data`` pins
lie below the two banks.

Hold
----

One clock gate clone made the worst hold. ``_162667__split8`` drives a 128 um
route to the root buffer of its own subtree, 43.6 um away across
``u_pnode_bank1``::

     1   20.5  322.1  226.2  518.0 ^ _162667__split8/GCLK (ICGx1_ASAP7_75t_R)
     4   15.2   38.2   96.7  614.8 ^ clkbuf_0__162667__split8_gclk/Y (BUFx12_ASAP7_75t_L)

Its 32 ``node_data`` registers are clocked at 652 to 683 ps against a median
of 444 ps, and all fail hold, the worst by 232 ps. The split halves pin groups
by coordinate only. This group had 8 registers west of the bank and 24 east of
it, so its centre fell on the macro, legalisation put the clone east of it,
and the tree builder put the root buffer and the clone's clock leaf west of
it. Of the other 715 clock gates, none has more than 100 ps of delay (p99
37.3 ps at global route against 31.4 ps after the tree).

About 10 ns of the fast-corner hold TNS was already there after the tree. The
stage repairs with clock wires at the M5 RC (19 ohm/um), which the tree
builder needs, and that setting hides it. Global-route clock wire capacitance
is 1.28 times the Steiner estimate.

What-ifs on the global-routed database:

.. list-table::
   :header-rows: 1

   * - Change
     - Hold WNS, SS (ps)
     - Hold TNS, SS (ns)
   * - none
     - -232.3
     - -11.1
   * - clone resized to ICGx2
     - -156.9
     - -7.2
   * - clone resized to ICGx3
     - -135.4
     - -6.2
   * - clone resized to ICGx5
     - -125.8
     - -5.7

With placement parasitics, moving the clone beside its root buffer took its
registers' hold from -44.5 to +1.4 ps.

A setup-only repair on global-route parasitics (``repair_design`` then
``repair_timing -setup``, one thread, 77 s and 378 s) took setup from -311.3
to -104.1 ps and TNS from -64.5 to -5.5 ns, at a cost in fast-corner hold TNS
(-15.5 to -21.9 ns). The -104 ps left is a clock-gating check from the port
``wr_ready``. ``global_route -critical_nets_percentage 10`` gave the same route
and timing.

Fix
---

- The routed database gets an ECO stage (``flow/eco.tcl``): it moves a clock
  gate that stands more than 10 um from its only load onto it, then repairs
  design rules, setup and hold on extracted parasitics, legalises only the new
  and changed cells, and reroutes the nets they touch.
- The clock tree stage now keeps pin groups from straddling a macro, places
  clones beside their subtree roots and repairs with a clock RC that matches
  global route, and the global route stage repairs setup and hold. Their
  figures are in the record *Clock tree rebuilt and repair at global route*.

Not checked: which clock nets make the branch to eight gates between the two
stage banks arrive 83 ps later than after the tree (227 registers, 154 of
them failing hold by up to 63 ps), and the fast corner of the what-ifs beyond
WNS and TNS. Wire resistance in this analysis is taken from the guide lengths,
which run about 11% short of the router's.
