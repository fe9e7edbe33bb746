Top sign-off runs
=================

Rebuilt top
-----------

The top was built again by ``make top-final`` with the three fixes that the
first run called for (commit ``b70f1cc``'s ``flow/adm_top/pdn.tcl`` and
``flow/adm_top/backend.mk``): a macro grid halo of 0.54 um, so that the rail
next to a partition keeps its via stacks; a cut pitch of 0.078 um on the
rail-to-M7 stacks; and a 35% slew margin for the top's repair. Its global
route stage repaired 285 slew misses (193 resized, 160 buffers) with no
overflow; detailed routing left 2 markers and the final stage's rounds 0.
``signoff run signoff/adm_top.toml -j 12 --record`` then read the pending
rows of the first run, four of which no longer failed and have been taken
out since:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  parasitics   3 of 3 items passed, 26 s
   PASS  slack        30 of 30 items passed, 26 s
           fail slew/func/SS: 25 pins over; worst _2245_/C 0.4081 ns (at most 0.32), _2331_/C 0.3936 ns (at most 0.32) [open: 74 pins over 0.32 ns at SS (worst _2130_/B2 0.438 ns), 4 at TT, 1 at FF, in both modes: BUFx2 from placement driving crossbar wires of 15
           fail slew/func/TT: 1 pins over; worst _2245_/C 0.331 ns (at most 0.32) [open: 74 pins over 0.32 ns at SS (worst _2130_/B2 0.438 ns), 4 at TT, 1 at FF, in both modes: BUFx2 from placement driving crossbar wires of 150 to 180 um between the areas north a
           fail slew/scan_shift/SS: 25 pins over; worst _2245_/C 0.4081 ns (at most 0.32), _2331_/C 0.3936 ns (at most 0.32) [open: 74 pins over 0.32 ns at SS (worst _2130_/B2 0.438 ns), 4 at TT, 1 at FF, in both modes: BUFx2 from placement driving crossbar wires
           fail slew/scan_shift/TT: 1 pins over; worst _2245_/C 0.331 ns (at most 0.32) [open: 74 pins over 0.32 ns at SS (worst _2130_/B2 0.438 ns), 4 at TT, 1 at FF, in both modes: BUFx2 from placement driving crossbar wires of 150 to 180 um between the areas n
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  corners      11 of 11 items passed, 34 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  crossings    8 of 8 items passed, 48 s
   PASS  clocks       16 of 16 items passed, 58 s
   PASS  constrained  19 of 19 items passed, 59 s
   PASS  exceptions   3 of 3 items passed, 59 s
   PASS  sdc          21 of 21 items passed, 63 s
   FAIL  routing      6 of 7 items passed, 468 s
           fail pending/rules/Short/M6: nothing fails under the pending row adm_top:routing:rules/Short/M6: remove the row
   PASS  rtl          6 of 6 items passed, 523 s
   PASS  macros       11 of 11 items passed, 530 s
   PASS  power        4 of 4 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 546 s
   PASS  lvs          7 of 7 items passed, 782 s
   PASS  bench        12 of 12 items passed, 946 s
   FAIL  ir           2 of 3 items passed, 973 s
           fail pending/drop/VSS: nothing fails under the pending row adm_top:ir:drop/VSS: remove the row
   PASS  gatesim      16 of 16 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1492 s
   FAIL  drc          3 of 5 items passed, 2004 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row adm_top:drc:rule/V6.S.1-2-3: remove the row
           fail rule/M4.W.3: 534 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (194.66, 170.54) in adm_top, (194.45, 170.54) in adm_top, (191.96, 170.54) in adm_top and 531 more; stock blocks have none [open: 534 markers in th
   FAIL  levels       1 of 3 items passed, 0 s
           fail pending/adm_pool: nothing fails under the pending row adm_top:levels:adm_pool: remove the row
           fail adm_pipe: build/signoff/adm_pipe/report.json says FAIL [open: the pipe's own run fails (its rows above)]
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL adm_top (not signed off): 24 passed; failed: routing, ir, drc, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

With those rows gone, the open items are the 25 slew pins, the M4.W.3
markers inside the pool's memory footprints and the pipe's own run. The own
checks on this build's sign-off outputs:

.. code-block:: text

   make check-flat-timing
   flat_timing:   func        FF      343.5   0.0        10.0  0.0       0
   flat_timing:   func        SS      -7.9    -44.2      19.1  0.0       0
   flat_timing:   scan_shift  FF      5587.0  0.0        10.0  0.0       0
   flat_timing:   scan_shift  SS      5390.4  0.0        19.1  0.0       0
   flat_timing: FAIL

   make check-clock-report
   clock_report: func SS: u_pipe0 tap to sink 328.5 ps, limit 350 ps, PASS
   clock_report: func SS: u_pool tap to sink 328.1 ps, limit 350 ps, PASS
   clock_report: func SS: tap spread 3.2 ps (u_pipe1 to u_pipe2), limit 30 ps, PASS
   clock_report: func SS: pin to sink 515.5 ps (-79.5 ps), limit 595 ps, PASS
   clock_report: func SS: skew across the block 59.4 ps, limit 100 ps, PASS
   clock_report: func FF: tap spread 10.2 ps (u_pool to u_pipe2), limit 30 ps, PASS
   clock_report: func FF: skew across the block 52.0 ps, limit 100 ps, PASS
   clock_report: PASS

   make check-ir-sum
   ir_sum: adm_top      1.380   1.314
   ir_sum: adm_pipe     0.317   0.371
   ir_sum: adm_pool     0.548   0.548
   ir_sum: sum          1.928   1.863   limit 3.0
   ir_sum: PASS

   make check-scan-shift LEVEL=adm_top: all seven chains, PASS
   make check-cell-mix LEVEL=adm_top: SLVT 8.0%, hold buffers 3.07%, PASS

First top
---------

``signoff run signoff/adm_top.toml -j 8 --record`` on the top built by
``make top-final`` with the flow of commit ``61dfc0a``, on the rebuilt
partitions' views (``runs/signoff_partitions.rst``). The configuration then
had no ``[[crossing]]`` entries; with the entries of commit ``d684a8d``,
``signoff run signoff/adm_top.toml --only crossings`` on the same top
passed 2 of 2. The layout is ``runs/adm_top_route.png``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  parasitics   3 of 3 items passed, 22 s
   PASS  size         2 of 2 items passed, 23 s
   FAIL  electrical   7 of 13 items passed, 23 s
           fail slew/func/SS: 74 pins over; worst _2130_/B2 0.4378 ns (at most 0.32), _2245_/C 0.4082 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst _2130_/B2 0.396 ns (at most 0.32), _2245_/C 0.3311 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst _2130_/B2 0.3734 ns (at most 0.32)
           fail slew/scan_shift/SS: 74 pins over; worst _2130_/B2 0.4378 ns (at most 0.32), _2245_/C 0.4082 ns (at most 0.32)
           fail slew/scan_shift/TT: 4 pins over; worst _2130_/B2 0.396 ns (at most 0.32), _2245_/C 0.3311 ns (at most 0.32)
           fail slew/scan_shift/FF: 1 pins over; worst _2130_/B2 0.3734 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 23 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  corners      11 of 11 items passed, 29 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  clocks       16 of 16 items passed, 54 s
   PASS  constrained  19 of 19 items passed, 55 s
   PASS  exceptions   3 of 3 items passed, 55 s
   PASS  sdc          21 of 21 items passed, 56 s
   FAIL  routing      5 of 6 items passed, 551 s
           fail rules/Short/M6: 1 in build/signoff/adm_top/routing/violations.txt: eadj_data[37] and inst:u_pipe1 at 203.945 179.792 um
   PASS  lvs          7 of 7 items passed, 739 s
   FAIL  crossings    1 of 2 items passed, 966 s
           fail unlisted/func: 264 crossings with no [[crossing]] entry: u_ahb_slave.access_addr[9] (ahb_clk) to scan_out[6] (core_clk), u_ahb_slave.ahb_reset_level (ahb_clk) to u_reset.u_ahb_reset_sync.capture (core_clk), u_ahb_slave.flag_ack (ahb_clk)
   PASS  power        4 of 4 items passed, 975 s
   PASS  macros       11 of 11 items passed, 1313 s
   PASS  rtl          6 of 6 items passed, 1314 s
   FAIL  ir           1 of 2 items passed, 1341 s
           fail drop/VSS: 6.9333 % (at most 2.2), 48.5 mV at wire3193 (202.392, 173.88)
   PASS  coverage     3 of 3 items passed, 1344 s
   PASS  bench        12 of 12 items passed, 1462 s
   PASS  gatesim      16 of 16 items passed, 1499 s
   PASS  mutants      2 of 2 items passed, 2299 s
   FAIL  drc          3 of 5 items passed, 2845 s
           fail rule/M4.W.3: 534 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (194.66, 170.54) in adm_top, (194.45, 170.54) in adm_top, (194.38, 170.93) in adm_top and 531 more; stock blocks have none
           fail rule/V6.S.1-2-3: 6488 of 'Min. spacing between V6 : 45nm' at (66.89, 112.32) in adm_top, (66.83, 112.32) in adm_top, (66.76, 112.32) in adm_top and 6485 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider
   FAIL  levels       0 of 2 items passed, 0 s
           fail adm_pipe: build/signoff/adm_pipe/report.json says FAIL
           fail adm_pool: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL adm_top (not signed off): 23 passed; failed: crossings, routing, ir, drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The other own checks on this build's sign-off outputs:

.. code-block:: text

   make check-flat-timing
   flat_timing:   mode        corner  setup   setup_TNS  hold  hold_TNS  unannotated
   flat_timing:   func        FF      337.1   0.0        6.3   0.0       0
   flat_timing:   func        SS      -7.9    -44.2      1.8   0.0       0
   flat_timing:   scan_shift  FF      5556.3  0.0        6.3   0.0       0
   flat_timing:   scan_shift  SS      5362.5  0.0        1.8   0.0       0
   flat_timing: FAIL

   make check-clock-report
   clock_report: func SS: u_pipe0 tap to sink 328.6 ps, limit 350 ps, PASS
   clock_report: func SS: u_pool tap to sink 328.1 ps, limit 350 ps, PASS
   clock_report: func SS: pin to sink 522.5 ps (-72.5 ps), limit 595 ps, PASS
   clock_report: func SS: skew across the block 62.5 ps, limit 100 ps, PASS
   clock_report: func SS: tap spread 6.9 ps (u_pool to u_pipe2), limit 30 ps, PASS
   clock_report: func FF: skew across the block 54.4 ps, limit 100 ps, PASS
   clock_report: func FF: tap spread 14.5 ps (u_pool to u_pipe2), limit 30 ps, PASS
   clock_report: PASS

   make check-ir-sum
   ir_sum: level        VDD %   VSS %
   ir_sum: adm_top      1.313   6.933
   ir_sum: adm_pipe     0.317   0.371
   ir_sum: adm_pool     0.548   0.548
   ir_sum: sum          1.861   7.482   limit 3.0
   ir_sum: FAIL

   make check-scan-shift LEVEL=adm_top (final databases of all three levels)
   scan_shift: scan_out[6] repeats 5787 bits of scan_in[6] after 107 cycles, inverted, as traced
   scan_shift: scan_out[5] repeats 5276 bits of scan_in[5] after 618 cycles, true, as traced
   scan_shift: scan_out[4] repeats 4029 bits of scan_in[4] after 1865 cycles, inverted, as traced
   scan_shift: scan_out[0] repeats 256 bits of scan_in[0] after 5638 cycles, true, as traced
   scan_shift: PASS

   make check-cell-mix LEVEL=adm_top
   cell_mix: SLVT 334 of 4086 standard cells, 8.2% (limit 32%): PASS
   cell_mix: hold buffers 229 cells, 22.9 of 588.3 um2, 3.89% (limit under 10%): PASS

Causes found
------------

- Flat setup at SS is the pipe's own miss, in each of its four copies.
- The VSS drop lies on the rail at the bottom edge of the first row north of
  the pool. The core grid leaves out the partitions' macro grid halo of
  1.08 um, and the rows start 1.08 um from a partition, so that rail got no
  via stack to M7 over its whole length (the stacks start on the next VSS
  rail up). The flow's own drop analysis of the final stage read VSS 3.03%
  against VDD 0.89% on the same database. With a halo of 0.54 um the rail
  gets its stacks at every M7 stripe, and on the clock tree database of that
  floorplan the flow's analysis read VSS 0.73% and VDD 0.85%.
- The V6 markers lie in the top's rail-to-M7 via stacks, built with
  pdngen's default cut pitch; the partitions' M6 to M7 vias already have a
  cut pitch of 0.078 um.
- The M4.W.3 markers lie inside the pool's memory footprints, where its
  0.216 um M5 stripes land on the memories' M4 supply pins. The pool's own
  run sampled other windows.
- The slews are BUFx2 cells from placement that drive crossbar wires of
  150 to 180 um between the areas north and south of the pool; the global
  route's repair with a 10% slew margin had estimated them under 0.288 ns.
