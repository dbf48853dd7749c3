First global and detailed route
===============================

The clock tree database of commit 1caf546 (setup -106 ps, hold -59 ps at SS
and -83 ps at FF after repair) was routed with the stages of commit 5e1535c,
``make route`` at 12 threads.

Global route
------------

The first global route ran with repair after routing. Routing itself finished
without overflow after 13 extra iterations. ``repair_design`` then took about
15 minutes, because the resizer reroutes the touched nets after every buffer,
and hold repair at both corners was still running 20 minutes later, inside
``RepairHold::makeHoldDelay`` and ``GlobalRouter::updateDirtyRoutes``. We
stopped it and removed repair from the stage. Setup and hold are repaired with
placement parasitics after the clock tree, and what remains is for a repair on
the routed database.

The stage without repair took 21 minutes::

    M2              692672        360314           52.02%             0 /  0 /  0
    M4             1198329        577638           48.20%             0 /  0 /  0
    M6             1231043        467900           38.01%             0 /  0 /  0
    Total          6659392       2192408           32.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1509231 um

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS, SS
     - Hold WNS, SS
     - Hold WNS / TNS, FF
   * - after the clock tree, placement parasitics
     - -106.4 ps / -4.8 ns
     - -58.6 ps
     - -83.0 ps / -9.0 ns
   * - after global route, its parasitics
     - -188.0 ps / -44.7 ns
     - -79.6 ps
     - -97.5 ps / -30.5 ns

The global-route parasitics cost 80 ps of setup on the worst path and ten
times the total, so the repair after the clock tree needs margin, or the
routed repair will be large. No antenna violation was found (the technology
LEF has no antenna rules).

Detailed route
--------------

Pin access took 10 minutes. The first two passes at 12 threads and 22 to 25 GB::

    [INFO DRT-0199]   Number of violations = 56344.
    [INFO DRT-0267] cpu time = 04:30:05, elapsed time = 00:24:43, ...
    [INFO DRT-0199]   Number of violations = 13116.
    [INFO DRT-0267] cpu time = 03:48:48, elapsed time = 00:20:55, ...

We stopped the route in its third pass, because the clock gate splitting
(see the clock tree record) changes the tree and every stage after it, and the
rebuild had to start at once to reach the clock tree within the session. The
route had not converged, so there is no DRC count, GDS or sign-off run from
this database. At this pace a full route is expected to take two to three
hours at 12 threads.
