Release 1.3
===========

Release 1.3 repairs four faults of release 1.2 (``README.md``, release
note) and lays every level out again from the repaired RTL and
constraints, with release 1.2's flow and floorplan scripts. The die is
unchanged (336.960 by 224.640 um); the partitions' outlines follow their
synthesized area, so the pipe is now 131.328 by 95.040 um (133.056 wide
before) and the pool 58.752 by 120.960 um (57.024 wide before), and the
channels beside the pool are 6.912 and 8.640 um wide. The layout is new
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

``runs/signoff.csv`` holds the rows that these runs wrote. The record is
not a ``make signoff`` of a clean clone: the builds ran while the sources
were still being committed, and the faults below cost two rebuilds of the
partitions' final stage and three restarts of the top. The partitions were
first signed off on commit ``a6b08a3`` and again on commit ``118df0f``,
because their benches elaborate the whole block and the epoch logic and the
model changed in between; the figures below are the second runs', which
equal the first runs' to the printed digits.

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
its final stage stopped after 44 minutes: the detailed router crashed in
the ECO's second route, the one after the hold round (``eco: 496 new or
resized cells``, ``eco: 990 nets routed again``)::

   [INFO DRT-0195] Start 4th guides tiles iteration.
   Signal 11 received
    2# drt::FlexDR::guideTilesFlow(drt::FlexDR::SearchRepairArgs const&, drt::FlexDR::IterationProgress&) in /usr/local/bin/openroad.bin
   Command terminated by signal 11

Before it, the ECO had matched the pool's tap to the pipes' (slow taps:
pipes 202.5 to 204.0 ps, pool 194.1 ps) and read 8.8 ps of hold on the
extracted wires. The final stage was started once more, unchanged, and
crashed at the same point after 47 minutes (the 4th guides tiles iteration
of the same route, the same stack), so the crash repeats with these inputs
at 8 threads. Release 1.3's top has no final database, sign-off or own
checks (flat timing, clock report, IR sum, the top's scan shift, cell mix
and floorplan) yet. Not tried: a route of that ECO step with a bound on the
detailed router's iterations, or with another thread count, either of which
changes the flow and needs a new run of the top's final stage.
