Clock trunk layers and a build from an empty folder
===================================================

Build from an empty folder
--------------------------

The machine's build cache was empty at the start of this pass, so every
level was built from the committed files into a new ``build/`` (a link to
a folder under ``/var/cache``), with the flow's fixed threads: ``make
pipe-final pipe-abstract`` (8 threads) and ``make pool-final
pool-abstract`` (4) side by side, then ``make top-final`` (8). No stamp was
written by hand. Stage times, in minutes:

.. list-table::
   :header-rows: 1

   * - Level
     - synth
     - floorplan
     - place
     - cts
     - grt
     - route
     - final
     - views
   * - ``adm_pipe``
     - 1.9
     - 1.1
     - 3.8
     - 2.6
     - 4.8
     - 95.4
     - 89.6
     - 1.7
   * - ``adm_pool``
     - 1.4
     - 1.0
     - 2.2
     - 1.4
     - 2.7
     - 29.2
     - 15.7
     - 0.9
   * - ``adm_top``
     - 0.3
     - 1.5
     - 4.0
     - 1.3
     - 1.5
     - 18.3
     - 56.9
     -

The partitions' stages are those of ``244f956``, which are the same files
as in ``499d134``. Each was signed off on its own, ``signoff run
signoff/adm_pipe.toml -j 6`` and ``signoff run signoff/adm_pool.toml -j
6``, beside the other builds:

.. code-block:: text

   SIGNOFF PASS adm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
     setup_slack_ns=0.008034 hold_slack_ns=0.004298 power_mw=29.672 cell_area_um2=6354.3
   SIGNOFF PASS adm_pool: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
     setup_slack_ns=0.014508 hold_slack_ns=0.016738 power_mw=19.071 cell_area_um2=2921.8

Both ``record`` checks passed against ``runs/signoff.csv``, whose figures
came from ``make signoff`` of ``499d134``, so the flow rebuilt both
partitions to the same figures from nothing. The three SPEF files that the
pool's sign-off wrote (SS, TT, FF) are identical but for their headers.

Cause of the strays
-------------------

On the top's ``5_route.odb`` the layer check of ``make check-clock-report``
found one stray, as on ``499d134``: ``clknet_trunk_registers`` on M5 from
y 119.44 to 119.696 um at x 132.108 um, where the trunk turns from the west
channel into the band. The shapes around it (``near`` listing of the
database):

.. code-block:: text

   pdn VSS M7 131.488 0.513 132.032 224.127
   pdn VSS M6 131.499 119.313 132.021 119.367      stack pad on the VSS rail at 119.34
   pdn VDD M7 132.576 0.783 133.120 223.857
   pdn VDD M6 132.587 119.583 133.109 119.637      stack pad on the VDD rail at 119.61
   net clknet_trunk_registers M6 132.108 119.440 to 134.800 119.440
   net clknet_trunk_registers M5 132.108 119.440 to 132.108 119.696
   net clknet_trunk_registers M6 118.812 119.696 to 132.108 119.696

Each pad is 0.054 um high, and the kit's M6 spacing table asks 0.072 um
from a shape wider than 0.033 um. Under a stripe, every M6 track within
0.115 um of a rail of that stripe's supply is blocked, so under a VSS/VDD
pair a track must keep 0.115 um from every rail: a window 0.04 um high in
each 0.27 um, which the 0.064 um track pitch often misses. The trunk came
west on 119.44 um, free under the VDD stripe and 0.057 um from the VSS pad,
and changed to 119.696 um, free under the VSS stripe, in the gap between
the two: four tracks, 0.256 um, over the check's 0.25 um for a jog.

Changes
-------

* ``flow/adm_top/eco_keepout.tcl``: the top's final hold round keeps its
  new cells off the trunk's rows. 115 hard placement blockages covered the
  trunk and tap wires, 0.54 um on each side, while the round placed its
  388 new or resized cells, and were removed before the fillers.
* ``flow/adm_top/final_trunk.tcl``: the final fix session finds every wire
  of a trunk or tap net below M6, longer than 0.2 um and more than 2 um
  from the net's pins, removes the rails' via stacks (V2 to V6 and their M3
  to M6 pads) under the M7 stripes within 1.2 um of it and 0.4 um of its
  height, and routes the net again. A rail keeps its stacks under every
  other stripe.

The final stage of the top with both (``make top-final``, 56.9 min, of
which the trunk's route took about 14 min) logged:

.. code-block:: text

   fix: clknet_trunk_registers M5 151.548 173.456 to 151.548 173.776, 0 stack shapes removed
   fix: clknet_trunk_registers M4 118.092 119.676 to 118.812 119.676, 21 stack shapes removed
   fix: clknet_trunk_registers M3 160.353 173.151 to 160.353 173.436, 0 stack shapes removed
   fix: clknet_trunk_registers M5 160.188 173.436 to 160.188 173.840, 14 stack shapes removed
   fix: clknet_trunk_registers M5 132.108 119.440 to 132.108 119.696, 28 stack shapes removed
   fix: clknet_trunk_registers M5 152.844 173.456 to 152.844 173.840, 0 stack shapes removed
   fix: clknet_trunk_registers M5 163.644 174.492 to 163.644 174.736, 0 stack shapes removed
   fix: clknet_trunk_registers M3 163.629 173.151 to 163.629 174.492, 0 stack shapes removed
   fix: clknet_trunk_registers M2 160.353 173.151 to 163.629 173.151, 0 stack shapes removed
   fix: 1 trunk and tap nets off M6-M7 away from their pins, 63 stack shapes removed
   fix: clknet_trunk_registers still on M5 at 160.332 173.436 to 160.332 173.840
   fix: clknet_trunk_registers still on M5 at 162.732 173.484 to 162.732 174.160
   fix: clknet_trunk_registers still on M2 at 160.353 173.565 to 162.729 173.565

The keep-outs did not stop the ECO's detour north of the pool: the final
ECO's route took the trunk down at x 160 to 164 um as on ``499d134``. The
second route cleared the jogs at the stripes in the band and west of the
pool, and ``clknet_tap_west`` kept to M6 and M7, but not the stretch north
of the pool. There the shapes on M6 (listed on the fixed database) show why:
every M6 track from y 172.94 to 174.93 um over x 160 to 163 um carries a
signal running east and west across the pool's north edge (``cfg_rdata[32]``,
``cfg_rdata[63]``, ``eadj_data[18]``, ``eadj_data[19]``, the port buffers'
nets ``net2617`` to ``net2624``, ``net2963`` and others). The rails' stacks
under that pair were removed before the second route, so the trunk is short
of M6 tracks in that corridor, not of tracks between pads.

Clock layers of the top's ``6_final.odb`` against ``499d134``:

.. list-table::
   :header-rows: 1

   * - Net
     - ``499d134``
     - this build
   * - ``clknet_trunk_registers`` off M6-M7
     - 5.5 um (M5 2.4, M3 0.3, M2 2.8)
     - 3.5 um (M5 1.1, M2 2.4), all at x 160.3 to 162.7 um, y 173.4 to 174.2 um
   * - ``clknet_tap_west`` off M6-M7
     - 0.3 um on M5
     - none
   * - other trunk and tap nets
     - none
     - none

The layer check still fails, and ``clock_report`` stays in
``signoff/pending`` with these figures. What would remove the cause:
reserve M6 tracks for the trunk above the pool before the signals are
routed (a routing blockage of a few tracks that the trunk's own route
ignores), or take the east-west run of ``clknet_trunk_registers`` onto a
row farther from the pool's edge, where the crossbar's nets do not run.
Neither was tried.

Router markers
--------------

``flow/adm_top/read_markers.tcl`` sets each marker of a check report
against the tiles of ``drt::check_drc``: 7 global routing cells, 3.99 um,
on a grid from the die's origin whatever box the check is given. On the
pool's ``5_route.odb`` a check of the box from 10 to 40 um gave 41
markers and one from 8 to 40 um gave those and two more; all 43 lie within
0.036 um of a tile edge, although the router's own report of that route
has none. On the top, the fix session's check of the final database found:

.. code-block:: text

   fix: round 1 check: 11 Metal Spacing, 6 Lef58SpacingEndOfLine, 55 Lef58EolKeepOut, 4 Corner Spacing, 1 Min Width
   markers: on a tile edge, 0.012 um: Metal Spacing M2 at 2.831 111.690 to 2.839 111.708: net:net462
   markers: on a tile edge, 0.012 um: Lef58SpacingEndOfLine M2 at 185.855 175.572 to 185.863 175.590: net:net2920
   markers: on a tile edge, 0.012 um: Lef58EolKeepOut M2 at 165.155 175.572 to 165.163 175.590: net:clknet_4_3__leaf_clknet_branch_north
   markers: on a tile edge, 0.030 um: Lef58EolKeepOut M2 at 176.783 31.950 to 176.809 31.950: net:net2776
   markers: on a tile edge, 0.000 um: Corner Spacing M3 at 175.554 44.951 to 175.572 44.959: net:adj_data\[100\] net:req_data\[51\]
   markers: 0 of 77 off the tile edges

Every one of the 77 lies within 0.03 um of a tile edge, so none was fixed.
The script was seen to place a marker put by hand in the middle of a tile
(30.0 um, 30.0 um on the pool) off the edges, and to stop on a report it
could not parse. The 22 markers of release 1.0's final route were not
looked at again; that database is gone.

Sign-off of the top
-------------------

``signoff run signoff/adm_top.toml -j 12`` on that top, after the
partitions' runs above:

.. code-block:: text

   SIGNOFF PASS adm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     setup_slack_ns=0.19652 hold_slack_ns=0.013948 power_mw=140.53 ir_drop_pct=0.844 cell_area_um2=647.75

.. list-table::
   :header-rows: 1

   * - ``adm_top``
     - ``499d134``
     - this build
   * - setup, hold (ps)
     - +196.7, +15.4
     - +196.5, +13.9
   * - power (mW)
     - 140.54
     - 140.53
   * - worst drop (%)
     - 0.835
     - 0.844
   * - routing, DRC, LVS
     - pass
     - pass

The 63 stack shapes removed raise the worst drop by 0.009 points, against
a limit of 2.2%. The ``record`` check passed, since every figure stays
within 2% of ``runs/signoff.csv``.

Own checks
----------

``make signoff SIGNOFF_BUILD=0`` on those sign-off outputs (12 min 7 s)
ran every own check. Its three level lines failed only because the
sign-off logs stood under other names (``build/signoff_<level>.log``); the
reports themselves say PASS, as above.

.. code-block:: text

   check-flat-timing          PASS  flat_timing: PASS
   check-clock-report         OPEN  clock_report: FAIL (pending)
   check-ir-sum               PASS  ir_sum: PASS
   check-scan-shift           PASS  on each of adm_pipe, adm_pool, adm_top
   check-four-state           PASS  four_state: PASS
   check-cell-mix             PASS  on each level
   check-floorplan            PASS  on each level

.. list-table::
   :header-rows: 1

   * - Figure
     - ``499d134``
     - this build
   * - flat func SS setup, hold; FF hold (ps)
     - +8.0, +6.6; +4.7
     - +8.0, +6.2; +4.7
   * - skew across the block, SS and FF (ps)
     - 73.2, 43.0
     - 72.6, 42.2
   * - tap spread, SS and FF (ps)
     - 10.4, 20.9
     - 9.5, 20.2
   * - pin to sink at SS, tap to sink at most (ps)
     - 498.5, 275.8
     - 497.9, 275.8
   * - top's drop VDD, VSS (%)
     - 0.728, 0.835
     - 0.844, 0.833
   * - drop summed over the levels, VDD, VSS (%)
     - 1.373, 1.500
     - 1.488, 1.499
   * - top's hold buffers (% of cell area)
     - 8.17
     - 8.17

Removing the VDD stacks under the pairs raised the top's VDD drop by 0.116
points, which stays under its 2.2% and the 3% sum.

Not run
-------

* ``make signoff`` as a whole, and so ``runs/release_1_1.rst``: the levels
  were built and signed off one by one in the working tree.
* ``make handoff``.
* A run of the top with the keep-outs alone, or with the stack removal
  alone: both went into the one final stage above.
