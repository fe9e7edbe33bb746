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
more than 45 minutes without a result and was still running at the end of
the session, so the top has no routed database yet. Removing the overflow at
the channel mouths before that repair is the next step.
