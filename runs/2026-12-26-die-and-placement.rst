Die ratio, gate-latency model and placement repair order
========================================================

Die ratio
---------

The core was 283.392 by 177.120 um, a ratio of 1.600, inside a 2.16 um margin,
so the die that chip integration places was 287.712 by 181.440 um, 1.5857:1.
The requirements give the outline, which is the die, as 1.6:1. The core is now
284.688 by 176.310 um (659 macro-grid steps by 653 rows) and the die 289.008
by 180.630 um, 1.6000:1 and 52,203.5 um2, inside the locked die-area goal.
Macros stay flush with the west, east and south edges; the north row sits
6 nm below the core edge, which is off the 0.048 um macro grid. The bump
points of the power check come out unchanged (``make bump-points``), and the
sensor centre moves from (139.432, 90.728) to (140.056, 90.200) um.

``checks/outline.py`` and ``flow/check_floorplan.py`` now hold the die, not
the core, to 1.600 within 0.0005. On a floorplan of the old outline
(``flow/floorplan.tcl`` of commit 22f6fbe, same netlist):

::

   die  287.712 x 181.440 um, ratio 1.5857
   OUTLINE FAIL: die ratio 1.5857 is not 1.600

Gate-latency model
------------------

Global and detailed placement called ``model_gate_latency -0.08`` for -80 ps
on every clock gate's clock pin, but the constraints set the picosecond as
the time unit, so the model put -0.08 ps there and did nothing. With the value
given as -80, a second fault showed: an ideal latency set on a pin reaches
every register behind it, so the gated registers moved with their gate and
only enables launched from ungated registers saw the earlier gate clock. On
the placement below, the enable check of ``_156970__split0`` read:

.. list-table::
   :header-rows: 1

   * - Model
     - Slack
   * - none
     - 174.8 ps
   * - -80 ps on the gate clock pins
     - 174.8 ps (launch and capture both at -80 ps)
   * - -80 ps on the gate clock pins, 0 on the gate outputs
     - 94.8 ps

The model now takes picoseconds, checks the time unit, and sets the gate
outputs back to 0, so that only the enable checks move.

Repair before or after legalisation
-----------------------------------

``make place THREADS=8`` with the new die and the -80 ps model of the first
kind (repair on the global placement, then legalisation), on the netlist of
commit 22f6fbe, 37 min:

::

   final | 17 | 1398 | 59 | 2 | 22 | +0.0% | -14.722 | -187.5 | -315.6 | 48 | ...
   max displacement           47.6 u
   wns max -101.82
   tns max -778.05

Comparing the global placement with the final one, 471 cells moved more than
10 um in legalisation: about 1,100 lane cells that global placement had left
inside the sensor keep-out (placed as a blockage only after global
placement) and port logic that it had left over the south-west macros, some
moved 37 um to the pair's channel. The repair had timed those cells where they
could not stay. Detailed placement now legalises first, repairs on legal
positions and legalises the repair's cells. A scratch run of that order with
the corrected model (6 threads, same netlist):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS at SS
   * - end of the repair, before legalisation
     - -14.7 ps / -0.32 ns (repair first); -18.8 ps / -0.37 ns (legal first)
   * - after legalisation
     - -101.8 ps / -0.78 ns (repair first); -21.9 ps / -0.40 ns (legal first)

The second legalisation moved no cell more than 5.7 um. The worst path is now
a gate enable (``_157072__split28``), which the model is meant to expose. The
two runs differ in the model as well as in the order, so the gain is not
split between them.
