Release 1.1
===========

Release 1.1 is commit ``5e5c9bd``. Its record is one ``make signoff`` of a
fresh clone of that commit whose ``build`` folder was an empty directory,
so that every level was built from the committed files before it was
judged. The run used the committed defaults on a machine of 15 cores and
47 GB::

   git clone <repository> rel11 && cd rel11 && mkdir build
   make signoff SIGNOFF_RECORD=1

Each sign-off run wrote its figures to ``runs/signoff.csv`` (``--record``),
so the ``record`` check was not applicable. The file in the repository is
that clone's copy: the partitions' rows are unchanged from ``499d134``, and
the top's differ by the trunk fix of ``80c7c0b`` (setup 0.196523 ns, hold
0.013948 ns, 140.534 mW). The lock check was not applicable, because the
clone has no lock folder beside it.

Summary
-------

The summary, as written to ``build/signoff/summary.txt``:

.. code-block:: text

   sign-off of every level, 5e5c9bd
   each sign-off run wrote its figures to runs/signoff.csv (--record), so none compared them with recorded ones
   build                      PASS  every level is built to its GDS
   adm_pipe                   PASS  SIGNOFF PASS adm_pipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   adm_pool                   PASS  SIGNOFF PASS adm_pool: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   adm_top                    PASS  SIGNOFF PASS adm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check-flat-timing          PASS  flat_timing: PASS
   check-clock-report         OPEN  clock_report: FAIL (pending)
   check-ir-sum               PASS  ir_sum: PASS
   check-scan-shift adm_pipe  PASS  scan_shift: PASS
   check-scan-shift adm_pool  PASS  scan_shift: PASS
   check-scan-shift adm_top   PASS  scan_shift: PASS
   check-four-state           PASS  four_state: PASS
   check-cell-mix adm_pipe    PASS  cell_mix: PASS
   check-cell-mix adm_pool    PASS  cell_mix: PASS
   check-cell-mix adm_top     PASS  cell_mix: PASS
   check-floorplan adm_pipe   PASS  check_floorplan: PASS
   check-floorplan adm_pool   PASS  check_floorplan: PASS
   check-floorplan adm_top    PASS  check_floorplan: PASS
   total: 16 passed, 1 open, 0 failed, 0 skipped of 17
   wall time: 303 min 45 s
   threads: build pipe 8 and pool 4 side by side, top 8; sign-off -j 6 for each partition once it is built, -j 12 for the top; flat timing and clock report 4 sessions of 1 thread; every other check 1

``make signoff`` exits non-zero because one item is open. The open item is
the clock report's layer check, listed in ``signoff/pending``
(``runs/trunk_layers.rst``):

.. code-block:: text

   clock_report: ERROR layers: clknet_trunk_registers 112.5 um: M6 47.3 um, M7 60.3 um, pin access 1.0 um, jogs 0.4 um, under stripes 0.0 um, rule adm_trunk; off M6-M7 away from the pins: M5 1.1 um, M2 2.4 um

Times
-----

The stages ran as below (minutes, from the run's log). The pool was signed
off while the pipe still routed, and the pipe's sign-off ran beside the
top's build.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to global route
     - Detailed route
     - Final stage
     - Views
     - Sign-off
   * - ``adm_pipe`` (8 threads)
     - 17.7
     - 90.6
     - 71.1
     - 1.5
     - 27, at -j 6
   * - ``adm_pool`` (4 threads)
     - 10.2
     - 31.2
     - 14.4
     - 0.9
     - 27, at -j 6
   * - ``adm_top`` (8 threads)
     - 6.2
     - 12.8
     - 47.1
     - none
     - 38, at -j 12

The pool's sign-off started at 56 minutes, the pipe's and the top's build
at 180 minutes, and the top's sign-off at 247 minutes. The own checks took
the last 18 minutes, 11 of them the top's scan shift, which ran beside the
top's release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``adm_pipe``
     - ``adm_pool``
     - ``adm_top``
   * - Setup slack (ns)
     - 0.008034
     - 0.014508
     - 0.196523
   * - Hold slack (ns)
     - 0.004298
     - 0.016738
     - 0.013948
   * - Power (mW)
     - 29.672
     - 19.071
     - 140.534
   * - Static drop VDD / VSS (%)
     - 0.645 / 0.665
     - 0.548 / 0.548
     - 0.844 / 0.833
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 15 of 20
     - 29 of 30, 19 of 20
   * - Line and branch coverage (%)
     - 100, 100
     - 100, 98.8
     - 99.8, 99.4
   * - Hold buffers, SLVT share (%)
     - 7.93, 15.3
     - 6.26, 15.4
     - 8.17, 7.6

The own checks gave these figures:

.. code-block:: text

   flat_timing:   mode        corner  setup   setup_TNS  hold  hold_TNS  unannotated
   flat_timing:   func        FF      341.0   0.0        4.7   0.0       0
   flat_timing:   func        SS      8.0     0.0        6.2   0.0       0
   flat_timing:   scan_shift  FF      5645.7  0.0        4.7   0.0       0
   flat_timing:   scan_shift  SS      5400.9  0.0        6.2   0.0       0
   clock_report: func SS: tap spread 9.5 ps (u_pool to u_pipe2), limit 30 ps, PASS
   clock_report: func SS: pin to sink 497.9 ps (-97.1 ps), limit 595 ps, PASS
   clock_report: func SS: skew across the block 72.6 ps, limit 100 ps, PASS
   clock_report: func FF: tap spread 20.2 ps (u_pool to u_pipe2), limit 30 ps, PASS
   clock_report: func FF: skew across the block 42.2 ps, limit 100 ps, PASS
   ir_sum: sum          1.488   1.499   limit 3.0
   check_floorplan: utilization 52.8% of the free area (adm_pipe)
   check_floorplan: utilization 54.4% of the free area (adm_pool)
   check_floorplan: plain channel between u_pipe0 and u_pool, 6.912 um

Every figure equals the one that the same commits' flow gave on the working
build (``runs/trunk_layers.rst``), so the committed flow rebuilds the
signed-off databases exactly from an empty build folder.

Release bars
------------

``signoff run --release`` was run on each level in the same clone once its
``make signoff`` sign-off was done, each into a folder of its own
(``build/release/LEVEL``), the partitions at ``-j 3`` beside the top's
sign-off and the top at ``-j 8`` beside the own checks:

.. code-block:: text

   SIGNOFF PASS adm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS adm_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS adm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every level passed the release bars. These runs compared their figures with
the clone's ``runs/signoff.csv`` as ``make signoff`` had written it, and the
``record`` check passed at each level (16 of 16 items for each partition,
17 of 17 for the top).
They took 73 min (pipe), 63 min (pool) and 53 min (top) beside the other
runs. No level's release bars failed.

Hand-off
--------

``make handoff`` ran in the same clone after ``make signoff``. Its figures
are in ``runs/handoff.rst``, section *Release 1.1*.
