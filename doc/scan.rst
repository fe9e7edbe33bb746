Scan chains
===========

Every flop of Bisoke-ADM is an ``SDFH`` scan flop. ``flow/common/scan.tcl``
swaps each ``DFFHQNx<n>`` for the ``SDFHx<n>`` of the same flavour after the
floorplan, and ``flow/common/scan_stitch.tcl`` stitches the scan flops into
chains after global placement. A chain holds the flops of one clock domain of
one level and never crosses a partition boundary, so each partition brings its
own chain to its own ``scan_in`` and ``scan_out`` pins and the top chains only
its own flops.

.. list-table::
   :header-rows: 1

   * - Chain (bit of ``scan_in`` and ``scan_out``)
     - Level
     - Clock
     - Flops at placement
   * - 0 to 3
     - ``u_pipe0`` to ``u_pipe3``
     - ``core_clk``
     - 5639 each
   * - 4
     - ``u_pool``
     - ``core_clk``
     - 1865
   * - 5
     - top
     - ``core_clk``
     - not yet placed
   * - 6
     - top
     - ``ahb_clk``
     - not yet placed

In shift, ``scan_en`` and ``scan_mode`` are both 1 and every clock runs at
10 ns. The clock gates take ``scan_en`` on their ``SE`` pin, so gated flops
shift like the others.

Chain order
-----------

The stitch sorts the scan flops of a domain into horizontal bands and runs
through the bands in alternating directions. It tries bands of 2 to 40 rows
and each of the four starting corners, and keeps the order with the shortest
Manhattan length, counting the wires to the scan pins once they are placed.
It then connects ``scan_in`` to ``SI`` of the first flop, the ``QN`` of each
flop to ``SI`` of the next, and the last ``QN`` to ``scan_out``. The tie cell
that drives ``scan_out`` in the RTL is deleted. A flop whose ``SE`` does not
reach ``scan_en`` through buffers is moved onto it. Each chain is reported in
the log of the global placement:

.. code-block:: text

   scan: chain scan_in to scan_out on core_clk, 5639 flops, bands of 10 rows, 9102.0 um of wire estimated

The stitch runs in ``POST_GLOBAL_PLACE_TCL``, on the final global placement.
The full global placement starts again from the centre of the core, so an
order taken from the placement without pins is lost. In the pipe it came out
at 21.1 mm of chain after detailed placement, against 9.0 mm when the chain is
ordered after global placement.

``SDFH`` has only a ``QN`` output, so every stage inverts. A chain of even
length delivers its input true at ``scan_out``, and a chain of odd length
delivers it inverted (the pool today). Your test patterns must allow for that.

Settings
--------

The stitch reads three variables from the level's ``config.mk``. The defaults
suit a partition.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``SCAN_CHAINS``
     - ``core_clk:scan_in:scan_out``
     - one ``clock:scan_in:scan_out`` entry for each chain
   * - ``SCAN_EXCLUDE``
     - empty
     - instance name patterns of scan flops kept off the chains
   * - ``SCAN_ENABLE``
     - ``scan_en``
     - the shift enable port

A flop belongs to the domain of the port that its ``CLK`` pin reaches through
buffers, inverters and clock gates. The stitch stops the flow if a scan flop
sits on an inverted clock or on a clock that it cannot trace to a port, or if
a domain has scan flops but no entry in ``SCAN_CHAINS``.

The top stitches chains 5 and 6 and keeps the flops of its two-flop
synchronizers (``adm_sync``) off them, because a chain that ends on a
synchronizer's first stage fails the crossing check. A flop that is kept off
keeps the loop from ``QN`` to ``SI`` that the swap gave it, so it holds its
state during shift. The top's ``config.mk`` needs these lines:

.. code-block:: make

   export SCAN_CHAINS = core_clk:scan_in[5]:scan_out[5] ahb_clk:scan_in[6]:scan_out[6]
   export SCAN_EXCLUDE = *u_sync.* *u_ahb_reset_sync.*

Shift check
-----------

Run the check on a level with

.. code-block:: sh

   make check-scan-shift LEVEL=adm_pipe

It takes the level's ``6_final.odb``, or ``3_place.odb`` before routing, and
you can name another database with ``SCAN_ODB``. For ``adm_top`` it also takes
the databases of both partitions (``SCAN_ODB_ADM_PIPE`` and
``SCAN_ODB_ADM_POOL``). The work goes to ``build/scan/shift_<level>/``.

The check writes the netlist with ``write_verilog`` and traces every
``scan_out`` bit back through scan flops, buffers, inverters and partition
pins until it reaches a port. The trace must end on the ``scan_in`` bit of the
same index, and it gives the chain's length and number of inversions. Every
flop on a chain must have its ``SE`` on ``scan_en`` and share one rising-edge
clock with the rest of the chain, and every scan flop that is on no chain must
hold its state.

Icarus then simulates the netlist with the kit's cell models and the memory
models of ``macros/model/``. With ``scan_en`` and ``scan_mode`` at 1, each
chain gets its own pattern at a 10 ns shift period: a 64-bit pseudo-random
header and a walking one with growing gaps, 256 bits in all, followed by
zeros that keep the logic quiet. The chain is checked against its trace in two
ways:

* ``scan_out`` stays unknown until exactly the traced number of cycles, since
  the flops start unknown.
* From then on it repeats all 256 bits, inverted if the trace counted an odd
  number of inversions.

The flop models get a 20 ps clock-to-output delay in ``build/``. Without it,
a zero-delay simulation lets a flop behind a clock gate take its neighbour's
new value on the same edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops on chains
     - Cycles
     - Run time
   * - ``adm_pipe``
     - 5639
     - 5895
     - about 80 seconds
   * - ``adm_pool``
     - 1865
     - 2121
     - about 20 seconds

The check proves that each chain connects its own pins, has the traced length
and polarity, shifts at every stage, and sees its data on no other output. It
does not prove shift timing, which the ``scan_shift`` mode of sign-off
covers, nor capture, nor test coverage. The simulation has no delays and does
not cover the memories, which are not on the chains.

Bad inputs
----------

``make check-scan-shift-cut`` cuts the ``SI`` connection of the pipe's
verdict valid flop (``tests/cases/scan_shift_cut.sed``) and passes only when
the check reports ``scan_out never leaves X``. The trace reports the open pin
as well.
