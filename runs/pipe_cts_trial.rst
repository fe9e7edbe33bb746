Pipe clock tree trial
=====================

A scratch run took the placed pipe (``3_place.odb`` of commit ``c47376d``,
before the chains were stitched) through the stock clock tree step of the
flow, with the partition's settings and four threads, to see what the tree
step needs before it goes into ``make``. It was stopped during the timing
repair after the tree and is not part of any result.

The tree builder put the 115 memory clock pins and the 2,590 other flops on
separate trees, with one BUFx24 for every level, and gave each of the 88
clock gates its own subtree. The repair after the tree then chased input
paths that it cannot mend:

.. code-block:: text

   [INFO RSZ-0094] Found 201 endpoints with setup violations.
   2200 |    1797 |       0 |            0 |    +1.0% | -323.285 | -62975.629 | u_egress/departure_data[8]$_DFF_P_/D

The departure input carries a 700 ps budget counted from the mean clock
arrival, which the SDC sets with ``at_mean_arrival``. In the stock step the
SDC is not read again once the tree is built, so the budget still counts from
the ideal clock while the flops now see the tree's latency, and every input
path loses that latency. The clock tree stage therefore has to set
``SKIP_CTS_REPAIR_TIMING``, read the SDC again in ``POST_CTS_TCL`` after
``set ::clock_tree_built 1``, and only then repair, as the flow notes of
``signoff help closing`` describe. The tree should also use the clock wire
setting on M5 and keep the memories off the register tree's balancing. None
of this was run yet.
