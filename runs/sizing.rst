First synthesis and the egress class count
==========================================

The first synthesis of each level (ORFS with Yosys, slow corner, LVT, RVT and
SLVT, hierarchy kept in the pipe, flat in the pool) gave these counts. Cells
include buffers and exclude the memories. The run is ``make pipe-synth
pool-synth top-synth`` on commit ``86a0ed1``, with the top's own logic counted
alone (the partitions are black boxes there).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Cell area (um2, with memories)
   * - ``adm_pipe`` (4 classes)
     - 24,000
     - 41,666
     - 6,320
   * - ``adm_pipe`` (2 classes)
     - 24,000
     - 35,849
     - 5,579
   * - ``adm_pool``
     - 18,000
     - 20,646
     - 3,640
   * - ``adm_top`` (own logic)
     - 10,000
     - 2,537
     - 366

The egress account unit (``adm_egress``) is 2,650 um2 of the pipe's 6,320 at
four classes and 1,924 at two. Its four ordered requests, four adjustments
and one departure per cycle need a select and an adder for every account, and
the four-slot check stages stay whatever the class count is, so halving the
accounts saves only 14% of the pipe.

``EGRESS_CLASSES`` stays at 4. Two classes would bring the pipe 5,800 cells
nearer the plan, but still 49% over it, and two of the four service pools
would then serve no class, because pool ``p`` serves class ``p``. The planned
sizes are corrected to the measured ones: about 42,000 cells for a pipe,
21,000 for the pool and 2,500 for the top's own logic, or about 192,000 placed
cells in all. These stay within the locked bounds (48,000 cells for a pipe,
36,000 for the pool and 20,000 for the top, each with the allowed 1.5 times
at synthesis).

The two-class figure comes from a scratch run of the same flow with
``EGRESS_CLASSES = 2`` in a copy of ``rtl/adm_pkg.sv`` (the RTL elaborates and
lints at 2, and ``make check-classes`` elaborates it at 2, 3 and 4). The bench
was not run at two classes.
