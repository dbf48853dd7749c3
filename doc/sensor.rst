Thermal and droop sensor in rfu
===============================

The power team's sensor ``td_sensor`` is placed as ``u_sensor`` in the middle
of the re-encode lanes of ``rfu``. It draws from the block grid, runs its
digital port on the asynchronous 100 MHz reference clock ``sens_clk`` and is
read by software through ``SENSOR_CTRL`` and ``SENSOR_CODE`` (interface
specification, section Sensor requests). This note gives its placement,
the static IR drop at its supply pins and the timing of its port, and lists the
views that we wrote for it.

Every figure below comes from the sign-off run of commit 829e0db, layout B
(RTL of commit 117cbea, after six ECO passes and fill). That run ended in
SIGNOFF OPEN, so each table names the report or measurement that gives its
figures, and the tables are meant to be refreshed from the next run. Figures
that rest on the sensor's abstract, or on the typical-only SRAM models, are
marked as estimates.

Placement
---------

The floorplan fixes the sensor. Its figures are read from the final DEF.

.. list-table:: Placement (sign-off run of commit 829e0db, layout B)
   :header-rows: 1

   * - Item
     - Figure
   * - origin, orientation
     - (133.056, 85.200) um, ``N`` (R0), ``FIXED``
   * - outline
     - 14 x 10 um, to (147.056, 95.200) um
   * - centre
     - (140.056, 90.200) um, 4.448 um west of the die centre and 0.115 um
       south of it
   * - keep-out
     - hard placement blockage from (129.056, 81.200) to (151.056, 99.200) um,
       4 um on every side
   * - routing over the cell
     - the abstract obstructs M1 to M5 over the whole cell, so only M6 and M7
       signals can pass over it
   * - signal pins
     - M4, on the west edge (x = 133.056 um), from ``code[0]`` at y = 87.708
       um to ``ref_clk`` at y = 92.700 um (pin centres), facing
       ``u_sensor_if``
   * - supply pins
     - two M6 stripes for each net across the cell (``VDD`` centred at
       y = 86.816 and 91.424 um, ``VSS`` at 89.120 and 93.728 um, each
       0.288 um wide), fed from the M9 straps

The four re-encode lanes are placed in regions of their own that meet at the
sensor (``lane0`` to ``lane3``, all within x = 116.964 to 162.918 um and
y = 71.280 to 109.080 um). The sensor placement check
(``checks/sensor_placement.py --routed``, which ``make signoff`` runs) measures
the lane cells and the routing over the cell on the final database:

.. list-table:: Sensor placement check (sign-off run of commit 829e0db, layout B)
   :header-rows: 1

   * - Item
     - Result
     - Limit
   * - lane-cell centroid from the sensor centre
     - -0.21 um in x, +0.50 um in y
     - 5.0 um
   * - lane cells inside their own region
     - 99.4%, 99.4%, 99.0% and 99.3% (lanes 0 to 3)
     - 95%
   * - standard cells in the keep-out
     - 0
     - 0
   * - signal nets on M1 to M5 over the sensor
     - 0
     - 0

Static IR drop
--------------

The sign-off ``ir`` check solves each rail on its own, with ideal sources at
the chip's bump points of the block's power table (SS corner, 0.63 V,
161.7 mW from the sustained workload, macros and sensor at the figures of the
specification). ``checks/sensor_drop.py`` then reads the solved node voltages
at the sensor's supply pins (``make signoff`` runs it on the run's ``ir``
folder and the database that was analysed). For ``VDD`` it takes the supply
less the lowest voltage on the pin, for ``VSS`` the highest voltage on the pin,
and it fails when either share passes 1%.

.. list-table:: Static drop at the sensor (sign-off run of commit 829e0db, layout B, estimate)
   :header-rows: 1

   * - Rail
     - At the sensor pin
     - Limit at the sensor
     - Worst on the rail
   * - ``VDD``
     - 3.85 mV, 0.611%
     - 6.3 mV, 1%
     - 9.78 mV, 1.55%, at ``clkbuf_sram_7`` (275.7, 177.9) um
   * - ``VSS``
     - 2.89 mV, 0.459%
     - 6.3 mV, 1%
     - 9.07 mV, 1.44%, at ``clkbuf_sram_8`` (81.9, 161.5) um

The sensor passes its own limit on each rail, and the two rails together take
1.071% of the supply between its pins. The block as a whole is within the
specification's 2% on both rails. The figures are estimates, because the SRAM
and sensor currents come from the power table rather than from their own
views.

Interface timing
----------------

The sensor's port is timed from its Liberty views, which we wrote from the
specification's figures. We read them back from the files:

.. list-table:: Port figures in the sensor Liberty
   :header-rows: 1

   * - Arc
     - SS (``td_sensor_ss.lib``)
     - TT
     - FF
   * - ``ref_clk`` rising to ``code[9:0]``, ``code_valid``
     - 1.200 ns
     - 1.050 ns
     - 0.950 ns
   * - ``meas_req`` setup to ``ref_clk`` rising
     - 0.500 ns
     - 0.500 ns
     - 0.500 ns
   * - ``meas_req`` hold after ``ref_clk`` rising
     - 0.200 ns
     - 0.200 ns
     - 0.200 ns

Each table is flat over input slew and load. Output slew is 15 ps at 1 fF and
120 ps at 50 fF, pin loads are 3 fF (``ref_clk``) and 2 fF (``meas_req``),
and the outputs carry a 50 fF limit. The specification gives only the bound of
1.2 ns, so the TT and FF clock-to-output figures are our own assumptions.

The slacks were measured with OpenSTA on the final database and SPEF of the
sign-off run of commit 829e0db (layout B), loaded as the sign-off timing check
loads them: one corner a session, the mode's SDC from ``constraints/``, clocks
propagated, on-chip variation with the 5% derates of the SDC. Every path to
and from the sensor pins is on ``sens_clk`` at 10 ns, which both modes share.

.. list-table:: Worst slack at the sensor pins (sign-off run of commit 829e0db, layout B, estimate)
   :header-rows: 1

   * - Pin group, mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``meas_req``, ``func``
     - 8.823 ns
     - 0.267 ns
     - 9.167 ns
     - 0.026 ns
   * - ``meas_req``, ``shift``
     - 8.823 ns
     - 0.267 ns
     - 9.167 ns
     - 0.026 ns
   * - ``code_valid``, ``func``
     - 8.570 ns
     - 1.143 ns
     - 8.901 ns
     - 0.899 ns
   * - ``code_valid``, ``shift``
     - 8.570 ns
     - 1.143 ns
     - 8.901 ns
     - 0.899 ns
   * - ``code[9:0]``, ``func``
     - 8.707 ns
     - 1.091 ns
     - 8.968 ns
     - 0.875 ns
   * - ``code[9:0]``, ``shift``
     - 8.707 ns
     - 1.091 ns
     - 8.968 ns
     - 0.875 ns

``meas_req`` is launched by its own flop on ``sens_clk`` and reaches the pin
through a hold buffer. ``code_valid`` ends at the clock gate of
``u_sensor_if.code_held`` and at the ``meas_req`` flop, and ``code[9:0]`` at
``code_held``.

Hold at FF is the tight side. ``meas_req`` meets the sensor's 0.2 ns hold by
26 ps, so the hold buffer that repair put on it must not be removed, and
a faster sensor view would need it to be checked again. In ``shift`` the code
bits end on scan flops whose data input is off while ``scan_en`` is 1, so
those paths carry no data in that mode, although they are still timed. The
slacks are the same in both modes, because ``sens_clk`` runs at 10 ns in each.

Crossing to ``clk``
~~~~~~~~~~~~~~~~~~~

The core raises a four-phase request, the sensor side answers with an
acknowledge, and each passes a two-flop synchroniser of the receiving clock.
The sensor side holds the 10-bit code in ``u_sensor_if.code_held`` from
before its acknowledge rises until the core drops its request, so the code
crosses as qualified data. A second pair of synchronisers carries the flush
that a core reset sets (``core_flush``) and the sensor side's answer
(``sens_flush_ack``). The SDC bounds each crossing path by one ``clk`` period
(833 ps, ``set_max_delay -ignore_clock_latency``) and removes its hold check.
On layout B the sign-off ``crossings`` check found 16 crossings (2 for the
resets, 4 for the request, acknowledge and flush synchronisers, 10 for the
held code) and none without an entry.

.. list-table:: Crossing paths (sign-off run of commit 829e0db, layout B)
   :header-rows: 1

   * - Path
     - Bound
     - Slack, SS
     - Slack, FF
   * - ``code_held`` to ``sensor_code`` (``clk``)
     - 833 ps
     - 654.4 ps
     - 745.4 ps
   * - ``sens_ack`` to the first stage of ``u_ack_sync``
     - 833 ps
     - 693.4 ps
     - 765.1 ps

Both paths are timed in ``func``, and the acknowledge path has the same slack
in ``shift``. The acknowledge path is timed to the data input of the first
stage, because at FF the worst path into that flop in ``func`` is the scan path
into its scan input.

The minimum reset lengths follow from the synchronisers. ``rst_n`` must stay
low for 8 ``clk`` cycles and ``sens_rst_n`` for 4 ``sens_clk`` cycles. A reset
of the sensor domain alone restarts a pending measurement, which then completes
normally.

A core reset at its minimum length is shorter than one ``sens_clk`` period, so
the sensor side may not see the request fall. The core reset therefore sets
``core_flush``, which holds ``meas_req`` and ``sens_ack`` at 0 on the sensor
side until ``sens_flush_ack`` answers it, and the core raises its next request
only after that answer has fallen again. The first conversion after a core
reset then belongs to the new request, whatever the length of the reset and
the ratio of the clocks. The wait that this adds is bounded in the interface
specification, section Sensor requests. With ``sens_clk`` stopped a
measurement stays pending while the core works normally.

Views
-----

The specification asks us to write the sensor's abstract, timing model and
stub from its figures. No view from the power team exists yet, so every
figure in this note that depends on the sensor is an estimate.

.. list-table::
   :header-rows: 1

   * - View
     - Written from
     - Checked by
   * - abstract, ``views/td_sensor.lef``
     - the 14 x 10 um outline, signal pins on M4 at the edge that faces the
       interface, two M6 supply stripes a net, ``OBS`` on M1 to M5 for the
       rule that no signal below M6 passes over the cell
     - the sign-off ``macros`` check (no difference from the LEF that the
       layout was made with, no supply fault), ``grid`` (both nets fed and
       connected) and ``lvs`` (taken as its LEF pins). The floorplan check in
       CI holds its keep-out.
   * - Liberty, ``views/td_sensor_{ss,tt,ff}.lib``
     - the specification's 1.2 ns, 0.5 ns and 0.2 ns, at the kit's SS, TT
       and FF conditions
     - the ``macros`` check (pins agree with the LEF), the ``timing`` check,
       which reads them at each corner, and the read-back above
   * - stub, ``rtl/td_sensor.sv``
     - the port list, as a black box for synthesis
     - synthesis and the ``equiv`` check, which keep it as a black box
   * - behavioural model, ``views/models/td_sensor.sv``
     - the handshake of the interface specification, with a conversion time
       of 20 ``ref_clk`` cycles and a code that is 0 for the first
       measurement completed after power-up and rises by one with each later
       one
     - the bench on the RTL and on both netlists (``gatesim``, 22 of 22
       runs) and the ``macros`` model check

Not checked: the views against the power team's own sensor, its conversion
time, its real supply current (the power table's 0.4 mW is used) and its
clock-to-output at TT and FF.
