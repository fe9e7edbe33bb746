Release 1.3
===========

Release 1.3 repairs four faults of release 1.2 (``README.md``, release
note) and lays every level out again from the repaired RTL and
constraints, with release 1.2's flow and floorplan scripts. The die is
unchanged (336.960 by 224.640 um); the partitions' outlines follow their
synthesized area, so the pipe is now 131.328 by 95.040 um (133.056 wide
before) and the pool 58.752 by 120.960 um (57.024 wide before), and the
channels beside the pool are 6.912 and 8.616 um wide. The layout is new
because the repairs change every partition: the pipe's packet check and
its ``cfg_hold`` input, the pool's status rule (which release 1.2 had
only as an ECO of the layout), and the top's epoch logic, AHB bridge and
scan constraints.

How it was run
--------------

The levels were built in the working build (``make pipe-final
pipe-abstract``, ``make pool-final pool-abstract``, ``make top-final``),
8 threads for the pipe and the top and 4 for the pool, on a machine of 15
cores and 47 GB. Each level was signed off as ``make signoff`` does it, in
its own folder and with ``--record``::

   signoff run signoff/adm_pool.toml -j 6 --out build/signoff/adm_pool --record
   signoff run signoff/adm_pipe.toml -j 6 --out build/signoff/adm_pipe --record
   signoff run signoff/adm_top.toml -j 14 --out build/signoff/adm_top --record

and the own checks across the levels ran on those outputs with ``make
signoff SIGNOFF_BUILD=0`` (below). ``runs/signoff.csv`` holds the rows that
the sign-off runs wrote. The record is not a ``make signoff`` of a clean
clone: the builds ran while the sources were still being committed, and the
faults below cost two rebuilds of the partitions' final stage and five
runs of the top's final stage. The partitions were first signed off on commit
``a6b08a3`` and again on commit ``118df0f``, because their benches
elaborate the whole block and the epoch logic and the model changed in
between; the figures below are the second runs', which equal the first
runs' to the printed digits. Since ``118df0f`` only the top's final stage
(``Makefile``, ``flow/adm_top/final_*.tcl``) and the documents changed, so
the partitions' inputs are those of their sign-off.

The top's final stage that was signed off ran the final stage's commands of
commit ``368c103`` in a copy of the build folder (``WORK_HOME`` the copy's),
from the same routed database, and the copy then took the place of
``build/adm_top``; its stage key was written from those commands. Its first
two sessions repeat those of an earlier run to the printed digit (the hold
round's 18.0 ps, the slew session's inputs).

Faults found on the way
-----------------------

Open net in the pool. The first sign-off of the rebuilt pool failed on
routing, LVS and parasitics, all on one net::

   fail opens: 1 of 24829 signal nets open: net5811 (_20633_/B on M1 at 20.645 69.192 um does not reach _20620_/B)
   fail SS: 1 of 24813 loaded nets have no or partial parasitics (unrouted or open?): net5811

The final stage's slew repair (``flow/common/eco_timing.tcl``) had put a
buffer (``load_slew5812``) on a net of 45 loads before the ECO opened its
incremental global route, so the buffer's new net had neither guides nor
wires and ``6_final.def`` listed it without a ``ROUTED`` section. The
pipe's final stage had buffered a net the same way. A first repair, which
reconnected the pins of the ECO's cells once the route was open, left the
pool byte-identical. ``flow/common/eco.tcl`` now removes the fillers and
opens the incremental route before the slew repair (commit ``a6b08a3``),
as the pipe's memory clock pads already did, and the net came out routed.
Both partitions' final stages ran again.

Top clock branches. The first top build stopped in the tree step::

   cts: 145 core registers on clknet_branch_west
   cts: 216 core registers on clknet_branch_east
   Error: cts.tcl, 6 cts: no row under clkbranch_north at 170.345 173.154

The new epoch counts and the pipes' hold register stood in no fence, so the
placer spread them and they joined the north branch by their position,
whose middle then fell on the pool's edge, where no row runs. They now
stand in the east fence (the epoch logic, beside the credit and departure
registers) and in the west fence (the hold register, beside the bridge
that drives the other ``cfg_`` ports), ``flow/adm_top/macros.tcl``.

Epoch counts too slow. With the top's floor fenced, placement timed the
epoch counts at -168.9 ps of setup at SS, a path of 35 levels from a
credit's cell register through the eight-operand sum and the 24-bit
addition into the count (1441 ps of arrival against 1104 ps required). The
sums now take a register stage of their own (commit ``41758e7``), which
moves the freeing of an epoch value one cycle later (interface, "Core
reset"), and the next placement read -98.8 ps on the sum alone, written as a
chain of additions (-14.3 ps after the tree's repair). Written as balanced
trees (commit ``118df0f``), the top placed at +178.7 ps, with no epoch path
among the worst, and +89.5 ps after the tree. The model and four directed
epoch cases follow the new freeing cycle.

Results
-------

.. code-block:: text

   SIGNOFF PASS adm_pool: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS adm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``adm_pipe``
     - ``adm_pool``
   * - Setup slack (ps)
     - +12.0
     - +17.0
   * - Hold slack (ps)
     - +13.2
     - +15.9
   * - Power (mW)
     - 29.45
     - 19.19
   * - Static drop, worst rail (%)
     - 0.664
     - 0.508
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 15 of 20
   * - Line and branch coverage (%)
     - 100, 100
     - 100, 98.8
   * - Placed cells
     - 47,953
     - 24,412
   * - SLVT share, hold buffers (``make check-cell-mix``)
     - 14.1%, 7.77%
     - 15.1%, 6.34%
   * - Utilization of the free area (``make check-floorplan``)
     - 53.2%
     - 53.3%

Against release 1.2 (pipe +8.0 / +4.3 ps, pool +14.5 / +16.7 ps) the pipe
gained 4 ps of setup and 9 ps of hold and the pool kept its margins. The
first sign-offs took 11 (pool) and 13 (pipe) minutes at ``-j 6``, the second
ones 18 and 23 minutes at ``-j 4`` beside the top's build.

``make check-scan-shift`` passed on the routed pipe (5,639 flops, which
now shift out inverted, since the chain's length became odd) and pool
(1,865 flops, inverted), and ``make check-four-state`` passed on the RTL
(48 descriptors, 48 verdicts, 0 unknowns).

Top final stage
---------------

The top's fourth build (on ``118df0f``) placed at +178.7 ps and routed, but
its final stage stopped twice at the same point: the detailed router
crashed in the ECO's second route of the session, the one after the hold
round (``eco: 496 new or resized cells``, ``eco: 990 nets routed again``)::

   [INFO DRT-0199]   Number of violations = 35.
   Viol/Layer          M2     M3     V5     M6     M7
   Short                0      4      0     21      4
   [INFO DRT-0195] Start 4th guides tiles iteration.
   Signal 11 received
    2# drt::FlexDR::guideTilesFlow(drt::FlexDR::SearchRepairArgs const&, drt::FlexDR::IterationProgress&) in /usr/local/bin/openroad.bin

The tap match and the hold round then moved to a session of their own
(``flow/adm_top/final_hold.tcl``, commit ``b10b3be``). From the port ECO's
database, the same round's route started at 1568 violations where it had
started at 2799, passed its 4th iteration at 2 and ended at one short on
M6. The short fix, still with several routes in one session, then crashed
the same way in its second route (21 shorts on M6 at the 3rd iteration,
signal 11 at the 4th). Every step of the top's final stage now runs in a
session of its own with at most one detailed route (commit ``6cc3348``).

Run alone, the short fix routed ``net2871`` through the same short twice:
an M7 track 0.11 um inside ``u_pipe2``'s east edge, whose via put 0.139 um
of M6 into the partition's obstruction at y 47.8 um, between the edge and a
VSS stripe 0.16 um east of it::

   violation type: Short
           srcs: inst:u_pipe2 net:net2871
           bbox = (131.1890, 47.8080) - (131.3280, 47.8400) on Layer M6

A round on shorts now blocks M7 for its route 0.3 and 0.45 um around each
such short. With it, round 2 routed the net clean, and the check that
followed listed no short.

That top (commit ``6cc3348``, its last steps run by hand from the stage's
own databases) was signed off with ``-j 8``, and failed on slew alone::

   fail slew/func/SS: 5 pins over; worst _7099_/C 0.3678 ns (at most 0.32), _7159_/C 0.3485 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst _4282_/B2 0.3241 ns (at most 0.32)
   SIGNOFF FAIL adm_top (not signed off): 28 passed; failed: electrical

Each pin is the north end of a crossbar wire of about 125 um from south of
the pool, driven by an ``AO222x2``, which has no stronger size, or by a
``BUFx4_L``. The hold round sizes buffers by their output pin, which sees
neither. A slew session after the hold round (``flow/adm_top/final_slew.tcl``,
commit ``368c103``) extracts the wires again and mends every net whose
worst standard cell pin is over 288 ps: it put a ``BUFx12f`` beside the four
``AO222x2`` drivers and sized the two ``BUFx4_L`` to ``BUFx24_L``.

With that session, the top's final stage ran through: the slew session's
route left the one short that the hold round had left, and round 1 of the
short fix, with the M7 blockage, cleared it::

   fix: round 1 routes again net2871
   fix: M7 blocked at 130.889 47.358 to 131.628 48.290 beside inst:u_pipe2 net:net2871
   fix: check 2: 8 Lef58SpacingEndOfLine, 86 Lef58EolKeepOut, 24 Metal Spacing, 10 Corner Spacing, 3 Min Width
   fix: round 2: no signal net in a short

The check's other markers lie on its tile edges, as on every earlier top
(README, open items), and sign-off's routing and drc checks do not count
them. The trunk fix lifted nothing this time: ``clknet_trunk_registers``
stayed on M4 for 1.0 um north of the pool, and the tap nets kept M5
stretches next to their partitions' clock pins, which the clock report
counts as off M6-M7 (``runs/clock_layers.rst``).

Sign-off of the top of ``368c103``::

   SIGNOFF PASS adm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=921.08 wire_length_um=2.2219e+05 power_mw=140.26 period_ns=1.176 setup_slack_ns=0.094954 hold_slack_ns=0.01474 ...

It took 23 minutes at ``-j 14``; the first one, at ``-j 8`` beside the final
stage's run, 33. ``make signoff SIGNOFF_BUILD=0`` then judged the three
reports and ran the own checks on the sign-off outputs:

.. code-block:: text

   adm_pipe                   PASS  SIGNOFF PASS adm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   adm_pool                   PASS  SIGNOFF PASS adm_pool: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   adm_top                    PASS  SIGNOFF PASS adm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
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
   total: 15 passed, 1 open, 0 failed, 0 skipped of 16
   wall time: 12 min 1 s
   threads: flat timing and clock report 4 sessions of 1 thread; every other check 1

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.3
     - Release 1.2
   * - Setup slack, SS (ps)
     - +95.0 (``depart2_data[15]`` into ``u_east``)
     - +196.5
   * - Hold slack (ps)
     - +14.7 (``u_pipe3/xbar_adj_data[10]`` into ``u_crossbar``, SS)
     - +13.9
   * - Flat timing, func SS setup and hold (ps)
     - +12.0, +1.4
     - +8.0, +6.2
   * - Flat timing, func FF hold (ps)
     - +10.3
     - +4.7
   * - Pin to sink at SS, skew across the block at SS (ps)
     - 518.6, 99.4
     - 497.9, 72.6
   * - Tap spread at SS and FF (ps)
     - 4.8, 17.2
     - 9.5, 20.2
   * - Static drop of the top, VDD and VSS (%)
     - 1.256, 1.305
     - 0.844, 0.833
   * - Drop summed with the worst partition, VDD and VSS (%)
     - 1.899, 1.968
     - 1.488, 1.499
   * - Power (mW)
     - 140.26
     - 140.53
   * - Standard cells, hold buffers, SLVT share
     - 6,688, 8.71%, 13.6%
     - 4,473, 8.17%, 7.6%
   * - Mutants caught, all and control; line and branch coverage
     - 28 of 30, 19 of 20; 99.8%, 99.4%
     - 29 of 30, 19 of 20; 99.8%, 99.4%

The skew across the block is 0.6 ps inside its limit: the top's own
registers are clocked 455 to 519 ps after the pin at SS and the pipes'
earliest sinks 419 ps after it, where release 1.2's top reached 498 ps.
Which of the top's registers are the late ones was not traced. The top's
setup margin fell by 101 ps; its worst path now runs from the departure
port ``depart2_data[15]`` into a register of the east band, and why that
path is slower than release 1.2's worst was not traced. ``make check-scan-shift``
passed on the top (chains 5 and 6 with 773 and 107 flops, inverted).

Not done: ``signoff run --release``, and ``make signoff`` of a clean clone.
The clock report's layer check stays open on three nets (``signoff/pending``):
``clknet_tap_east`` on M5 for 9.2 um and ``clknet_tap_west`` on M5 for
4.4 um beside the pipes' clock pins, which the partitions' new outlines
moved, and ``clknet_trunk_registers`` on M4 for 1.0 um north of the pool.
The top's final stage of commit ``18073ad`` then laid out those nets again
and met the check (``runs/clock_layers.rst``), and its figures replace
those of ``368c103`` in the README.
