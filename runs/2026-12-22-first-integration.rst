First integration of the full RTL
=================================

The units were written to the interface specification and the microarchitecture
note and joined in the top ``rfu``. The whole design linted clean in Verilator
and ran the project testbench through ``signoff run signoff/rfu.toml --only
design,bench``.

Workload rate
-------------

The first run passed ten of eleven bench runs. The workload run failed on rate::

    fail run/test=workload: BENCH FAIL at cycle 8981 (workload): 16.38 cycles per
    block, above 5.00, after: over 8736 cycles of the job: 6176 without a read
    request, 5793 with a return held by rd_rsp_ready

Unsplit blocks completed exactly every 16 cycles. The writer stored every
block's topology in the two triangle-index and two vertex-ID memories, one
triangle a word, so a full block took eight write and eight read cycles of each
bank. Written and read back, a block's 352 topology bits need 704 bits of port
traffic, against 640 bits that the four 32-bit single-port macros move in five
cycles, so no layout of those memories could carry every block.

We moved the memories to encode control as the split queue that the plan
describes. Split blocks park their record and decision there and run when the
lanes are free, and every other block's topology goes to the writer through two
flip-flop entries. The gather took its vertex-buffer slots from a free list so
that split blocks can release them out of order.

.. list-table::
   :header-rows: 1

   * - RTL
     - cycles per block
     - bench runs passed
   * - first integration (commit 45921c5)
     - 16.38
     - 10 of 11
   * - flop queue in the writer, encode control unchanged
     - 7.75
     - 10 of 11
   * - split queue in encode control (commit 9810ab2)
     - 4.95
     - 11 of 11

Yosys reading of encode control
-------------------------------

The first mutant run stopped before drawing any mutant, because the bench
without a mutant fails on the RTL as Yosys reads it::

    error run: with no mutant on, run test=workload of rfu_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL at cycle 529 (workload): write port: line
    00000000 is not expected in tests/cases/workload/job0

We replaced one unit at a time by Yosys's reading of it (``read_slang``,
``proc``, ``flatten``, ``bwmuxmap``) and ran the workload. The fetcher, gather,
writer, refit, register port, lanes and the grid arithmetic passed. Only
``rfu_encode_ctl`` failed, with the same wrong write addresses. The synthesised
netlist goes through the same reading, so its encode control was suspect too.

The cause was a set of row writes into encode control's stage buffer with a
variable index. Verilator simulates the form in which Yosys writes them
wrongly, while the RTL form simulates as intended. With constant indexes
(commit ada6a3c) the unmutated run passes, and the mutant check reads:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - general (30)
     - 93.3%
     - 85%
   * - control (20)
     - 90.0%
     - 70%

Four mutants survive: the ceiling increment for negative values in the refit's
grid rounding, bit 26 of a lane's shift (step exponents above 232), bit 8 of
the refit's leaf count at job start, and the enable of the sensor-code
capture. Each needs a better test: negative node coordinates that round up,
a job of 256 to 511 blocks, and a check of the sensor code's value. The lane
shift bit is reached only by exponents far outside the vectors.
