Hand-off
========

Bisoke-ADM is handed off as three levels with the same set of views each:
the pipe partition ``adm_pipe``, which the block places four times, the pool
partition ``adm_pool``, and the block ``adm_top``, which contains them. The
partitions' views are the ones that the top was built on, and the block's
views stand for the whole buffer slice in the chip. ``make handoff`` collects
the views from the final databases into ``build/handoff/``, writes the
block's abstract and timing views, and reads every view back with the tool
that consumes it.

Views of a level
----------------

Each level has a folder, ``build/handoff/<level>/``. The corners keep
the flow's names, and ``slow``, ``typical`` and ``fast`` take the kit's SS,
TT and FF cells.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Taken from
     - Read back with
   * - Layout
     - ``<level>.gds``
     - the final stage's ``6_final.gds``
     - KLayout
   * - Abstract
     - ``<level>.lef``
     - a partition's abstract stage, and for the block ``write_abstract_lef`` on the top's ``6_final.odb``
     - OpenROAD, ``read_lef``
   * - Timing model
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - a partition's abstract stage, and for the block ``write_timing_model`` on the top
     - OpenSTA, ``read_liberty``
   * - Netlist
     - ``<level>.v``
     - the final stage's ``6_final.v``
     - OpenSTA, ``read_verilog`` and ``link_design``
   * - Parasitics
     - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - sign-off's extraction in ``build/signoff/<level>/parasitics/``
     - OpenSTA, ``read_spef``
   * - Constraints
     - ``<level>.func.sdc``, ``<level>.scan_shift.sdc``
     - the files of each mode in ``constraints/``, joined in the order that sign-off reads them
     - OpenSTA, ``read_sdc``
   * - Port budgets, partitions only
     - ``<level>.budgets.func.sdc``, ``<level>.budgets.scan_shift.sdc``
     - the tables of *Partition port budgets*, written by ``flow/handoff/budgets.py``
     - OpenSTA, ``read_sdc``

The rest of the hand-off covers the block as a whole.

.. list-table::
   :header-rows: 1

   * - Folder or file
     - Contents
   * - ``clock/``
     - the top's clock trunk script ``cts_pre.tcl`` and ``plan.tcl``, which it sources, and in ``report/`` the clock report of ``make check-clock-report`` at SS and FF
   * - ``timing/``
     - the flat timing of ``make check-flat-timing``, both modes at SS and FF, a log and a table for each
   * - ``ir/``
     - sign-off's static IR report of each level and rail, and the sum of ``tests/ir_sum.py`` in ``ir_sum.txt``
   * - ``manifest.txt``
     - every file with its size, checksum and source
   * - ``logs/``
     - the log of each session that wrote or read a view

Partition views
---------------

A partition's abstract has the partition's size, its signal pins, ``VDD``
and ``VSS`` with shapes on M1, M2 and M6, and obstructions over the whole of
M1 to M5 and over M6 outside the corridors. The block routes its wires
and clock through the corridors and on M7. The Liberty views are
timing models that ``write_timing_model`` wrote from the routed partition
(``6_final.odb``) with the flow's extracted parasitics (``6_final.spef``) and
its clock tree propagated, one corner in each OpenROAD session. *Physical
flow*, section *Partition views*, describes how they are written.

The budget SDC of a partition states, for each port, the delay outside the
partition that *Partition port budgets* gives it. ``budgets.py`` reads the
functional table and the scan shift figures of that document and the
partition's ports from its netlist, and it stops on a port that no row
covers or that two rows give different budgets.

Block views
-----------

The block's GDS is the top's ``6_final.gds``, into which the final stage
merged the partitions' GDS. The read-back finds ``adm_pipe`` placed four
times, as R0, MY, MX and R180 (KLayout's ``r0``, ``m90``, ``m0`` and
``r180``), and ``adm_pool`` once. It also checks that each partition cell in
the block holds the same instances and shapes at its own level as the
partition's GDS.

The block's abstract is ``write_abstract_lef -bloat_occupied_layers`` on the
top's ``6_final.odb``. It has the die size, the signal pins, ``VDD`` and
``VSS`` with their M8 and M9 straps, and obstructions over the whole die on
M1 to M9 and on the threshold-voltage implant layers, so nothing can be
routed over the block.

The block's Liberty views are written by ``flow/handoff/block_views.tcl``.
Each OpenROAD session loads the top's ``6_final.odb`` with the kit's cells
and the partitions' views of one corner, reads the top's SPEF of that corner
and writes the model. The session reads ``constraints/adm_top.func.sdc``
without its two ``set_driving_cell`` commands and its derates, because
``write_timing_model`` would count a port's driving cell into every arc, and
the tool that reads the view applies its own derates. The clock tree is
propagated, so the clock-to-output, setup and hold arcs include the top's
insertion delay. ``scan_en`` and ``scan_mode`` are left free as in the flow.

What you should know about the views
------------------------------------

- The three SPEF files of a level are the same extraction, because the kit
  has one set of extraction rules. The corners differ only in their cells.
  The flow's ``6_final.spef`` is not part of the hand-off.
- The constraints of each mode source ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``, which counts the port budgets from the mean clock
  arrival at the registers. A tool that reads them needs that file.
- The budget SDC files give the delays against the clock edge. They count
  from the mean clock arrival at the partition's registers as well, so with
  a propagated clock you must add that arrival before you time the ports.
- The ``area`` of a Liberty view is the sum of its instances' areas, not the
  outline. The outline is in the LEF.
- ``VDD`` and ``VSS`` are input pins without arcs in the Liberty views. A
  port that the level ties or never reads has no arc either, such as
  ``ahb_htrans[0]`` of the block and the reserved bits of the pipe's
  ``cfg_rdata``.
- The kit's memories come as LEF and Liberty only, so their cells are empty
  in the GDS files. A layout for manufacture needs their layouts merged in.

Estimates
---------

The memories' Liberty views are scaled from the kit's typical figures, as
*Physical flow*, section *Memory views*, describes. Every delay through a
memory is therefore an estimate, in the partitions' and the block's Liberty
views and in the flat timing alike. The partitions' Liberty views are timing
models of routed, extracted partitions, which keep only the arcs at the
ports, and the block's views are models built on those models. The static IR
reports come from sign-off's analysis with ideal supplies. The slacks that
the read-back prints are sanity figures of what was read, not sign-off.

Running the sign-off
--------------------

The hand-off takes the sign-off outputs of the same databases, so you run
``make signoff`` first. From a clean checkout it builds the memory views,
then ``adm_pipe`` and ``adm_pool`` side by side to their GDS and views, then
the top on them. It runs ``signoff run signoff/<level>.toml`` for each level
with ``--out build/signoff/<level>``, each partition as soon as it is built
and the top last, since it reads their verdicts. It ends with the own
checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Levels
     - Reads
   * - ``make check-flat-timing``, ``make check-clock-report``
     - the block, flat
     - sign-off's netlists and SPEF of all three levels
   * - ``make check-ir-sum``
     - all three
     - sign-off's reports
   * - ``make check-scan-shift``
     - each level, the block with its partitions
     - each level's ``6_final.odb``
   * - ``make check-four-state``
     - the block
     - the RTL
   * - ``make check-cell-mix``
     - each level
     - each level's ``6_final.odb``
   * - ``make check-floorplan``
     - each level, with the block's channels
     - each level's ``3_place.odb``

The run prints one line for each level and each check, with ``PASS``,
``OPEN`` or ``FAIL`` and the verdict line, and then the total, the wall time
and the thread counts. ``build/signoff/summary.txt`` keeps the same lines. A
level is open when sign-off says ``SIGNOFF OPEN``, and a check is open when
it fails and its name stands in ``signoff/pending`` (``flat_timing``, for
example). A level whose report and log disagree, or a check without a
verdict line, fails. The target exits with an error unless every level
signs off and every check passes.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Effect
   * - ``SIGNOFF_BUILD``
     - 1
     - 0 builds nothing and starts no sign-off run, and judges the reports and databases in ``build/``
   * - ``SIGNOFF_CHECKS``
     - ``all``
     - the check targets to run, such as ``check-ir-sum``. A skipped check keeps the run from passing.
   * - ``SIGNOFF_RECORD``
     - 0
     - 1 runs each level's sign-off with ``--record``, which writes its figures to ``runs/signoff.csv`` in place of comparing them with the recorded ones (the ``record`` check is then not applicable)
   * - ``SIGNOFF_PARTITION_JOBS``, ``SIGNOFF_TOP_JOBS``
     - 6, 12
     - ``-j`` of each partition's sign-off and of the top's, whose DRC takes longest
   * - ``FLAT_JOBS``
     - 4
     - flat timing sessions at once, one thread and about 6 GB each

The build uses the flow's fixed threads, 8 for the pipe and 4 for the pool
side by side and then 8 for the top. Each partition's sign-off starts as
soon as that partition is built, so the pool's runs beside the pipe's
build and the pipe's beside the top's. The top's sign-off reads the
partitions' verdicts and starts once the top is built and both partitions
are judged. At the default ``-j`` about 14 of the 15 cores are busy while
a build and a sign-off run side by side.

Running the hand-off
--------------------

``make handoff`` depends on ``pipe-abstract``, ``pool-abstract`` and
``top-final``. It needs the outputs of ``make signoff`` but does not start
it. You can run the script on any build folder:

.. code-block:: text

   flow/handoff/run.sh BUILD OUT

Before it copies anything, the script checks that each level's sign-off
report lists the same checksums as the databases and views in the build
folder, and that ``6_final.v`` equals the netlist that sign-off wrote from
the same database. A hand-off therefore cannot pair a database with the
sign-off of another. The flat timing and the clock report carry no
checksums, so you must run them on the same sign-off outputs, as
``make signoff`` does. ``HANDOFF_JOBS`` sets the sessions at once (3 by
default, one thread each).

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Fails on
   * - ``block_views_<corner>``
     - the top's database, the partitions' Liberty views, the top's SPEF and SDC
     - any error, and an SDC that does not have the two drivers and four derates to leave out
   * - ``read_gds``
     - the three GDS files
     - a top cell other than the level, a partition placed otherwise, a partition cell unlike the partition's GDS
   * - ``read_lef``
     - the three abstracts after the kit's technology LEF
     - a missing macro, a pin without shapes, a count of supply pins other than two, a partition without an open M6 corridor
   * - ``read_liberty``
     - the nine Liberty views
     - a missing cell, or a view without setup, hold or clock-to-output arcs
   * - ``read_<level>_<mode>``
     - the kit's cells and the memories' or partitions' views, the netlist, the three SPEF files and the mode's SDC
     - a cell without Liberty, a partly annotated driver, a corner without a path
   * - ``read_<level>_budgets_<mode>``
     - the partition's netlist at the slow corner and its budget SDC
     - a port without a budget

A session fails on a Tcl error, on a missing ``PASS`` line, and on any
warning or error in its log. Three messages are suppressed where they
arise: the kit's timing groups on output pins (1212) and its arcs that one
corner's file lacks (1111) when the kit's Liberty is read, and the
timing-time note that ``core_clk`` and ``ahb_clk`` have no common period
(1010). The script ends with ``handoff: PASS`` or ``handoff: FAIL``.
