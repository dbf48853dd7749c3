Mutant survivors and coverage
=============================

The first mutant run at commit ada6a3c left four survivors. We ran the mutant
and coverage checks again at commit 07aaca2 (``signoff run
signoff/rfu.toml --only mutants`` and ``--only coverage``), read each
survivor's change in ``mutants.csv`` and added vectors and bench checks from
the specification. The RTL was not changed.

Survivors
---------

The first run reported::

    note: survivor 11 (all): rtl/rfu_grid_round.sv:20: 'sign & (round_bit | sticky_bit)' inverted
      ..., in the logic of u_refit.u_frame.u_ceil_negated.increment (Yosys's $pmux, pin B, bit 1 of 3)
    note: survivor 29 (all): rtl/rfu_encode_ctl.sv:1472: bit 26 of 'lane_shift[tag_pos[2][1:0]]' stuck at 0
    note: survivor 106 (control): rtl/rfu_refit.sv:99: bit 8 of the value after 'if (job_start) begin'
      stuck at 0, in the logic of u_refit.leaves_left
    note: survivor 108 (control): rtl/rfu_sensor_if.sv:87: 'sens_rst_n && meas_req' inverted in
      'sens_rst_n && meas_req && req_synced', in the logic of u_sensor_if.code_held

- Mutant 11 sits in the rounding of the node frame's negated ceiling, which
  only decides whether the first exponent candidate of the node rule is too
  wide. It moves the spread on that candidate by one step, so it shows only
  when the spread is 255 or 256. Random unions never land there. The nodes run
  now has a job of 24 two-leaf nodes whose union spans exactly 255 or 256
  steps on the first candidate on every axis, with the high end positive and
  negative, on the base grid and half a step off it (a negative high end that
  rounds up in the node frame). The mutant now fails ``test=nodes`` on the
  node lines of that job.
- Mutant 106 drops bit 8 of the refit's leaf count at job start. No job had
  256 to 511 blocks, because the workload has 512. The nodes run now ends with
  a job of 300 blocks in nodes of one to eight leaves, every third block split.
  The mutant's refit stops taking leaf boxes after 44 of them and the job
  never ends, so the run fails on its ``BUSY`` time-out.
- Mutant 108 delays the capture of the sensor code by one ``sens_clk`` cycle,
  after the core has already sampled it, so every ``SENSOR_CODE`` lags by one
  measurement. The bench checked only bit 31 of the code. The sensor model's
  code counts the conversions it has completed since power-up, so the bench
  now expects each new code to be the last one plus 1, or only a newer code
  when a reset of either domain came in between. The register run takes three
  measurements and checks that a request written while one is pending does
  not start another. The mutant fails ``test=regs``.
- Mutant 29 still survives. Bit 26 of the lane shift is bit 8 of the z axis's
  step exponent plus 23, which is set only for step exponents of 233 and
  above. Inputs below 2\ :sup:`100` give at most 218 from the encoding rule, and
  the coarsest frame that a legal block can need is 219 (checked with the
  model on blocks of 16 vertices spanning the whole range at every
  ``PRECISION``). No legal input reaches the bit, so no test can catch this
  mutant.

Coverage
--------

Coverage passed before this work, but the uncovered list held nine entries.
Four of them are reachable and now have tests:

- The sensor side's abort of a measurement whose request falls
  (``rfu_sensor_if.sv`` line 69). The core reset run now resets the core alone,
  at its minimum length, in each ``sens_clk`` cycle of a measurement, then
  checks that the request was dropped and that the next measurement
  completes with a newer code.
- The refit's repeated lookup while every entry of the open-node table is open
  or closing (``rfu_refit.sv`` line 247), and the replay of a split block's
  half frame while its leaf box cannot leave (``rfu_encode_ctl.sv`` lines 515
  and 534). The ready run now runs the nodes case with the node port stalled
  for 1,000 cycles out of every 1,300, so the table fills with closed nodes.

The entries at four lines of encode control are excluded in
``signoff/rfu.toml``, each with its reason: the saturation of a step exponent at 255 (no legal input exceeds
249 even with 31 coarser frames tried) and the negative alignment distance (a
set's step exponent comes from the larger exponent field of its own extremes).
The branch that saturates the 24-bit counters is legal but needs 2\ :sup:`24`
events, so it stays uncovered.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - mutants, general draw (bar 85%)
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
   * - mutants, control draw (bar 70%)
     - 90.0% (18 of 20)
     - 100% (20 of 20)
   * - lines (bar 90%), after the exclusions
     - 99.40% (1,832 of 1,843)
     - 100% (1,838 of 1,838)
   * - branches (bar 90%), after the exclusions
     - 98.91% (813 of 822)
     - 99.88% (812 of 813)
   * - ``FIGURE cycles_per_block`` (limit 5.00)
     - 4.95
     - 4.95

``signoff run signoff/rfu.toml --only lock,design,bench`` passes all eleven
runs. Their simulation takes 3.3 s in all. The check reported 39 s and 52 s
in two runs, nearly all of it the Verilator build.

Open
----

- Mutant 29 remains, for the reason above. Narrowing the lane shift to the
  range that the specification allows would remove it, but that is an RTL
  change.
- The mutant for bit 8 of the leaf count is caught by a hang, so its run
  takes the whole ``BUSY`` time-out of the job (about 140,000 cycles).
- Gate-level simulation of the new runs has not been run.
