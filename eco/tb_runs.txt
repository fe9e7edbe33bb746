Pool status ECO bench runs
==========================

These runs check the pool status ECO (bit 7 of each ``pool_status`` byte set
whenever the pool has fewer than 64 free cells) on the bench of commit
``244f956``. The three patches are ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/tb.patch``. The tree itself stays as released: every run works on a copy
under ``/var/cache/bisoke-adm/eco_tb``.

Patches
-------

``model.patch`` changes one line of ``status_of`` in ``model/adm_model.sv``:
bit 7 becomes ``space < 64``.

``tb.patch`` adds the run ``+test=pool_status`` to ``tb/adm_tb.sv``. It also
extends the message of the cycle-by-cycle status compare: inside a landing
window it prints the second value that the compare accepts, as in
``expected 7e7b777b or 807b777b (landing window)``. Without it, a mismatch
inside a window can look like a difference in bits 6 to 0, because the message
gives only the value for the new configuration.

The new run has four cases. Each step checks all four bytes of
``pool_status`` over eight idle cycles against the free space that the bench
expects (bit 7 and bits 6 to 0 separately), reads all four ``POOL_OCC``
registers and checks the verdict of every descriptor it sent. The model
compares ``pool_status`` in every cycle as usual.

- ``pool_status_traffic`` sets the pool sizes to 200, 270, 340 and 410 cells.
  Each pool then goes down to 65, 64, 63, 1 and 0 free cells with admitted
  SOPs and comes back up through 1, 63, 64 and 65 with EOPs of zero length,
  which give back what the SOPs reserved. Pool ``p`` runs ``p`` steps behind
  pool 0, so the four bytes are at different points in most steps.
- ``pool_status_core_reset`` holds 0, 1, 63 and 64 free cells in pools 0 to 3
  and resets the core for two cycles. It prints the values seen while the
  reset acts, which the specification leaves open and the bench does not
  judge. After the reset it expects ``POOL_SIZE`` 8192 and ``7f7f7f7f``.
- ``pool_status_sizes`` writes the sizes 0, 1, 63, 64 and 65 to the empty
  pools after the reset, rotated over five rounds so that each pool takes
  every size.
- ``pool_status_after_reset`` repeats the walk from sizes 65, 128, 500 and
  1000.

The run waits 24 core cycles after each ``POOL_SIZE`` write. A status window
spans the 16 cycles before a write's data phase and the 4 after it, so closer
writes overlap, which the model does not follow. A first version of the run
wrote the four sizes back to back and got 81 false status mismatches on the
ECO RTL.

Commands
--------

``eco/tb_runs.sh``, run from the worktree, makes all the copies, builds them,
runs every entry and counts the errors by message:

.. code-block:: sh

   cd /work/eco && eco/tb_runs.sh

It makes four copies of ``rtl model tb designs macros`` and applies these
patches with ``patch -p1``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Patches
     - Run
   * - ``eco``
     - rtl, model, tb
     - a
   * - ``rtl_only``
     - rtl
     - b
   * - ``bench_only``
     - model, tb
     - c
   * - ``rtl_tb``
     - rtl, tb
     - b again, with the extended compare message

Each copy is built with the command of ``doc/verification.rst``, with one
build thread and at most three builds at a time. Verilator 5.046 does not
create the parent of ``-Mdir``, so the script makes ``build/bench`` first:

.. code-block:: sh

   cd /var/cache/bisoke-adm/eco_tb/eco
   mkdir -p build/bench
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 \
     --x-initial unique --x-assign unique --top-module adm_tb -Mdir build/bench \
     rtl/adm_pkg.sv $(ls rtl/*.sv | grep -v adm_pkg) macros/model/*.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     model/adm_model.sv tb/adm_tb.sv

Each entry runs twice, first as sign-off runs it and then with every error
printed, for the counts:

.. code-block:: sh

   build/bench/Vadm_tb +test=tight +seed=2 +period_ns=1.176
   build/bench/Vadm_tb +test=tight +seed=2 +print=1000000 +period_ns=1.176

The entries are the eight plusargs of ``designs/adm_pool.json`` and
``designs/adm_top.json``, which list the same runs and together compile the
same files, so one build serves both. ``+test=pool_status`` runs on every copy
except ``rtl_only``, whose released bench does not have it. Logs are in
``/var/cache/bisoke-adm/eco_tb/COPY/logs/``, as ``RUN.log`` and
``RUN.all.log``, and the script's own output is in
``/var/cache/bisoke-adm/eco_tb/tb_runs.log``. Each build took 8 to 10 minutes
on the loaded machine, and the whole script took 17 minutes. The figures below
come from that run.

Results
-------

The counts are the ``ERROR`` and ``MODEL ERROR`` lines of the runs with every
error printed. No run printed a ``MODEL ERROR``. "Bit 7 only" means that the
value shown and the value expected differ in no bit other than 7, 15, 23 and
31. In a landing window it is tested against either accepted value.

Run a: ECO RTL, patched model and bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All nine runs pass with no errors.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Status cycles checked
     - Time
   * - ``+test=workload``
     - BENCH PASS
     - 3918
     - 0.55 s
   * - ``+test=tight +seed=2``
     - BENCH PASS
     - 3746
     - 0.59 s
   * - ``+test=core_reset``
     - BENCH PASS
     - 4056
     - 0.63 s
   * - ``+test=ahb_reset``
     - BENCH PASS
     - 1112
     - 0.17 s
   * - ``+test=directed_a``
     - BENCH PASS
     - 2467
     - 0.34 s
   * - ``+test=directed_b``
     - BENCH PASS
     - 2335
     - 0.35 s
   * - ``+test=registers``
     - BENCH PASS
     - 28469
     - 3.28 s
   * - ``+test=directed_c``
     - BENCH PASS
     - 32444
     - 4.20 s
   * - ``+test=pool_status``
     - BENCH PASS
     - 5467
     - 0.63 s

The nine runs take 10.7 s together, within the 40 s that sign-off allows.
``pool_status`` checks 166 verdicts and 140 register reads. Some lines of its
log:

.. code-block:: text

   CASE pool_status_traffic at cycle 41
     traffic_4: free 1, 63, 64, 65 cells, pool_status 01018080
     traffic_5: free 0, 1, 63, 64 cells, pool_status 01808080
     traffic_8: free 64, 63, 1, 0 cells, pool_status 80808001
   CASE pool_status_core_reset at cycle 1941
     before_reset: free 0, 1, 63, 64 cells, pool_status 01808080
     pool_status in cycles 2079 to 2090, open while the reset acts: 01808080 7f7f7f7f
     after_reset: free 8192, 8192, 8192, 8192 cells, pool_status 7f7f7f7f
     sizes_2: free 63, 64, 65, 0 cells, pool_status 80010180
   BENCH PASS

Run b: ECO RTL, released model and bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four of the eight runs fail. Every error is a status compare whose only
difference is in bit 7.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Errors
     - Bit 7 only
     - In a landing window
   * - ``+test=workload``
     - BENCH PASS
     - 0
     -
     -
   * - ``+test=tight +seed=2``
     - BENCH FAIL
     - 2063
     - 2063
     - 0
   * - ``+test=core_reset``
     - BENCH PASS
     - 0
     -
     -
   * - ``+test=ahb_reset``
     - BENCH PASS
     - 0
     -
     -
   * - ``+test=directed_a``
     - BENCH FAIL
     - 32
     - 32
     - 0
   * - ``+test=directed_b``
     - BENCH FAIL
     - 177
     - 152
     - 25
   * - ``+test=registers``
     - BENCH PASS
     - 0
     -
     -
   * - ``+test=directed_c``
     - BENCH FAIL
     - 401
     - 393
     - 8

That is 2673 errors in all. The released message prints only the value for the
new configuration, so the 33 errors inside landing windows (``directed_b``
cycles 1977 to 2001 and ``directed_c`` cycles 2659 to 2666) also differ in
bits 6 to 0 from the value printed. The copy ``rtl_tb`` runs the same RTL and
model with the extended message. It gives the same counts in all eight runs
(0, 2063, 0, 0, 32, 177, 0, 401), and its 33 landing-window errors differ from
the other accepted value in bit 7 alone. Examples, from ``rtl_only`` and then
``rtl_tb``:

.. code-block:: text

   ERROR cycle 1133: cycle 1109: pool_status 03020280, expected 03020200
   ERROR cycle 2295: cycle 2271: pool_status 7f807b7f, expected 7f007b7f
   ERROR cycle 616: cycle 592: pool_status 80010101, expected 00010101
   ERROR cycle 2001: cycle 1977: pool_status 807b777b, expected 7e7b777b
   ERROR cycle 2001: cycle 1977: pool_status 807b777b, expected 7e7b777b or 007b777b (landing window)

In ``rtl_tb``, ``+test=pool_status`` fails with 3310 status compares (3067
bit 7 only, 243 in landing windows with bit 7 only against the other value).
None of its hand checks fails, because they follow the ECO rule as the RTL
does.

Run c: released RTL, patched model and bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same four runs fail, and so does the new one. Every error is about bit 7.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Errors
     - Compare, bit 7 only
     - Compare in a landing window, bit 7 only
     - Hand check of bit 7
   * - ``+test=workload``
     - BENCH PASS
     - 0
     -
     -
     -
   * - ``+test=tight +seed=2``
     - BENCH FAIL
     - 2063
     - 2063
     - 0
     - 0
   * - ``+test=core_reset``
     - BENCH PASS
     - 0
     -
     -
     -
   * - ``+test=ahb_reset``
     - BENCH PASS
     - 0
     -
     -
     -
   * - ``+test=directed_a``
     - BENCH FAIL
     - 32
     - 32
     - 0
     - 0
   * - ``+test=directed_b``
     - BENCH FAIL
     - 177
     - 152
     - 25
     - 0
   * - ``+test=registers``
     - BENCH PASS
     - 0
     -
     -
     -
   * - ``+test=directed_c``
     - BENCH FAIL
     - 401
     - 393
     - 8
     - 0
   * - ``+test=pool_status``
     - BENCH FAIL
     - 3362
     - 3077
     - 243
     - 42

No hand check of bits 6 to 0, no ``POOL_OCC`` read and no verdict fails. The
42 hand checks are exactly the points with 1 or 63 free cells: 16 in each walk,
2 before the reset and 8 in the size rounds. Pools at 0 free cells show bit 7
under both rules, and so pass. Examples:

.. code-block:: text

   ERROR cycle 613: cycle 589: pool_status 06050100, expected 06050180
   ERROR cycle 631: traffic_3: pool 0 with 63 free cells shows pool_status bit 7 = 0, expected 1
   ERROR cycle 2452: sizes_0: pool 1 with 1 free cells shows pool_status bit 7 = 0, expected 1
   ERROR cycle 2351: cycle 2327: pool_status 7f7f0080, expected 7f7f8080 or 7f7f7f80 (landing window)

``pool_status`` has 10 more compare errors here than in ``rtl_tb``, in cycles
3163 to 3172. There ``POOL_SIZE[3]`` goes from 0 to 1 with the pool empty.
Under the ECO rule both sizes give ``80``, so the compare accepts only ``80``
and the released RTL's ``00`` fails. Under the released rule the old size gives
``80``, which the ECO RTL shows in the window, and that is accepted.

Sign-off checks on the patched copy
-----------------------------------

None of these was run. Sign-off runs only the plusargs listed in the design
files, so ``+test=pool_status`` has to be added to ``bench.plusargs`` of
``designs/adm_pool.json`` and ``designs/adm_top.json`` (and of
``designs/adm_pipe.json``, which uses the same bench) in the copy. The copy
also needs the rest of the project that the configurations name:
``signoff/``, ``doc/``, ``constraints/`` and ``flow/``. From the copy's root,
the bench, coverage and mutant checks of ``doc/verification.rst`` are then:

.. code-block:: sh

   signoff run signoff/adm_pool.toml --only bench,coverage,mutants -j 3
   signoff run signoff/adm_top.toml --only bench,coverage,mutants -j 3

The ECO changes two expressions in ``rtl/adm_pool.sv`` and ``rtl/adm_top.sv``.
The draw of mutants follows the text of each expression, so these two levels
may draw other mutants than the ones in ``doc/verification.rst``.
``adm_pipe`` has no RTL change, and only its bench run gains the new entry.
Gate-level runs were not made, and Icarus was not tried, because it cannot
build the model.
