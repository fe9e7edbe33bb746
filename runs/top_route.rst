Top global route trials
=======================

Before the routed partitions were ready, the top went through floorplan,
placement, clock tree and global route in a scratch work area, on views
written from the pipe's clock tree database (placement parasitics) and the
routed pool. Each trial ran ``global_route -allow_congestion`` on the same
clock tree database so that the congestion report lists every overflowing
cell.

Pool corridors at a quarter height
----------------------------------

The first trial used the pool with its two M6 corridors at a quarter and
three quarters of its height. The overflow was spread over the pool and the
channels beside it:

.. code-block:: text

   M2   506578   111160   21.94%   5 /  1 /  3170
   M3   629491    96866   15.39%   1 / 11 /  3330
   M7   646913    51212    7.92%   1 /  4 / 10252
   Total                          14 / 25 / 21261

Cells with no horizontal capacity inside the pool, at the band's height,
carried configuration and credit wires (``cfg_rdata``, ``pipe_credit_data``)
between the west and east bands, so the pool's corridor was moved to the
middle of its height, where the band crosses it. The overflow stayed at
21,233, because most of it was vertical, on M7 over the pool and on M3 in
the channels.

Layer adjustment
----------------

The platform holds back a quarter of every layer in global routing. The
top's wires can cross a partition only on M7 and in the corridors, so the
top keeps 95% of every layer (``flow/adm_top/fastroute.tcl``):

.. list-table::
   :header-rows: 1

   * - Trial
     - M3 overflow
     - M7 overflow
     - Total overflow
   * - quarter-height corridors, stock adjustment
     - 3,330
     - 10,252
     - 21,261
   * - middle corridor, stock adjustment
     - 4,266
     - 12,266
     - 21,233
   * - middle corridor, 5% adjustment
     - 1,683
     - 1,059
     - 4,485

What is left lies at the mouths of the channels beside the pool, where the
crossbar's wires from the pipes' east edges enter the areas north and south
of the pool (around x = 130 to 140 um and 190 to 200 um, y = 150 to 170 um
and 50 um). The top's global route therefore runs with
``-allow_congestion``, so that the detailed router and sign-off show what
remains. Spreading the crossbar registers along the channel mouths, or
moving the pipes' crossbar pins further from the pool's corners, was not
tried.

Top on the routed partitions
----------------------------

``make top-final`` on the routed partitions' views gave taps of 226.6 to
233.1 ps and top registers at 529 to 564 ps in the clock tree step. The
first global route still had the platform's adjustment, because ORFS sets
the layers in the floorplan stage (overflow 20,990); with the 5% adjustment
set again in a hook before global routing it left 3,592:

.. code-block:: text

   M3   788556   97171   12.32%   1 / 11 / 1460
   M5   572554   59289   10.36%   1 /  6 /  516
   M7   846356   42020    4.96%   0 /  3 /  974

The incremental global route after the resizer's design repair then ran for
more than 45 minutes without a result, so the top had no routed database
from that pass.

Why the mouths overflowed
-------------------------

The congestion report of that run put most of the overflow in gcells with
no capacity at all: 1,690 of the 3,592 were vertical overflow in gcells of
capacity 0, over the pool's north part and over the pipes' east edges. The
global router gives M7 no capacity above a partition's M6 obstruction. With
the partitions taken out of the database its M7 resources are 1,950,937;
with them in, 958,855, which is the share of the die outside their M6
obstructions (both counted with no layer adjustment on the clock tree
database of the trial below). So the crossbar's vertical wires had only the
channels, the open areas and the M7 over the M6 corridors, and the channels
carried some 390 nets across y = 155 um (guides of the routed-view run),
from the pipes' crossbar pins on the north two thirds of their east edges
and the pool's slot pins on its west and east edges.

Pins facing the open areas
--------------------------

The pipes' crossbar and scan pins now take the 42.12 um of the east edge
beyond the pool, and the pool's slot pins its north and south edges between
the corner banks (``doc/floorplan.rst``). The top's floorplan stops if a
crossbar pin faces a channel. A trial top was built on the partitions'
routed abstracts with the pins moved to where the rebuilt partitions' pin
placement put them, and the routed partitions' timing views:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Where
   * - pins facing the open areas, global route after placement
     - 220 (M7)
     - two nets
   * - same, after the clock tree
     - 222 (M7 220, M6 2)
     - the same two nets
   * - epoch ports next to the channels, after the clock tree
     - 0
     -

The two nets carried the verdicts' epoch bit, which the top drives from
the band, to ports in the middle of the pipes' stretch of the north and
south edges, straight over the pipes, where M7 has no capacity in the
global router. The incremental route after the design repair then stopped
on that overflow (GRT-0232). The epoch ports now take the end of the
stretch next to the channel (``flow/adm_top/pins.tcl``). With that the
global route, the design repair and the incremental routes finished in
93 s on 4 threads with no overflow.

Hold at the top
---------------

With a 20 ps hold margin the top's repair after the tree inserted 1,462
BUFx2, 15.8% of its own cell area (limit under 10%). The platform's
don't-use list bars every ``*xp*`` cell, the kit's delay cells
``HB1xp67`` to ``HB4xp67`` among them. With those freed for the top's
repair and the top's margin at 10 ps, it inserted 202 buffers, 3.5% of
the top's cell area, in the same trial.

Repair on the extracted wires
-----------------------------

The trial top was routed to its final stage with 4 threads (detailed route
16.4 min, 0 markers; port ECO with its detailed route 12.9 min, 0 markers)
and held to sign-off's slack and electrical checks on the trial views
(``build/trial_top.toml``, a copy of ``signoff/adm_top.toml`` pointing at
the trial, not committed):

.. code-block:: text

   fail slew/func/SS: 251 pins over; worst _2079_/B2 0.5744 ns (at most 0.32)
   fail hold/func/SS: -0.024343 ns (at least 0), u_pipe2/xbar_res_data[107]
        to u_crossbar.merge_data[107]$_DFF_P_/D; 64 of 2757 endpoints miss
   setup slack +54.2 ps

The worst slews were BUFx2 drivers of crossbar wires about 155 um long
between the areas south and north of the pool. The final report's own
extraction gave the same 251 pins and the same 0.5744 ns, while the global
route's repair had seen none of them.

A first answer was a round of ``repair_design`` and hold repair on the
extracted wires in the final stage. On the trial it found 276 slew misses
(130 buffers, 100 cells resized) and 136 hold endpoints (194 buffers) and
routed 826 nets again to 0 markers, but sign-off's electrical check then read
234 pins over, the worst at 1.139 ns, and 53 over their capacitance limit:
with no rows over the pool, the buffers placed on the long wires were
legalized away from them. The same round on the top built on the rebuilt
partitions gave a worst slew of 1.02 ns (flow extraction, 248 pins over).
The round keeps its hold repair only (``flow/adm_top/final_eco.tcl``).

The long wires ran on M3 and M5 through the channels because of the global
router's model of the partitions. It gives a block's M7 no capacity wherever
the block has an M6 obstruction: on the top's clock tree database it counts
958,855 M7 resources with the views as written and 1,950,937 with their M6
obstructions left out of the LEF (M3 is 844,485 either way). For global
routing only, ``flow/adm_top/fastroute.tcl`` gives each partition copy a
master that is its view without the M6 obstruction and blocks the same M6
areas at the top, which blocks M6 alone; ``flow/adm_top/grt_post.tcl`` puts
the views back before the database is written. On the top's clock tree
database the global route then used 72,482 M7 resources instead of about
25,000 and left no overflow.

The routed top
--------------

``make top-final`` on the rebuilt partitions (flow of commit ``61dfc0a``)
took its clock tree in 0.7 min (taps 219.4 to 226.6 ps, the top's
registers padded to 521 to 542 ps), its global route stage in 1.3 min with
no overflow (85 slew misses repaired), its detailed route in 12.0 min on
8 threads with 6 M6 shorts at pipe 1's west edge, and its final stage in
23.5 min: the port ECO's route left 2, the hold round (73 new or resized
cells, 146 nets) 3, those 3 all on ``eadj_data[37]``. Sign-off kept one of them
(``runs/signoff_top.rst``).

The top was then built again with the rail stacks kept next to the
partitions and a 35% slew margin (commit ``b70f1cc``): global route with no
overflow (285 slew misses repaired), detailed route with 2 markers, final
stage with 0 (``runs/signoff_top.rst``).
