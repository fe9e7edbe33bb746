Hand-off of the routed levels
=============================

Release 1.2
-----------

``make handoff`` ran in the clean clone of release 1.2 after its
``make signoff`` (``runs/release_1_2.rst``), with the clone moved on to
``6fcb9ec``: the release commit ``9642eb8`` still read the sign-off modes
from the configurations themselves, which since the split into
``*.common.toml`` hold them only by include, and it had no ECO'd
hand-off. The commits between change no stage's inputs, and every stage
was up to date, so nothing was built again. It wrote the released
hand-off into ``build/handoff`` (148 s) and the ECO'd one into
``build/handoff_eco`` (157 s), both ending with ``handoff: PASS``, in
5 min 14 s with three sessions at once. The released hand-off's figures
equal release 1.1's (below).

The ECO'd hand-off's ``changes.txt`` against the released one: 25 files
changed and 33 the same.

.. list-table::
   :header-rows: 1

   * - Changed
     - Files
   * - ``adm_pool``
     - ``adm_pool.gds``, ``adm_pool.v``, the three Liberty views and the
       three SPEF files
   * - ``adm_top``
     - ``adm_top.gds``, the three Liberty views
   * - reports
     - the clock report (``func_fast`` and ``func_slow``, log and table),
       the flat timing (both modes' logs and tables, except
       ``func_slow.tsv`` and ``scan_shift_slow.tsv``, whose figures are
       equal), the pool's IR reports and ``ir_sum.txt``

The same in both: every ``adm_pipe`` file, both LEF abstracts of the pool
and the block, the block's netlist and its three SPEF files, every SDC and
budget SDC, and the clock trunk scripts. The read-back of the ECO'd views:

.. list-table::
   :header-rows: 1

   * - Level
     - Liberty area (um2)
     - Cells linked
     - Read-back func setup / hold, slow and fast (ps)
   * - ``adm_pool``, ECO'd
     - 4,043.2 (released 4,045.9)
     - 23,833 with 4 memories (released 23,855)
     - 14.5 / 43.8, 279.2 / 16.8
   * - ``adm_top`` over it
     - 33,924.5 (released 33,927.2)
     - 4,478 with 4 pipes and the pool
     - 198.4 / 19.5, 371.6 / 16.9

Release 1.1
-----------

``make handoff`` ran in the clean clone of ``5e5c9bd`` after its
``make signoff`` (``runs/release_1_1.rst``), on the databases that run
built from an empty build folder and judged. Every stage was up to date, so
nothing was built again. It took 177 s and ended with ``handoff: PASS``.
The read-back slack below comes from OpenSTA on the hand-off netlist, SPEF
and SDC of each level, not from sign-off, and the three SPEF files of a
level are one extraction (``doc/integration.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins in, out
     - Liberty arcs setup, hold, clock-to-output
     - Liberty area (um2)
     - Cells linked
     - Read-back func setup / hold, slow and fast (ps)
   * - ``adm_pipe``
     - 133.056 x 95.040
     - 309, 241
     - 240, 240, 225
     - 7,308.3
     - 48,407 with 6 memories
     - 8.0 / 33.2, 287.2 / 4.3
   * - ``adm_pool``
     - 57.024 x 120.960
     - 354, 78
     - 337, 337, 78
     - 4,045.9
     - 23,855 with 4 memories
     - 14.5 / 43.7, 279.3 / 16.8
   * - ``adm_top``
     - 336.960 x 224.640
     - 417, 173
     - 415, 415, 173
     - 33,927.2
     - 4,478 with 4 pipes and the pool
     - 198.4 / 19.5, 371.6 / 16.9

The top's GDS places ``adm_pipe`` four times (orientations m0, m90, r0 and
r180) and ``adm_pool`` once, each with the layout of its own GDS. Every
port of both partitions has a budget in the budget SDC. The sections below
record the earlier hand-offs, whose figures are those of their own
databases.

First hand-off
--------------

The first hand-off was made from copies of the routed databases in a build
folder of its own, by ``flow/handoff/run.sh BUILD OUT`` with two sessions at
once. ``make handoff`` was not run, because its make dependencies would have
rebuilt every stage in that folder. The copies are the databases that
*Partition sign-off runs*, section *Rebuilt partitions*, and *Top sign-off
runs*, section *Rebuilt top*, judged. The script found each level's
``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v``, and the partitions'
LEF and Liberty views, equal to the checksums in those runs' reports, and
each ``6_final.v`` equal to sign-off's export of the same database:

.. code-block:: text

   handoff: all 57 inputs found
   handoff: adm_pipe sign-off read 3 of these files
   handoff: adm_pool sign-off read 3 of these files
   handoff: adm_top sign-off read 13 of these files

The flat timing and the clock report in the hand-off are those of the
``make signoff SIGNOFF_BUILD=0`` run below, on the same sign-off outputs.
The run took 249 s and ended with ``handoff: PASS``.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins in, out
     - Liberty arcs setup, hold, clock-to-output
     - Liberty area (um2)
     - Cells linked
   * - ``adm_pipe``
     - 133.056 x 95.040
     - 309, 241
     - 240, 240, 225
     - 7,332.9
     - 48,718 with 6 memories
   * - ``adm_pool``
     - 57.024 x 120.960
     - 354, 78
     - 337, 337, 78
     - 4,052.6
     - 23,947 with 4 memories
   * - ``adm_top``
     - 336.960 x 224.640
     - 417, 173
     - 415, 415, 173
     - 33,993.0
     - 4,180 with 4 pipes and the pool

The arcs are the same at the three corners. The 16 pipe outputs without an
arc are ``cfg_rdata[20]`` to ``[31]`` and bit 32 of each egress result,
which the pipe ties, and the block's one input without an arc is
``ahb_htrans[0]``. These were listed in a separate OpenSTA session on the
slow views.

Read-back
---------

GDS, in KLayout:

.. code-block:: text

   read_gds: adm_pipe: build/handoff/adm_pipe/adm_pipe.gds, top cell adm_pipe, 133.056 x 95.040 um, 227 cells, 38 layers, empty cells: fakeram7_64x28, fakeregfile_128x64, fakeregfile_32x46
   read_gds: adm_pool: build/handoff/adm_pool/adm_pool.gds, top cell adm_pool, 57.024 x 120.960 um, 195 cells, 38 layers, empty cells: fakeregfile_128x64
   read_gds: adm_top: build/handoff/adm_top/adm_top.gds, top cell adm_top, 336.960 x 224.640 um, 264 cells, 48 layers, empty cells: fakeram7_64x28, fakeregfile_128x64, fakeregfile_32x46
   read_gds: adm_top: adm_pipe placed 4 times, orientations m0 m90 r0 r180
   read_gds: adm_top: adm_pipe has the layout of adm_pipe.gds, 707250 instances and 551475 shapes at its own level
   read_gds: adm_top: adm_pool placed once, orientations r0
   read_gds: adm_top: adm_pool has the layout of adm_pool.gds, 315573 instances and 233831 shapes at its own level

LEF, in OpenROAD after the kit's technology LEF:

.. code-block:: text

   read_lef: adm_pipe: supply VSS on M1/M2/M6 (444 shapes), VDD on M1/M2/M6 (440 shapes)
   read_lef: adm_pipe: obstructions on M1 M2 M3 M4 M5 M6
   read_lef: adm_pipe: M6 open at y 15.824-31.696, 63.344-79.216 um
   read_lef: adm_pool: supply VDD on M1/M2/M6 (424 shapes), VSS on M1/M2/M6 (420 shapes)
   read_lef: adm_pool: M6 open at y 40.320-80.640 um
   read_lef: adm_top: supply VSS on M1/M2/M8/M9 (297 shapes), VDD on M1/M2/M8/M9 (289 shapes)
   read_lef: adm_top: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP

Netlist, SPEF and SDC, in OpenSTA with the three corners. The slacks are
read-back figures with the kit's cells and the views of this folder. They
agree with the sign-off runs named above on the pipe's setup miss at SS
(-7.9 ps), the pool's setup at SS (+17.0 ps) and hold at FF (+18.2 ps):

.. code-block:: text

   read_netlist: adm_pipe func: SPEF of slow, typical, fast read, 562 drivers without parasitics, 0 partly annotated
   read_netlist: adm_pipe func: worst setup and hold slack in ps (read-back, not sign-off): slow -7.9 / 38.9, typical 223.3 / 22.7, fast 281.1 / 11.3
   read_netlist: adm_pool func: worst setup and hold slack in ps (read-back, not sign-off): slow 17.0 / 44.5, typical 213.0 / 28.6, fast 271.6 / 18.2
   read_netlist: adm_top func: build/handoff/adm_top/adm_top.v linked, 4180 cells, 590 ports, blocks adm_pipe 4, adm_pool 1
   read_netlist: adm_top func: worst setup and hold slack in ps (read-back, not sign-off): slow 171.4 / 31.3, typical 303.3 / 16.9, fast 373.4 / 9.2
   read_netlist: adm_pipe budgets.func: every port has a budget
   read_netlist: adm_pool budgets.scan_shift: every port has a budget

The budget files hold 2 inputs and 2 outputs of the pipe at 600 ps and the
rest of its ports at 700 ps in ``func``, the pool's ports at 700 ps, and
the other ports at 4500 ps in ``scan_shift``, with ``scan_en`` and
``scan_mode`` held at 1. The three SPEF files of each level have the same checksum.

Bad inputs
----------

Each check of the hand-off was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the top's ``6_final.gds`` with the shapes of the ``adm_pipe`` cell removed, in a copy of the build folder
     - ``ERROR build/bad/adm_top/results/asap7/adm_top/base/6_final.gds is not the file that the sign-off run of adm_top read``, and the run stopped before copying
   * - the same GDS in a copy of the hand-off, read by ``read_gds.py``
     - ``ERROR adm_pipe in adm_top.gds differs from adm_pipe.gds: 707250 against 707250 instances, 0 against 551475 shapes``
   * - ``adm_top_fast.lib`` cut in half, read by ``read_liberty.tcl``
     - ``ERROR ... adm_top_fast.lib: Error: 164 ... line 8309, syntax error``
   * - the pool's ``func`` budget file without its two ``set_output_delay`` lines
     - ``ERROR adm_pool budgets.func: There are 78 output ports missing set_output_delay, first cfg_rdata[0] cfg_rdata[10] cfg_rdata[11]``
   * - the budget document without the scan ports' row
     - ``budgets: ERROR no budget row for scan_en, scan_in, scan_mode, scan_out``
   * - the flat timing files missing while ``make check-flat-timing`` rewrote them
     - ``ERROR 5 inputs are missing``

Before the checksum check was added, a run on a build folder with the pool's
``adm_pool_fast.lib`` cut in half stopped in the block's fast session with
``[ERROR STA-0164] ... line 5241, syntax error``.

Sign-off summary
----------------

``make signoff SIGNOFF_BUILD=0`` with ``FLAT_JOBS=3`` judged the same
sign-off reports and databases:

.. code-block:: text

   adm_pipe                   FAIL  SIGNOFF FAIL adm_pipe (not signed off): 23 passed; failed: clocks, electrical; open: routing, slack; ...
   adm_pool                   PASS  SIGNOFF PASS adm_pool: 27 passed; ...
   adm_top                    FAIL  SIGNOFF FAIL adm_top (not signed off): 24 passed; failed: routing, ir, drc, levels; open: electrical; ...
   check-flat-timing          OPEN  flat_timing: FAIL (pending)
   check-clock-report         PASS  clock_report: PASS
   check-ir-sum               PASS  ir_sum: PASS
   check-scan-shift adm_top   PASS  scan_shift: PASS
   check-four-state           PASS  four_state: PASS
   check-cell-mix adm_top     PASS  cell_mix: PASS
   check-floorplan adm_pool   FAIL  check_floorplan: FAIL (exit 2)
   total: 12 passed, 1 open, 3 failed, 0 skipped of 16
   wall time: 21 min 9 s

The pool's floorplan check fails on ``utilization: 56.0% is more than 2
points from 54%``, the miss that *Bisoke-ADM*, section *Open items*, lists. The target
exited with an error, as it must while any level or check fails.

On bad inputs, a run with ``SIGNOFF_CHECKS=check-ir-sum``, the pool's
``report.json`` set to ``FAIL`` and the top's report removed gave:

.. code-block:: text

   adm_pool                   FAIL  report says FAIL, log says: SIGNOFF PASS adm_pool: 27 passed; ...
   adm_top                    FAIL  unreadable build/signoff/adm_top/report.json: [Errno 2] No such file or directory: ...
   check-ir-sum               FAIL  ir_sum: FAIL (exit 2)
   total: 0 passed, 0 open, 4 failed, 12 skipped of 16

The build and sign-off part of the script, and its passing path, were run
only in a scratch copy with stand-in ``make`` and ``signoff`` commands that
print stage and verdict lines. With every level ``OPEN`` the run exited 1,
with every level and check passing it exited 0, and a check that exited 0
without a verdict line failed.

Not checked
-----------

- ``make signoff`` has not yet built a level or started a sign-off run, and
  ``make handoff`` has not run through make.
- The hand-off checks that the databases match the sign-off reports, but not
  that the flat timing and clock report came from those sign-off outputs.
- The block's Liberty views were read back and counted, but no timing of the
  block on them was compared with the flat timing.
- The memories' cells are empty in the GDS files, and the memories' Liberty
  views are estimates.

Hand-off of release 1.0
-----------------------

``make handoff`` in the working tree, on the databases and sign-off outputs
of the release run (``runs/release_1_0.rst``; ``build`` is the same cache),
after that ``make signoff`` had ended. Every stage was up to date, so the
views come from the databases that the release run judged. It took 143 s
and ended:

.. code-block:: text

   handoff: manifest in build/handoff/manifest.txt
   handoff: took 143 s
   handoff: PASS
