Integration of rfu
==================

``rfu`` is one flat hard block in ASAP7, 289.008 by 180.630 um, with its core
clock ``clk`` at 833 ps, the sensor clock ``sens_clk`` at 10 ns, 16 SRAM
macros, the thermal and droop sensor and the two stations of the cluster's
return bus. Signals use M1 to M7, and the block's own supply straps use M8 and
M9. The interface specification gives the function of every port. This note
gives what the chip needs to place, time, feed and test the block.

The block is not signed off. Every figure below comes from the sign-off run
of commit 829e0db, layout B (RTL of commit 117cbea, after six ECO passes and
fill), and from the hand-off views of that run. That run ended in SIGNOFF
OPEN with setup at SS still open, so the layout and its pin positions can
still change. Each table names where its figures come from, so that it can be
refreshed from the next run. Timing through the SRAMs rests on their
typical-only models and carries a 10% derate, so it is an estimate.

Ports
-----

Every signal pin lies on the die edge, 0.192 um deep. The horizontal bus pins
are 0.024 um (M4) or 0.032 um (M6) wide, and the M5 pins are 0.024 um wide.
Positions are pin centres along the edge, in um from the die origin. Budgets
are the SDC's outside delays in ``func``, counted from the mean clock
arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving every
input and 4 fF on every output. Every minimum delay is 0. In ``shift`` every
port has 4 ns of its 10 ns period outside.

The pins and layers are read from the routed DEF of the sign-off run of
commit 829e0db (layout B), and the budgets from ``constraints/func.sdc`` and
the locked limits.

.. list-table:: West edge (x = 0)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Layer
     - Position (y)
     - Budget
   * - ``bus_in[551:0]``
     - in
     - 552
     - M4 for bits 0 to 293, M6 for bits 294 to 551
     - 62.844 to 117.776, in bit order (M6 from 92.176)
     - input 460 ps

.. list-table:: East edge (x = 289.008)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Layer
     - Position (y)
     - Budget
   * - ``bus_out[551:0]``
     - out
     - 552
     - M6 for bits 0 to 257, M4 for bits 258 to 551
     - 62.864 to 117.756, in bit order (M4 from 88.572)
     - output 420 ps

.. list-table:: North edge (y = 180.630, all M5)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Position (x)
     - Budget
   * - ``rd_req_valid``
     - out
     - 1
     - 53.244
     - output 330 ps
   * - ``rd_req_ready``
     - in
     - 1
     - 53.580
     - input 375 ps
   * - ``rd_req_addr[31:0]``
     - out
     - 32
     - 53.916 to 63.708
     - output 330 ps
   * - ``rd_rsp_valid``
     - in
     - 1
     - 63.996
     - input 375 ps
   * - ``rd_rsp_ready``
     - out
     - 1
     - 64.332
     - output 330 ps
   * - ``rd_rsp_data[511:0]``
     - in
     - 512
     - 64.668 to 226.908
     - input 375 ps
   * - ``clk``
     - in
     - 1
     - 145.644
     - clock
   * - ``rst_n``
     - in
     - 1
     - 145.932
     - asynchronous, 833 ps to its synchroniser

.. list-table:: South edge (y = 0, all M5)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Position (x)
     - Budget
   * - ``node_valid``, ``node_ready``
     - out, in
     - 1, 1
     - 2.220, 2.412
     - 330 ps
   * - ``node_addr[31:0]``
     - out
     - 32
     - 2.556 to 7.356
     - output 330 ps
   * - ``node_data[511:0]``
     - out
     - 512
     - 7.500 to 86.844
     - output 330 ps
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - 89.532, 90.828
     - input 290 ps
   * - ``cfg_addr[5:0]``
     - in
     - 6
     - 92.124 to 98.508
     - input 290 ps
   * - ``cfg_wdata[31:0]``
     - in
     - 32
     - 99.756 to 139.356
     - input 290 ps
   * - ``cfg_ack``
     - out
     - 1
     - 140.652
     - output 290 ps
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - 141.948 to 181.548
     - output 290 ps
   * - ``scan_en``
     - in
     - 1
     - 182.796
     - constant in each mode
   * - ``scan_in[16:0]``
     - in
     - 17
     - 184.092 to 204.540
     - 290 ps (chains 0 to 15, ``clk``), 4 ns (chain 16, ``sens_clk``)
   * - ``scan_out[16:0]``
     - out
     - 17
     - 205.788 to 226.236
     - as ``scan_in``
   * - ``sens_clk``
     - in
     - 1
     - 227.532
     - clock
   * - ``sens_rst_n``
     - in
     - 1
     - 228.780
     - asynchronous, 833 ps to its synchroniser
   * - ``wr_valid``, ``wr_ready``
     - out, in
     - 1, 1
     - 231.468, 231.612
     - 330 ps
   * - ``wr_addr[31:0]``
     - out
     - 32
     - 231.708 to 234.828
     - output 330 ps
   * - ``wr_data[511:0]``
     - out
     - 512
     - 234.924 to 286.812
     - output 330 ps

Clocks
------

Both clocks enter through a ``BUFx4_ASAP7_75t_R`` in the SDC and have their
own trees. The chip should balance its clock to the mean insertion delay at the
port registers below, because the port budgets count from that mean.

We measured the insertion delay with OpenSTA, one corner a session, as the
midpoint of the early and late clock arrival at the clock pin of every
register that a port reaches (3,392 registers on ``clk``, 1 on ``sens_clk``).
The sign-off ``clocks`` check gives the mean over every register of the
clock, which the SDC uses as its reference.

.. list-table:: Clock insertion delay (sign-off run of commit 829e0db, layout B)
   :header-rows: 1

   * - Clock, mode
     - Port registers, SS
     - Port registers, FF
     - All registers, SS / TT / FF (sign-off)
   * - ``clk``, ``func``
     - 399.6 ps (373.0 to 427.2)
     - 239.5 ps (219.2 to 264.5)
     - 390.0 / 287.9 / 231.8 ps
   * - ``sens_clk``, ``func``
     - 144.8 ps
     - 92.4 ps
     - 148.4 / 112.8 / 93.2 ps
   * - ``clk``, ``shift``
     - 399.6 ps (373.0 to 427.2)
     - 239.5 ps (219.2 to 264.5)
     - 390.0 / 287.9 / 231.8 ps
   * - ``sens_clk``, ``shift``
     - 144.8 ps
     - 92.4 ps
     - 148.4 / 112.8 / 93.2 ps

The two modes share the tree, and both sign-off and our own sessions give the
same means in both. The ``shift`` sessions read the Liberty as the sign-off
timing check does, in which the clock gates' clock arc carries no condition.
With the kit's own Liberty, which conditions that arc on the enables, only
1,747 of the 3,392 port registers get a clock arrival once ``scan_en`` is 1.
The ``clocks`` check passes. Of the 3,403 port registers that it counts, the
farthest from the mean is ``wr_data[144]`` at SS (+37.2 ps) and
``u_fetch.skid_data[232]`` at TT (+33.9 ps) and FF (+32.7 ps), within the
limit of 41.65 ps (5% of the period). The worst clock slew at TT is 46.9 ps
(``u_encode.stage_frames[336]``), within the 60 ps limit.

Resets
------

Each reset is active low, enters through a two-flop synchroniser of its own
clock and is then used synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the core: registers other than ``OVERFLOW_NEXT``, the job, the
       read window, parked lines, open nodes and the core side of the sensor
       handshake. It sets the sensor flush, which abandons a conversion in
       progress and returns the sensor side to idle.
   * - ``sens_rst_n``
     - 4 ``sens_clk`` cycles
     - clears the sensor side of the handshake and the sensor's request. The
       core keeps running, and a pending measurement restarts and completes.

``rd_req_valid``, ``wr_valid``, ``node_valid``, ``cfg_ack`` and
``rd_rsp_ready`` are 0 from the third ``clk`` edge after ``rst_n`` falls. The
L1 must discard the return of every request that it accepted before ``rst_n``
rose. Neither reset touches the bus stations.

Return bus
----------

``bus_out`` in cycle n equals ``bus_in`` in cycle n - 2, through two stations
of 552 flops on ``clk`` with no reset. The west station (``bus_middle``) is
held in a fence from x = 53.104 to 59.584 um and the east station
(``bus_out`` flops) in one from x = 220.608 to 227.088 um, both from y = 62.815
to 117.815 um. The bus keeps flowing while either domain is in reset, and its
first two cycles after power-up are unknown.

We timed the segments with OpenSTA on the final database and SPEF, one corner
a session, as for the insertion delay above.

.. list-table:: Bus segments, ``func`` (sign-off run of commit 829e0db, layout B)
   :header-rows: 1

   * - Segment
     - Setup slack, SS
     - Hold slack, FF
   * - ``bus_in`` to west station (460 ps outside)
     - 64.0 ps
     - 12.7 ps
   * - west to east station
     - 416.5 ps
     - 58.6 ps
   * - east station to ``bus_out`` (420 ps outside)
     - 6.6 ps
     - 86.0 ps

Scan
----

The block has 17 scan chains of ``SDFH`` flops, which invert through ``QN``.
Chains 0 to 15 run on ``clk`` and chain 16 on ``sens_clk``, so no chain mixes
clocks. Shift runs at 100 MHz (10 ns on both clocks), with ``scan_en`` at 1.
``scan_en`` also opens every clock gate.

.. list-table:: Chains (``checks/scan_shift.py`` on the final netlist of the sign-off run of commit 829e0db, layout B)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Polarity, ``scan_in`` to ``scan_out``
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 1,593
     - inverting
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``clk``
     - 1,594
     - non-inverting
   * - 16
     - ``sens_clk``
     - 19
     - inverting

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The 25,515 flops take
1,594 shift cycles to load.

``scan_en`` reaches 27,312 endpoints (25,515 scan flops and 1,797 clock gates)
through a buffer tree. We timed it in ``shift`` from the port with the case
analysis lifted, on the final database and SPEF. At SS it reaches the last
scan flop (``u_writer.u_stage.skid_data[504]``) 0.552 ns after the ``scan_en``
edge, with a slew of 115 ps there, and the last clock gate's test enable at
0.550 ns. At FF the same scan flop is reached at 0.369 ns and the last clock
gate at 0.367 ns. The worst slew on the tree is 189 ps at SS, within the
320 ps limit. Both times include the delay of the SDC's input driver. The chip
should let ``scan_en`` settle for about 0.6 ns before the first shift edge.

Supply
------

The block assumes the chip's bump arrays over it, one array a rail at a 40 um
pitch. Rows lie at y = 10.728 + 40j um (j = 0 to 4). ``VDD`` pads are centred at
x = 9.432 + 40i um (i = 0 to 6) and ``VSS`` pads 20 um further east, so that a
``VDD`` pad and a ``VSS`` pad sit either side of the sensor centre
(140.056, 90.200) um. Each 16 um pad feeds every M9 strap of its net that lies
wholly under it. The block's supply pins are its M9 straps (40 ``VDD``, 39
``VSS``).

.. list-table:: Supply (sign-off run of commit 829e0db, layout B, estimate)
   :header-rows: 1

   * - Item
     - Figure
   * - power at SS, sustained workload
     - 161.7 mW (sign-off ``power``, mode ``func``, ``test=workload``)
   * - current a rail
     - 257 mA at 0.63 V
   * - drop within the block, ``VDD``
     - 9.78 mV, 1.55%, at ``clkbuf_sram_7`` (275.7, 177.9) um
   * - drop within the block, ``VSS``
     - 9.07 mV, 1.44%, at ``clkbuf_sram_8`` (81.9, 161.5) um
   * - drop at the sensor pins
     - 3.85 mV, 0.611% (``VDD``), 2.89 mV, 0.459% (``VSS``)

The block's share of the chip's drop budget is the specification's 2% a rail
(12.6 mV), and 1% at the sensor. The drop was solved from ideal sources at the
bumps, so the chip must add the drop of its bumps and package on top. Both
rails and the sensor pins are within the block's share.

Hand-off views
--------------

``make views`` writes the views from the final database and GDS into the
build folder's ``views/`` (for this run ``build/rfu/views``). The
netlist, abstract, SDC and SPEF come from one OpenROAD session and each
Liberty corner from a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``rfu.gds``
     - a copy of the final GDS. The SRAMs and the sensor are empty cells,
       so the chip must merge their own layouts.
   * - abstract
     - ``rfu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``rfu.v``
     - ``write_verilog``, without supply pins
   * - parasitics
     - ``rfu.spef``
     - ``extract_parasitics`` with the kit's one set of rules
   * - constraints, ``func``
     - ``rfu.sdc``
     - ``write_sdc`` after ``constraints/func.sdc``, with every port delay
       resolved against one register near the mean clock arrival
   * - constraints, ``shift``
     - ``constraints/shift.sdc``
     - the source file itself. It sources the sign-off tool's clock-arrival
       helper, so it is not yet a stand-alone view.
   * - timing model
     - ``rfu_slow.lib``, ``rfu_typical.lib``, ``rfu_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, from the ``func`` SDC without
       the driving cells and with zero clock source latency

The abstract was compared with the routed DEF. Its ``SIZE`` is 289.008 by
180.63 um, equal to the die. All 2,856 signal pins are present, each with the
DEF pin's layer and exactly its rectangle, and the supply pins have the same 40
``VDD`` and 39 ``VSS`` shapes.

The slow model was compared with flat OpenSTA timing at SS in ``func``, on the
final database and SPEF. The model holds no on-chip variation derate, no
input driver and no clock uncertainty, so the flat figure is given as timed
with ``constraints/func.sdc`` and then nominal, with the SDC that the model
was written from (``constraints/func.sdc`` without its input drivers) and
without the 5% derates. Both flat setup figures leave out the 25 ps setup
uncertainty.

.. list-table:: Liberty port arcs against flat timing, SS (sign-off run of commit 829e0db, layout B)
   :header-rows: 1

   * - Port
     - Arc
     - Flat
     - Flat, nominal
     - ``rfu_slow.lib``
   * - ``bus_in[0]``
     - setup, falling data
     - -178.5 ps
     - -165.0 ps
     - -165.0 ps
   * - ``bus_in[551]``
     - setup, falling data
     - -184.8 ps
     - -176.6 ps
     - -176.6 ps
   * - ``rd_rsp_data[0]``
     - setup, falling data
     - -62.2 ps
     - -55.8 ps
     - -55.8 ps
   * - ``cfg_req``
     - setup, falling data
     - -131.8 ps
     - -122.7 ps
     - -122.7 ps
   * - ``wr_ready``
     - setup, rising data
     - 70.3 ps
     - 70.9 ps
     - 70.9 ps
   * - ``bus_out[0]``
     - clock to output, rising, 4 fF
     - 727.1 ps
     - 644.4 ps
     - 640.5 ps
   * - ``bus_out[551]``
     - clock to output, rising, 4 fF
     - 658.3 ps
     - 578.9 ps
     - 590.6 ps
   * - ``cfg_ack``
     - clock to output, rising, 4 fF
     - 666.0 ps
     - 586.2 ps
     - 597.2 ps
   * - ``rd_req_valid``
     - clock to output, falling, 4 fF
     - 556.0 ps
     - 481.5 ps
     - 490.9 ps
   * - ``node_valid``
     - clock to output, falling, 4 fF
     - 730.3 ps
     - 647.5 ps
     - 638.4 ps
   * - ``wr_data[0]``
     - clock to output, rising, 4 fF
     - 605.3 ps
     - 529.8 ps
     - 540.1 ps

The model's setup arcs agree with the nominal flat figure within 0.1 ps, and
its clock-to-output arcs within 12 ps. The chip must therefore apply its own
derates, drivers and clock uncertainty when it times the block from the
Liberty.

Estimated or unchecked
----------------------

- Timing through the SRAMs rests on typical-only models with a 10% derate,
  and the sensor's timing on the views that we wrote (see the sensor note).
- Power and IR drop take the macros' and the sensor's power from the power
  table, with ideal sources at the bumps.
- The block misses setup by 23.85 ps at SS (23 of 54,428 endpoints,
  0.13 ns in all, worst ``u_encode.e2_code[0][5]`` to ``u_encode.e3_fit``)
  and meets hold with 2.6 ps at FF, so its views describe a layout that is not
  yet signed off. The ``electrical`` check passes, and no pin is over the slew
  or capacitance limit at any corner. The other sign-off checks pass or do not
  apply.
- The port-register insertion delay was not measured at TT.
- Only eleven port arcs of the slow model were compared with flat timing,
  and the typical and fast models were not compared.
- The ``shift`` constraints are not yet written as a stand-alone view.
