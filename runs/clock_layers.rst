Clock tree layers of the release 1.3 top
========================================

The clock report's layer check (``make check-clock-report``) failed on the
top of release 1.3 (``adm_top`` of commit ``368c103``) on three nets that
left M6 and M7 away from their pins, 14.6 um in all:

.. code-block:: text

   clknet_tap_east 26.1 um: M6 3.6 um, M7 9.0 um, pin access 4.4 um, ...; off M6-M7 away from the pins: M5 9.2 um
   clknet_tap_west 24.2 um: M6 2.8 um, M7 16.8 um, pin access 0.3 um, ...; off M6-M7 away from the pins: M5 4.4 um
   clknet_trunk_registers 112.0 um: M6 47.8 um, M7 60.5 um, pin access 2.3 um, ...; off M6-M7 away from the pins: M4 1.0 um

Causes
------

Each was read from the wires and guides of that top's databases
(``5_1_grt.odb`` and the final ``6_1_fill.odb``).

* ``clknet_tap_east``: the main global route gave the net M5 guides in the
  column x 205.20 to 205.77 um from y 103.17 to 112.86 um, down the east
  channel from the tap to ``u_pipe3``'s clock pin, and the detailed route
  followed them. The partitions' stand-ins with combinational
  clock-to-output arcs, on which ``flow/adm_top/grt_post.tcl`` routes the
  tap nets again, did not keep the net on the clock layers. The channel's
  M7 tracks beside the pipes there carry crossbar wires (``net3118`` to
  ``net3121``, ``eadj_data[26]``).
* ``clknet_tap_west``: the route came down M7 at x 131.280 um, over
  ``u_pipe2``'s edge, to y 104.080 um, the first free M6 track clear of the
  pipe's M6 obstruction, and reached the pin at y 101.772 um on M5, 2.3 um;
  at ``u_pipe0`` the same took 2.04 um. Between the pipes' edge
  (x 131.328 um) and the VSS stripe at x 131.488 um, the channel's one M7
  track (131.344 um) carried ``egr_data[36]``. The pins are on M4, 1.92 um
  from the pipes' corner at the band, so the check's 2 um reach leaves no
  room for such a step.
* ``clknet_trunk_registers``: before the trunk step of release 1.3 the net
  dipped under the VSS stripe at x 160.288 to 160.832 um north of the pool,
  which the check counts as a crossing under one stripe. The trunk step
  (now ``flow/retired/final_trunk.tcl``) took 21 stack shapes out of the
  grid there and routed the net again, and the new route ran on M4 at
  x 158.748 to 159.708 um, y 176.652 um, under the M6 ends of crossbar
  wires that step down from M7 to their registers (``net2985``,
  ``net2967``, ``net3231``, ``net3203``, ``net2958``, ``eadj_data[47]``).

Trials
------

The trials ran the final stage's fix sessions on a copy of the signed-off
top's final database, 8 threads each:

#. Signal nets with any M6 or M7 wire near a stray held out of the route
   (41 nets), the clock nets' wires destroyed and their drivers connected
   again, one route: ``clknet_trunk_registers`` came back on M6 and M7;
   the taps kept their strays, since the global router keeps a net's
   guides until its terminals change.
#. The clock nets built again, on the ``_tap`` stand-ins: the global route
   gave ``clknet_tap_east`` the same M5 guides.
#. Stand-ins with every timing group dropped: the global router kept the
   taps on M6 and M7, but placed the pipes' clock pins at mirrored
   positions (guides at y 10.3 and 213.8 um). Not used.
#. The ``_grt`` views, with every net on M6-M7 for the clock nets' global
   route (only the clock nets are routed in that session): guides on M6
   and M7 with M4 and M5 only at the pins. The detailed router takes its
   bottom and top layers from the same setting and stopped with DRT-0255,
   so the views' end now sets the layers back
   (``flow/adm_top/eco_views.tcl``).
#. With that, and M7 blocked beside every partition clock pin of the stray
   nets for the global route: no stray at the west and at ``u_pipe3``,
   but the route to ``u_pipe1``'s pin left its guides and ran M5 for
   2.1 um. The blockage now stands only beside a pin that a stray ends
   near, so ``u_pipe1``'s route comes straight down its column.

Full runs of the final stage
----------------------------

The first full run of the final stage (``make top-final``, its clock step
as in trial 5 but with the blockage only beside pins that a stray ends
near) ended its clock step with no stray, but the held step, which routed
the held nets in the usual way with the clock nets in place, took
``clknet_tap_east`` up the east channel on M5 for 10.5 um (x 205.500 um,
y 112.400 to 122.892 um), beside a held net's short into ``u_pipe2``'s M6
obstruction. That run was stopped. A trial that took the clock nets out of
the held nets' route, with blockages in the place of their wires, and
routed them again after it, ended the same way: the second clock route
ran M5 for 10.5 um, and a held net (``net3120``) now ran M7 at
x 205.712 um, the track on which the first full run's clock step had
brought the tap to ``u_pipe1``. The held step now blocks M6 and M7 over the
clock nets' new guides for the held nets' global route, and the clock
stays routed.

The final stage of commit ``18073ad`` then ran session by session in a copy
of the build folder from the top's routed database of release 1.3 (the
commands of ``FINAL_COMMAND_adm_top``, ``WORK_HOME`` the copy's, 8
threads), and the copy took the place of ``build/adm_top``; its stage key
was written from those commands with ``flow/stage.py``'s own function. The
port ECO, hold round and slew session repeated release 1.3's printed
figures exactly. Session times, in minutes: port ECO 26.4, hold round
22.5, slew 18.5, clock step 12.9, held step 13.7, three rounds on shorts
0.8, final report and GDS 1.8 (97 in all).

.. code-block:: text

   clock: clknet_tap_east found on M5 at 205.452 103.184 to 205.452 112.400
   clock: clknet_tap_west found on M5 at 131.436 120.848 to 131.436 122.892
   clock: clknet_tap_west found on M5 at 131.436 101.772 to 131.436 104.080
   clock: 2 trunk and tap nets off M6-M7 away from their pins, 10 signal nets held out: eadj_data\[26\], egr_data\[36\], pipe_depart_data\[53\], net3112, net3118, net3119, net3120, net3121, net3141, net2871
   clock: M7 blocked at 205.050 101.172 to 206.250 104.304 beside u_pipe3/core_clk
   clock: M7 blocked at 130.686 120.360 to 131.886 123.492 beside u_pipe0/core_clk
   clock: M7 blocked at 130.686 101.172 to 131.886 104.304 beside u_pipe2/core_clk
   clock: 0 trunk and tap nets off M6-M7 away from their pins after the clock's route
   clock: 10 held signal nets to route again
   clock: 19 guides of 2 clock nets blocked for the global route
   clock: 0 trunk and tap nets off M6-M7 away from their pins after the held nets' route
   fix: check 1: 8 Lef58SpacingEndOfLine, 86 Lef58EolKeepOut, 24 Metal Spacing, 10 Corner Spacing, 3 Min Width
   fix: round 1: no signal net in a short

Without the trunk step, ``clknet_trunk_registers`` keeps its dip under the
VSS stripe north of the pool, which the check counts as a crossing under
one stripe. Each tap now comes down the channel on M7 and reaches its
pipes' pins on M6, with M5 and M4 only at the pins (the check's pin
access, 1.6 um in all on ``clknet_tap_east`` and 1.1 um on
``clknet_tap_west``): at the west on the M7 tracks at x 132.176 and
132.240 um, east of the VSS stripe, and at ``u_pipe3`` on the track at
x 204.304 um.

Sign-off
--------

.. code-block:: text

   signoff run signoff/adm_top.toml -j 14 --out build/signoff/adm_top --record
   SIGNOFF PASS adm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=921.08 wire_length_um=2.2225e+05 power_mw=140.25 period_ns=1.176 setup_slack_ns=0.094958 hold_slack_ns=0.01416 ...

It took 23 minutes. ``make signoff SIGNOFF_BUILD=0`` then judged the three
levels' reports (``adm_pipe`` and ``adm_pool`` of release 1.3, commit
``118df0f``) and ran the own checks on the sign-off outputs, with
``signoff/pending`` empty:

.. code-block:: text

   adm_pipe                   PASS  SIGNOFF PASS adm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   adm_pool                   PASS  SIGNOFF PASS adm_pool: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   adm_top                    PASS  SIGNOFF PASS adm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-flat-timing          PASS  flat_timing: PASS
   check-clock-report         PASS  clock_report: PASS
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
   total: 16 passed, 0 open, 0 failed, 0 skipped of 16
   wall time: 11 min 59 s

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - ``18073ad``
     - ``368c103``
   * - Setup slack, SS (ps)
     - +95.0
     - +95.0
   * - Hold slack, SS and FF (ps)
     - +14.2, +16.8
     - +14.7, +17.2
   * - Flat timing, func SS setup and hold, FF hold (ps)
     - +12.0, +0.3, +9.7
     - +12.0, +1.4, +10.3
   * - Pin to sink at SS, skew across the block at SS and FF (ps)
     - 518.5, 99.3, 37.8
     - 518.6, 99.4, 37.8
   * - Tap spread at SS and FF (ps)
     - 4.1, 16.6
     - 4.8, 17.2
   * - Trunk and tap nets off M6-M7 away from their pins
     - none
     - 3 nets, 14.6 um
   * - Static drop of the top, VDD and VSS (%)
     - 1.256, 1.305
     - 1.256, 1.305
   * - Power (mW)
     - 140.25
     - 140.26
   * - Standard cells
     - 6,688
     - 6,688

The clock report's layers of the new top:

.. code-block:: text

   clknet_tap_east 27.5 um: M6 5.4 um, M7 20.6 um, pin access 1.6 um, jogs 0.0 um, under stripes 0.0 um, rule default, PASS
   clknet_tap_pool 8.2 um: M6 0.5 um, M7 7.1 um, pin access 0.5 um, jogs 0.0 um, under stripes 0.0 um, rule default, PASS
   clknet_tap_west 26.5 um: M6 4.7 um, M7 20.5 um, pin access 1.1 um, jogs 0.2 um, under stripes 0.0 um, rule default, PASS
   clknet_trunk_registers 112.0 um: M6 49.5 um, M7 60.5 um, pin access 0.6 um, jogs 0.6 um, under stripes 0.7 um, rule adm_trunk, PASS
   10 trunk and tap nets, 636.4 um, range M6-M7

``make picture-clock`` draws the pipes' taps of this top
(``runs/clock_tap_west.png``, x 126.5 to 136.5 um, and
``runs/clock_tap_east.png``, x 200.5 to 210.5 um, both y 99.5 to 125.5 um):
the trunk and tap wires on M7 red, on M6 green and below M6 orange, other
nets' M7 wires blue, the M7 stripes of the grid and the pipes hatched, and
the pipes' clock pins red.

The routes moved nothing but wires: the cells and the drop are those of
the top of ``368c103``, and the power is 0.01 mW lower. The skew keeps 0.7 ps to its limit and
flat hold at SS fell from +1.4 to +0.3 ps; neither path was traced. The
router's bare check after the held step listed the same 131 markers by
class as before, all on the check's tile edges
(``flow/adm_top/read_markers.tcl``: 0 of 131 off them), and no short.

Not done: ``signoff run --release``, and ``make signoff`` of a clean clone.
