Partition floorplan check
=========================

``make check-floorplan`` failed on both partitions of the committed flow.

Cause
-----

The top bank of each memory column was placed outside the core by 0.012 um:

.. code-block:: text

   check_floorplan: ERROR macros: u_predictor/g_bank\[0\].u_bank/u_macro (0.000 78.192 8.360 111.792) is not inside the core (0.000 0.540 112.320 111.780)
   check_floorplan: ERROR macros: u_stats.g_bank\[0\].u_bank.u_macro (0.000 86.832 8.360 120.432) is not inside the core (0.000 0.540 57.024 120.420)

The macro scripts asked for ``y = top - height`` (78.180 um in the pipe), and
``place_macro`` snapped it up to the next multiple of the 0.048 um M4 grid
(78.192 um).

The pool's pin script named the adjustment bits of each slot as if a slot
were 25 bits wide, but ``ADJ_BITS`` is 26, so ten bits landed on the
neighbouring slot's edge:

.. code-block:: text

   check_floorplan: ERROR pins: xbar_adj_data[25] is on the east edge, expected west
   check_floorplan: ERROR pins: xbar_adj_data[50] is on the west edge, expected east
   check_floorplan: ERROR pins: xbar_adj_data[101] is on the south edge, expected east

Fix
---

``flow/common/floorplan.tcl`` has ``below_on_grid`` and ``above_on_grid``,
which round a y in database units to the M4 pitch. Both macro scripts round
the requested y down (top row) or up (bottom row of the pool) before
``place_macro``. ``flow/adm_pool/pins.tcl`` counts each bus's width on the
ports and takes a quarter of it for a slot.

Result
------

.. list-table::
   :header-rows: 1

   * - Partition
     - Before
     - After
   * - ``adm_pipe``
     - FAIL, 1 error
     - PASS
   * - ``adm_pool``
     - FAIL, 12 errors
     - PASS

The pipe was checked on its new outline (133.056 x 95.040 um, see
``pipe_outline.rst``), since both changes went in together.
