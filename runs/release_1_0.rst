Release 1.0
===========

First make signoff, clean clone of 774ae08
------------------------------------------

``git clone`` of the repository at commit ``774ae08`` into a folder of its
own, with ``build`` a link to the machine's build cache, then::

   make signoff SIGNOFF_RECORD=1 SIGNOFF_PARTITION_JOBS=6 SIGNOFF_TOP_JOBS=12 FLAT_JOBS=4

Every stage of every level was up to date in the cache by the content of
its inputs, so nothing was built anew: the databases judged are those that
the flow of this commit had built (the partitions by the second closure
pass, the top by trial 2 of the third closure pass, ``runs/top_closure.rst``;
the top's final stamp was rewritten by hand after a failed trial left the
same inputs). Each sign-off run wrote its figures to ``runs/signoff.csv``
(``--record``), so the ``record`` check was not applicable in this run; the
file in the repository is that clone's copy. The summary, as written to
``build/signoff/summary.txt``:

.. code-block:: text

   sign-off of every level, 774ae08
   each sign-off run wrote its figures to runs/signoff.csv (--record), so none compared them with recorded ones
   build                      PASS  every level is built to its GDS
   adm_pipe                   PASS  SIGNOFF PASS adm_pipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   adm_pool                   PASS  SIGNOFF PASS adm_pool: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   adm_top                    FAIL  SIGNOFF FAIL adm_top (not signed off): 26 passed; failed: lvs; open: routing; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check-flat-timing          PASS  flat_timing: PASS
   check-clock-report         OPEN  clock_report: FAIL (pending)
   check-ir-sum               PASS  ir_sum: PASS
   check-scan-shift adm_pipe  PASS  scan_shift: PASS
   check-scan-shift adm_pool  PASS  scan_shift: PASS
   check-scan-shift adm_top   PASS  scan_shift: PASS
   check-four-state           PASS  four_state: PASS
   check-cell-mix adm_pipe    PASS  cell_mix: PASS
   check-cell-mix adm_pool    PASS  cell_mix: PASS
   check-cell-mix adm_top     OPEN  cell_mix: FAIL (pending)
   check-floorplan adm_pipe   PASS  check_floorplan: PASS
   check-floorplan adm_pool   PASS  check_floorplan: PASS
   check-floorplan adm_top    PASS  check_floorplan: PASS
   total: 14 passed, 2 open, 1 failed, 0 skipped of 17
   wall time: 80 min 48 s
   threads: build pipe 8 and pool 4 side by side, top 8; sign-off -j 6 for each partition side by side, -j 12 for the top; flat timing and clock report 4 sessions of 1 thread; every other check 1

The top's two open and failed items:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 763 s
           fail pending/shorts: nothing fails under the pending row adm_top:lvs:shorts: remove the row
   OPEN  routing      5 of 6 items passed, 1059 s
           fail rules/Short/M6: 1 in .../routing/violations.txt: egr_data[21] and inst:u_pipe1 at 204.041 176.720 um [open: ...]

The LVS row had been set from trial 1's database, whose trace found a
short between ``adj_data[39]`` and ``egr_data[21]``; on this database the
trace finds none, and sign-off fails a pending row that nothing fails
under. Commit ``44f7da0`` removed the row. Every other item of the top
passed, among them slack (setup +59.9 ps, hold +16.3 ps), electrical (no
pin over, worst slew 0.3187 ns), clocks, ir (0.728/0.785% at 140.3 mW),
drc, mutants (29 of 30, 19 of 20) and levels.

The own checks' figures:

.. code-block:: text

   flat_timing:   func        FF      301.9   0.0        14.4  0.0       0
   flat_timing:   func        SS      8.0     0.0        18.4  0.0       0
   flat_timing:   scan_shift  FF      5551.1  0.0        14.4  0.0       0
   flat_timing:   scan_shift  SS      5318.3  0.0        18.4  0.0       0
   clock_report: func SS: tap spread 10.8 ps (u_pool to u_pipe0), limit 30 ps, PASS
   clock_report: func SS: pin to sink 533.8 ps (-61.2 ps), limit 595 ps, PASS
   clock_report: ERROR func SS: skew across the block 153.3 ps, limit 100 ps
   clock_report: func FF: tap spread 21.9 ps (u_pool to u_pipe0), limit 30 ps, PASS
   clock_report: func FF: skew across the block 70.2 ps, limit 100 ps, PASS
   clock_report: ERROR layers: clknet_tap_west 23.0 um: nothing on M6-M7, ...; off M6-M7 away from the pins: M3 19.6 um, M2 2.5 um
   clock_report: ERROR layers: clknet_trunk_registers 111.8 um: ...; off M6-M7 away from the pins: M5 0.3 um
   ir_sum: sum          1.373   1.450   limit 3.0
   cell_mix: hold buffers 6809 cells, 496.4 of 6344.6 um2, 7.82% (limit under 10%): PASS    (adm_pipe)
   cell_mix: hold buffers 2598 cells, 189.4 of 2928.5 um2, 6.47% (limit under 10%): PASS    (adm_pool)
   cell_mix: hold buffers 767 cells, 78.0 of 676.5 um2, 11.53% (limit under 10%): FAIL     (adm_top)

No level gave SIGNOFF PASS at the top, so ``signoff run --release`` was not
run on any level.

Second make signoff, clean clone of bd1eaa6
--------------------------------------------

A clone made at ``44f7da0`` and fast-forwarded to ``bd1eaa6`` before the run, with no other change, its ``build`` a folder of its own whose level folders link to the cache (so that its sign-off outputs did not touch the first run's), then ``make signoff SIGNOFF_RECORD=1 SIGNOFF_PARTITION_JOBS=5 SIGNOFF_TOP_JOBS=12 FLAT_JOBS=4``. It ran beside the end of the first run, ``make handoff`` and the fresh-clone CI. ``bd1eaa6`` differs from the release commit only in the text of the records, the README, ``doc/`` and of the clock report's pending row, none of which any check reads. Nothing was built anew. Its summary:

.. code-block:: text

   sign-off of every level, bd1eaa6
   each sign-off run wrote its figures to runs/signoff.csv (--record), so none compared them with recorded ones
   build                      PASS  every level is built to its GDS
   adm_pipe                   PASS  SIGNOFF PASS adm_pipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   adm_pool                   PASS  SIGNOFF PASS adm_pool: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   adm_top                    OPEN  SIGNOFF OPEN adm_top (not signed off): 27 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check-flat-timing          PASS  flat_timing: PASS
   check-clock-report         OPEN  clock_report: FAIL (pending)
   check-ir-sum               PASS  ir_sum: PASS
   check-scan-shift adm_pipe  PASS  scan_shift: PASS
   check-scan-shift adm_pool  PASS  scan_shift: PASS
   check-scan-shift adm_top   PASS  scan_shift: PASS
   check-four-state           PASS  four_state: PASS
   check-cell-mix adm_pipe    PASS  cell_mix: PASS
   check-cell-mix adm_pool    PASS  cell_mix: PASS
   check-cell-mix adm_top     OPEN  cell_mix: FAIL (pending)
   check-floorplan adm_pipe   PASS  check_floorplan: PASS
   check-floorplan adm_pool   PASS  check_floorplan: PASS
   check-floorplan adm_top    PASS  check_floorplan: PASS
   total: 14 passed, 3 open, 0 failed, 0 skipped of 17
   wall time: 89 min 45 s
   threads: build pipe 8 and pool 4 side by side, top 8; sign-off -j 5 for each partition side by side, -j 12 for the top; flat timing and clock report 4 sessions of 1 thread; every other check 1

Its figures in ``runs/signoff.csv`` equal the first run's. ``adm_top`` is open on the one routing short of ``signoff/pending`` alone; no level failed. No level other than the partitions gave SIGNOFF PASS, so ``signoff run --release`` was not run.

Status at release
-----------------

The README of the release commit gave this status, which later passes have
changed (see ``runs/skew_closure.rst`` and the README's status).

The partitions are signed off; the top is not. ``make
signoff`` from a clean clone of commit ``774ae08`` (above)
built nothing anew (every stage was up to date in the shared build cache)
and gave, in 80 min 48 s:

* ``adm_pipe``: SIGNOFF PASS (26 passed): setup +8.0 ps, hold +13.3 ps, drop
  0.645/0.665% (VDD/VSS) at 29.6 mW with its memories' stated power,
  48,314 cells.
* ``adm_pool``: SIGNOFF PASS (26 passed): setup +13.1 ps, hold +18.2 ps,
  drop 0.548/0.549% at 19.1 mW, 23,943 cells.
* ``adm_top``: not signed off (26 passed; open: routing, 1 short on M6
  between ``egr_data[21]`` and ``u_pipe1``'s obstruction, listed in
  ``signoff/pending``; failed: lvs, on a pending row for a GDS short that
  this run did not find, since removed). Setup +59.9 ps, hold +16.3 ps, no
  slew pin, drop 0.728/0.785% at 140.3 mW, DRC clean, mutants 29 of 30 and
  19 of 20.
* Own checks: flat timing (func SS setup +8.0 ps, hold +18.4 ps; FF hold
  +14.4 ps), the IR sum (1.373/1.450%), scan shift through every chain,
  the four-state run, the partitions' cell mix and the floorplan check on
  every level pass. Open, in ``signoff/pending``: the clock report (skew
  across the block 153.3 ps at SS against 100) and the top's hold buffers
  (11.53% against under 10%).

A second ``make signoff``, from a clean clone of ``bd1eaa6`` (without the
stale LVS row; it differs from the release commit only in records and
docs), gave adm_pipe and adm_pool SIGNOFF PASS, adm_top SIGNOFF OPEN (27
passed; open: routing, the one M6 short), and the own checks 14 passed,
3 open, 0 failed, in 89 min 45 s, with the same figures
(above). A fresh-clone CI of the release commit ``7475f2f`` passed 10 of
10 in 979 s (``runs/ci_time.rst``). What changed in the third closure
pass of the top, with each trial's figures, is in ``runs/top_closure.rst``.

Release note
------------

Signed off: ``adm_pipe`` and ``adm_pool`` at every target of their own
limits. Still in ``signoff/pending``, with best figure and cause:

* ``adm_top:routing:rules/Short/M6``: 1 short on M6 between the top's net
  ``egr_data[21]`` and ``u_pipe1``'s obstruction at the partition's edge, left
  by the final stage's ECO detailed route on every trial; the trace of the
  GDS finds no short there. A second route of the nets in a short, in the
  same session, stopped the detailed router on signal 11 twice.
* ``clock_report``: skew across the block 153.3 ps at SS (70.2 ps at FF;
  limit 100 ps). Each pipe clocks its memories 60 to 90 ps ahead of its
  flops, which keeps their inputs' hold (22.7 ps left at FF), and the
  pool's tree is about 48 ps longer than the pipes'. Moving either is a
  rebuild of the pipe's tree. Two trunk nets leave M6-M7 (19.6 um of
  ``clknet_tap_west`` on M3, 0.3 um on M5). Tap spread (10.8/21.9 ps),
  insertion (533.8 ps) and tap to sink (328.2 ps) pass.
* ``cell_mix:adm_top``: hold buffers 11.53% of the top's cell area (from
  13.71%); the final hold round's 15 ps over the top's margin covers the
  launch that the partitions' views hide. A trial with 8 ps stopped in the
  detailed router.
