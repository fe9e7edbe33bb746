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
