Pool status ECO
===============

The ECO sets bit 7 of each ``pool_status`` byte whenever the pool has fewer
than 64 free cells, where release 1.1 sets it only at zero
(``doc/interface.rst``, "Pool status"). It is applied by ``make eco`` to
release 1.1's routed pool. This record gives the ECO as the release 1.2
run built it: ``make signoff SIGNOFF_RECORD=1`` of a clean clone of
``9642eb8`` with an empty build folder (``runs/release_1_2.rst``), which
built release 1.1's levels, then the ECO, and signed off both. Its patch,
cells and nets equal those of the first trial on the working build of
``80c7c0b`` (``patch.json`` byte for byte).

Patch
-----

``eco/rtl.patch`` changes one expression in ``rtl/adm_pool.sv`` (bit 7 is
``free[19:6] == '0``) and the reset constant of ``rtl/adm_top.sv`` by the
same rule, whose value stays ``8'h7f`` at the reset pool size of 8,192
cells. ``eco/model.patch`` changes the reference model in the same way, and
``eco/tb.patch`` adds the bench's ``pool_status`` test, which checks each
pool at 0, 1, 63, 64 and 65 free cells in traffic and after a core reset.

``eco/tb_runs.sh`` ran the bench on four copies of the sources
(``eco/tb_runs.txt``). The patched bench on the patched RTL passes all nine
entries. The released bench on the patched RTL fails 2,673 compares, and
the patched bench on the released RTL fails 3,362, every one of them on
bit 7 of ``pool_status``.

Cells and nets
--------------

``cone_patch.py`` compared the released pool's final netlist with the
patched synthesis on 16,384 vectors. Only ``xbar_status[7]``, ``[15]``,
``[23]`` and ``[31]`` change, and no output or memory input does. Each new
bit 7 is an AND of seven or eight released nets, proved by z3 (4 proved, 0
refuted). The trees are ordered by the released nets' slow-corner arrivals:

.. code-block:: text

   cone_patch: xbar_status[23] = AND of _08046_, !_01876_, !_02860_, _08042_, !_01874_, !_08030_, _08020_, !_08028_ (depths 24, 25, 25, 24, 25, 23, 23, 23; latest 1317); 4 gates, 1361 estimated at the output
   cone_patch: xbar_status[7] = AND of !_01889_, !_08339_, !_08331_, !_01888_, !_08354_, !_02862_, !_01885_, !_08352_ (depths 25, 25, 25, 25, 25, 25, 25, 24; latest 1304); 4 gates, 1357 estimated at the output

``apply_patch.tcl`` then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 17 (NAND4, NOR3, NOR2, OR2, AND3 and INV, SLVT)
   * - Cells removed
     - 39, the old bit 7 logic
   * - Cells resized, cells moved
     - 0, 0
   * - Nets touched by the patch
     - 130
   * - Nets routed again, by sign-off's count
     - 199
   * - Route violations after the ECO route
     - 0 (240, 42, 45, 0 over four passes)

The first patch of this stage, with OR and AND gates chosen without the
arrivals, missed setup by 9.95 ps at ``xbar_status[23]``. The tree built
from NAND and NOR gates by arrival gives these slacks (OpenSTA on the ECO'd
``6_final.odb`` with its SPEF, slow corner):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - First patch (ps)
     - This patch (ps)
   * - ``xbar_status[23]``
     - -9.95
     - +23.13
   * - ``xbar_status[7]``
     - +0.21
     - +24.41
   * - ``xbar_status[31]``
     - +16.37
     - +33.22
   * - ``xbar_status[15]``
     - +31.73
     - +56.29
   * - Worst of the pool
     - -9.95
     - +14.52, the released worst path

Steps
-----

The slacks above are OpenSTA's on the first trial's ECO'd database; the
release run's ECO gave the same sign-off figures to the last digit. Its
steps took, from the run's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``eco-src`` (patched copy of the sources, design files)
     - 0.0
   * - ``pool-eco-synth``
     - 1.8
   * - ``pool-eco-start`` (copy of the released pool's final database)
     - 0.0
   * - ``pool-eco-patch`` (arrivals 0.4, patch search 3.6)
     - 4.0
   * - ``pool-eco-final`` at 2 threads, beside the pipe's route
     - 27.8
   * - ``pool-eco-abstract``, three sessions
     - 1.0
   * - ``top-eco-gds``
     - 0.5
   * - ``signoff run signoff/adm_pool_eco.toml -j 6``
     - 37
   * - ``signoff run signoff/adm_top_eco.toml -j 6``, beside the released top's
     - 67

Sign-off
--------

Both ECO levels gave SIGNOFF PASS in the release run (``--record``, so
``record`` was not applicable; the lock check was not applicable in a
clone without a lock folder):

.. code-block:: text

   SIGNOFF PASS adm_pool_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS adm_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

For the pool, ``frozen`` passed 7 of 7 (ports, pins, pin order, outline and
clock tree unchanged; placement with the 39 listed removals), ``goals`` 8
of 8 (17 added, 39 removed, 0 resized, 0 moved, 199 nets routed again),
``equiv`` against the patched synthesis, ``rtl`` against the patched RTL,
the bench with its new ``pool_status`` entry, and the mutants and coverage
on the patched RTL. For the top, ``frozen`` passed 8 of 8 against release
1.1's DEF (ports, netlist, clock tree, placement, base layers, pins, pin
order, outline), ``levels`` 2 of 2 on the ECO'd pool's and the pipe's
verdicts, and ``goals`` 3 of 3 (throughput, latency and die area, the
locked limits' goals).

Slack and drop before and after, each level as sign-off gave it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 pool
     - ECO'd pool
     - Release 1.1 top
     - Top over the ECO'd pool
   * - Setup slack (ns)
     - 0.014508
     - 0.014522
     - 0.196523
     - 0.196523
   * - Hold slack (ns)
     - 0.016738
     - 0.016813
     - 0.013948
     - 0.013948
   * - Power (mW)
     - 19.071
     - 19.072
     - 140.534
     - 140.534
   * - Drop VDD / VSS (%)
     - 0.548 / 0.548
     - 0.548 / 0.548
     - 0.844 / 0.833
     - 0.844 / 0.833
   * - Cell area (um2)
     - 2,921.8
     - 2,919.2
     - 647.75
     - 647.75
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Line and branch coverage (%)
     - 100, 98.8
     - 100, 98.8
     - 99.8, 99.4
     - 99.8, 99.4

The pipe is not changed by the ECO (setup +8.034 ps, hold +4.298 ps). The
own checks on the ECO'd block, with ``ECO=1``:

.. code-block:: text

   check-flat-timing eco      PASS  flat_timing: PASS
   check-clock-report eco     OPEN  clock_report: FAIL (pending)
   check-ir-sum eco           PASS  ir_sum: PASS
   check-scan-shift adm_pool_eco PASS  scan_shift: PASS
   check-scan-shift adm_top_eco PASS  scan_shift: PASS
   check-four-state eco       PASS  four_state: PASS
   check-cell-mix adm_pool_eco PASS  cell_mix: PASS
   check-floorplan adm_pool_eco PASS  check_floorplan: PASS
   check-cell-mix adm_top_eco PASS  cell_mix: PASS
   check-floorplan adm_top_eco PASS  check_floorplan: PASS

Flat timing of the ECO'd block: func SS setup +8.0 ps, hold +6.2 ps; FF
hold +4.7 ps (``runs/release_1_2.rst`` has the table). The ECO'd pool has
15.5% SLVT cells (15.4% released: all 17 new gates are SLVT, and 6 of
the 39 removed ones were) and 6.26% hold buffers.

Unchecked or open
-----------------

- The clock report's layer check is open on the ECO'd block as on the
  released one (``signoff/pending``); the ECO changes no wire of the top.
- ``make check-floorplan`` with ``ECO=1`` reads the pool's routed database,
  so it prints the pool's utilization there and does not judge it: the 54%
  start is a figure of the placed database, which the ECO does not have.
- The upper bound of the ``nets_rerouted`` goal, 199, was read from the
  first trial, whose count this run repeated. The patch touches 130 nets;
  the incremental route moved the wires of neighbouring nets as well.
- The ECO's route is pinned at 2 threads (``ECO_CORES``), the count that
  was measured; another count may route differently.
- The top's GDS merge takes KLayout's LEF views from the released pool's
  views, whose pins and outline the ECO'd pool keeps.
- The top's ECO configuration adds no goals of cell counts, since its
  database is release 1.1's; ``frozen`` shows that nothing of it moved.
