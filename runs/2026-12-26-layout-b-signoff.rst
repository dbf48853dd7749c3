Layout B: detailed route, ECO stage and sign-off
================================================

Layout B (``runs/2026-12-26-first-layout-16.rst``: RTL of commit 117cbea,
global route stage of commit a6f2061) was taken through the detailed route,
the ECO stage, fill and ``make signoff``, on the build folder that held its
earlier stages. This record gives those runs, the two faults they showed
(an M8 spacing miss at the sensor keep-out, and an ECO stage that judged its
setup repair on estimates), the changes made for them and the run of the
changed ECO stage.

Detailed route
--------------

``make route THREADS=12`` (commit ec815df, flow scripts of a6f2061): 59 min,
1 h 9 min with loading, fill and checks, peak 25.9 GB.

::

  [INFO DRT-0199]   Number of violations = 46659.     (pass 0)
  [INFO DRT-0199]   Number of violations = 1002.      (pass 3)
  [INFO DRT-0199]   Number of violations = 43.        (pass 6)
  [INFO DRT-0199]   Number of violations = 0.         (pass 12)
  Total wire length = 1352415 um.
  Total number of vias = 1559142.
  detailed_route violations 0
  [INFO ANT-0002] Found 0 net violations.

Extracted at the start of the ECO stage, the route read setup -74.2 ps (TNS
-7.37 ns) at SS and hold -7.9 ps (TNS -0.02 ns) at FF, with hold met at SS.
The worst paths are the input ``wr_ready`` into
``u_writer.u_stage.spill_part[0]`` and into the enables of the
``_157242`` clock gates.

ECO stage as it stood
---------------------

``make gds THREADS=12`` after the route (eco, final and GDS; 1 h 5 min, peak
29.6 GB), stage script of commit a6f2061:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS, SS
     - Hold FF
   * - routed, extracted
     - -74.2 ps / -7.37 ns
     - -7.9 ps
   * - after slew repair and 63 long-route and load-group buffers
     - -65.3 ps / -6.18 ns
     - -12.1 ps
   * - after setup repair (61 resized, 15 buffers, 21 pin swaps), as repair saw it
     - -13.5 ps / -0.03 ns
     - -12.1 ps
   * - after hold repair (57 buffers)
     - -13.5 ps / -0.03 ns
     - 0.0 ps
   * - final, extracted after the full route again (15 passes, 0 violations)
     - -67.8 ps / -9.43 ns
     - met

627 cells were new, resized or moved, and 1,011 nets had new pins. The
worst path of the final database is the one that led the routed figures,
with the same cells::

  wr_ready (in)                          752.4
  input15773/Y   (BUFx12f_ASAP7_75t_SL)  773.0
  _086603_/Y     (NOR2x2_ASAP7_75t_SL)   841.1
  place14010/Y   (BUFx2_ASAP7_75t_SL)    869.0
  place14009/Y   (BUFx2_ASAP7_75t_L)     923.9   26.3 fF, 132 ps slew
  _157069_/Y     (OAI21x1_ASAP7_75t_SL) 1054.4    8.9 fF, 138 ps slew
  place8729/Y    (BUFx6f_ASAP7_75t_L)   1106.2
  _157242__split1/ENA                   1111.3   required 1043.5, gate clock 307.3 ps
  slack (VIOLATED)                        -67.8

Setup repair estimates from placement every net that it examines and keeps
that estimate where it changed nothing, so the stage's -13.5 ps was a figure
of its estimates: the path above was never repaired. Of the 489 endpoints
that miss on the final database (scratch session, SS, the final SPEF), 180
are clock-gate enables (worst ``_157242`` at -67.8 ps, ``_157244`` at -46.4 ps,
``_157241`` at -44.8 ps, ``_157249`` at -43.6 ps), whose gates take their
clock about 110 ps ahead of their registers; the rest are the encoder's
``next_exponent``, ``next_shift`` and ``issue_*`` registers (-38 to -29 ps),
the fit test (-44.9 ps) and the writer's topology tail (-36.5 ps).

Sign-off run
------------

``make signoff THREADS=12`` at commit 763939f (the flow of ec815df), on the
final database above; 2 h in all, 1 h 38 min of it the command. The
hand-off views were written first. The command's results as printed:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  bench        15 of 15 items passed, 42 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  coverage     7 of 7 items passed, 108 s
  PASS  equiv        6 of 6 items passed, 170 s
  PASS  crossings    5 of 5 items passed, 231 s
  PASS  mutants      2 of 2 items passed, 258 s
  PASS  lvs          7 of 7 items passed, 474 s
  PASS  gatesim      22 of 22 items passed, 857 s
  PASS  rtl          6 of 6 items passed, 858 s
  FAIL  drc          3 of 4 items passed, 1027 s
    fail rule/M8.S.5: 15 of 'Min. spacing between two M8' edges, when one of
         the edges is >= 80 nm and < 120 nm : 80nm' at (90.06, 96.80) ...
  PASS  placement    4 of 4 items passed, 1118 s
  PASS  parasitics   3 of 3 items passed, 1628 s
  FAIL  electrical   11 of 14 items passed, 1628 s
    fail pending/capacitance/*: nothing fails under the pending row: remove the row
    fail slew/func/SS: 11 pins over; worst u_refit.read_box[105]$_DFF_P_/D 0.3318 ns (at most 0.32)
    fail slew/shift/SS: 11 pins over (the same pins)
  OPEN  slack        35 of 36 items passed, 1632 s
    fail setup/func/SS: -0.068565 ns (at least 0), wr_ready to _157242__split1/ENA;
         490 of 54428 endpoints miss, by 9.51 ns in all
  PASS  corners      11 of 11 items passed, 1632 s
  PASS  grid         7 of 7 items passed, 1666 s
  PASS  power        4 of 4 items passed, 1816 s
  PASS  exceptions   3 of 3 items passed, 5074 s
  FAIL  clocks       13 of 16 items passed, 5076 s
    fail slew/func/TT: 108.93 ps (at most 60), u_encode.hdr_addr[0][1]$_DFF_P_/CLK; 7 of 25515 pins over
    fail slew/shift/TT: (the same pins)
    fail port_skew/func/SS/clk: 0.045908 ns (at most 0.04165),
         u_writer.u_stage.parked[4]$_SDFF_PN0_/CLK at 0.4349, mean 0.389; 1 of 3403 port registers over
  PASS  constrained  19 of 19 items passed, 5076 s
  PASS  sdc          21 of 21 items passed, 5078 s
  PASS  ir           2 of 2 items passed, 5397 s
  PASS  macros       23 of 23 items passed, 5528 s
  PASS  routing      6 of 6 items passed, 5875 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       11 of 16 items passed, 0 s
    fail listed: 2 figures are not in runs/signoff.csv (--record writes them)
    fail cell_area_um2: 18848, recorded as 19531; excepted_endpoints: 64, recorded as 56;
         power_mw: 161.33, recorded as 166.74; wire_length_um: 1.3462e+06, recorded as 1.2979e+06
  SIGNOFF FAIL rfu (not signed off): 24 passed; failed: drc, clocks, electrical, record;
         open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run: hold +8.7 ps SS, +7.9 ps TT, +2.4 ps FF; setup -68.6 ps
SS, +63.8 ps TT, +127.1 ps FF; IR drop 1.55% on VDD (9.78 mV at
``clkbuf_sram_7``) and 1.44% on VSS; 161.3 mW at SS on ``test=workload``;
121,859 placed cells, 18,848 um2, 61.8% of the core; 1,346,244 um of wire;
port skew at TT and FF within the limit (+35.5 and +33.8 ps). Gate-level
simulation, equivalence and the crossings (with the two flush synchronisers
of the sensor handshake) pass on the final netlist of this RTL.

The project's own steps of ``make signoff`` on the same database:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``checks/scan_shift.py``
     - PASS, 17 of 17 chains, 25,515 scan flops
   * - ``checks/four_state.py``
     - FAIL: Icarus Verilog stops on the fit test's functions, whose
       arguments are unpacked arrays (``rtl/rfu_encode_ctl.sv`` lines 827 to
       876), so the RTL check did not run. Run by hand on the final netlist
       (``--netlist``), it found ``scan_out`` unknown in 408 cycles.
   * - ``make rate``
     - FAIL, as listed: 5.30, 89 held cycles, 10.33, one line every three
       cycles after a stall
   * - ``checks/sensor_drop.py``
     - PASS, 0.611% VDD and 0.459% VSS at the sensor
   * - ``checks/outline.py``
     - PASS, die 1.6000, 52.56% at the start
   * - ``checks/slvt_share.py``
     - 1.5% of 121,859 cells
   * - ``checks/sensor_placement.py --routed``
     - PASS: lane centroid -0.21 / +0.50 um from the sensor centre, 99.0 to
       99.4% of each lane in its region, no cell in the keep-out, no signal
       on M1 to M5 over the sensor
   * - ``make port-skew`` (tree stage's estimate)
     - FAIL: 21 port registers beyond the all-register mean (17 of the port
       mean), ``u_fetch.skid_data[233]`` at +46.2 ps; no clock pin over
       60 ps at TT

The four-state check now has Yosys elaborate the RTL (read_slang, proc,
write_verilog) before Icarus simulates it (commit f50b887): PASS, 400 cycles
after reset. With the reset value of ``cfg_ack`` replaced by its own value in
a copy of ``rtl/rfu_cfg.sv`` (``--replace``), it fails with ``cfg_ack``
unknown in 10 cycles.

The clock slew misses sit behind gate ``_157173__split15`` (ICGx2), which
drives six registers at (235 to 252, 95 to 108) um over 84.4 um of routed
wire, about twice the span of its loads, after the ECO stage's full reroute.

M8 spacing at the sensor keep-out
---------------------------------

The 15 markers are the 70 nm gaps between core M8 straps from x = 51.064 to
129.056 um, at y = 95.1 to 99.0 um. The core straps stop at x = 129.056 um,
4 um short of the sensor, and a VSS M9 strap is centred at x = 129.16 um.
Its stacks' M8 pads (0.396 by 0.040 um) stood 0.3 um out past the end of each
VSS strap, so the strap's end edges were 80 nm long, and the deck's M8.S.5
asks 80 nm of space from any polygon with an edge of 80 to 120 nm. A scan of
the grid database found 33 such pads, all at that edge, and none on VDD.

The final stage (commit a427859) extends each strap over its pad: 33 were
extended. The same ECO database finished into a scratch folder with the
change and streamed with the make recipe's command lines, then
``signoff run signoff/rfu.toml --only drc -j 2 -D layout=... --out ...``
(36 min):

::

  PASS  drc          3 of 3 items passed, 2147 s
    note: the deck ran on 111 of the die's 551 windows; --seed draws others

The grid stage still draws the stubs; the final stage mends them.

ECO stage judged on the extraction
----------------------------------

A scratch session on the final database with its SPEF (4 threads) ran the
stage's repairs with one change: after each repair command the SPEF was read
again, which puts every net back on its extracted parasitics, and only the
nets whose pins changed were estimated from placement. Setup, SS:

.. list-table::
   :header-rows: 1

   * - Point
     - As repair saw it
     - Extraction read again
   * - start
     - -67.8 ps / -9.43 ns
     -
   * - setup round 1
     - -24.6 ps / -0.02 ns
     - -25.3 ps / -2.17 ns
   * - setup round 2
     - -25.5 ps / -0.03 ns
     - -39.2 ps / -2.71 ns
   * - setup round 3
     - -25.5 ps / -0.03 ns
     - -25.3 ps / -0.78 ns

The ECO stage (commit 56e90ad) now reads the extraction
again after every repair, before it estimates the edited nets, and runs
three setup rounds. Its run on the routed database of layout B, from the
stage script by hand into a second build folder (``openroad ... flow/eco.tcl``
with the make recipe's settings, 10 threads), because the sign-off run above
still read the main folder:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS, SS
     - Hold FF
   * - after slew repair and long-route buffers
     - -65.3 ps / -6.18 ns
     - -12.1 ps
   * - setup round 1, extraction read again
     - -43.0 ps / -1.22 ns
     - -12.1 ps
   * - setup round 2
     - -50.8 ps / -0.78 ns
     - -12.1 ps
   * - setup round 3
     - -42.7 ps / -0.39 ns
     - -12.1 ps

The worst path after the rounds is the fit test (``u_encode.e2_code`` to
``u_encode.e3_fit``, -42.7 ps), then the output packer's
``row_first`` to ``compact_ranked`` (-37.3 ps).

Hold repair after the rounds put in 56 buffers, and the stage ended at
-42.7 ps (TNS -0.39 ns) at SS and 0.0 ps of hold at FF before its route,
with 1,016 nets whose pins changed.

Changed ECO stage, routed and signed off
----------------------------------------

The stage's route took 59 min at 10 threads (15 passes, 0 violations, no
antenna violation, 1,345,940 um, peak 38.6 GB); 676 cells were new, resized
or moved and 1,016 nets had new pins. The final stage of commit a427859 then
extended the 33 M8 straps, found no fill missing and extracted:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS, SS
     - Hold FF
   * - before its route
     - -42.7 ps / -0.39 ns
     - 0.0 ps
   * - final, extracted
     - -56.7 ps / -3.66 ns
     - met

The worst path is again ``wr_ready`` into the ``_157242`` gate enables,
through the same ``place14009`` (BUFx2, 25.1 fF) and ``_157069_`` (OAI21x1,
125 ps), and the enable pin is 20.7 ps of wire from the last buffer
(``place8730``). The stage's own figures had put this path above -42.7 ps.
Its repair still judges nets whose pins changed on placement estimates, and
the full reroute moves every other net as well.

``signoff run signoff/rfu.toml -j 12 --record -D layout=build/rfu_eco2/6_final``
(own ``--out``), from commit 1efd338, on that database. The results printed
before this record was written:

::

  PASS  lock, design, bench, size, structure, coverage, equiv, mutants
  PASS  placement    4 of 4 items passed, 405 s
  PASS  lvs          7 of 7 items passed, 623 s
  PASS  gatesim      22 of 22 items passed, 1269 s
  PASS  drc          3 of 3 items passed, 1390 s
  PASS  rtl          6 of 6 items passed, 1420 s
  PASS  crossings    5 of 5 items passed, 2121 s
  PASS  parasitics   3 of 3 items passed, 2413 s
  OPEN  electrical   11 of 13 items passed, 2413 s
    fail slew/func/SS: 11 pins over; worst u_refit.read_box[167]$_DFF_P_/D 0.3418 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed, 2419 s
    fail setup/func/SS: -0.056757 ns (at least 0), wr_ready to _157242__split17/ENA;
         259 of 54428 endpoints miss, by 3.667 ns in all
  PASS  corners      11 of 11 items passed, 2419 s
  PASS  power        4 of 4 items passed, 4484 s
  PASS  grid         7 of 7 items passed, 4551 s

The rest of the run (2 h 0 min in all)::

  PASS  exceptions   3 of 3 items passed, 6348 s
  PASS  constrained  19 of 19 items passed, 6348 s
  OPEN  clocks       13 of 16 items passed, 6348 s
    fail port_skew/func/SS/clk: 0.046826 ns (at most 0.04165),
         u_writer.u_stage.parked[4]$_SDFF_PN0_/CLK at 0.4376, mean 0.3907; 1 of 3403 port registers over
    fail slew/func/TT: 104.46 ps (at most 60), u_encode.hdr_addr[0][1]$_DFF_P_/CLK; 7 of 25515 pins over
    fail slew/shift/TT: (the same pins)
  PASS  sdc          21 of 21 items passed, 6352 s
  PASS  ir           2 of 2 items passed, 6748 s
  PASS  macros       23 of 23 items passed, 6973 s
  PASS  routing      6 of 6 items passed, 7222 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
    fail pending/*: nothing fails under the pending row rfu:record:*: remove the row
  SIGNOFF FAIL rfu (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

drc passes on the whole run with the M8 mend. IR drop 1.55% on VDD and
1.44% on VSS, hold +1.9 ps at FF, 161.3 mW. The run wrote its figures to
``runs/signoff.csv``, and the record's pending row was removed.

Not yet run
-----------

The hand-off views and the project's own steps of ``make signoff`` on the
changed stage's database, which was built by hand in a second folder.
``make`` reruns the ECO stage and everything after it in the build folder,
because the stage script and the final stage changed. The ECO stage still
routes every net again, which moves nets that no repair touched; an
incremental route that keeps their wires is the next change.
