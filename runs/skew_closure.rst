Fourth closure pass: skew across the block, the top's short and hold buffers
============================================================================

Release 1.0 left three misses (``runs/release_1_0.rst``): 153.3 ps of skew
across the block at SS against 100 ps, one M6 short at ``u_pipe1``'s edge,
and the top's hold buffers at 11.53% of its cell area against under 10%.
This pass rebuilt the pool from its tree step, the pipe's final stage and
the whole top (``make pool-abstract``, ``make pipe-abstract``,
``make top-final``; 4, 8 and 8 threads).

Cause of the skew
-----------------

The clock report of release 1.0 read the earliest sinks in the pipes and
the latest in the pool (SS, from the first cell behind each partition's
clock pin):

.. code-block:: text

   clock_report: func SS: all: 25071 sinks, tap -, max 533.8, min 380.4, mean 463.7 ps
   clock_report: func SS: u_pipe0: 5644 sinks, tap 216.4, max 274.8, min 170.7, mean 247.2 ps
   clock_report: func SS: u_pool: 1869 sinks, tap 205.5, max 328.2, min 287.1, mean 294.1 ps

A timing session on the pipe's sign-off netlist and SPEF (OpenSTA, SS,
``constraints/adm_pipe.func.sdc``) split the pipe's sinks:

.. code-block:: text

   MEMCLK u_ingress/u_released_a/u_macro/rclk 212.1
   MEMCLK u_ingress/u_released_b/u_macro/rclk 210.6
   MEMCLK u_ingress/u_reserved/u_macro/rclk 209.0
   MEMCLK u_ledger/u_ledger/u_macro/clk 216.7
   MEMCLK u_predictor/g_bank[0].u_bank/u_macro/rclk 212.2
   MEMCLK u_predictor/g_bank[1].u_bank/u_macro/rclk 222.0
   FLOPS n=5638 min 251.4 p5 274.1 p50 285.2 p95 301.0 max 313.0

So the pipe alone spanned 104 ps: its memory buffers hang one level above
the leaves (``flow/common/cts_post.tcl``), and the memories came 29 to
42 ps before the earliest register. The pool's registers came about 47 ps
after the pipes' because its tree step padded its root to the common
300 ps on placement estimates, which read the pool's routed tree 19 ps
long and the pipe's 54 ps.

Fixes
-----

- Pool: ``flow/adm_pool/backend.mk`` sets the tree target to 260 ps. The
  tree step then stopped after two root pads instead of four:

  .. code-block:: text

     cts: mean register latency 222.4 ps at the slow corner, target 260.0 ps
     cts: 1 root buffers, mean register latency 239.7 ps
     cts: 2 root buffers, mean register latency 264.1 ps

  The rebuilt pool's first sign-off failed only on slew: one ``BUFx10``
  from placement drove scan_en to 67 flops (``fail slew/func/SS: 43 pins
  over; worst u_stats.g_bank[2].u_bank.forward_data[2]$_DFFE_PP_/SE
  0.3754 ns (at most 0.32)``). The pool's final stage now runs the pipe's
  slew repair on extracted wires (``FINAL_HOOK_adm_pool``): ``eco: 43 slew
  violations before the repair`` / ``eco: 1 new or resized cells, 0 slew
  violations after the repair``.
- Pipe: ``flow/adm_pipe/final_memory_clocks.tcl`` pads each memory buffer
  after the port ECO. A first trial put ``BUFx2`` pads ahead of the
  buffers before the ECO's incremental global route began: sign-off then
  read ``fail opens: 4 of 48471 nets open: clknet_clkbuf_memory_1_pad_1
  (clkbuf_memory_1/A on M1 at 22.177 93.186 um does not reach
  clkbuf_memory_1_pad_1/Y), ...`` (the new nets had neither guides nor
  wires), the memories moved only to 229.4 to 239.4 ps, since the ECO's
  clock repair then swapped their buffers to SLVT, and the tree net above
  them, routed again as a whole, took the latest register from 313.0 to
  321.6 ps. The step as committed pads behind the buffers, with their own
  master, after that swap, in a round of its own with a hold round at
  10 ps:

  .. code-block:: text

     memory clocks: earliest register 251.4 ps at the slow corner
     memory clocks: clkbuf_memory_3 from 209.0 to 247.2 ps with 2 pads of BUFx8_ASAP7_75t_SL, -4.1 ps from the earliest register
     memory clocks: clkbuf_memory_4 from 216.7 to 261.1 ps with 2 pads of BUFx8_ASAP7_75t_L, +9.7 ps from the earliest register
     memory clocks: 12 pads
     memory clocks: worst hold slack -12.3 ps before the hold round
     [INFO RSZ-0032] Inserted 75 hold buffers.

  On the sign-off netlist and SPEF the memories then came at 251.4 to
  263.9 ps and the registers at 251.4 to 313.0 ps (61.6 ps across the
  pipe at SS, 31.5 ps at FF). The cost is the pipe's hold: sign-off read
  4.3 ps at worst (13.3 ps before), at ``u_ingress/u_reserved/u_macro``'s
  ``waddr_in[2]`` at FF, where the round's estimate had 10.0 ps; flat
  timing on these partitions read 4.5 ps there.
- Top: the pool's tap pads go in after the hold round's incremental
  global route has begun, for the reason of the pipe's open nets; the hold
  round adds 8 ps to the top's 10 ps margin instead of 15; and
  ``flow/adm_top/final_fix.tcl`` routes the nets of any short again in a
  session of its own before the final report. The first top on the new
  partitions stopped in the port ECO's route: ``[ERROR DRT-1231] Pin
  u_bridge_core.cfg_write$_DFFE_PP_/SE does not have access point``, then
  in the second run ``[INFO DRT-0195] Start 4th guides tiles iteration.`` /
  ``Signal 11 received``. Every ECO route of the top now opens the 21 scan
  enable nets of the top's own cells first, keeping their guides
  (``flow/adm_top/eco_scan_enables.tcl``); the final stage then ran through
  in 38.0 min:

  .. code-block:: text

     eco: fast taps: pipes 140.9, 137.6, 141.1, 137.7, pool 122.8 ps, pool 18.3 ps ahead of the latest pipe
     eco: clkbuf_tap_pool_eco_1 ahead of clktap_pool, 12.5 ps at the fast corner, gap now about 5.8 ps
     [INFO RSZ-0046] Found 378 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 378 hold buffers.
     eco: worst hold slack 18.0 ps after the repair, before extraction
     fix: round 1 check: 13 Metal Spacing, 9 Lef58SpacingEndOfLine, 61 Lef58EolKeepOut, 5 Corner Spacing

  The router's check found no short, so the fix session routed nothing.

Sign-off of the partitions
--------------------------

``signoff run`` on the rebuilt partitions (``-j 4``, trial folders):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Power (mW)
   * - adm_pipe
     - SIGNOFF PASS, 28 passed
     - +8.0 / +4.3
     - 29.67
   * - adm_pool
     - SIGNOFF PASS, 28 passed
     - +14.5 / +16.7
     - 19.07

The top on the rebuilt partitions
---------------------------------

``signoff run signoff/adm_top.toml --only slack,electrical,clocks -j 4``
on the top's final database, then ``make check-cell-mix LEVEL=adm_top``,
and the flat timing and clock report scripts with the top from that run
and the partitions from their trial sign-offs (``FLAT_TOP_DIR``,
``FLAT_PIPE_DIR``, ``FLAT_POOL_DIR``):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 24 s
   FAIL  electrical   11 of 13 items passed, 24 s
           fail slew/func/SS: 1 pins over; worst place2820/Y 0.3577 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 44 s
   cell_mix: hold buffers 521 cells, 52.9 of 647.6 um2, 8.18% (limit under 10%): PASS
   flat_timing:   func  FF      340.2  0.0        4.7   0.0       0
   flat_timing:   func  SS      8.0    0.0        6.1   0.0       0
   clock_report: func SS: all: 25071 sinks, tap -, max 499.2, min 425.2, mean 461.6 ps
   clock_report: func SS: u_pool tap to sink 275.8 ps, limit 350 ps, PASS
   clock_report: func SS: tap spread 10.4 ps (u_pool to u_pipe0), limit 30 ps, PASS
   clock_report: func SS: skew across the block 74.0 ps, limit 100 ps, PASS
   clock_report: func FF: skew across the block 43.0 ps, limit 100 ps, PASS
   clock_report: ERROR layers: clknet_tap_west 23.6 um: M6 2.9 um, M7 19.1 um, ...; off M6-M7 away from the pins: M5 0.3 um
   clock_report: ERROR layers: clknet_trunk_registers 113.9 um: ...; off M6-M7 away from the pins: M5 3.2 um, M3 0.3 um, M2 3.2 um

The top's setup was +197.2 ps and hold +14.8 ps at FF on its views. A
first run of the clock report by mistake took the release's partition
exports (it read 152.9 ps across the block); the figures above name the
rebuilt ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Fourth closure pass
   * - skew across the block SS / FF
     - 153.3 / 70.2 ps
     - 74.0 / 43.0 ps
   * - pin to sink SS
     - 533.8 ps
     - 499.2 ps
   * - pool tap to sink SS (max)
     - 328.2 ps
     - 275.8 ps
   * - top hold buffers of its cell area
     - 11.53% (767 cells)
     - 8.18% (521 cells)
   * - flat func SS setup / hold, FF hold
     - +8.0 / +18.4 / +14.4 ps
     - +8.0 / +6.1 / +4.7 ps
   * - pipe hold (alone)
     - +13.3 ps
     - +4.3 ps
   * - top slew pins over 0.32 ns
     - 0
     - 1 (place2820/Y, 0.3577 ns)

make signoff of 47d4888
-----------------------

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``47d4888`` (build
cache shared, nothing rebuilt), 97 min 54 s:

.. code-block:: text

   signoff: adm_pipe                   PASS  SIGNOFF PASS adm_pipe: 26 passed
   signoff: adm_pool                   PASS  SIGNOFF PASS adm_pool: 26 passed
   signoff: adm_top                    FAIL  SIGNOFF FAIL adm_top (not signed off): 25 passed; failed: crossings, routing, electrical
   signoff: check-flat-timing          PASS  flat_timing: PASS
   signoff: check-clock-report         OPEN  clock_report: FAIL (pending)
   signoff: check-cell-mix adm_top     PASS  cell_mix: PASS
   signoff: total: 15 passed, 1 open, 1 failed, 0 skipped of 17

The top's three failures:

- routing: ``nothing fails under the pending row
  adm_top:routing:rules/Short/M6: remove the row``. The M6 short is gone;
  the row is removed after this run.
- electrical: ``slew/func/SS: 1 pins over; worst place2820/Y 0.3577 ns``,
  now a pending row.
- crossings: ``1 crossings with no [[crossing]] entry:
  u_ahb_slave.access_addr[2] (ahb_clk) to scan_out[6] (core_clk)``, and the
  listed ``other/u_ahb_slave.request_wdata`` entry matches nothing. The
  rebuilt top's chain 6 ends on an ahb_clk register. Now a pending row;
  not mended.

With the pending file after this run the top would stay not signed off
(crossings and electrical listed as open); that was not run again.

Fifth pass: the top's slew pin, the scan_out crossing, the trunk's layers
-------------------------------------------------------------------------

Slew pin. A timing session on the top of ``make signoff`` of ``47d4888``
(OpenROAD, sign-off's slow-corner libraries, its ``SS.spef``,
``constraints/adm_top.func.sdc``) read the net behind ``place2820``:

.. code-block:: text

   place2820 BUFx2_ASAP7_75t_L  A eadj_data[44]  Y net2816
     sink u_pipe3/xbar_eadj_data[44]  (203.9, 49.6)
     sink u_pipe2/xbar_eadj_data[44]  (133.0, 49.6)
     driver at (172.0, 174.2)
   Net net2816  Pin capacitance: 2.980  Wire capacitance: 50.149  Total capacitance: 53.129
     2   53.129  357.667  118.919  253.287 ^ place2820/Y (BUFx2_ASAP7_75t_L)
                 428.186   88.606  341.893 ^ u_pipe2/xbar_eadj_data[44] (adm_pipe)
   slack (MET) 639.074 (setup, SS)

The net has two sinks, so the placement's long-wire plan
(``flow/adm_top/detail_place.tcl``) left it to the resizer, which put a
``BUFx2`` at the branch north of the pool for about 160 um of wire. 23
drivers stood over 250 ps, the next three ``BUFx3`` at 297 to 305 ps.

Fix: ``flow/adm_top/eco_slew.tcl``, called in the top's final stage on the
extracted wires before the hold round, gives each buffer or inverter outside
the clock nets whose slew exceeds 272 ps the smallest cell of its kind and
threshold voltage that brings it to 224 ps; the hold round legalizes it and
routes its nets again. In the final stage's log of this pass:

.. code-block:: text

   eco: slew _1993_ INVx4_ASAP7_75t_R 286.8 ps, now INVx6_ASAP7_75t_R 188.0 ps
   eco: slew _2535_ INVx4_ASAP7_75t_R 272.7 ps, now INVx5_ASAP7_75t_R 216.4 ps
   eco: slew _2623_ INVx1_ASAP7_75t_R 274.4 ps, now INVx2_ASAP7_75t_R 146.4 ps
   eco: slew place2707 BUFx3_ASAP7_75t_R 305.6 ps, now BUFx5_ASAP7_75t_R 187.1 ps
   eco: slew place2802 BUFx2_ASAP7_75t_L 279.1 ps, now BUFx3_ASAP7_75t_L 190.2 ps
   eco: slew place2684 BUFx3_ASAP7_75t_R 300.5 ps, now BUFx5_ASAP7_75t_R 180.1 ps
   eco: slew place2696 BUFx3_ASAP7_75t_R 297.0 ps, now BUFx5_ASAP7_75t_R 185.7 ps
   eco: slew place2820 BUFx2_ASAP7_75t_L 358.2 ps, now BUFx4_ASAP7_75t_L 187.0 ps
   eco: 8 drivers over 272 ps of slew sized, 0 left: none

The top's final stage (``make top-final``, 8 threads) took 41 min 14 s.

Crossing. The ahb_clk chain (chain 6) is stitched by location after global
placement, so which ``u_ahb_slave`` flop ends it follows the placement. The
``[[crossing]]`` entry of ``signoff/adm_top.toml`` now names
``u_ahb_slave.*`` to ``scan_out`` with that reason. ``signoff run
signoff/adm_top.toml --only crossings`` on the top of ``47d4888`` then
passed every item but the stale pending row, which is removed.

Clock trunk layers. The layer check's strays, printed with
``FLAT_LAYERS_VERBOSE=1`` on ``5_route.odb`` and ``6_final.odb`` of the
top of ``47d4888``:

.. code-block:: text

   5_route:  clknet_trunk_registers M5 132.108 119.44 to 132.108 119.696
   6_final:  clknet_tap_west M5 133.308 115.536 to 133.308 115.856
             clknet_trunk_registers M5 151.548 173.456 to 151.548 173.776
             clknet_trunk_registers M3 160.353 173.151 to 160.353 173.436
             clknet_trunk_registers M5 160.188 173.436 to 160.188 173.84
             clknet_trunk_registers M5 132.108 119.44 to 132.108 119.696
             clknet_trunk_registers M5 152.844 173.456 to 152.844 173.84
             clknet_trunk_registers M5 163.548 173.148 to 163.548 174.992
             clknet_trunk_registers M2 160.353 173.151 to 163.521 173.151

The trunk runs west on M6 at y 173.84 um. At x 160.3 to 161.9 um it crosses
a VSS and a VDD stripe of M7, 1.1 um apart, whose via stacks down to the
rails put M6 pads at y 173.853 to 173.907 (VSS) and 174.123 to 174.177
(VDD), on and beside that track. The main route left no stray there; the
final ECO's route, with two of its new hold buffers under it (``hold3626`` and
``hold3803`` at y 173.88, beside ``hold3319`` from the main flow), took it under both stripes on M5,
M4 and M2 for 3.8 um. The check allows a dip under one stripe, not a pair.
Tried in a scratch session on the final database: both nets' wires
destroyed and routed again alone (incremental global route on the
stand-in views, detailed route, 23 min 46 s at 4 threads). That cleared
``clknet_tap_west`` and gave ``clknet_trunk_registers`` the same detour
(M5 1.0 um, M4 1.3 um, M2 2.3 um). The row stays in ``signoff/pending``.
The top of this pass reads M5 2.4 um, M3 0.3 um and M2 2.8 um on
``clknet_trunk_registers`` and 0.3 um of M5 on ``clknet_tap_west``.

make signoff of 499d134
-----------------------

``make signoff SIGNOFF_RECORD=1`` from a clean clone of ``499d134`` (build
cache shared; every stage was up to date, the top's final stage having run
in the working tree with the same inputs), 128 min 59 s, threads as printed:

.. code-block:: text

   signoff: build                      PASS  every level is built to its GDS
   signoff: adm_pipe                   PASS  SIGNOFF PASS adm_pipe: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   signoff: adm_pool                   PASS  SIGNOFF PASS adm_pool: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   signoff: adm_top                    PASS  SIGNOFF PASS adm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: check-flat-timing          PASS  flat_timing: PASS
   signoff: check-clock-report         OPEN  clock_report: FAIL (pending)
   signoff: check-ir-sum               PASS  ir_sum: PASS
   signoff: check-scan-shift adm_pipe  PASS  scan_shift: PASS
   signoff: check-scan-shift adm_pool  PASS  scan_shift: PASS
   signoff: check-scan-shift adm_top   PASS  scan_shift: PASS
   signoff: check-four-state           PASS  four_state: PASS
   signoff: check-cell-mix adm_pipe    PASS  cell_mix: PASS
   signoff: check-cell-mix adm_pool    PASS  cell_mix: PASS
   signoff: check-cell-mix adm_top     PASS  cell_mix: PASS
   signoff: check-floorplan adm_pipe   PASS  check_floorplan: PASS
   signoff: check-floorplan adm_pool   PASS  check_floorplan: PASS
   signoff: check-floorplan adm_top    PASS  check_floorplan: PASS
   signoff: total: 16 passed, 1 open, 0 failed, 0 skipped of 17
   signoff: wall time: 128 min 59 s
   signoff: threads: build pipe 8 and pool 4 side by side, top 8; sign-off -j 4 for each partition side by side, -j 8 for the top; flat timing and clock report 4 sessions of 1 thread; every other check 1

``make signoff`` exits 1 while an item is open. The partitions' sign-offs
took 62 (pipe) and 55 min (pool) side by side, the top's 50 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - adm_pipe
     - adm_pool
     - adm_top
   * - setup (worst of modes and corners)
     - +8.0 ps (func SS)
     - +14.5 ps (func SS)
     - +196.7 ps (func SS)
   * - hold
     - +4.3 ps (FF)
     - +16.7 ps (FF)
     - +15.4 ps (FF)
   * - power, with the memories' stated power
     - 29.67 mW
     - 19.07 mW
     - 140.54 mW
   * - static drop, VDD / VSS
     - 0.645 / 0.665%
     - 0.548 / 0.548%
     - 0.728 / 0.835%
   * - mutants, all / control
     - 93.3% / 85.0%
     - 90.0% / 75.0%
     - 96.7% / 95.0%
   * - placed standard cells
     - 48,401
     - 23,851
     - 4,473
   * - hold buffers, SLVT (cell mix)
     - 7.93%, 15.3%
     - 6.26%, 15.4%
     - 8.17%, 7.6%

The IR sum is 1.373% (VDD) and 1.500% (VSS) against 3%. Flat timing: func
SS setup +8.0 ps, hold +6.6 ps; func FF hold +4.7 ps; scan_shift SS setup
+5401.0 ps, FF hold +4.7 ps. Clock report: skew across the block 73.2 ps
at SS and 43.0 ps at FF, tap spread 10.4 and 20.9 ps, pin to sink
498.5 ps, tap to sink at most 275.8 ps; its layer check fails on the two
nets above (listed). The top's sign-off read no slew pin (electrical 13 of
13) and no unlisted crossing (crossings 8 of 8).
