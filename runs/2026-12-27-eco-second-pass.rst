Layout B: the second ECO pass signed off
========================================

The second ECO pass on layout B (``runs/2026-12-27-eco-gates-and-port-mean.rst``,
section Second pass) read -54.4 ps and no slew miss at its final stage but
had not been signed off. This record gives its sign-off, what was read on
that database about the remaining setup misses, and one placement idea
that was tried on it and dropped.

Sign-off run
------------

Commit 68b2bbc makes two ECO passes by default. ``make build/rfu/eco.sha``
stamped the stage with two passes, the second pass's route was copied to
``5_4_eco.odb``, and ``make signoff THREADS=12`` in the main checkout ran the
final stage, the GDS, the views, ``signoff run signoff/rfu.toml -j 12
--record`` and the project's own steps (58 min):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 44 s
  PASS  mutants      2 of 2 items passed, 318 s
  PASS  lvs          7 of 7 items passed, 578 s
  FAIL  electrical   13 of 14 items passed, 602 s
        fail pending/slew/*: nothing fails under the pending row rfu:electrical:slew/*: remove the row
  OPEN  slack        35 of 36 items passed, 609 s
        fail setup/func/SS: -0.052849 ns (at least 0), wr_ready to _157241__split14/ENA;
             137 of 54428 endpoints miss, by 2.318 ns in all
  PASS  drc          3 of 3 items passed, 1385 s
  PASS  ir           2 of 2 items passed, 1696 s
  PASS  routing      6 of 6 items passed, 1916 s
  PASS  clocks       16 of 16 items passed, 2437 s
  SIGNOFF FAIL rfu (not signed off): 26 passed; failed: electrical; open: slack

Electrical failed only on its pending slew row, which this commit removes:
no pin misses its slew or capacitance limit at any corner. Other figures:
hold +9.8 ps SS, +9.6 ps TT, +2.7 ps FF; setup +65.6 ps TT and +132.3 ps
FF; worst port register +37.5 ps at SS; worst clock slew 47.1 ps at TT; IR
drop 1.55%; 161.4 mW; 121,933 placed cells, 18,859 um2; 1,346,675 um of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - bb1f033 (one pass)
     - 68b2bbc (two passes)
   * - setup WNS / TNS, SS
     - -63.95 ps / -4.01 ns
     - -52.85 ps / -2.32 ns
   * - failing endpoints
     - 268
     - 137
   * - slew pins over 320 ps (SS, TT)
     - 18, 4
     - 0, 0
   * - hold WNS, FF
     - +2.6 ps
     - +2.7 ps

The project's own steps in the same make: scan shift 17 of 17 chains;
four-state pass; sensor drop 0.611%; outline 1.6000; SLVT 1.56% of 121,933
cells; sensor placement pass; views written. Two steps failed as before:
``make rate`` (5 errors, the rate misses listed in the README) and ``make
port-skew`` on the tree stage's database (21 port registers beyond the limit
on that stage's estimate; the routed database has none).

What limits setup
-----------------

A session on the final database (its SPEF, both flow corners) listed the
failing endpoints by group. Of 138, 94 are clock-gate enables: the output
staging's gates ``_157241`` and ``_157242`` (37, all from ``wr_ready``),
the ``_157325`` gates (37, from ``leaf_ready`` through the writer's
control), and ``_157244``, ``_157249`` and ``_157243``. The rest are
``wr_data`` registers, ``u_encode.issue_values`` and writer state. A gate's
clock arrives about 90 ps ahead of the registers behind it (325.5 ps against
a register mean of 389.2 ps at SS), and the ICGx5 enable setup is 80 ps at
an 81 ps enable slew.

The worst path runs from ``wr_ready`` (input delay 330 ps after the
register mean) through the port buffer at the south edge (231.7, 2.2) to
``rebuffer30280`` at (233.0, 56.4), to ``_086603_`` and ``_086608_`` at
(262, 71), back to ``_086609_`` at (231.0, 51.6), down to ``place8727`` at
(232.7, 18.4) and across to the gates at (263, 5 to 18): about 230 um of
path for 40 um between port and gates.

Timed on placement estimates instead of the extraction, the same database
reads -33.7 ps and TNS -0.14 ns. The routed wires of the long nets carry 2
to 2.5 times their estimated capacitance:

.. list-table::
   :header-rows: 1

   * - Net
     - Extracted wire
     - Estimated wire
   * - ``net30262`` (``rebuffer30280`` to ``_086603_``)
     - 14.18 fF
     - 7.39 fF
   * - ``net9303`` (``place9303``, 4 loads)
     - 21.44 fF
     - 8.67 fF
   * - ``net8727`` (``place8727`` to 7 gates)
     - 19.32 fF
     - 7.64 fF

Path placement, tried and dropped
---------------------------------

A scratch step of the ECO stage moved each logic cell on a failing path
(output of at most four loads) to the weighted median of the pins that it
connects, its path neighbours weighing four times a whole net, and legalised
it with every other cell held. Moving all such cells at once (235 on failing
paths, 30 moved 680 um) took the estimate from -54.4 to -119.8 ps: a weak
OR5 of the ``_157325`` paths landed on a long net that other paths share.
Per group of paths, with each move kept only if slow-corner TNS improved and
WNS held, on placement estimates of the group's nets before and after, one
group of 3 cells was kept (-54.4 ps, TNS -2.41 to -2.39 ns after
legalisation). The ``wr_ready`` group's moves took its estimate from -39.4
to -46.2 ps and were undone. With the paths already near their targets on
the estimate, moving cells does not reach the difference between estimate
and route, and the step was not committed.

Not run or not done
-------------------

- ``make signoff`` ran in the main checkout on a build folder whose stages
  were already made, not from a clean checkout.
- The first pass's second route try was given the nets round
  ``wdata_q[52]`` by hand, as recorded before.
