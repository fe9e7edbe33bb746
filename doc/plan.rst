Bisoke-ADM implementation plan
==============================

Bisoke-ADM decides, for one buffer slice of a 64-port 25G campus switch,
whether each arriving packet may enter the shared buffer. It is built in ASAP7
at 850 MHz (1.176 ns) from five hardened partitions under a top level with its
own clock tree. The port and register behaviour is in ``doc/interface.rst``.
The predictor follows the exception scheme (YAGS) of "Of Limits and Myths in
Branch Prediction", section 8.1.2.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - pipe partition
     - ``adm_pipe``
     - ``u_pipe0`` to ``u_pipe3``
     - 24,000
     - 2 ``fakeregfile_128x64``, 1 ``fakeram7_64x28``, 3 ``fakeregfile_32x46``
   * - pool partition
     - ``adm_pool``
     - ``u_pool``
     - 18,000
     - 4 ``fakeregfile_128x64``
   * - top
     - ``adm_top``
     -
     - 10,000
     - the five partitions

The sizing parameter ``EGRESS_CLASSES`` in ``adm_pkg`` sets the egress accounts
of a pipe to 8 ports by ``EGRESS_CLASSES`` classes. The RTL accepts 2 to 4 and
stops elaboration outside that range, because the statistics banks hold one
word for each of the 32 x ``EGRESS_CLASSES`` egress queues in 128 words.

Pipeline
--------

The table gives, for an SOP on the descriptor port of pipe ``i`` in cycle 0
whose egress port lies in pipe ``j``, the register that holds it in each cycle
and the work done from it. A register "in cycle k" is loaded at the edge that
ends cycle ``k - 1``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Register and work
   * - 1
     - pipe i
     - Input register. Cell count. Read addresses for the predictor banks and the reserved and released B banks.
   * - 2
     - pipe i
     - Bank data. Tag compare over four ways, victim choice. Reserved minus released plus correction.
   * - 3
     - pipe i
     - Ingress check with bypass of the previous SOP's commit. Reserved-bank write and ledger access at the end.
   * - 4
     - pipe i
     - Request register (``xbar_req``).
   * - 5
     - top
     - Crossbar register (``xbar_egr`` to each pipe).
   * - 6
     - pipe j
     - Egress input register. Stage A reads the account flops.
   * - 7
     - pipe j
     - Stage B checks the four requests in batch order. Commit at the end.
   * - 8
     - pipe j
     - Result register (``xbar_res``).
   * - 9
     - top
     - Merge register.
   * - 10
     - pool
     - Input register. Stage A reads the pool flops.
   * - 11
     - pool
     - Stage B checks the four requests in batch order. Commit at the end.
   * - 12
     - pool
     - Result register.
   * - 13
     - top
     - Return register.
   * - 14
     - pipe i
     - Return input register. Verdict compose. Outcome flops, correction, training write and adjustment register load at the end.
   * - 15
     - pipe i
     - Verdict register, on the verdict port.

An EOP takes the same pipe stages. It reads the ledger at the end of cycle 3
and the outcome flops in cycle 14, and makes its reconciliation, statistics
update and training write at the end of cycle 14. Its adjustment is in the
top's crossbar register in cycle 16, and in the egress and pool input
registers in cycle 17, where it is applied at the end of the cycle.

Credits and departures are registered in the top's east region in cycle 1 and
at the pipe (and, for departures, the pool) in cycle 2. A credit reads released
bank A at the end of cycle 2 and writes banks A and B at the end of cycle 3. A
departure changes its egress account and pool at the end of cycle 2.

The reset pin is registered twice in the top and once more in each partition,
so every core-domain register sees the reset in the third cycle after the pin.

Sizes
-----

The first synthesis gave about 42,000 cells for a pipe, 21,000 for the pool
and 2,500 for the top's own logic, against a plan of 24,000, 18,000 and
10,000. ``EGRESS_CLASSES`` stays at 4, because two classes save only 14% of
the pipe and would leave two service pools without a class
(``runs/sizing.rst``). The planned sizes are corrected to these figures.
Each partition starts at 54% utilization. The die and the partition outlines
are derived in ``doc/floorplan.rst``.

Clocking
--------

``core_clk`` enters on the west edge. A scripted trunk carries it along the
west band and up the west channel to a centre buffer north of the pool, on
the die's centre line. Every pipe's clock pin faces a channel beside the
pool, next to the band, so the centre drives one tap buffer between the two
west pipes and one between the two east pipes, each the same distance from
the centre, and a matched tap buffer beside the pool's clock pin. The trunk
and the taps route on M6 and M7, above the partitions' own layers. The top's
own core registers hang on four further branches of the centre, one for each
region, padded with delay to the partitions' register latency.

Each partition builds its own tree from its clock pin and reaches its
registers a set time after the pin, as a mean at the slow corner: 300 ps in
the pipe and 260 ps in the pool, a target lowered to bring the routed pool's
registers to the pipes'. A tree that comes in earlier is padded at its root.
Every path between partitions, or between a partition and the top's
registers, then launches and captures on different branches with about the
same insertion delay.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - pin to tap
     - 245 ps
   * - tap to sink, inside a partition
     - 300 ps mean in the pipe and 260 ps in the pool, at most 350 ps
   * - pin to sink
     - 595 ps
   * - tap spread
     - 30 ps
   * - leaf latency mismatch
     - 40 ps
   * - local skew
     - 30 ps
   * - skew across the block
     - 100 ps

SRAM inputs need about 50 ps of hold at every corner, about five buffers for
each input, which takes about half of the 10% hold-buffer budget. The tree
must not add skew-driven hold on top of that. ``ahb_clk`` has a small tree in
the top's west region only. In ``scan_shift`` every clock runs at 10 ns.

Resets and test
---------------

Both resets are synchronous, and every flop uses a synchronous reset, which
keeps it scannable. ``core_rst_n`` passes two top registers and one partition
register, so every core register sees it in the third cycle. ``ahb_rst_n``
resets the AHB domain and, through a synchronizer, the core side of the AHB
bridge. Scan chains are stitched per partition and per clock domain, never
across a partition boundary, each with its own ``scan_in`` and ``scan_out``
bit: pipes 0 to 3 on bits 0 to 3, the pool on bit 4, the top's core domain on
bit 5 and its AHB domain on bit 6. Clock gates use the kit's ICG with its test
enable on ``scan_en``. In ``scan_shift``, ``scan_en`` and ``scan_mode`` are 1
by case analysis.

Power
-----

Partitions route M1 to M6 and leave a third of their M6 tracks free as
horizontal corridors for the top. A partition's supply pins are its M6
straps. The top routes signals up to M7, and its grid runs M9 and M8 down
through M7 to those straps. The static IR limit of 3% per rail is shared out
as 2.2% for the top and 0.8% for each partition, because the drops of the two
levels add. The top is fed from one VDD and one VSS bump in every
40 x 40 um tile, each a 16 um pad whose source points lie on the M9 straps
under it. For IR analysis a single-port macro draws 2 mW and a 1R1W macro
3 mW, 80 mW for the 28 macros. The logic's share comes from the workload
power of each level, which is measured at sign-off.
