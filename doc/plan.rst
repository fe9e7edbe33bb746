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
