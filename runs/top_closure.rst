Top closure
===========

The top was built again by ``make top-final`` (8 threads) on the partition
views of the flow of commit ``61dfc0a``, with three changes: a denser grid
fed from a new pad plan, the clock trunk and taps on M6 and M7, and drivers
sized by wire length. The first closure top (flow of commit ``014cd26``)
kept the trunk's spacing rule on the tap nets too, and the second (flow of
commit ``291af01``) left it off them. Both went through placement with no
change between them. Each was then held to sign-off by
``signoff run signoff/adm_top.toml --only ... -j 4``.

Drop with the memories' stated power
------------------------------------

The top takes a hardened block's power from the ``power_mw`` figure of its
own last full sign-off run. Those runs of the pipe and the pool came before
the locked limits gave the memories their power, so the top still counts
12.56 mW for each pipe and 7.08 mW for the pool (60.0 mW in all), as its IR
log shows (``"u_pipe0" "0.012555758159599981"``). The partitions' runs of
the ir check with the locked power read 29.6 mW and 19.1 mW
(``Total power : 2.96e-02 W`` and ``1.91e-02 W``), but such a run records no
``power_mw`` figure, and the top would prefer a full run anyway. Until the
partitions have full runs under the locked limits, the top's drop with the
memories' power was measured with a scratch configuration that includes
``signoff/adm_top.toml`` and adds ``macro_mw.adm_pipe = 29.556`` and
``macro_mw.adm_pool = 19.082`` (each partition's logic power plus its
memories' stated power, 140.0 mW in all). It is not committed.

On the top of commit ``b70f1cc`` the drop then rose from 1.38% to 3.09%:

.. code-block:: text

   fail drop/VDD: 2.7451 % (at most 2.2), 19.2 mV at u_pipe3 (226.263, 61.216)
   fail drop/VSS: 3.0857 % (at most 2.2), 21.6 mV at u_pipe1 (226.661, 163.284)

Nearly all of the current goes to the partitions' M6 straps through the V6
arrays where the M7 stripes cross them, and the worst points were the
pipes' M6 pins. The pad plan also fed each pad at one point, and the east
column, a tile of 16.96 um, put a VDD and a VSS point 3.2 um apart, too close
for two 16 um pads. A scratch drop analysis in OpenROAD with sign-off's
resistances and instance powers, which gave sign-off's 2.75% and 3.09% on
the unchanged top, compared grids on the routed top of commit ``b70f1cc``:

.. list-table::
   :header-rows: 1

   * - M7 stripes (um)
     - M8, M9 straps (um)
     - Pads
     - VDD (%)
     - VSS (%)
   * - 0.544, pitch 21.6
     - 1.6, pitch 10.8
     - one point a pad
     - 2.75
     - 3.09
   * - 0.544, pitch 21.6
     - 1.6, pitch 10.8
     - 16 um pads, M9 nodes
     - 2.27
     - 2.37
   * - 0.544, pitch 21.6
     - 2.0, pitch 6.0
     - 16 um pads, M9 nodes
     - 2.01
     - 2.09
   * - 0.544, pitch 14.4
     - 1.6, pitch 10.8
     - 16 um pads, M9 nodes
     - 1.05
     - 1.16
   * - 0.544, pitch 14.4
     - 1.6, pitch 5.4
     - 16 um pads, M9 nodes
     - 0.73
     - 0.78
   * - 0.544, pitch 12.8
     - 1.6, pitch 5.4
     - 16 um pads, M9 nodes
     - 0.67
     - 0.60

A pitch of 10.8 um puts every other M7 stripe off the 32 nm grid of M7, and
gave 1.30% and 1.14% with the old straps. The grid of the fifth row is the
new one, with M7 stripes taking 12% of the M7 tracks (``flow/adm_top/pdn.tcl``),
and the pads stand 20 um apart along rows 40 um apart
(``flow/adm_top/bumps.tcl``, 51 pads of each rail, fed at 426 VDD and 450 VSS
nodes). Sign-off on that grid:

.. list-table::
   :header-rows: 1

   * - Top
     - Power
     - VDD
     - VSS
   * - ``b70f1cc``
     - 60.0 mW (committed configuration)
     - 1.380%, wire3351 (198.45, 119.61)
     - 1.314%, u_pipe1 (226.661, 163.284)
   * - ``b70f1cc``
     - 140.0 mW
     - 2.745%, u_pipe3 (226.263, 61.216)
     - 3.086%, u_pipe1 (226.661, 163.284)
   * - ``b70f1cc`` with the new grid and pads
     - 140.0 mW
     - 0.728%, u_pool (168.48, 112.36)
     - 0.784%, u_pipe3 (226.661, 61.379)
   * - first closure top
     - 60.0 mW (committed configuration)
     - 0.661%, clkbuf_4_0_0_clknet_branch_east (269.622, 107.19)
     - 0.718%, clkbuf_0_clknet_branch_west (67.446, 112.86)
   * - first closure top
     - 140.0 mW
     - 0.728%, u_pool (168.48, 112.36)
     - 0.784%, u_pipe3 (226.661, 61.379)
   * - second closure top
     - 60.0 mW (committed configuration)
     - not measured
     - not measured
   * - second closure top
     - 140.0 mW
     - not measured
     - not measured

Clock trunk and taps
--------------------

On the top of commit ``b70f1cc`` the trunk nets already ran on M6 and M7,
since the global router gives the clock range to clock nets that drive only
buffers. It takes a net with a register clock pin among its sinks as a
leaf, and the partitions' clock pins are register clocks in their views, so
the three tap nets got the signal layers. The new layer report on that
top:

.. code-block:: text

   clock_report: ERROR layers: clknet_tap_east 25.7 um: nothing on M6-M7, ... off M6-M7 away from the pins: M2 3.7 um, M3 21.1 um
   clock_report: ERROR layers: clknet_tap_pool 7.9 um: nothing on M6-M7, ... off M6-M7 away from the pins: M5 7.4 um
   clock_report: ERROR layers: clknet_tap_west 24.3 um: nothing on M6-M7, ... off M6-M7 away from the pins: M2 2.5 um, M3 21.1 um

In a scratch session, giving the views' clock-to-output arcs the type
``combinational`` made the router take the tap nets as nets inside the
tree, but only for nets built after the swap, so ``flow/adm_top/grt_post.tcl``
builds the tap nets again on such stand-ins after the stage's repair. A
library read after the repair stopped the session (``map::at``), so the
stand-ins are read before global routing. With the spacing rule on M6 and
M7, the detailed route of a trial dropped the trunk to M4 under five M7
stripes, where the rails' via stacks leave no M6 track at 0.096 um of
spacing. With the rule on M7 alone (first closure top), every net but two
kept to M6 and M7: ``clknet_trunk_centre`` ran 7.2 um on M5 beside the
pool's tap, which shares its column with the trunk's way down to the band,
and ``clknet_trunk_registers`` dipped 0.8 um to M4 under one stripe. The
second closure top keeps the rule to the trunk:

.. code-block:: text

   (the second closure top's clock report was not run; the layers above are
   the first closure top's)

Long crossbar wires
-------------------

The 25 slew pins of the top of commit ``b70f1cc`` were single-sink wires of
150 to 180 um over the pool, each driven by a ``BUFx2`` from the placement's
repair. Their drivers are now sized from their length before detailed
placement (derived in "Physical flow", section "Long wires of the top"). On
both closure tops that step sized 176 drivers to ``BUFx4`` and 69 to
``BUFx6f`` and put a ``BUFx4`` repeater at the west channel mouth on the two
268 um wires from the west edge (``net1185``, ``net1187``). The slews at the
slow corner, from the sign-off layout and its ``SS`` parasitics:

.. list-table::
   :header-rows: 1

   * - Top
     - Pins over 0.32 ns
     - Worst pin
     - Wire
   * - ``b70f1cc``
     - 25
     - ``_2245_/C``, 408.1 ps
     - ``net2754``, 177.3 um, ``BUFx2``
   * - first closure top
     - 0
     - ``_2257_/C``, 289.9 ps
     - ``net2748``, 183.9 um, ``BUFx6f``
   * - first closure top, the same wire as before
     - 
     - ``_2245_/C``, 199.4 ps
     - ``net2754``, 176.6 um, ``BUFx6f``
   * - second closure top
     - not measured
     - not measured
     - not measured

Sign-off
--------

The closure tops were built on the partition views of the flow of commit
``61dfc0a``. The partitions have since been rebuilt (``runs/pipe_closure.rst``),
so no closure top was run through a full sign-off, and none was built on the
rebuilt partitions' views. The top in ``build/`` is still the one of commit
``b70f1cc``, and its full sign-off figures stand in ``runs/signoff_top.rst``.

Not checked
-----------

The second closure top's drop, slews and clock layers, the top's DRC with
the new grid, a full sign-off of any closure top, and the top on the rebuilt
partitions were not run. The drop with the memories' power rests on a
scratch configuration that gives the partitions' power by hand, since the
top reads a partition's power from its last full run.

Top on the rebuilt partitions
=============================

The top was built by ``make top-final`` (8 threads) on the views of the
partitions rebuilt in this pass (``runs/pipe_closure.rst``, section "Second
closure pass"), with the flow of commit ``605f75a`` and the ECO route's fix
below. Floorplan to detailed route took 25 minutes, and the main detailed
route ended with no violation. The final stage then ran the port ECO and the
top's hold round.

The first final stage stopped in the port ECO's detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ahb_slave.ahb_hrdata\[15\]$_SDFFE_PN0P_/SE does not have access point
   Error: density_fill.tcl, 18 eco: detailed route failed: DRT-1231

The retry in ``flow/common/eco_route.tcl`` now reads that form, and the
second final stage went on:

.. code-block:: text

   eco: 7 ports to buffer
   eco: u_ahb_slave.ahb_hrdata\[15\]$_SDFFE_PN0P_/SE has no access point, net3077 opened again
   eco: 3 slew violations, worst hold slack -12.8 ps on the extracted wires
   eco: 791 new or resized cells
   eco: 1582 nets routed again
   eco: worst hold slack 25.0 ps after the repair, before extraction

The port ECO's detailed route held at 44 violations for its last 45 passes,
and the hold round's route ended with the same 44
(``6_eco_repair_drc.rpt``): shorts and spacing on M1 and M2 between the
scan_in port buffers' nets and ``scan_out[2]``, ``net3436`` and ``net2829``,
and between clock nets (``clknet_0_ahb_clk``, the north and east branches)
and VDD or VSS. Sign-off's routing check did not count them (a pending row
for them failed with "nothing fails under the pending row"), and its drc
check judges the layout itself.

Sign-off of that top (``signoff run signoff/adm_top.toml -j 8 --record``):

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.060094 ns (at least 0), scan_in[3] to u_pipe3/scan_in; 1 of 2765 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst wire1184/A 0.6498 ns (at most 0.32), wire1186/A 0.624 ns (at most 0.32)
   FAIL  crossings    6 of 8 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ahb_slave.request_wdata[11] (ahb_clk) to scan_out[6] (core_clk)
           fail other/u_ahb_slave.access_addr: u_ahb_slave.access_addr, scan_out: matches no crossing that an earlier entry has not taken
   FAIL  routing      6 of 7 items passed
           fail pending/rules/*: nothing fails under the pending row adm_top:routing:rules/*: remove the row
   PASS  clocks, grid, lvs, macros, ir, power, gatesim, mutants, bench, coverage and the rest listed in the run's log

The setup miss and the slew pins have one cause. The placement had already
put repeaters on the two 268 um wires from the west edge (``wire1184``,
``wire1186``, and ``xbar_repeater_1``), and the port ECO then put a
``BUFx2`` at the scan_in port in front of them, which drives 34 fF:

.. code-block:: text

     1    0.7715    0.0120    0.0030    0.7920 ^ scan_in[3] (in)
     1   34.3493    0.2777    0.0597    0.8517 ^ port_buffer_scan_in_3_/Y (BUFx2_ASAP7_75t_R)
     1   12.1273    0.0423    0.3282    1.1799 ^ wire1184/Y (BUFx12f_ASAP7_75t_R)
     1   26.6804    0.1030    0.1646    1.4031 ^ xbar_repeater_1/Y (BUFx4_ASAP7_75t_L)
                    0.1651    0.0457    1.4488 ^ u_pipe3/scan_in (adm_pipe)
                                       -0.0601   slack (VIOLATED)

The port ECO takes one buffer size for every port; a buffer sized for its
wire, or placed by the repeater, is the fix, and was not made in this pass.
The crossing entry named the last flop of the ahb_clk scan chain, which the
stitching by location now makes ``u_ahb_slave.request_wdata[11]``; the
entry in ``signoff/adm_top.toml`` now names that register, and no run has
judged it since. The hold round (the top's margin and 15 ps more) added
791 cells, 13.72% of the top's cell area against the 10% limit
(``make check-cell-mix LEVEL=adm_top``); on the top of ``b70f1cc``, without
the added 15 ps, the figure was 3.07%.

The run ended ``SIGNOFF FAIL adm_top (not signed off): 25 passed; failed:
crossings, routing, slack; open: electrical``. Among what passed: drc (no
marker, so the 44 router markers of the ECO left nothing that the deck
flags), ir (0.728% VDD, 0.785% VSS at 140.3 mW with both partitions' full
runs' power), levels (both partitions' full runs pass on the same GDS),
mutants (29 of 30, 19 of 20 in control), and hold at the top at +1.4 ps.

The project's own checks on these outputs (``make check-flat-timing``,
``make check-clock-report``, ``make check-ir-sum``, and on each level's
``6_final.odb`` ``make check-cell-mix``, ``make check-scan-shift`` and
``make check-floorplan``):

.. code-block:: text

   flat_timing: func SS: setup -67.4 ps, hold 6.7 ps   (scan_in[3] to u_pipe3/.../SI)
   flat_timing: func FF: setup 224.9 ps, hold 10.7 ps
   flat_timing: scan_shift SS: setup 5006.6 ps, hold 6.7 ps
   flat_timing: scan_shift FF: setup 5298.9 ps, hold 10.7 ps
   flat_timing: FAIL
   clock_report: func SS: pin to sink 529.4 ps (-65.6 ps), limit 595 ps, PASS
   clock_report: func SS: u_pool tap to sink 328.2 ps, limit 350 ps, PASS
   clock_report: func SS: tap spread 28.3 ps (u_pool to u_pipe0), limit 30 ps, PASS
   clock_report: ERROR func SS: skew across the block 144.6 ps, limit 100 ps
   clock_report: ERROR func FF: tap spread 31.0 ps (u_pool to u_pipe0), limit 30 ps
   clock_report: ERROR layers: clknet_trunk_centre 162.3 um: M6 92.0 um, M7 60.7 um, ...; off M6-M7 away from the pins: M5 7.1 um
   clock_report: ERROR layers: clknet_trunk_registers 112.7 um: ...; off M6-M7 away from the pins: M5 0.3 um
   clock_report: FAIL
   ir_sum: sum          1.373   1.450   limit 3.0
   ir_sum: PASS
   cell_mix: adm_pipe SLVT 15.4%, hold buffers 7.82%: PASS
   cell_mix: adm_pool SLVT 15.4%, hold buffers 6.47%: PASS
   cell_mix: adm_top SLVT 7.1%, hold buffers 13.72%: FAIL
   scan_shift: PASS on adm_pipe (256 bits after 5638 cycles), adm_pool (1865) and adm_top (all seven chains)
   check_floorplan: PASS on adm_pipe, adm_pool and adm_top

The rebuilt pipe's sinks lie 169.9 to 273.9 ps from its tap at SS, where
the pool's lie 287.1 to 328.2 ps from its own; that spread, not the trunk,
gives the 144.6 ps across the block. It was not worked on in this pass.

Port buffers sized for their wires
----------------------------------

``flow/adm_top/final_eco.tcl`` now gives a port buffer whose output net
spans more than 50 um a ``BUFx12f`` before the hold round, which legalizes
and routes it again. The final stage was run again from the same route
(35 min):

.. code-block:: text

   eco: port_buffer_scan_in_6_ drives 61.1 um, now BUFx12f_ASAP7_75t_R
   eco: port_buffer_scan_in_3_ drives 98.0 um, now BUFx12f_ASAP7_75t_R
   eco: port_buffer_scan_in_1_ drives 98.3 um, now BUFx12f_ASAP7_75t_R
   eco: 3 port buffers sized for their wires
   eco: 794 new or resized cells

On the path of the miss, the buffer's output slew fell from 0.278 to
0.014 ns, and the slew at the repeater's input from 0.650 to 0.537 ns,
which is the RC of the ~100 um wire between them (35 fF):

.. code-block:: text

     1   35.1150    0.0138    0.0311    0.8294 v port_buffer_scan_in_3_/Y (BUFx12f_ASAP7_75t_R)
     1   12.1256    0.0372    0.2840    1.1133 v wire1184/Y (BUFx12f_ASAP7_75t_R)

Sign-off's first checks on that top read setup -2.4 ps at the same
endpoint (was -60.1 ps), 2 slew pins (wire1184/A 0.537 ns, wire1186/A
0.348 ns, were 0.650 and 0.624 ns) and passed crossings with the corrected
entry. The hold buffers stay at 13.71% of the top's cell area.

The full sign-off of that top (``signoff run signoff/adm_top.toml -j 14
--record``, 33 min) gives:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        29 of 30 items passed
   SIGNOFF OPEN adm_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both open items stand in ``signoff/pending``: setup -2.4 ps at
``scan_in[3]`` into ``u_pipe3/scan_in`` and the 2 slew pins above. All else
passes, among it drc (no marker), routing, crossings, levels (both
partitions' full runs), ir (0.785% at 140.3 mW), clocks, mutants (29 of 30,
19 of 20) and hold (+2.2 ps). The own checks on its outputs:

.. code-block:: text

   flat_timing: func SS: setup -11.4 ps, hold 6.8 ps    (scan_in[3] to u_pipe3/.../SI)
   flat_timing: func FF: setup 246.9 ps, hold 10.8 ps
   flat_timing: scan_shift SS: setup 5062.7 ps, hold 6.8 ps
   flat_timing: scan_shift FF: setup 5320.9 ps, hold 10.8 ps
   flat_timing: FAIL
   clock_report: ERROR func SS: skew across the block 144.5 ps, limit 100 ps
   clock_report: ERROR func FF: tap spread 31.0 ps (u_pool to u_pipe0), limit 30 ps
   clock_report: ERROR layers: clknet_trunk_centre ...; off M6-M7 away from the pins: M5 7.1 um
   clock_report: ERROR layers: clknet_trunk_registers ...; off M6-M7 away from the pins: M5 0.3 um
   clock_report: FAIL
   ir_sum: sum          1.373   1.450   limit 3.0
   ir_sum: PASS
   cell_mix: hold buffers 933 cells, 95.1 of 693.6 um2, 13.71% (limit under 10%): FAIL

Scan shift and the floorplan check were run on the top before its port
buffers were resized (PASS, above) and not again.

Third closure pass of the top
=============================

The partitions stay those of the second closure pass. Three changes to the
top, each judged on a trial before the next, from the same placement:

1. The ECO's incremental global routes now run on the partitions' stand-in
   views without their M6 obstructions, as the main global route does, and
   route clock nets on M6 and M7 (``flow/adm_top/eco_views.tcl``). On the
   top of the second closure pass, ``port_buffer_scan_in_3__net`` had come
   back from the ECO on M2 (264 um) and M3 (98 um); the route before the
   ECO had that wire on M7 (95.6 um). The global router gives no M7
   capacity over a block with an M6 obstruction, so the ECO's new net could
   not cross ``u_pipe2``.
2. Before the port ECO, the final stage extracts the routed wires, reads
   each partition's tap arrival, and puts a ``BUFx2`` ahead of the pool's
   tap driver while the pool's tap is more than 10 ps ahead of the latest
   pipe's at the fast corner.
3. ``flow/adm_top/branch_trim.tcl`` takes pads out of the top's register
   branches, at the tree step and again in the final stage, while the hold
   shortfall falls by more than 2%, no more endpoints come within 20 ps of
   setup, and each branch stays within 29.4 ps of the mean of the top's
   registers (half of sign-off's port-register window of 5% of the period).

Trial 1: stand-in views in the ECO and the pool's tap pad
---------------------------------------------------------

The final stage alone was run again (``make top-final``, 41 min):

.. code-block:: text

   eco: slow taps: pipes 207.8, 203.7, 207.5, 203.9, pool 190.3 ps, pool 17.5 ps ahead of the latest pipe
   eco: fast taps: pipes 140.9, 137.2, 140.6, 137.4, pool 123.6 ps, pool 17.3 ps ahead of the latest pipe
   eco: clkbuf_tap_pool_eco_1 ahead of clktap_pool, 12.5 ps at the fast corner, gap now about 4.8 ps
   eco: slow taps: pipes 209.0, 204.9, 208.7, 205.1, pool 208.2 ps, pool 0.9 ps ahead of the latest pipe
   eco: fast taps: pipes 142.0, 138.3, 141.7, 138.4, pool 133.6 ps, pool 8.4 ps ahead of the latest pipe
   eco: 0 slew violations, worst hold slack -13.1 ps on the extracted wires
   eco: 793 new or resized cells

``port_buffer_scan_in_3__net`` now runs 97.5 um on M7. Sign-off of that top
(``signoff run signoff/adm_top.toml -j 6``, into a folder of its own, not
recorded) read setup +89.9 ps (was -2.4 ps) and no slew pin at the old
places, and failed on three items:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst place2858/Y 0.3209 ns (at most 0.32)
   fail hold/func/FF: -0.000972 ns (at least 0), credit1_data[15] to u_east.pipe_credit_valid[1]$_SDFF_PP0_/D
   fail rules/Short/M6: 1 in .../routing/violations.txt: egr_data[21] and inst:u_pipe1 at 204.041 175.504 um
   fail shorts: 1 shorts: adj_data[39] to egr_data[21]
   SIGNOFF FAIL adm_top (not signed off): 25 passed; failed: routing, lvs, slack, record; open: electrical

The hold miss lies on a port path into the east branch's registers, which
the tree step had padded to 526.1 ps against 504 to 506 ps on the other
branches; in the sign-off of the second closure pass, on the same tree,
the reference register of the port budgets, chosen near the mean, sat
59.5 ps ahead of ``u_east.pipe_credit_valid[1]`` at FF. The
short is one of the violations that the ECO's detailed route left: the
hold round's route ended with 23, and the port ECO's had ended with 23
before it. place2858 drives a 320 um net on M2 and M3 along the channel,
routed again by the hold round.

Trial 2: branch trim at the tree step
-------------------------------------

From the tree step on (``make top-final``: tree 1.2 min, global route
1.3 min, detailed route 16 min, final 43 min). The tree step's trim:

.. code-block:: text

   branch trim: hold shortfall 4787.7 ps at a 10 ps margin, 0 endpoints within 20 ps of setup
   branch trim: east without clkbuf_branch_pad_18, hold shortfall 3085.6 ps, 7.0 ps from the mean
   branch trim: east without clkbuf_branch_pad_17, hold shortfall 1528.0 ps, 18.7 ps from the mean
   branch trim: east keeps clkbuf_branch_pad_16 (without it: hold shortfall 89.6 ps, 0 endpoints near setup, 37.4 ps from the mean)
   branch trim: north without clkbuf_branch_pad_27, hold shortfall 1329.5 ps, 9.6 ps from the mean
   cts: branch west registers at 504.3 ps after the trim
   cts: branch east registers at 478.8 ps after the trim
   cts: branch north registers at 483.4 ps after the trim
   cts: branch south registers at 505.0 ps after the trim

A first version of the trim had no bound on a branch's distance from the
mean and took the east branch to 432.7 ps, 94 ps ahead of its padding; it
was stopped in the global route, since sign-off holds the registers on
port paths within 58.8 ps of the mean. The final stage's trim took two
pads off the south branch (hold shortfall at 25 ps from 5553.7 to
4453.2 ps), and its hold round added 636 cells (793 before). On that top,
``signoff run --only slack,electrical,clocks`` and flat timing on its
outputs read:

.. code-block:: text

   setup/func/SS | 0.059928 ns (at least 0), credit2_valid to u_east.pipe_credit_valid[2]$_SDFF_PP0_/D
   hold/func/FF | 0.016287 ns (at least 0), depart0_data[15] to u_east.pipe_depart_valid[0]$_SDFF_PP0_/D
   slew/func/SS | 0 pins over; worst place2857/Y 0.3187 ns (at most 0.32)
   port_skew/func/SS/core_clk | 0.0099326 ns (at most 0.0588), ...; 0 of 164 port registers over
   flat_timing:   func  FF      301.9  0.0        14.4  0.0       0
   flat_timing:   func  SS      8.0    0.0        18.4  0.0       0
   cell_mix: hold buffers 767 cells, 78.0 of 676.5 um2, 11.53% (limit under 10%): FAIL

The egr_data[21] short on M6 at u_pipe1's edge was again in the report of
the hold round's route. On that top's routed database, before the hold
round, the endpoints under each hold margin were:

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Endpoints under it
     - Hold shortfall (ps)
   * - 10
     - 68
     - 657.5
   * - 15
     - 222
     - 971.4
   * - 18
     - 427
     - 1,685.8
   * - 20
     - 523
     - 2,617.6
   * - 25
     - 648
     - 5,606.1

Flat and sign-off hold sat 10.6 and 8.7 ps under the round's 25 ps, so the
round's addition to the top's 10 ps margin went from 15 to 8 ps, which
should leave about 7 ps flat with about 200 fewer buffers. The final stage
now also routes again the nets that the ECO's routes left with a violation.

Trial 3: 8 ps more hold margin and a route of the violating nets
----------------------------------------------------------------

From the same route. The final stage's trim took one pad off the south
branch (hold shortfall at 18 ps from 1640.3 to 1119.1 ps), and the hold
round added 397 cells (636 at 15 ps more). The first version of the route
after the hold round opened every signal and clock net of the hold
round's violation report (9 nets: five clock nets in M1 and M2 spacing
violations beside the rails, ``scan_out[2]`` and
``port_buffer_scan_in_2__net`` in M2 shorts, and ``net2830`` in a short on
M6 with ``u_pool``'s obstruction). The detailed router stopped on signal 11
in its guide processing (``Start 4th guides tiles iteration``), 51.5 min
into the stage. The route now opens only the signal nets in a short.

A second run of the stage, with the route limited to the three signal
nets in a short (``scan_out[2]``, ``port_buffer_scan_in_2__net`` and
``net2830``), stopped the same way, 50.6 min in:

.. code-block:: text

   eco: round 1, 3 signal nets in a short after the ECO's route: scan_out[2], port_buffer_scan_in_2__net, net2830
   eco: partition views for global routing on, 5 copies swapped, 14 M6 blockages at the top
   eco: partition views for global routing off, 5 copies swapped, 0 M6 blockages at the top
   Signal 11 received

So the crash does not depend on which nets are opened: it comes with a
third incremental global and detailed route in the same session. The
flow was returned to the final stage of trial 2 (15 ps more margin, no
second route), whose database is the one that ``make signoff`` judged
below; its stamp was rewritten by hand, since the stage's inputs are again
those that built it. What is left open there: the hold buffers at 11.53%,
the M6 short at ``u_pipe1``'s edge, and the skew across the block.

The top judged by make signoff
------------------------------

``make signoff`` from a clean clone of ``774ae08`` judged trial 2's
database (``runs/release_1_0.rst``). Before and after the third closure
pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second closure pass
     - Third closure pass (release run)
   * - setup, func SS (views)
     - -2.4 ps
     - +59.9 ps
   * - hold, worst corner (views)
     - +2.2 ps
     - +16.3 ps
   * - slew pins over 0.32 ns
     - 2 (worst 0.537 ns)
     - 0 (worst 0.3187 ns)
   * - flat timing, func SS setup / hold
     - -11.4 / +6.8 ps
     - +8.0 / +18.4 ps
   * - tap spread SS / FF
     - 28.3 / 31.0 ps
     - 10.8 / 21.9 ps
   * - skew across the block SS
     - 144.5 ps
     - 153.3 ps
   * - trunk off M6-M7
     - 7.1 um (centre) and 0.3 um
     - 19.6 um (``clknet_tap_west`` on M3) and 0.3 um
   * - hold buffers of the top's cell area
     - 13.71%
     - 11.53%
   * - routing
     - pass (44 router markers unflagged)
     - 1 M6 short at ``u_pipe1``'s edge (open)
   * - drop VDD / VSS
     - 0.728 / 0.785%
     - 0.728 / 0.785%

The skew grew by the pool tap's pad: the pool's registers are the latest
sinks of the block after it, and the pipes' memory clock pins stay the
earliest (169.7 ps after their tap at SS).
