Pipe outline
============

The top's outline is 1.5 times as wide as it is high. With square pipes
(112.32 um) the centre column of the top comes out 138 um wide, and the
channels beside the 57 um pool would be 54 um each instead of under 12 um.
The pipe was made wider than tall, 133.056 x 95.040 um, which gives 6.912 um
channels (derived in ``doc/floorplan.rst``). Its crossbar and scan pins went
to the north two thirds of the east edge and the other east pins to the south
third, so that each group faces the top region that it talks to.

Diagnosis
---------

The first run on the new outline had the scan pins in the south third. It
missed on one path that the square pipe had met:

.. code-block:: text

   slow   setup WNS     -6.9  TNS      -35.8  hold WNS     11.0
   -6.9  scan_mode  -> u_ingress/u_released_b/forward_hit$_SDFFE_PP0P_/D

``scan_mode`` selects the bypass of the ingress banks, which stand on the
north edge. From the south third the net took 48 ps of wire and a 148 ps
slew at its first load:

.. code-block:: text

   75.7   23.3  794.9 v wire5642/A (BUFx16f_ASAP7_75t_R)
  147.6   48.2  897.5 v u_ingress/u_released_b/_402_/A (INVx1_ASAP7_75t_SL)

Fix
---

The scan pins moved to the north two thirds of the east edge, with the
crossbar pins. The top reaches them as easily there, since the scan ports
are static in functional mode.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Worst between registers (ps)
     - Cells
   * - square, committed
     - 112.320 x 112.320
     - +31.4
     - 0
     - +10.8
     - +55.2
     - 39,932
   * - wide, scan pins south
     - 133.056 x 95.040
     - -6.9
     - -35.8
     - +11.0
     - +42.2
     - 40,071
   * - wide, scan pins north
     - 133.056 x 95.040
     - +3.3
     - 0
     - +10.6
     - +56.9
     - 40,057

All figures are at placement, slow corner, ideal clocks. The worst path is
now ``scan_en`` into the scan enables of ``u_ingress`` (+3.3 ps), which the
700 ps input budget of the scan ports sets. The fast corner shows -12.2 ps
of hold, which the flow repairs after the clock tree.
