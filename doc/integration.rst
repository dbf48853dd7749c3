Integration of rfu
==================

``rfu`` is one flat hard block in ASAP7, 289.008 by 180.630 um, with its core
clock ``clk`` at 833 ps, the sensor clock ``sens_clk`` at 10 ns, 16 SRAM
macros, the thermal and droop sensor and the two stations of the cluster's
return bus. Signals use M1 to M7, and the block's own supply straps use M8 and
M9. The interface specification gives the function of every port. This note
gives what the chip needs to place, time, feed and test the block.

The block is not signed off. Every figure below comes from the first full
sign-off run, layout of commit 7316fc4 (detailed route without the ECO stage),
and the hand-off views of that run. That layout had a die of 287.712 by
181.440 um, so its east and north edge positions and pin positions will move
in the next layout. Each table names where its figures come from, so that it
can be refreshed from the next run. Timing through the SRAMs
rests on their typical-only models and carries a 10% derate, so it is an
estimate.

Ports
-----

Every signal pin lies on the die edge, 0.192 um deep. The horizontal bus pins
are 0.024 um (M4) or 0.032 um (M6) wide, and the M5 pins are 0.024 um wide.
Positions are pin centres along the edge, in um from the die origin. Budgets
are the SDC's outside delays in ``func``, counted from the mean clock
arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving every
input and 4 fF on every output. Every minimum delay is 0. In ``shift`` every
port has 4 ns of its 10 ns period outside.

The pins and layers are read from the routed DEF, and the budgets from
``constraints/func.sdc`` and the locked limits.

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
     - M4 for bits 0 to 297, M6 for bits 298 to 551
     - 63.276 to 118.160, in bit order (M6 from 92.944)
     - input 460 ps

.. list-table:: East edge (x = 287.712)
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
     - M6 for bits 0 to 253, M4 for bits 254 to 551
     - 63.248 to 118.188, in bit order (M4 from 88.572)
     - output 420 ps

.. list-table:: North edge (y = 181.440, all M5)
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
     - 53.868 to 63.612
     - output 330 ps
   * - ``rd_rsp_valid``
     - in
     - 1
     - 63.948
     - input 375 ps
   * - ``rd_rsp_ready``
     - out
     - 1
     - 64.236
     - output 330 ps
   * - ``rd_rsp_data[511:0]``
     - in
     - 512
     - 64.572 to 225.612
     - input 375 ps
   * - ``clk``
     - in
     - 1
     - 144.924
     - clock
   * - ``rst_n``
     - in
     - 1
     - 145.260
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
     - 89.532, 90.732
     - input 290 ps
   * - ``cfg_addr[5:0]``
     - in
     - 6
     - 91.980 to 98.076
     - input 290 ps
   * - ``cfg_wdata[31:0]``
     - in
     - 32
     - 99.324 to 137.244
     - input 290 ps
   * - ``cfg_ack``
     - out
     - 1
     - 138.492
     - output 290 ps
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - 139.692 to 177.660
     - output 290 ps
   * - ``scan_en``
     - in
     - 1
     - 178.860
     - constant in each mode
   * - ``scan_in[16:0]``
     - in
     - 17
     - 180.108 to 199.692
     - 290 ps (chains 0 to 15, ``clk``), 4 ns (chain 16, ``sens_clk``)
   * - ``scan_out[16:0]``
     - out
     - 17
     - 200.892 to 220.476
     - as ``scan_in``
   * - ``sens_clk``
     - in
     - 1
     - 221.724
     - clock
   * - ``sens_rst_n``
     - in
     - 1
     - 222.924
     - asynchronous, 833 ps to its synchroniser
   * - ``wr_valid``, ``wr_ready``
     - out, in
     - 1, 1
     - 225.612, 225.708
     - 330 ps
   * - ``wr_addr[31:0]``
     - out
     - 32
     - 225.804 to 229.212
     - output 330 ps
   * - ``wr_data[511:0]``
     - out
     - 512
     - 229.308 to 285.516
     - output 330 ps

Clocks
------

Both clocks enter through a ``BUFx4_ASAP7_75t_R`` in the SDC and have their
own trees. The chip should balance its clock to the mean insertion delay at the
port registers below, because the port budgets count from that mean.

We measured the insertion delay with OpenSTA, one corner a session, as the
midpoint of the early and late clock arrival at the clock pin of every
register that a port reaches (3,396 registers on ``clk``, 3 on ``sens_clk``).
The sign-off ``clocks`` check gives the mean over every register of the
clock, which the SDC uses as its reference.

.. list-table:: Clock insertion delay (first sign-off run, layout of commit 7316fc4)
   :header-rows: 1

   * - Clock, mode
     - Port registers, SS
     - Port registers, FF
     - All registers, SS / TT / FF (sign-off)
   * - ``clk``, ``func``
     - 398.9 ps (362.0 to 461.5)
     - 238.6 ps (213.9 to 294.1)
     - 395.2 / 291.8 / 234.4 ps
   * - ``sens_clk``, ``func``
     - 177.8 ps (169.3 to 187.7)
     - 109.8 ps (103.1 to 116.5)
     - 180.6 / 136.3 / 111.7 ps
   * - ``clk``, ``shift``
     - not measured
     - not measured
     - 395.2 / 291.8 / 234.4 ps
   * - ``sens_clk``, ``shift``
     - not measured
     - not measured
     - 180.6 / 136.3 / 111.7 ps

The two modes share the tree, and sign-off gives the same means in both. Our
own ``shift`` sessions lost the clock arrival at about half of the port
registers once ``scan_en`` was set to 1, so their port-register means were not
used. The ``clocks`` check fails at SS: 277 of 3,395 port registers lie more
than 41.65 ps (5% of the period) from the mean, worst
``u_writer.stage_rdata[129]`` at +66.3 ps. The clock tree at the ports is
being rebuilt for this.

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
       handshake. The sensor side finishes its handshake and returns to idle.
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
(``bus_out`` flops) in one from x = 219.312 to 225.792 um, both from y = 63.22
to 118.22 um. The bus keeps flowing while either domain is in reset, and its
first two cycles after power-up are unknown.

.. list-table:: Bus segments, ``func`` (first sign-off run, layout of commit 7316fc4)
   :header-rows: 1

   * - Segment
     - Setup slack, SS
     - Hold slack, FF
   * - ``bus_in`` to west station (460 ps outside)
     - 60.6 ps
     - 13.3 ps
   * - west to east station
     - 380.1 ps
     - 68.7 ps
   * - east station to ``bus_out`` (420 ps outside)
     - 3.0 ps
     - 77.8 ps

Scan
----

The block has 17 scan chains of ``SDFH`` flops, which invert through ``QN``.
Chains 0 to 15 run on ``clk`` and chain 16 on ``sens_clk``, so no chain mixes
clocks. Shift runs at 100 MHz (10 ns on both clocks), with ``scan_en`` at 1.
``scan_en`` also opens every clock gate.

.. list-table:: Chains (``checks/scan_shift.py`` on the final netlist of the first sign-off run)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Polarity, ``scan_in`` to ``scan_out``
   * - 0, 5, 10
     - ``clk``
     - 1,588
     - non-inverting
   * - 1 to 4, 6 to 9, 11 to 15
     - ``clk``
     - 1,589
     - inverting
   * - 16
     - ``sens_clk``
     - 16
     - non-inverting

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The 25,437 flops take
1,589 shift cycles to load.

``scan_en`` reaches 26,360 endpoints (every scan flop and clock gate) through a
buffer tree. We timed it in ``shift`` from the port with the case analysis
lifted. At SS it reaches the farthest scan flop (``u_encode.block_box[513]``)
1.053 ns after the ``scan_en`` edge, with a slew of 426 ps there (over the
320 ps limit). It reaches the last clock gate's test enable at 1.369 ns
(0.856 ns at FF) with a slew of 1.18 ns, which is the slew miss that the
``electrical`` check reports. Both
times include the 172 ps of the SDC's input driver. The chip should let
``scan_en`` settle for about 1.4 ns before the first shift edge.

Supply
------

The block assumes the chip's bump arrays over it, one array a rail at a 40 um
pitch. Rows lie at y = 10.728 + 40j um (j = 0 to 4). ``VDD`` pads are centred at
x = 9.432 + 40i um (i = 0 to 6) and ``VSS`` pads 20 um further east, so that a
``VDD`` pad and a ``VSS`` pad sit either side of the sensor centre
(139.432, 90.728) um. Each 16 um pad feeds every M9 strap of its net that lies
wholly under it. The block's supply pins are its M9 straps (40 ``VDD``, 39
``VSS``).

.. list-table:: Supply (first sign-off run, layout of commit 7316fc4, estimate)
   :header-rows: 1

   * - Item
     - Figure
   * - power at SS, sustained workload
     - 166.7 mW (sign-off ``power``, mode ``func``)
   * - current a rail
     - 265 mA at 0.63 V
   * - drop within the block, ``VDD``
     - 119.0 mV, 18.9%
   * - drop within the block, ``VSS``
     - 90.8 mV, 14.4%
   * - drop at the sensor pins
     - 5.50 mV (``VDD``), 4.65 mV (``VSS``)

The block's share of the chip's drop budget is the specification's 2% a rail
(12.6 mV), and 1% at the sensor. The drop was solved from ideal sources at the
bumps, so the chip must add the drop of its bumps and package on top. The
block now takes far more than its share, worst at the SRAMs in the
north-east, and its grid is being redesigned.

Hand-off views
--------------

``make views`` writes the views from the final database and GDS into the
build folder's ``views/`` (for this run ``build/rfu-pre/views``). The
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

The abstract was compared with the routed DEF. Its ``SIZE`` is 287.712 by
181.44 um, equal to the die. All 2,856 signal pins are present, each with the
DEF pin's layer and exactly its rectangle, and the supply pins have the same 40
``VDD`` and 39 ``VSS`` shapes. The comparison was shown to catch one bus pin
moved by 0.1 um.

The slow model was compared with flat OpenSTA timing at SS in ``func``. The
model holds no on-chip variation derate and no input driver, so the flat
figure is given as timed and then without the clock port's driver delay and
the 5% derates (nominal).

.. list-table:: Liberty port arcs against flat timing, SS (first sign-off run, layout of commit 7316fc4)
   :header-rows: 1

   * - Port
     - Arc
     - Flat
     - Flat, nominal
     - ``rfu_slow.lib``
   * - ``bus_in[0]``
     - setup, falling data
     - -205.6 ps
     - -194.2 ps
     - -194.5 ps
   * - ``bus_in[551]``
     - setup, falling data
     - -177.3 ps
     - -165.5 ps
     - -176.6 ps
   * - ``rd_rsp_data[0]``
     - setup, falling data
     - -35.6 ps
     - -21.3 ps
     - -31.2 ps
   * - ``cfg_req``
     - setup, falling data
     - -127.5 ps
     - -118.0 ps
     - -118.6 ps
   * - ``wr_ready``
     - setup, rising data
     - 81.4 ps
     - 98.5 ps
     - 75.2 ps
   * - ``bus_out[0]``
     - clock to output, rising, 4 fF
     - 697.5 ps
     - 623.7 ps
     - 620.8 ps
   * - ``bus_out[551]``
     - clock to output, rising, 4 fF
     - 654.0 ps
     - 582.3 ps
     - 588.4 ps
   * - ``cfg_ack``
     - clock to output, rising, 4 fF
     - 596.9 ps
     - 527.9 ps
     - 532.7 ps
   * - ``rd_req_valid``
     - clock to output, falling, 4 fF
     - 602.3 ps
     - 533.0 ps
     - 536.5 ps
   * - ``node_valid``
     - clock to output, falling, 4 fF
     - 834.2 ps
     - 753.9 ps
     - 734.7 ps
   * - ``wr_data[0]``
     - clock to output, rising, 4 fF
     - 552.2 ps
     - 477.7 ps
     - 491.3 ps

The model agrees with the nominal flat figure within 24 ps, and within 6 ps
on six of the eleven arcs. The rest differ by input slew, which the model
takes as ideal. The chip must therefore apply its own derates and drivers
when it times the block from the Liberty.

Estimated or unchecked
----------------------

- Timing through the SRAMs rests on typical-only models with a 10% derate,
  and the sensor's timing on the views that we wrote (see the sensor note).
- Power and IR drop take the macros' and the sensor's power from the power
  table, with ideal sources at the bumps.
- The block misses setup by 71.2 ps at SS and hold by 5.1 ps at FF after
  routing, has two shorts to the supply, and misses the drop limit and the
  port skew, so its views describe a layout that is not yet signed off.
- The port-register insertion delay was not measured at TT or in ``shift``.
- Only eleven port arcs of the slow model were compared with flat timing,
  and the typical and fast models were not compared.
- The ``shift`` constraints are not yet written as a stand-alone view.
