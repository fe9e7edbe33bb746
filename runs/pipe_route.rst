Pipe detailed route with turned banks
=====================================

The first pipe to reach detailed routing had the three ingress banks
(``fakeregfile_32x46``) turned on their side (R90) in a row on the north
edge, pins facing south, as the first floorplan placed them. Global routing
had no overflow, and setup and hold were met after its repair (+0.07 ps and
+10.0 ps at placement parasitics). The detailed router, on eight threads,
did not converge:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 17,366
     - 20.5
   * - 1
     - 5,497
     - 25
   * - 2
     - 5,095
     - 18
   * - 3
     - 2,166
     - 10
   * - 4
     - 2,154
     - 10

The marker report after the fifth pass put every marker on M4, in one band
at y = 88 um, x = 10 to 70 um, which is the pin edge of the three banks:

.. code-block:: text

   1293 violation type: Lef58EolKeepOut
    431 violation type: Metal Spacing
    431 violation type: Lef58SpacingEndOfLine
   2166 markers on M4
    267 srcs: net:u_ingress/release_value net:u_ingress/release_value
    135 srcs: net:u_ingress/u_released_a/stored_data ...

The banks' pins are M4 squares of 0.024 um along the west edge of the
master, one every 0.096 um, meant to be reached by horizontal M4 wires. Turned a quarter,
they lie along a horizontal edge, where M4 runs across them, so every access
breaks the end-of-line rules of its neighbours. No amount of rerouting can
clear that, so the run was stopped in the seventh pass.

The banks now stand upright (MY) in a row along the north edge, pins east,
each with its own 4.32 um pin band, and the floorplan check expects that
(``doc/floorplan.rst``). The pipe was then built again from the floorplan.

Upright banks
-------------

The second pipe (commit ``0349d4b``'s flow) ran all 64 passes of the
detailed router on eight threads, in 109 minutes, and ended with two
markers (counts after each pass's own check):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
   * - 0
     - 20,669
   * - 1
     - 4,589
   * - 2
     - 4,206
   * - 3
     - 217
   * - 4
     - 19
   * - 5 to 10
     - 12 to 8
   * - 63
     - 2

The two that stayed are shorts on M4 between a wire and the obstruction of
predictor bank 0, next to its pins:

.. code-block:: text

   violation type: Short
     srcs: net:u_predictor/net3638 inst:u_predictor/g_bank\[0\].u_bank/u_macro
     bbox = (8.0050, 73.0080) - (8.2600, 73.0320) on Layer M4
   violation type: Short
     srcs: net:u_predictor/net3635 inst:u_predictor/g_bank\[0\].u_bank/u_macro
     bbox = (8.1490, 70.3200) - (8.2600, 70.3440) on Layer M4

After pass 0 the markers were spread over M2 and M3 (6,582 end-of-line
keep-outs on M2 alone), as in any dense block, and no longer gathered at the
banks' pins.

The floorplan check of CI then failed on this floorplan:

.. code-block:: text

   check_floorplan: ERROR pins: desc_data[0] at 38.700 um lies in front of a memory on the north edge, which ends at 46.040 um
   check_floorplan: 67 errors

``flow/adm_pipe/pins.tcl`` starts the north pins east of the memories whose
top edge equals the core's, but the floorplan rounds each memory's y down to
the M4 grid, so no memory matched and the descriptor and verdict pins
started at the west end. The pins now start east of every memory within
0.1 um of the north edge. The routed pipe of this pass predates that fix,
and its descriptor and verdict pins stand over the banks.
