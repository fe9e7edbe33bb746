Partition clock trees
=====================

Both partitions went through ``make pipe-cts`` and ``make pool-cts`` with
the tree step of ``flow/common/backend.mk`` (four threads for the tree,
placement parasitics, slow corner unless marked). The latencies below are
the register clock pins' arrivals after the core_clk pin, midway between
early and late, from a scratch OpenROAD session on ``4_cts.odb``.

Memories on the leaves
----------------------

The first tree took the memories' clock pins off the net before the tree
was built and hung each memory on the nearest leaf afterwards. The pipe's
registers then reached 274.5 to 373.1 ps, over the 350 ps that a partition
may take:

.. code-block:: text

   LAT core_clk slow n=5644 min 274.5 max 373.1
   LAT core_clk fast n=5644 min 174.3 max 232.8

Sorted by latency, 12 sinks lay above 330 ps, and all of them sat on the
leaves that had taken a memory. A memory's ``wclk`` and ``rclk`` are 25 fF
each in the memory views, as much as 80 flops, so those leaves were slow.
Each memory now gets a buffer of its own, driven from the net that drives
the nearest leaf buffer, so it lies at the leaves' depth and loads no leaf.

.. list-table::
   :header-rows: 1

   * - Pipe tree
     - Min (ps)
     - Max (ps)
     - Mean (ps)
   * - memories on leaves
     - 274.5
     - 373.1
     - 300.9
   * - memories on their own buffers
     - 274.5
     - 332.5
     - 300.8

Common latency
--------------

The pool's tree came in earlier (mean 223.2 ps) than the pipe's (300.8 ps).
Every partition is held to a mean of 300 ps after its clock pin, so the
pool's root got BUFx4 stages between its pin until it reached that:

.. code-block:: text

   cts: mean register latency 223.2 ps at the slow corner, target 300.0 ps
   cts: 1 root buffers, mean register latency 239.8 ps
   cts: 2 root buffers, mean register latency 264.2 ps
   cts: 3 root buffers, mean register latency 288.8 ps
   cts: 4 root buffers, mean register latency 313.4 ps

A stage adds about 24 ps, so the pool ends 13 ps above the pipe. That is
inside the 40 ps of leaf latency mismatch that the clock budget allows.

After the tree the resizer repaired setup and hold with the SDC read again.
The pipe ended at +0.47 ps setup and +10.0 ps hold with 2,893 hold
buffers, the pool at +0.61 ps and +10.0 ps with 992.
