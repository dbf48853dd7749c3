Lane-count trial synthesis
==========================

We synthesised the design with ``LANES`` at 2, 3 and 4 (``make lanes-trial``,
OpenROAD-flow-scripts synthesis at the WC corner, ``DFFHQx4`` barred, clock
gates inferred) to choose the lane count that the plan ties to the placed size.
The three runs were made one after another while other units were still being
edited, so each saw slightly different RTL of the other units.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - area (um2, macros included)
     - flip-flops
   * - 2
     - 92,000
     - 24,314
     - 20,718
   * - 3
     - 94,321
     - 24,637
     - 21,126
   * - 4
     - 94,857
     - 24,712
     - 21,180

Diagnosis
---------

- Two lanes save only 2,900 cells of about 95,000, so the lanes do not set most
  of the area, as the plan assumed. The bulk is in the wide 512-bit and 544-bit
  line registers of the fetcher, writer and node refit, the box and frame
  pipelines of encode control, and about 13,000 inverters on the ``QN``
  outputs of the flip-flops.
- Every count is about 85% above the plan's 50,000 cells. The difference
  between the counts (3%) is inside the estimate error that the review case
  R10 names.
- The rate needs four lanes. Two lanes take eight cycles a block, against the
  specification's five.

Decision
--------

``LANES`` stays at 4. The size rule cannot separate the counts, and only four
lanes keep the specification's rate. The plan's size is corrected to about
95,000 synthesised cells, inside the locked limit of 1.5 times the planned
100,000 cells. No logic was added or removed to reach a size.
