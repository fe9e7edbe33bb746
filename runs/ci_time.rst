CI time
=======

A fresh-clone CI run of commit ``82495d7`` passed 7 of 7 jobs, and its last
job ended 1933 s after the jobs started. The specification aims at 20
minutes. The job times below are the modification times of the logs in
``build/ci/``, counted from the creation of that folder.

Cause
-----

The three function jobs took almost all of the time, and the machine was
mostly idle while they ran. Each ran ``signoff run --only
lock,design,bench,coverage,mutants -j 3``. signoff builds the bench three
times for it (plain, with line coverage, and with the mutants), and each
build takes four of its cores, or all three at ``-j 3``. The three builds
of a level therefore ran one after another:

.. code-block:: text

   ci_adm_pipe/bench/obj/Vbench_adm_tb__0.o           02:03:01
   ci_adm_pipe/mutants/bench0/obj/Vbench_adm_tb__0.o  02:10:25
   ci_adm_pipe/coverage/line0/obj/Vbench_adm_tb__0.o  02:19:18

Verilator turns the testbench into one C++ file of 26.8 MB
(``Vbench_adm_tb__0.cpp``), which gcc compiles at ``-O1`` on a single core in
7 to 9 minutes. Every build spent most of its time there, so each function
job kept one core busy for about 23 minutes. The top's mutant proofs, 18 s of
Yosys, waited for a free core from 01:55:50 to 02:11:22. The mutant runs
that followed took 1.9 min (pipe), 1.4 min (pool) and 6.4 min (top) on three
cores. For most of the run the CI had about five single-threaded tools at
work on 15 cores, so the jobs waited on signoff's own core count and did not
oversubscribe the machine.

The pipe's flow job needed 13.0 min: synthesis 2.4 min on one core, the
floorplan 1.3 min, global placement 4.5 min on four threads (248% CPU in
``3_3_place_gp``), the flow check, and then one after another the early run
(55 s), the floorplan check, the scan shift (83 s of simulation), the cell
mix and the own faults (1.9 min, with a second scan shift). The early runs of
pool and top had no ``-j`` and could take all 15 cores, and three jobs built
the memory views in the same folder at the same time.

Fix
---

``tests/ci.sh`` now works as follows:

- The top's function job runs at ``-j 9``, so its three builds start
  together. Pipe and pool run at ``-j 6``, so two builds start together and
  the third follows. Each build peaks at about 3 GB, and this keeps seven
  builds side by side at most.
- When the flow job ends, the early run of the placed pipe, its floorplan,
  scan and cell-mix checks, and the own faults start as three jobs of their
  own.
- Global placement in CI runs on 6 threads (``CI_FLOW_CORES``). Only the
  ``global_place`` stage takes the setting, so synthesis and the floorplan
  keep the keys that they share with ``make pipe-place``.
- The early runs have ``-j 3``, the memory views are built once before the
  jobs start, and every job prints its time as it ends.

No check was dropped. Every level still runs lock, design, bench, coverage
and mutants with signoff's own draw, the flow runs through global placement
with its check, ``signoff run --early`` runs on every level, and the placed
pipe is held to its floorplan, scan and cell-mix targets. The own faults
gained one case (``floorplan_cells_added``).

Runs
----

The top's function job alone at ``-j 6`` (CI gives it 9), in a work tree on
a machine with a load of 6 to 21 from other runs, took 21.0 min (bench 485 s, coverage
506 s, mutants 1259 s, 2732 s of processor time). Its plain build compiled
the large file in 7 min 20 s, and its largest process held 3.35 GB.

The pipe's function job alone at ``-j 6``, its setting in CI, took 21.0 min
at a load of 11 to 21 (bench 647 s, coverage 648 s, mutants 1254 s, 2318 s
of processor time). Its plain and coverage builds ended at 10.2 and 10.7 min
and its mutant build 8.5 min later. On a machine of its own, with builds of
about 7.5 min, this job is estimated to be the longest, at about 17 min.

In the work tree, on the pipe placed with six threads, the three jobs that
follow the flow took 2.0 min (early run at ``-j 3``), 1.7 min (floorplan,
scan shift and cell mix) and 2.0 min (own faults) side by side. The same
steps took 4.8 min one after another in the flow job of ``82495d7``.

The first fresh-clone run (commit ``6bf08f4``) ran all three function jobs at
``-j 9``. The load was 30 to 47 with the other physical-design runs, which
held about 25 GB of memory. Synthesis of the pipe took 7.0 min and its floorplan
2.6 min. After 15.3 min the run's processes held 22.2 GB, the machine had
2.1 GB left, and the memory guard of the test stopped the run. That was no
verdict on the jobs, but nine builds side by side would have reached about
34 GB, so the pipe and pool were cut to two builds at a time (commit
``c004cbb``).

.. list-table::
   :header-rows: 1

   * - Job
     - ``82495d7`` (s)
     - ``6bf08f4``, stopped (s)
     - ``f2c04eb``, stopped (s)
   * - ``own_checks``
     - 24
     - 72
     - 21
   * - ``top_early``
     - 55
     - 264
     - 92
   * - ``pool_early``
     - 140
     - 447
     - 222
   * - ``pipe_flow``
     - 782, with the placed pipe's checks
     - stopped in global placement
     - stopped in global placement
   * - ``pipe_early``
     - in ``pipe_flow``
     - not started
     - not started
   * - ``pipe_targets``
     - in ``pipe_flow``
     - not started
     - not started
   * - ``own_faults``
     - in ``pipe_flow``
     - not started
     - not started
   * - ``pool_function``
     - 1531
     - stopped in the builds
     - stopped in the builds
   * - ``pipe_function``
     - 1580
     - stopped in the builds
     - stopped in the builds
   * - ``top_function``
     - 1933
     - stopped in the builds
     - stopped in the builds
   * - all jobs
     - 1933
     - 918 when stopped
     - 402 when stopped

The second fresh-clone run, of commit ``f2c04eb`` (the CI of ``c004cbb`` and
this record), waited from 05:07 to 07:18 for the machine to have 28 GB free,
since the other runs left it 10 to 20 GB for most of that time. It started
at a load of 3.6. The other runs then grew again and the load rose to 15 to
22. The pipe's synthesis took 3.2 min and its floorplan 1.3 min. After 6.7
min, in global placement and in the bench builds, the run's processes held
14.9 GB, the machine had 2.1 GB left, and the memory guard stopped the run.
No fresh-clone run of the new CI has therefore reached its verdict, and the
after figures of the function jobs and of the placed pipe's checks are those
of the work tree above.

Installs
--------

``.ci/run`` calls ``.ci/install``, which installs the Debian packages
``iverilog`` and ``verilator`` (and ``make`` and ``python3``) where the tool
is missing, and stops with a message for Yosys, OpenROAD and signoff. The
install branch was run in a private mount namespace, with overlays on
``/usr``, ``/etc`` and ``/var``, so that nothing reached the machine. Inside,
Debian's own ``verilator`` and ``iverilog`` were removed first, and the
script ran with ``PATH`` reduced to links to Yosys, OpenROAD and signoff and
the system folders, without ``/usr/local/bin``:

.. code-block:: text

   ci: yosys is /tmp/ci_speed_x/ovl.wMxA/shim/yosys
   ci: installing iverilog verilator
   The following NEW packages will be installed:
     ccache fonts-font-awesome fonts-lato iverilog libfmt10 libhiredis1.1.0
     libsystemc libsystemc-dev sphinx-rtd-theme-common verilator
   ci: iverilog is /usr/bin/iverilog, from its package
   ci: verilator is /usr/bin/verilator, from its package

It exited 0. With ``PATH`` reduced to the system folders alone it stopped
with ``ci: yosys is missing and has no package here`` and exit 1. In both
fresh-clone runs every tool was found in place.

Not measured
------------

No run was made on an idle machine, so no figure here shows the time that CI
itself will take, where the run has the machine to itself. The peak memory
of the new CI, about 28 GB, is an estimate from seven builds of 3 GB and the
7 GB that the rest of the jobs held in the stopped runs. It was not reached
in either run. The gain of six threads over four in global placement was not
measured apart: on a loaded machine it took 4.5 min at six threads in the
work tree, against 3.7 and 4.8 min at four threads in earlier runs. In every
run here the lock check had no locked limits beside the clone to compare
with, and signoff marked it not applicable.

Fresh clone of 605f75a
----------------------

``.ci/run`` on a fresh clone of commit ``605f75a`` with an empty ``HOME``
and ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone in its
environment, beside the pipe's final stage (8 threads):

.. code-block:: text

   ci: pipe_flow passed in 575 s
   ci: pipe_targets passed in 102 s
   ci: own_faults passed in 117 s
   ci: pipe_early passed in 146 s
   ci: top_function passed in 862 s
   ci: pool_function passed in 1006 s
   ci: pipe_function passed in 1033 s
   ci: all jobs ended after 1033 s
   10 passed, 0 failed

A first run, of commit ``64bddb6``, was stopped at 575 s, when its global
placement was killed together with a run of the pipe's final stage, and
was not counted.

Fresh clone of c176a54
----------------------

The same way on a fresh clone of commit ``c176a54`` (the records and flow
of the second closure pass), on an otherwise idle machine: ``10 passed, 0
failed``, ``ci exit 0 after 834 s`` (pipe_function 834 s, pool_function
809 s, top_function 680 s).

Fresh clone of 7475f2f
----------------------

The same way on a fresh clone of the release commit ``7475f2f``, with an
empty ``HOME``, beside the partitions' sign-off runs of the second
``make signoff`` (10 threads):

.. code-block:: text

   ci: own_checks passed in 35 s
   ci: top_early passed in 84 s
   ci: pool_early passed in 164 s
   ci: pipe_flow passed in 568 s
   ci: own_faults passed in 96 s
   ci: pipe_targets passed in 109 s
   ci: pipe_early passed in 114 s
   ci: top_function passed in 835 s
   ci: pool_function passed in 935 s
   ci: pipe_function passed in 979 s
   ci: all jobs ended after 979 s
   10 passed, 0 failed
   ci exit 0 after 979 s

A fresh-clone CI of commit ``5f03c46`` (clean clone, ``env -i`` with
PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and an empty HOME, ``.ci/run``) took
15 min 41 s of wall time:

.. code-block:: text

   ci: own_checks passed in 15 s
   ci: top_early passed in 70 s
   ci: pool_early passed in 160 s
   ci: pipe_flow passed in 449 s
   ci: own_faults passed in 85 s
   ci: pipe_targets passed in 87 s
   ci: pipe_early passed in 91 s
   ci: top_function passed in 778 s
   ci: pool_function passed in 918 s
   ci: pipe_function passed in 941 s
   ci: all jobs ended after 941 s
   10 passed, 0 failed

A fresh-clone CI of commit ``80c7c0b`` (clean clone, ``env -i`` with PATH,
FLOW_HOME and an empty HOME, ``.ci/run``) took 15 min 10 s of wall time,
beside no other job:

.. code-block:: text

   ci: own_checks passed in 13 s
   ci: top_early passed in 77 s
   ci: pool_early passed in 158 s
   ci: pipe_flow passed in 401 s
   ci: own_faults passed in 56 s
   ci: pipe_targets passed in 60 s
   ci: pipe_early passed in 82 s
   ci: top_function passed in 723 s
   ci: pool_function passed in 885 s
   ci: pipe_function passed in 910 s
   ci: all jobs ended after 910 s
   10 passed, 0 failed

A fresh-clone CI of commit ``d35ed13``, the first with the pool status ECO's
stages (clean clone, ``env -i`` with PATH and an empty HOME, ``.ci/run``),
took 18 min 16 s of wall time. It ran beside a sign-off of the top over the
ECO'd pool at ``-j 8``:

.. code-block:: text

   ci: own_checks passed in 18 s
   ci: top_early passed in 91 s
   ci: pool_early passed in 179 s
   ci: pipe_flow passed in 586 s
   ci: pipe_early passed in 115 s
   ci: pipe_targets passed in 118 s
   ci: own_faults passed in 120 s
   ci: top_function passed in 860 s
   ci: pool_function passed in 1079 s
   ci: pipe_function passed in 1096 s
   ci: all jobs ended after 1096 s
   10 passed, 0 failed

A fresh-clone CI of commit ``d8be799`` (the release 1.2 record; clean clone,
``env -i`` with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and an empty HOME,
``.ci/run``) passed 10 of 10 in 1041 s, with the two new bad manifests in
``own_faults``:

.. code-block:: text

   ci: own_checks passed in 18 s
   ci: top_early passed in 72 s
   ci: pool_early passed in 161 s
   ci: pipe_flow passed in 505 s
   ci: own_faults passed in 66 s
   ci: pipe_targets passed in 73 s
   ci: pipe_early passed in 97 s
   ci: top_function passed in 829 s
   ci: pool_function passed in 1022 s
   ci: pipe_function passed in 1041 s
   ci: all jobs ended after 1041 s
   10 passed, 0 failed

A fresh-clone CI of commit ``a6b08a3`` (release 1.3's sources; the same
environment, run at ``nice 19`` beside the partitions' final stages and the
pool's sign-off) passed 10 of 10 in 1001 s. The function jobs ran the twelve
bench entries of each level, with the new epoch, packet-limit and AHB tests,
and ``own_faults`` its ten bad inputs:

.. code-block:: text

   ci: own_checks passed in 61 s
   ci: top_early passed in 289 s
   ci: pool_early passed in 470 s
   ci: pool_function passed in 516 s
   ci: pipe_function passed in 576 s
   ci: top_function passed in 864 s
   ci: pipe_flow passed in 911 s
   ci: pipe_targets passed in 61 s
   ci: own_faults passed in 79 s
   ci: pipe_early passed in 89 s
   ci: all jobs ended after 1001 s
   10 passed, 0 failed

The same CI of commit ``8c52cf2``, with the epoch logic's register stage and
balanced sums and the model's two-cycle freeing, run at ``nice 19`` beside
the top's final stage, passed 10 of 10 in 844 s.

The same CI of commit ``c87d992`` (the top's final stage split into
sessions, the slew session and the release 1.3 record), on an idle machine,
passed 10 of 10 in 483 s:

.. code-block:: text

   ci: own_checks passed in 14 s
   ci: top_early passed in 97 s
   ci: pool_early passed in 159 s
   ci: pool_function passed in 177 s
   ci: pipe_function passed in 200 s
   ci: top_function passed in 384 s
   ci: pipe_flow passed in 416 s
   ci: pipe_targets passed in 41 s
   ci: own_faults passed in 45 s
   ci: pipe_early passed in 67 s
   ci: all jobs ended after 483 s
   10 passed, 0 failed

The same CI of commit ``74cec74`` (the top's clock step and its record),
from a fresh clone with an empty ``HOME``, passed 10 of 10 in 532 s, with
the last minutes of that session's own work beside it:

.. code-block:: text

   ci: own_checks passed in 14 s
   ci: top_early passed in 107 s
   ci: pool_early passed in 182 s
   ci: pool_function passed in 208 s
   ci: pipe_function passed in 229 s
   ci: top_function passed in 408 s
   ci: pipe_flow passed in 460 s
   ci: pipe_targets passed in 36 s
   ci: own_faults passed in 53 s
   ci: pipe_early passed in 72 s
   ci: all jobs ended after 532 s
   10 passed, 0 failed
