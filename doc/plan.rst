Whirlwind-RFU plan
==================

Whirlwind-RFU is the compressed-leaf refit unit of one shader cluster. Each
frame it reads every leaf block of a job together with the block's new vertex
positions, re-encodes the block against a new frame, writes it back in place
and folds its box into the parent 8-wide node. It is built flat, as one level
``rfu``, in ASAP7 at 833 ps (1.2 GHz). The interface specification gives the
ports, registers and formats. The microarchitecture note gives the units and
their streams. This note derives the sizes, rates, budgets, floorplan and
clocking.

Rate
----

The clock follows from memory. One 64-byte line a cycle at 1.2 GHz is
76.8 GB/s, one twentieth of the chip's 1,536 GB/s, so each of the 20 units may
read one line a cycle. A block needs five lines (two block lines and three of
positions), so the read port sets the rate at one block every five cycles.

.. list-table:: Port cycles per block
   :header-rows: 1

   * - Resource
     - Cycles a block
     - Available
   * - read port
     - 5
     - 5
   * - block input buffer (single port, two banks)
     - 2 writes, 2 reads
     - 5
   * - vertex buffer (separate write and read ports)
     - 4 writes, 4 reads (8 reads for a split block)
     - 5 each
   * - lanes, four of them
     - 4 (8 for a split block)
     - 5
   * - write port
     - 2 lines (up to 4 for a split block)
     - 5
   * - node port
     - at most 1 line
     - 5

The lanes are the resource that splits consume. A split block takes eight lane
cycles and one decision cycle for each coarsening step ``c``, so a split share
``s`` is carried at five cycles a block while ``4 (1 - s) + (8 + c) s <= 5``,
that is ``s <= 1 / (4 + c)``. We specify the rate for a split share of one
block in eight with up to four coarsening steps, or one in four with none. The
sustained workload of the testbench splits exactly one block in eight, and its
workload run also checks one block in four split with none.

The lane count is not the only limit. A split block's decision tries its two
halves in turn, one frame a cycle, so it takes about 6 + 2k cycles for k
coarsening steps on one half, and the input buffer stages one record, so
decisions cannot run ahead to make this up. The RTL meets five cycles a block
with one block in four split and no coarsening (5.00), but with one in eight
and up to four steps it runs at 5.30 (``make rate``). The workload run holds
that case to 5.30, so that a slower decision fails the bench.

With ``LANES`` set to 2 or 3 the lanes take two cycles for each row of four
vertices, so a block takes eight lane cycles and the rate of blocks that are not
split becomes eight cycles a block. ``LANES`` is set at the trial synthesis to
the count whose placed size lies nearest 50,000 cells.

The write port's two lines in five cycles assume that ``wr_ready`` stays high.
Lines that the port refuses are parked in the output staging, which moves far
less than a line a cycle, so write back-pressure costs rate, as derived under
Output staging.

Read window
~~~~~~~~~~~

The fetcher starts a block's five requests only while one of the 128 record
slots of the input buffer is free and at most 635 lines are in flight, so no
more than 640 lines are ever in flight. A line is counted from its request
until the cycle after its return is taken. At five cycles a block the window
covers about 640 cycles of return latency, above the L1's round trip of about
600 cycles under load. Returns are taken in order. Position lines need a
vertex-buffer slot, and ``rd_rsp_ready`` falls while all 32 slots are in use.
It also falls while the gather waits for the encoder, which takes one box
ahead of its decisions. A block that coarsens takes 4 + k decision cycles for
k steps, so when every block coarsens the read port runs at the decision rate
and ``rd_rsp_ready`` falls with as few as five slots in use.

Block fit limits
----------------

A slot holds ``P0 + n W`` bits, with ``P0 = 224 + 8 v + 12 t`` for ``v``
vertices and ``t`` triangles and ``W`` the sum of the three widths. The limit
of 1,024 bits gives these widths for a block written whole.

.. list-table:: Largest record width W that fits a whole block
   :header-rows: 1

   * - v
     - t
     - P0
     - W
   * - 16
     - 16
     - 544
     - 30 (10 bits on every axis)
   * - 16
     - 8
     - 448
     - 36
   * - 12
     - 12
     - 464
     - 46
   * - 8
     - 8
     - 384
     - 48 (16 bits on every axis)

A block of at most four vertices and two triangles at 30 bits a vertex uses
400 bits and is written as one line. An overflow slot holds ``192 + n W``
bits, so a half of 16 vertices fits at 16 bits on every axis (960 bits), and an
overflow slot never needs coarsening for its size, only for a width above 16.

A full block whose halves keep 15 vertices each needs ``544 + 15 W`` bits in
its own slot, so half A fits only at ``W <= 32``. Such a half is coarsened,
which is the case that the review found with a fixed 16-bit fallback.

Memories
--------

All macros are ASAP7 fakeram views with a typical Liberty only, so every timing
figure through them is an estimate that carries a 10% derate.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Words
     - Use
   * - block input buffer
     - ``fakeram_256x128``
     - 2
     - 256 x 256 bits
     - topology records of two rows, 128 blocks
   * - triangle indices
     - ``fakeram7_256x32``
     - 2
     - 512 x 32 bits
     - triangles of queued blocks
   * - vertex IDs
     - ``fakeram7_256x32``
     - 2
     - 512 x 32 bits
     - vertex IDs of queued blocks
   * - vertex buffer
     - ``fakeregfile_128x64``
     - 6
     - 128 x 384 bits
     - 32 blocks of four rows of four vertices
   * - output staging
     - ``fakeram_256x128``
     - 2
     - 85 lines of three 256-bit rows
     - lines parked while ``wr_ready`` is 0
   * - partial nodes
     - ``fakeram7_64x256``
     - 2
     - 128 x 256 bits
     - 16 open nodes of eight child boxes

A fakeram macro's clock-to-output is 218 ps, or 240 ps with the derate. Every
wrapper registers both the macro's inputs and its read data, so no macro pin
shares a cycle with pipeline logic. A read returns in the third cycle after it
is presented.

Output staging
~~~~~~~~~~~~~~

The staging pair is addressed as one memory of 256 rows of 256 bits, with one
read or one write a cycle. A parked line is 545 bits (the data, the 32-bit
address and the block-end flag), so it takes three rows and the pair holds 85
lines. A line starts to park only while the write port is held, and it parks
at one row a cycle, or one line every three cycles. A new line goes behind the
parked lines, so lines leave in the order in which they were packed.

Parked lines are read back at one line every three cycles, which is all that
the pair can move. The rows land straight in the output register. A line's
first row is read while the line ahead of it is still landing, so that it
lands in the first cycle in which that line can be taken. If ``wr_ready`` is 0
in that cycle, the rows in flight are dropped and the line is read again once
the port takes the held line. The first line read after a hold therefore
reaches the port six cycles after the held line leaves.

At the rate a line arrives every 2.5 cycles. The output register and the skid
entry hold two lines, so the rate absorbs a lone write stall of five cycles. In
a longer stall lines park more slowly than they arrive, and the lanes stop part
of the time. A stall of ``S`` cycles parks about ``S / 3`` lines, whose
read-back takes about ``S`` more cycles in which no new line moves. Four lanes
then catch up at four cycles a block on blocks already fetched, while two lanes
have no spare rate. A lone stall of ``S`` cycles lengthens a job by up to
1.4 ``S`` with four lanes and 2 ``S`` with two.

Stalls that come often cost rate even when each is short, because a line that
parks puts the port on read-back until the staging is empty. With ``wr_ready``
at 1 in 60% of cycles at random, a block takes 6.0 to 6.7 cycles with four
lanes and 8.0 to 8.2 with two. The port's spare rate does not help here. With
``wr_ready`` high for half of the time, the port must carry 0.8 lines a cycle
while it is ready, and every line parked while it was low comes from the pair
at one in three cycles. Draining parked lines at one a cycle while new lines
park behind them needs staging that stores and reads back 1.4 lines a cycle,
about 760 bits, three times what the pair moves.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 833 ps
     - 10 ns
   * - ``sens_clk``
     - port ``sens_clk``, asynchronous to ``clk``
     - 10 ns
     - 10 ns

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes, with 5%
derates early and late at the slow (SS, 0.63 V, 100 C) and fast corners. The
design is one flat level, so its sign-off timing is already flat and no
separate flat-timing script is needed. The
only crossings are the sensor handshake and the two resets. The handshake's
request and acknowledge pass two-flop synchronisers, and the 10-bit code is
held stable by the sensor side from before its acknowledge rises until the core
drops its request, so it crosses as qualified data. The constraints bound each
crossing path by one ``clk`` period with ``set_max_delay -ignore_clock_latency``
and remove its hold check, because the synchronisers, not the clock relation,
set the timing.

No ASAP7 scan flip-flop has an asynchronous reset, so each reset is taken
through two flip-flops of its own clock and then used synchronously.

- ``rst_n`` must stay low for 8 ``clk`` cycles: two synchroniser stages, one
  cycle for the synchronous reset to act, and margin for the request and
  output registers that must read 0 before the L1 and memory see the unit
  idle.
- ``sens_rst_n`` must stay low for 4 ``sens_clk`` cycles: two stages, one to
  act and one of margin.

The L1 drops the returns of every request that it accepted before ``rst_n``
rose, because the unit's request register is cleared only after the
synchroniser delay, so up to three requests can be accepted after ``rst_n``
falls.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case
analysis and both clocks run at 10 ns. Scan flip-flops are ``SDFH`` cells,
whose ``QN`` output makes every chain invert. Sixteen chains serve ``clk`` and
one serves ``sens_clk``, so no chain mixes clocks and no lockup latch is
needed. Clock gates are inferred at synthesis as ``ICGx1_ASAP7_75t_R`` with
``SE`` on ``scan_en``.

Placement splits every clock gate with more than 16 clock pins into clones,
one for each compact group of pins, cut where a macro lies between them. It
does so after a first global placement without timing and before the
timing-driven one, so that the placer and the placement repair see each
enable net with all its gates. For the same reason each gate's clock pin
carries a clock latency of -80 ps while the clocks are ideal: the gate is
clocked one gate delay ahead of its registers, and its enable has that much
less time. The clock tree stage splits again only a group that placement
spread apart, halves any group wider than 75 um of half perimeter, and sizes
each gate for its pins (``ICGx2`` up to 6 pins, ``x3`` up to 10, ``x4`` up to
13, ``x5`` above, and ``x5`` for any group wider than 40 um, since a
six-pin ``ICGx2`` group over 91 um reached 106 ps of clock slew at TT). Gates
are moved beside their loads before the tree is built, so that the tree
clusters them where they stay, and every SRAM gets a ``BUFx12`` of its own
from the feed of its nearest leaf, because a 25 fF SRAM clock pin hung on a
tree net slowed that net's other loads past 100 ps. The tree is built on the two
port clock nets alone, with gates clustered as the registers are (10 sinks
within 25 um): each gate is a sink beside its registers and drives them
directly, with no tree below it. The tree builder's own structure, with a
subtree below every gate and the ungated registers delayed to match, clocked
a gate a gate delay and a subtree ahead, about 170 ps on the lane placement
(run record "Clock gates as leaves of the port clock trees"). Splitting at
placement rather than at the tree took the setup after the tree from
-137.1 ps to -30.1 ps in a scratch run (run record "Detailed route and ECO of
the rebuild").

A pocket is a channel between two macros of the same height that the die
edge closes at one end: the floorplan has five, between the output staging,
partial-node, input buffer, triangle-index and vertex-ID macro pairs. The
output staging pocket holds 962 registers, since both macros turn their pins
into it. Over a macro only M5 to M7 are free, and the global router took the
tree nets that the builder drew straight over the west staging macro round
it, so that pocket's registers came 58 to 82 ps late on the first global
route. Each pocket's clock sinks therefore hang on a net of their own, driven
by a buffer at the pocket's open end, with a tree built inside the pocket,
and a trunk of buffers that runs round the macros feeds that buffer from the
main tree at the arrival that puts the pocket's registers at the mean of all
registers (run record "Pocket clock trees"). A gate whose enable has too
little time is clocked later by a delay buffer on its clock pin (useful
skew), where the registers that it clocks keep their launch slack and no
port register leaves the port skew limit.

Port budgets
------------

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF. Budgets
count from the mean clock arrival at the registers. The budget left inside the
unit is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside delay
     - Inside
     - Plan
   * - ``bus_in`` to the west station
     - 460 ps
     - 348 ps
     - about 70 um of buffered wire
   * - west to east station
     - none
     - about 760 ps
     - about 90 um
   * - east station to ``bus_out``
     - 420 ps
     - 388 ps less clock to output
     - about 70 um
   * - ``rd_rsp_*`` to the intake flop
     - 375 ps
     - 433 ps
     - flop within 15 um of the pin
   * - ``rd_req_*`` outputs
     - 330 ps
     - 478 ps less clock to output
     - flop beside the pin
   * - write and node ports
     - 330 ps
     - 478 ps less clock to output
     - flop beside the pin
   * - register port
     - 290 ps
     - 518 ps less clock to output
     - flop beside the pin

Floorplan
---------

The outline is a rectangle of 1.6 to 1 with the long edges north and south, at
52% utilisation of the synthesised cell and macro area. The macros take
11,960 um2 (four ``fakeram_256x128`` at 1,404 um2, four ``fakeram7_256x32`` at
351 um2, six ``fakeregfile_128x64`` at 281 um2, two ``fakeram7_64x256`` at
1,556 um2 and the sensor at 140 um2). The architecture estimated 5,500 um2 of
standard cells, which would give a core of 232 by 145 um. The synthesised
netlist holds about 14,100 um2 of standard cells instead (about 101,500
cells, a quarter of them flip-flops). The die is 289.008 by 180.630 um
(52,203.5 um2), a ratio of 1.600, and the core inside its 2.16 um margin is
284.688 by 176.310 um, 659 macro-grid steps by 653 rows, at 52.5% utilisation.
These figures come from the netlist frozen with the RTL and are fixed in the
floorplan script.

Data flows from north to south. Read returns enter at the north edge beside
the input buffer and the vertex buffer. The lanes sit below the vertex buffer
around the sensor, and the write and node ports leave at the south edge beside
the output staging and the partial nodes. Every fakeram pin lies on the
macro's west edge on M4, so each pair faces a shared channel (left macro
``MY``, right macro ``R0``) that holds the wrapper registers.

The 552-bit return bus crosses from west to east in two cycles. Its pins lie
in bit order in a band at mid height on both side edges. The west station
stands as a column about 70 um from the west edge and the east station about
70 um from the east edge, and the bus runs between them on M6 over the
macros, which obstruct only M1 to M4.

The lanes take the block between the two stations below the vertex buffer,
and the sensor sits at its centre with a 4 um hard placement blockage around
it. Its LEF obstructs M1 to M5 over the whole cell, so no signal below M6
passes over it. Its signal pins are on M4 at the edge that faces the sensor
interface.

Lane regions
~~~~~~~~~~~~

Synthesis keeps each ``rfu_lane`` instance as a module until it is mapped and
then flattens it, so the netlist stays one level but every lane cell is named
under its instance (``u_encode.gen_lane[0].u_lane.`` and so on). The
floorplan finds the cells by that name and gives each lane an inclusive
region:

- Lane 0 is placed north-west of the sensor, lane 1 north-east, lane 2
  south-west and lane 3 south-east. Each region is the quadrant rectangle whose
  inner corner is the sensor centre, so the four close round the keep-out and
  the lanes' inputs from the vertex buffer land beside the halo.
- A region is sized from its own lane's cell area, counting every flop as a
  scan flop, at the global placement density of 0.6, plus its quarter of the
  keep-out, which has no rows. Regions that held only the lane flops, at 4 to
  6% fill, made global placement diverge.
- The regions are inclusive rather than fences, so that the scan inverters
  and the buffers that repair adds to a lane's nets can stay beside its cells.

``checks/sensor_placement.py`` measures the placed or routed database
(``make sensor-placement``, and in CI on its quick placement). The
area-weighted centroid of all lane cells must lie within 5 um of the sensor
centre in each axis. The four regions span about 46 by 38 um and the sensor
is 14 by 10 um. Within 5 um, which is the sensor's half height, the lanes'
centroid stays over the sensor cell itself, so the sensor reads the lanes' hot
spot and the drop of the grid that feeds them. At least 95% of each lane's
cells must lie in its own region, because cells that placement adds under a
lane's name are not members. No standard cell may lie in the 4 um keep-out,
and on a routed database no signal wire on M1 to M5 may cross the sensor
except where it ends on a sensor pin.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M8 horizontal and M9 vertical straps, and via
stacks from M9 to the rails, to every macro's M4 supply pins and to the
sensor's M6 stripes. There are no power straps on M3 to M7, and signals use
M1 to M7 only. The grid is fed at the chip's bumps, one array per rail at a
40 um pitch, each modelled as points across a 16 um pad on the M9 straps
wholly under it, with a VDD and a VSS pad over the sensor. The 2% limit is
12.6 mV a rail and the sensor's 1% is 6.3 mV.

We size the grid from the sign-off power run on the rebuilt routed database:
161 mW at the workload, 256 mA a rail at 0.63 V. Most of it is in the macros,
which the analysis feeds at the centre of each M4 supply stripe:

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - current a rail
     - stacks a net
   * - ``fakeregfile_128x64`` (vertex buffer)
     - 6
     - 12.9 mA
     - 44 or 88
   * - ``fakeram_256x128``
     - 4
     - 10.1 to 10.3 mA
     - 218 to 330
   * - ``fakeram7_64x256``
     - 2
     - 10.1 mA
     - 244 to 305
   * - ``fakeram7_256x32``
     - 4
     - 7.7 mA
     - 55

The stacks are fixed by the routing, so each macro has a floor below which
the grid cannot bring it. A stack's cuts from V4 to V8 are 12.6 ohm, and the
0.096 um M4 stripe adds 5.1 ohm for every micron from the stripe centre to the
stack. On ``u_encode.u_vid_bank1`` the stack column is 2.6 um from the centre,
so its 55 stacks give 0.47 ohm and 3.6 mV. A vertex buffer bank on 44 stacks
of a net gives about 4 mV.

The kit gives M8 and M9 the same 0.401 ohm a square, and M8 is the only layer
that carries current east to west. The straps are:

- M9 straps are 0.96 um wide. pdngen draws the straps that carry the stacks
  at 0.48 um on a 7.2 um pitch a net, and each is widened and gets a second
  strap of its net 1.76 um east that joins M8 only. A net covers 27% of M9,
  1.5 ohm a square north to south. Below 1 um an M9 strap needs 0.5 um of
  spacing, so four straps in 7.2 um is the most the pitch takes.
- Core M8 is 0.2 um wide on every rail, of the rail's net, so every stack
  passes through a strap of its own net. A net covers 37%, 1.08 ohm a square.
- Macro M8 is 0.32 um wide on every M4 supply stripe, 64 nm apart. A net
  covers 42%, 0.96 ohm a square.
- Core M8 ends 0.12 um from every macro outline. Straps that end facing each
  other within 0.3 um are joined by an M8 filler where straps of one net
  overlap in height, so M8 runs on through every macro side and across the
  40 nm between ``u_tri_bank1`` and ``u_vid_bank0``.
- Every crossing of an M9 strap with an M8 strap of its net has a V8 array
  at the 0.114 um cut pitch, unless a stack passes there. A full crossing
  takes 2 by 8 cuts on a core strap (0.4 ohm) and 3 by 8 on a macro strap.
- The core stacks' V2 and V3 are single cuts on every third M3 track, four
  a stack, each with an M3 pad 0.038 um long on its own track. Drawn as one
  array, a stack's M3 pad spanned 0.37 um and closed 12 tracks at every rail
  of its net under a strap, and the detailed route of the rebuild left 34 of
  its 53 violations there, in the densest lane rows. Split, a stack closes
  four tracks and keeps its cut count.

The previous grid stopped macro M8 at the outline and core M8 a 2.16 um halo
short of it, so M8 was broken at every macro side and a macro drew its current
only through the M9 straps that cross it. The north-east banks are far from
every VDD pad (the nearest end at x = 257.43), and they drew 7.7 mA each up
two M9 straps from the core M8 south of them, which gave 41.1 mV at
``u_vid_bank1``. With M8 joined, that row is one sheet 42 um high from the pad
edge to the bank's stack column at x = 283.96:

- from the pad edge across ``u_vid_bank0`` (8 um at about 10 mA): 1.9 mV,
- across the east channel (11.7 um of core M8 at about 6 mA): 1.8 mV,
- into ``u_vid_bank1`` to its stacks (6.8 um, falling from 6.5 mA): 0.5 mV,
- the stack floor: 3.6 mV.

That is 7.8 mV before the spread from the pad points into the sheet, and the
run measures 10.5 mV. The second-strap offset of 1.76 um rather than 1.8 um
brings the VDD strap at x = 256.92 wholly under that pad, which adds four feed
points at its east edge.

The fillers leave a jog at each end, because the core and macro pitches
differ. The kit's deck ties its 80 nm spacing to edges of 80 to 120 nm, and
core straps are 70 nm apart, so a filler that would leave a jog under 40 nm or
of 80 to 120 nm is pulled in by 40 nm. The kit's KLayout deck, run on the M8,
V8 and M9 supply shapes of the whole die, finds no marker in a rule that stock
blocks do not break. The previous grid had 640 markers of ``M8.S.5``.

Measured with the sign-off ``ir`` check on the rebuilt routed database with
its M8, V8 and M9 redrawn by ``flow/pdn.tcl``, fed at the points that ``flow/bump_points.py``
writes (600 on VDD, 580 on VSS), and with ``checks/sensor_drop.py``:

.. list-table::
   :header-rows: 1

   * - rail
     - previous grid
     - this grid
     - worst place
   * - VDD
     - 6.52% (41.1 mV)
     - 1.67% (10.5 mV)
     - ``u_encode.u_vid_bank1``
   * - VSS
     - 4.62% (29.1 mV)
     - 1.85% (11.6 mV)
     - clock buffer at (90.07, 148.5)
   * - sensor VDD
     - 0.51%
     - 0.49%
     - ``u_sensor``
   * - sensor VSS
     - 0.51%
     - 0.49%
     - ``u_sensor``

Half of the VSS figure is in the rails. The clock buffer sits at the east end
of a channel row between ``u_vbuf_bank0`` and ``u_vbuf_bank1``, 4.1 um along
the M1 and M2 rails from the nearest VSS stack, and the rails drop 5.9 mV of
its 11.6 mV. ``flow/bump_points.py`` writes the feed points of the sign-off
configuration from the grid database, so they must be written again after the
grid is rebuilt.

Vt and size
-----------

Synthesis maps to RVT and LVT, and timing repair may use SLVT up to 28% of the
cells. The architecture planned about 50,000 placed cells. Synthesis gives
about 95,000, and the lane count changes that by only 3% (the trial synthesis
record in ``runs/``), so the plan's size is corrected to the synthesised
figure. The locked limits allow up to 1.5 times their planned 100,000 cells in
the synthesised netlist.

Known risks, as measured
------------------------

The figures below come from the first full sign-off run, layout of commit
7316fc4 (detailed route without the ECO stage). Slacks were measured with
OpenSTA on the final netlist and the routed SPEF, one corner a session, mode
``func``, loaded as the sign-off timing check loads them. Paths through the
SRAMs rest on their typical-only models, so those slacks are estimates.

Return bus across the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus meets timing in both cycles, with little margin at the edges. The
east station to ``bus_out`` leaves 3.0 ps at SS, and ``bus_in`` to the west
station 13.3 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Segment
     - Setup slack, SS
     - Hold slack, FF
     - Worst endpoint (setup)
   * - ``bus_in`` to west station (460 ps outside)
     - 60.6 ps
     - 13.3 ps
     - ``bus_middle[371]``
   * - west station to east station
     - 380.1 ps
     - 68.7 ps
     - ``bus_out[497]`` flop
   * - east station to ``bus_out`` (420 ps outside)
     - 3.0 ps
     - 77.8 ps
     - ``bus_out[150]``

Tracks shared on M4 to M7
~~~~~~~~~~~~~~~~~~~~~~~~~

We summed the routed wire of the DEF inside the bus band (y = 63.22 to 118.22
um, the full width) by layer, and set it against the band's track length in
the layer's preferred direction (band area over pitch). Bus nets are those
that reach a bus pin or station flop, followed through buffers (5,244 nets).
A net counts as the unpacker's or the packer's only where its own name or one
of its instances keeps ``u_fetch.`` or ``u_writer.u_packer.``. Most
synthesised nets carry no unit name, so those two columns are lower bounds,
and ``other`` holds the rest. The capacity leaves out M4 over the SRAMs,
which their abstracts block, so the M4 share is an underestimate. The whole
table is an estimate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track length in band
     - Used
     - Bus
     - Unpacker (named)
     - Packer (named)
     - Other
   * - M4
     - 329.7 mm
     - 162.6 mm (49.3%)
     - 58.8 mm
     - 7.4 mm
     - 6.4 mm
     - 89.9 mm
   * - M5
     - 329.7 mm
     - 53.5 mm (16.2%)
     - 14.4 mm
     - 3.5 mm
     - 5.1 mm
     - 30.5 mm
   * - M6
     - 247.3 mm
     - 110.1 mm (44.5%)
     - 79.7 mm
     - 10.5 mm
     - 1.2 mm
     - 18.8 mm
   * - M7
     - 247.3 mm
     - 8.9 mm (3.6%)
     - 3.6 mm
     - 0.8 mm
     - 0.9 mm
     - 3.5 mm

The bus takes 72% of the M6 used in its band, as planned, and a third of
the M4. M5 and M7 stay lightly used. The shorts that ``lvs`` listed in that run are on
gather and vertex-buffer nets, not on the bus.

Running minimum and maximum in the gather
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 32-bit word of ``u_gather.run_min`` and ``run_max`` (three sets, three
axes) takes a new value through its own clock gate, whose enable comes from
comparing the candidate with the word itself. The one-cycle loop therefore
closes at the gate's enable, not at the flops' data inputs. The table gives the
worst setup slack at SS over the three sets of each axis.

.. list-table::
   :header-rows: 1

   * - Axis
     - Minimum loop, SS
     - Maximum loop, SS
   * - x
     - 17.6 ps
     - 15.1 ps
   * - y
     - 17.2 ps
     - 21.0 ps
   * - z
     - 25.5 ps
     - 24.0 ps

Every loop meets timing, but by 15 to 26 ps at SS. At FF each has more than
379 ps.

Vertex buffer fan-out beside the sensor halo
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six vertex-buffer macros are read into the 384 ``u_encode.vbuf_rd_data``
flops, which fan out to the 384 ``vertex`` flops of the four lanes round
the sensor.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack, SS
     - Hold slack, FF
     - Worst slew, SS
   * - macro to ``vbuf_rd_data`` (estimate)
     - 347.1 ps
     - 164.3 ps
     -
   * - ``vbuf_rd_data`` to the lanes
     - 430.3 ps
     - 5.2 ps
     - 228.7 ps (320 ps limit), at lane 1 ``vertex[53]``

Setup has ample margin. Hold at FF is the tight side (5.2 ps at lane 2
``vertex[7]``). The worst slew in the fan-out cone is 228.7 ps at SS and
99.9 ps at FF.
