Release 1.2
===========

Release 1.2 is commit ``9642eb8``: release 1.1 with the pool status ECO
(``runs/eco_pool_status.rst``). Its record is one ``make signoff`` of a
fresh clone of that commit whose ``build`` folder was an empty directory,
so that every level, released and ECO'd, was built from the committed
files before it was judged. The run used the committed defaults on a
machine of 15 cores and 47 GB::

   git clone <repository> rel12 && cd rel12 && mkdir build
   make signoff SIGNOFF_RECORD=1

With the default ``SIGNOFF_ECO=1`` it built and signed off ``adm_pipe``,
``adm_pool`` and ``adm_top`` as in release 1.1, then the ECO'd pool
``adm_pool_eco`` (after the released pool's sign-off, beside the pipe's
build) and ``adm_top_eco`` (the released top's database with its GDS
merged again over the ECO'd pool), and ran the own checks on the released
block and then on the ECO'd one. Each sign-off run wrote its figures to
``runs/signoff.csv`` (``--record``), so the ``record`` check was not
applicable. The file in the repository is that clone's copy: the released
levels' rows are unchanged, and the rows of ``adm_pool_eco`` and
``adm_top_eco`` are new. The lock check was not applicable, because the
clone has no lock folder beside it.

Summary
-------

The summary, as written to ``build/signoff/summary.txt``:

.. code-block:: text

   sign-off of every level, 9642eb8
   each sign-off run wrote its figures to runs/signoff.csv (--record), so none compared them with recorded ones
   build                      PASS  every released level is built to its GDS
   eco-build                  PASS  the ECO'd pool and the top's GDS over it are built
   adm_pipe                   PASS  SIGNOFF PASS adm_pipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   adm_pool                   PASS  SIGNOFF PASS adm_pool: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   adm_top                    PASS  SIGNOFF PASS adm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   adm_pool_eco               PASS  SIGNOFF PASS adm_pool_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   adm_top_eco                PASS  SIGNOFF PASS adm_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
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
   total: 28 passed, 2 open, 0 failed, 0 skipped of 30
   wall time: 404 min 14 s
   threads: build pipe 8 and pool 4 side by side, top 8; sign-off -j 6 for each partition once it is built, -j 12 for the top; flat timing and clock report 4 sessions of 1 thread; every other check 1

Times
-----

The stages ran as below (minutes, from the run's log). The pool and the
ECO'd pool were signed off while the pipe still routed, and the pipe's
sign-off ran beside the top's build. The two top sign-offs ran side by
side at ``-j 6`` each.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to global route
     - Detailed route
     - Final stage
     - Views
     - Sign-off
   * - ``adm_pipe`` (8 threads)
     - 19.0
     - 103.2
     - 87.2
     - 2.0
     - 37, at -j 6
   * - ``adm_pool`` (4 threads)
     - 11.1
     - 34.0
     - 17.4
     - 0.9
     - 33, at -j 6
   * - ``adm_pool_eco`` (2 threads)
     - synthesis 1.8, arrivals 0.4, patch 3.6
     - in the final stage
     - 27.8
     - 1.0
     - 37, at -j 6
   * - ``adm_top`` (8 threads)
     - 9.2
     - 18.8
     - 62.8
     - none
     - 61, at -j 6
   * - ``adm_top_eco``
     - none
     - none
     - GDS merge 0.5
     - none
     - 67, at -j 6

The pool's sign-off started at 63 minutes, the ECO'd pool's at 131, the
pipe's and the top's build at 211, and both top sign-offs at 303. The
pipe's route and final stage and the top's took 10 to 16 minutes longer
than in release 1.1's run (90.6, 71.1 and 47.1), because the ECO's stages
and sign-off shared the machine with them. The own checks took the last 34 minutes,
the released block's and then the ECO'd block's, each with about 11
minutes of the top's scan shift. The summary's thread line names ``-j 12``
for the top, the default ``SIGNOFF_TOP_JOBS``; with the ECO levels the two
top sign-offs took half of it each, as the log says (``started with -j 6``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``adm_pipe``
     - ``adm_pool``
     - ``adm_pool_eco``
     - ``adm_top``
     - ``adm_top_eco``
   * - Setup slack (ns)
     - 0.008034
     - 0.014508
     - 0.014522
     - 0.196523
     - 0.196523
   * - Hold slack (ns)
     - 0.004298
     - 0.016738
     - 0.016813
     - 0.013948
     - 0.013948
   * - Power (mW)
     - 29.672
     - 19.071
     - 19.072
     - 140.534
     - 140.534
   * - Static drop VDD / VSS (%)
     - 0.645 / 0.665
     - 0.548 / 0.548
     - 0.548 / 0.548
     - 0.844 / 0.833
     - 0.844 / 0.833
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Line and branch coverage (%)
     - 100, 100
     - 100, 98.8
     - 100, 98.8
     - 99.8, 99.4
     - 99.8, 99.4
   * - Placed cells
     - 48,401
     - 23,851
     - 23,829
     - 4,473
     - 4,473

Every figure of the released levels equals release 1.1's record. The ECO'd
pool's figures equal the first ECO trial's on the working build
(``runs/eco_pool_status.rst``), with 17 cells added, 39 removed, none
resized or moved and 199 nets routed again. The ECO'd top's slack, power
and drop equal the released top's to the printed digits (its power differs
by 0.3 uW), since its database is the same and the ECO'd pool's views
differ only on the four changed bits.

The own checks gave these figures on the released block (``make
check-flat-timing`` and ``make check-clock-report``) and, with ``ECO=1``,
on the ECO'd one:

.. code-block:: text

   released:
   flat_timing:   mode        corner  setup   setup_TNS  hold  hold_TNS  unannotated
   flat_timing:   func        FF      341.0   0.0        4.7   0.0       0
   flat_timing:   func        SS      8.0     0.0        6.2   0.0       0
   flat_timing:   scan_shift  FF      5645.7  0.0        4.7   0.0       0
   flat_timing:   scan_shift  SS      5400.9  0.0        6.2   0.0       0
   ECO'd:
   flat_timing:   mode        corner  setup   setup_TNS  hold  hold_TNS  unannotated
   flat_timing:   func        FF      341.7   0.0        4.7   0.0       0
   flat_timing:   func        SS      8.0     0.0        6.2   0.0       0
   flat_timing:   scan_shift  FF      5646.4  0.0        4.7   0.0       0
   flat_timing:   scan_shift  SS      5400.9  0.0        6.2   0.0       0
   both:
   clock_report: func SS: tap spread 9.5 ps (u_pool to u_pipe2), limit 30 ps, PASS
   clock_report: func SS: pin to sink 497.9 ps (-97.1 ps), limit 595 ps, PASS
   clock_report: func SS: skew across the block 72.6 ps, limit 100 ps, PASS
   clock_report: func FF: tap spread 20.2 ps (u_pool to u_pipe2), limit 30 ps, PASS
   clock_report: func FF: skew across the block 42.2 ps, limit 100 ps, PASS
   clock_report: ERROR layers: clknet_trunk_registers 112.5 um: M6 47.3 um, M7 60.3 um, pin access 1.0 um, jogs 0.4 um, under stripes 0.0 um, rule adm_trunk; off M6-M7 away from the pins: M5 1.1 um, M2 2.4 um
   ir_sum: sum          1.488   1.499   limit 3.0
   ECO'd pool:
   cell_mix: SLVT 3693 of 23829 standard cells, 15.5% (limit 32%): PASS
   cell_mix: hold buffers 2508 cells, 182.8 of 2919.2 um2, 6.26% (limit under 10%): PASS
   check_floorplan: utilization of the ECO's routed database not judged, the 54% start is that of the released placement

The flat timing linked 221,956 cells for the released block and 221,934
for the ECO'd one (22 fewer: the pool's 39 removals less its 17 additions).
The clock report's layer check fails on both, as listed in
``signoff/pending``; every other item of it passed. ``make signoff``
exits non-zero for those two open items.
