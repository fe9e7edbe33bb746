Pool status ECO
===============

The ECO sets bit 7 of each ``pool_status`` byte whenever the pool has fewer
than 64 free cells, where release 1.1 sets it only at zero
(``doc/interface.rst``, "Pool status"). It was applied by ``make eco`` to
release 1.1's routed pool, as built by the working build of ``80c7c0b``,
whose databases equal those of the release run (``runs/release_1_1.rst``).
This record gives that trial. Release 1.2 is not signed off yet.

Patch
-----

``eco/rtl.patch`` changes one expression in ``rtl/adm_pool.sv`` (bit 7 is
``free[19:6] == '0``) and the reset constant of ``rtl/adm_top.sv`` by the
same rule, whose value stays ``8'h7f`` at the reset pool size of 8,192
cells. ``eco/model.patch`` changes the reference model in the same way, and
``eco/tb.patch`` adds the bench's ``pool_status`` test, which checks each
pool at 0, 1, 63, 64 and 65 free cells in traffic and after a core reset.

``eco/tb_runs.sh`` ran the bench on four copies of the sources
(``eco/tb_runs.txt``). The patched bench on the patched RTL passes all nine
entries. The released bench on the patched RTL fails 2,673 compares, and
the patched bench on the released RTL fails 3,362, every one of them on
bit 7 of ``pool_status``.

Cells and nets
--------------

``cone_patch.py`` compared the released pool's final netlist with the
patched synthesis on 16,384 vectors. Only ``xbar_status[7]``, ``[15]``,
``[23]`` and ``[31]`` change, and no output or memory input does. Each new
bit 7 is an AND of seven or eight released nets, proved by z3 (4 proved, 0
refuted). The trees are ordered by the released nets' slow-corner arrivals:

.. code-block:: text

   cone_patch: xbar_status[23] = AND of _08046_, !_01876_, !_02860_, _08042_, !_01874_, !_08030_, _08020_, !_08028_ (depths 24, 25, 25, 24, 25, 23, 23, 23; latest 1317); 4 gates, 1361 estimated at the output
   cone_patch: xbar_status[7] = AND of !_01889_, !_08339_, !_08331_, !_01888_, !_08354_, !_02862_, !_01885_, !_08352_ (depths 25, 25, 25, 25, 25, 25, 25, 24; latest 1304); 4 gates, 1357 estimated at the output

``apply_patch.tcl`` then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 17 (NAND4, NOR3, NOR2, OR2, AND3 and INV, SLVT)
   * - Cells removed
     - 39, the old bit 7 logic
   * - Cells resized, cells moved
     - 0, 0
   * - Nets touched by the patch
     - 130
   * - Nets routed again, by sign-off's count
     - 199
   * - Route violations after the ECO route
     - 0 (240, 42, 45, 0 over four passes)

The first patch of this stage, with OR and AND gates chosen without the
arrivals, missed setup by 9.95 ps at ``xbar_status[23]``. The tree built
from NAND and NOR gates by arrival gives these slacks (OpenSTA on the ECO'd
``6_final.odb`` with its SPEF, slow corner):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - First patch (ps)
     - This patch (ps)
   * - ``xbar_status[23]``
     - -9.95
     - +23.13
   * - ``xbar_status[7]``
     - +0.21
     - +24.41
   * - ``xbar_status[31]``
     - +16.37
     - +33.22
   * - ``xbar_status[15]``
     - +31.73
     - +56.29
   * - Worst of the pool
     - -9.95
     - +14.52, the released worst path

Steps
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``pool-eco-synth``
     - 1.7
   * - ``pool-eco-patch`` (arrivals 0.4, patch search about 4)
     - 4.4
   * - ``pool-eco-final`` at 2 threads
     - 24.5
   * - ``pool-eco-abstract``, three sessions
     - 1.2
   * - ``top-eco-gds``
     - 0.6

Sign-off
--------

``signoff run signoff/adm_pool_eco.toml -j 3`` on this ECO'd pool, into a
folder of its own (``build/eco_try/adm_pool_eco``), took 72 min beside the
release runs:

.. code-block:: text

   figures: ... cell_area_um2=2919.2 wire_length_um=1.1811e+05 power_mw=19.072 period_ns=1.176 setup_slack_ns=0.014522 hold_slack_ns=0.016813 ...
   SIGNOFF FAIL adm_pool_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check passed but ``record``, which fails because ``runs/signoff.csv``
has no row of ``adm_pool_eco`` yet (a run with ``--record`` writes them).
Among the passes are ``frozen`` (ports, pins, pin order, outline and clock
tree unchanged; placement with the 39 listed removals), ``goals`` (the
figures of the table above), ``equiv`` against the patched synthesis,
``rtl`` against the patched RTL, the bench with its new ``pool_status``
entry, and the mutants and coverage on the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 pool
     - ECO'd pool
   * - Setup slack (ns)
     - 0.014508
     - 0.014522
   * - Hold slack (ns)
     - 0.016738
     - 0.016813
   * - Power (mW)
     - 19.071
     - 19.072
   * - Drop VDD / VSS (%)
     - 0.548 / 0.548
     - 0.548 / 0.548
   * - Cell area (um2)
     - 2,921.8
     - 2,919.2
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Line and branch coverage (%)
     - 100, 98.8
     - 100, 98.8

Not yet run or checked
----------------------

- ``make signoff`` with the ECO levels, from a clean clone, with
  ``--record`` for the ECO levels' first rows of ``runs/signoff.csv``.
- A whole run of ``signoff/adm_top_eco.toml``. The first run on this build
  failed ``frozen``, because its start was the released ``6_final.odb``, of
  which the ECO's top database is a byte copy, and sign-off refuses a start
  equal to the final layout. With release 1.1's ``6_final.def`` as the start,
  ``signoff run signoff/adm_top_eco.toml --only frozen`` passed 8 of 8
  items (ports, netlist, clock tree, placement, base layers, pins, pin order
  and outline). The whole run with that start has not been made. The
  first whole run (``-j 8``, 56 min) ended::

     SIGNOFF FAIL adm_top_eco (not signed off): 28 passed; failed: frozen, levels, record; not applicable: antenna, rebuilt, faults

  Besides ``frozen``, ``levels`` failed because the ECO'd pool's own run
  above failed on ``record``, and ``record`` because ``runs/signoff.csv``
  has no row of ``adm_top_eco``. Slack, electrical, crossings, LVS,
  routing, drop, the bench with the new test, gate simulation, coverage and
  mutants passed, with setup +196.5 ps, hold +13.9 ps and 140.53 mW, the
  figures of release 1.1's top.
- The own checks with ``ECO=1`` on the sign-off outputs of the ECO levels.
- ``make handoff`` of the ECO'd views.
