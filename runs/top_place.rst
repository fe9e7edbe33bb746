Top placement
=============

The top was placed on the partition views at 1.176 ns, with the partitions
as hard macros in the floorplan of ``doc/floorplan.rst``. Each run went
through ``make top-place``. Figures are at placement, with ideal clocks and
placement parasitics, slow corner unless marked.

Scan ports in functional mode
-----------------------------

The first run gave the scan ports 470 ps of input delay in ``func`` (40% of
the period, their share in ``scan_shift``) and missed by 82 ps:

.. code-block:: text

   slow   setup WNS    -82.2  TNS    -3852.0  hold WNS     21.7
   -82.2  scan_en  -> u_east.pipe_credit_data[38]$_DFF_P_/SE

``scan_en`` crosses the whole die from the west edge to the east band and
drives every scan enable of the top, and its buffer tree after placement
arrived at 1157 ps against a required 1075 ps. ``scan_mode`` missed the
pool's own setup arc (421.7 ps in the view) by 70 ps in the same way. Both
ports are static in functional mode and are only timed there so that the
flow repairs hold on the shift paths. Their ``func`` budget went down to
250 ps, which still brings them to the partitions' scan pins within the
700 ps that the partitions assume (``doc/budgets.rst``).

Unconstrained scan outputs
--------------------------

With the budget fixed, ``check_setup`` on the top listed five unconstrained
endpoints, ``scan_out[0]`` to ``scan_out[4]``. The partitions tie
``scan_out`` low until their chains are stitched, and
``write_timing_model`` gives a constant output no arc. Both SDC files now
hold the partitions' ``scan_out`` pins at 0 by case analysis, with the
reason above it, and ``check_setup`` is clean in both modes.

Fences
------

Without fences, 27 of the west registers left the west band, most of them
north towards the pool's configuration pins, and 15 crossbar registers
stood in the mouths of the channels. Fences around each group of registers
brought them home, but two faults of this OpenROAD showed up:

.. list-table::
   :header-rows: 1

   * - Try
     - Seen
   * - one fence for all crossbar registers, with a box north and one south of the pool
     - global placement took the region's bounding box (``Region area: 3945.348 um^2``), over the pool
   * - placement improver on
     - ``DPL-0200`` (unexpected displacement), then ``DPL-0033`` with 128 registers out of their region and 8 overlaps
   * - improver off, four single-box fences
     - ``check_placement`` stopped with ``vector::_M_range_check: __n (which is 645) >= this->size() (which is 447)``

The working setup has one box for each region (west, east, north for slots 0
and 1, south for slots 2 and 3) in global placement, and removes the fences
in the pre-detailed-placement hook. Detailed placement then legalizes every
register where global placement left it, and all stay in their regions:

.. code-block:: text

   u_ahb_slave: W 113    u_bridge_core: W 107    u_reset: W 7
   u_east: E 128         u_crossbar: N 176 S 176

Short rows
----------

``check_power_grid`` on the placed top found 22 instances off the grid: end
caps and two cells in pieces of rows, about 4.7 um long, that the
partitions' halos leave at the channel mouths. No M7 stripe crosses them.
The top's grid script now drops every piece of row shorter than the M7
pitch before it builds the grid (34 pieces), and both nets read
``All shapes on net VDD are connected`` and the same for VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Cells
     - Area (um2)
   * - scan ports at 470 ps
     - -82.2
     - -3852.0
     - +21.7 / +5.1
     - 3,492
     - 509.7
   * - scan ports at 250 ps
     - +53.2
     - 0
     - +20.6 / +4.6
     - 3,502
     - 510.5
   * - scan outputs held, no fences
     - +68.3
     - 0
     - +23.4 / +6.0
     - 3,488
     - 508.6
   * - fences, short rows dropped
     - +133.9
     - 0
     - +41.1 / +15.4
     - 3,604
     - 511.5

The partitions under the last run are the placed ``adm_pipe`` (WNS -0.5 ps,
39,977 cells) and ``adm_pool`` (WNS -0.6 ps, 20,745 cells). Worst paths of
the last run:

.. code-block:: text

   133.9  scan_en                                     -> u_pipe3/scan_en
   194.4  scan_en                                     -> u_east.pipe_depart_data[8]$_DFF_P_/SE
   218.5  u_reset.epoch$_SDFFCE_PP0P_/QN              -> verdict3_data[23]
   312.9  u_bridge_core.read_select[4]$_DFFE_PP_/QN   -> u_bridge_core.read_data[0]$_DFFE_PP_/D
   472.1  u_pool/cfg_rvalid                           -> u_bridge_core.read_data[19]$_DFFE_PP_/D
   637.6  u_crossbar.egr_data[15]$_DFF_P_/QN          -> u_pipe2/xbar_egr_data[15]

Every crossing between partitions goes through a top register, and none is
close: the worst path out of a partition has 472 ps, and the worst crossbar
register into a pipe 638 ps. No register or partition pin needed moving.

Not checked
-----------

The top was not routed, so no overflow, DRC or IR figure exists yet. The
routability estimate of global placement is pessimistic over the partitions,
where only M7 and the corridors are free (``Total routing overflow: 1912``
in the first run). There is no clock tree yet, hold is not repaired, and the
partition views are estimates from placement. A sign-off early run on the
top's netlist, with the views named as macros in a scratch configuration,
passed ``constrained`` and ``exceptions``. ``sdc`` failed only because the
top's sign-off configuration gives no budget for ``core_rst_n`` and the
scan ports in ``func`` (entries in ``doc/flow.rst``).

Chains stitched
---------------

With ``flow/common/scan_stitch.tcl`` hooked in after global placement, every
level was placed again (``make pipe-abstract pool-abstract top-place`` on
commit ``d94650e``). The partitions' ``scan_out`` pins are now driven by the
last flop of each chain, so the case analysis that held them at 0 in the top's
SDC files was removed. The stitch log gives the chains:

.. code-block:: text

   scan: chain scan_in to scan_out on core_clk, 1865 flops, bands of 10 rows, 3642.4 um of wire estimated
   scan: chain scan_in[5] to scan_out[5] on core_clk, 618 flops, bands of 32 rows, 2001.9 um of wire estimated
   scan: chain scan_in[6] to scan_out[6] on ahb_clk, 107 flops, bands of 10 rows, 257.3 um of wire estimated

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS with chains (ps)
     - Worst path with chains
   * - ``adm_pipe``
     - -0.5
     - -8.8
     - ``scan_en`` to the egress unit's scan enables, register to register +27.2
   * - ``adm_pool``
     - -0.6
     - +2.3
     - ``scan_mode`` to the statistics banks' forward data
   * - ``adm_top``
     - +133.9
     - +120.9
     - ``scan_mode`` to ``u_pipe3/scan_mode``

The pipe's worst paths are the at-speed ``scan_en`` paths that the flow keeps
in ``func`` for hold repair. Every level stays within 59 ps (5% of the
period) of closing at placement.
