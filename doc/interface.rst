Bisoke-ADM interface
====================

Bisoke-ADM is the admission resolver of one buffer slice. It serves 32 ingress
ports and 32 egress ports through four pipes. Pipe ``N`` serves ingress ports
``8N`` to ``8N+7`` on its descriptor port and egress ports ``8N`` to ``8N+7`` on
its departure port. Every descriptor gets exactly one verdict, in order, a fixed
number of cycles later. This document gives what you see at the ports and
registers, in enough detail to predict every verdict, counter and status bit.

All cycle numbers are ``core_clk`` cycles. A value "in cycle ``t``" is on the
port during cycle ``t`` and is sampled at the rising edge that ends it. The
rules hold at any ratio of the two clock periods, and where the ratio
matters, a rule counts cycles of both clocks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.176 ns
   * - ``core_rst_n``
     - 1
     - in
     - core
     - core reset, active low, synchronous
   * - ``ahb_clk``
     - 1
     - in
     -
     - AHB clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``ahb_rst_n``
     - 1
     - in
     - ahb
     - AHB reset, active low, synchronous
   * - ``descN_valid``, ``descN_data``
     - 1 + 48
     - in
     - core
     - descriptor of pipe ``N`` (N = 0 to 3)
   * - ``verdictN_valid``, ``verdictN_data``
     - 1 + 24
     - out
     - core
     - verdict of pipe ``N``
   * - ``creditN_valid``, ``creditN_data``
     - 1 + 16
     - in
     - core
     - credit return for ingress accounts of pipe ``N``
   * - ``departN_valid``, ``departN_data``
     - 1 + 16
     - in
     - core
     - departure from egress queues of pipe ``N``
   * - ``pool_status``
     - 32
     - out
     - core
     - eight bits for each service pool
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_hwrite``, ``ahb_htrans[1:0]``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - ahb
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     -
     - out
     - ahb
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - scan
     - shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 7 each
     - in, out
     - scan
     - one bit for each scan chain

Every valid is a single-cycle strobe with no ready. Each port takes one
transfer per cycle.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - SOP
     - EOP
   * - 47
     - ``eop``
     - 0
     - 1
   * - 46:41
     - ``tag``
     - packet tag
     - packet tag
   * - 40:38
     - ``in_port``
     - ingress port within the pipe
     - ignored
   * - 37:36
     - ``group``
     - priority group
     - ignored
   * - 35:31
     - ``out_port``
     - egress port, 0 to 31
     - ignored
   * - 30:29
     - ``class``
     - egress class
     - ignored
   * - 28
     - ``len_valid``
     - the header gives the length
     - ignored
   * - 27:14
     - ``length``
     - length in bytes, when ``len_valid``
     - actual length in bytes
   * - 13:0
     - ``flow``
     - flow hash
     - flow hash, the same as at SOP

The sender gives each packet in flight a tag that no other packet of the same
pipe uses between its SOP and its EOP. An EOP follows its SOP by at least one
cycle on the same pipe. The cell count of a length is ``(length + 255) >> 8``
(cells of 256 bytes, 0 to 64 cells).

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - For an SOP
     - For an EOP
   * - 23
     - ``epoch``
     - current epoch
     - current epoch
   * - 22
     - ``eop``
     - 0
     - 1
   * - 21:16
     - ``tag``
     - descriptor tag
     - descriptor tag
   * - 15
     - ``admit``
     - the packet is admitted
     - the packet's SOP was admitted
   * - 14:13
     - ``reason``
     - 0 admitted, 1 ingress drop, 2 egress drop, 3 pool drop
     - the SOP's reason (0 for an orphan)
   * - 12
     - ``flag``
     - guaranteed: the packet fit its ingress guarantee
     - orphan: no SOP is recorded for the tag
   * - 11
     - ``predicted``
     - the cell count came from the predictor
     - the SOP's ``predicted`` (0 for an orphan)
   * - 10
     - ``hit``
     - the predictor hit (0 when not predicted)
     - the SOP's ``hit`` (0 for an orphan)
   * - 9:3
     - ``cells``
     - cells reserved
     - actual cells of the EOP's length
   * - 2:0
     - ``in_port``
     - ingress port within the pipe
     - the SOP's ingress port (0 for an orphan)

The verdict of a descriptor that is on the descriptor port in cycle ``t`` is on
the verdict port in cycle ``t + 15``.

An SOP's ``cells`` is the count that was checked, whether or not the packet
was admitted. Its ``flag`` is the result of the guarantee test
(``occ + c <= ING_GUARANTEE``), also when the packet limit or the ingress
limit dropped it. An orphan EOP shows ``admit``, ``reason``, ``predicted``,
``hit`` and ``in_port`` as 0 and its own actual cells.

Credit and departure
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Credit field
     - Departure field
   * - 15
     - ``epoch``
     - ``epoch``
   * - 14
     - ``last``: the packet's last credit, returns one packet
     - ``out_port[2:0]`` in 14:12, egress port within the pipe
   * - 13:9
     - ``account``: ``{in_port[2:0], group[1:0]}``
     - ``class`` in 11:10
   * - 8:0
     - ``cells`` returned
     - ``cells`` departed in 9:0

A credit or departure whose ``epoch`` differs from the current epoch, or
that arrives during the epoch hold ("Resets"), is discarded. The buffer
manager copies the epoch from the packet's SOP verdict.

Pool status
-----------

Byte ``p`` of ``pool_status`` (bits ``8p+7`` to ``8p``) belongs to service pool
``p``. Bits 6 to 0 are the free space in units of 64 cells,
``min(127, free >> 6)``. Free space is defined under "Service pools". Bit 7 is
the pool's full flag:

- Release 1.2 (the pool_status ECO) and later: bit 7 is set whenever the
  pool's free space is under 64 cells, that is whenever bits 6 to 0 read zero:
  ``bit7 = (free < 64)``.
- Releases 1.0 and 1.1: bit 7 is set only when the pool has no free space,
  ``bit7 = (free == 0)``, so a pool with 1 to 63 free cells reads bits 6 to 0
  as zero with bit 7 clear.

The status in cycle ``t`` shows the pool occupancy after every update at or
before the edge that ends cycle ``t - 3``, in every release. The reset value of
``pool_status`` is each pool's status at the reset pool size by the same rule
of its release; the reset pool size of this block is 8,192 cells (bits 6 to 0
read 127 and bit 7 reads 0), so the reset value is the same in both.

Accounts
--------

Every balance is a signed 23-bit two's-complement value, and the value used in
a check is the balance clamped at zero. A release that overtakes the increase
it pairs with (a departure before its EOP adjustment, for example) leaves the
balance negative for a while and never loses cells.

Ingress account
   One for each ingress port and priority group, 32 for each pipe, index
   ``{in_port, group}``. It holds a cell balance and a packet balance, each the
   reserved total minus the released total plus the correction, modulo 2^23.

Egress account
   One for each egress port and class, 32 for each pipe. It holds a cell
   balance.

Service pool
   Four, one for each class (pool ``p`` serves class ``p`` of every port). Each
   holds a cell balance. Its free space is
   ``max(0, POOL_SIZE[p] - max(0, occupancy))``.

Statistics
   For each source pipe ``i`` and egress queue ``q = {out_port[4:0],
   class[1:0]}``, a 32-bit admitted-cells counter and a 32-bit dropped-cells
   counter, both wrapping.

Admission
---------

An SOP is checked three times. Ingress comes first in its own pipe. When
ingress admits, the egress account of its queue is checked in the egress
port's pipe, then the service pool of its class. A drop at any step ends the
checks, and every earlier commit is refunded. Let ``c`` be the SOP's cell
count: the header's when ``len_valid`` is set, the predictor's otherwise.

Ingress check
   With ``occ`` and ``pkts`` the account's clamped cell and packet balances,
   and ``g`` the SOP's priority group:

   - ``guaranteed = occ + c <= ING_GUARANTEE[g]``
   - ``admit = pkts < ING_PACKETS[g] and (guaranteed or occ + c <= ING_LIMIT[g])``

   An admitted SOP adds ``c`` cells and one packet to its account. During the
   epoch hold ("Resets"), every SOP is dropped as by this check (``reason``
   1), whatever the balances.

Egress check
   With ``q`` the clamped balance of the queue's egress account:
   ``admit = guaranteed or q + c <= EGR_LIMIT[class]``. An admitted SOP adds
   ``c`` to the account.

Pool check
   With ``o`` the pool's clamped occupancy, ``free = max(0, POOL_SIZE[p] - o)``,
   ``k`` the pool's alpha code, and ``q`` the egress value above:
   ``threshold = (free << k) >> 4`` and
   ``admit = guaranteed or (o + c <= POOL_SIZE[p] and q + c <= threshold)``.
   An admitted SOP adds ``c`` to the pool.

A guaranteed packet is never dropped by the egress or pool check, but it is
still counted in both.

Refunds and reconciliation
   An SOP that ingress admitted and a later check dropped gives back ``c``
   cells and one packet to its ingress account through the correction. When the
   pool dropped it, the SOP also gives back ``c`` to its egress account. These
   refunds happen at the SOP's adjustment (below).

   An EOP whose SOP was admitted reconciles with its actual cell count ``a``:
   ``a - c`` goes to the ingress account's cell correction, to the egress
   account and to the service pool. It also adds ``a`` to the admitted
   counter of its queue in the statistics of its pipe. An EOP whose SOP was
   dropped adds ``a`` to the dropped counter and changes nothing else.

Credits and departures
   A credit subtracts ``cells`` from its ingress account's cell balance and,
   when ``last`` is set, one packet from its packet balance. A departure
   subtracts ``cells`` from its egress account and from the service pool of
   its class.

Orphan EOP
   An EOP whose tag has no recorded SOP (never written since the last core
   reset, or already ended by an earlier EOP) is an orphan. It gets its verdict
   with ``flag`` set and changes no account, counter or predictor entry. Its
   tag stays free.

Predictor
---------

The predictor supplies the cell count of an SOP whose header has no length.
It holds a default for each ingress port (``PORT_DEFAULT``) and a table of the
flows that disagree with it: 128 sets of four ways. A way holds a valid bit,
a 10-bit partial tag, a 7-bit count and a 2-bit confidence.

Lookup (every SOP)
   The set is ``flow[6:0]`` and the partial tag ``{in_port, flow[13:7]}``. The
   lowest-numbered valid way whose tag matches is the hit way and supplies the
   count. Without a hit the count is the port default. The victim is the
   lowest-numbered invalid way, else the lowest-numbered way whose count
   equals the port default, else the lowest-numbered way of least confidence.
   The SOP records ``predicted`` (``len_valid`` clear), ``hit``, the hit or
   victim way, and the hit way's confidence.

Training (each EOP that is not an orphan and whose SOP was predicted)
   With ``a`` the actual count, ``c`` the SOP's count and ``conf`` the
   recorded confidence. Training never reads the table, so it writes only from
   what the SOP recorded:

   - hit and ``a == c``: the way gets ``{tag, c, min(conf + 1, 3)}``
   - hit, ``a != c`` and ``conf > 0``: the way gets ``{tag, c, conf - 1}``
   - hit, ``a != c`` and ``conf == 0``: the way gets ``{tag, a, 0}``
   - miss and ``a != c``: the victim way gets ``{tag, a, 0}`` and becomes
     valid
   - miss and ``a == c``: nothing is written (on a miss, ``c`` is the port
     default that the SOP used)

   Two packets of one flow can both miss and train two ways of the same set
   with the same tag. Lookups then take the lower way.

Visibility in cycles
--------------------

Each rule says which earlier events a check takes into account. ``s`` is the
cycle in which an SOP is on the descriptor port, ``e`` the cycle of the SOP or
EOP whose adjustment it is, and ``t`` the cycle of a credit or departure on its
port. The SOPs that enter all four pipes in one cycle form a batch.

.. list-table::
   :header-rows: 1

   * - Event
     - Seen by the check of an SOP entering in cycle ``s`` when
   * - ingress commit of an earlier SOP of the same pipe
     - always (checks are in descriptor order)
   * - credit
     - ``s >= t + 2``
   * - correction (refund or reconciliation) from cycle ``e``
     - ``s >= e + 13``
   * - egress commit of another batch
     - ``s >= batch + 2``
   * - egress commit in the same batch
     - earlier in the batch order
   * - departure, at the egress check
     - ``s >= t - 3``
   * - adjustment, at the egress check
     - ``s >= e + 12``
   * - pool commit of another batch
     - ``s >= batch + 2``
   * - pool commit in the same batch
     - earlier in the batch order
   * - departure, at the pool check
     - ``s >= t - 7``
   * - adjustment, at the pool check
     - ``s >= e + 8``
   * - predictor training from an EOP in cycle ``e``
     - ``s >= e + 13``

The batch order starts at pipe ``(s - s0) mod 4`` and goes up, where ``s0`` is
the first accepted cycle after the last core reset (the fourth after its last
low cycle), whether or not a descriptor arrives in it.
The egress and pool checks of a batch take its requests in this order, each
seeing the commits of those before it.

An EOP reads the ledger entry of its SOP even when it enters in the cycle after
the SOP, and it sees its SOP's outcome. A statistics update from cycle ``e``
reaches its bank at the edge that ends cycle ``e + 18``.

Configuration registers
-----------------------

All registers are 32 bits wide and word addressed. Unused bits read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - ``0x0000``
     - ``ID``
     - 31:0
     - ``0x41444d01``
     - read
   * - ``0x0100 + 4g``
     - ``ING_GUARANTEE[g]``, g = 0 to 3
     - 15:0
     - 16
     - read, write
   * - ``0x0110 + 4g``
     - ``ING_LIMIT[g]``
     - 19:0
     - 1024
     - read, write
   * - ``0x0120 + 4g``
     - ``ING_PACKETS[g]``
     - 11:0
     - 64
     - read, write
   * - ``0x0130 + 4c``
     - ``EGR_LIMIT[c]``, c = 0 to 3
     - 19:0
     - 2048
     - read, write
   * - ``0x0140 + 4p``
     - ``POOL_SIZE[p]``, p = 0 to 3
     - 19:0
     - 8192
     - read, write
   * - ``0x0150``
     - ``POOL_ALPHA``: code of pool ``p`` in bits ``3p+2`` to ``3p``
     - 11:0
     - ``0x924`` (code 4, alpha 1)
     - read, write
   * - ``0x0200 + 4n``
     - ``PORT_DEFAULT[n]``, n = 0 to 31 (ingress port ``n``)
     - 6:0
     - 1
     - read, write
   * - ``0x0300 + 4p``
     - ``POOL_OCC[p]``: pool balance, sign-extended
     - 31:0
     - 0
     - read
   * - ``0x1000 + 0x400i + 8q``
     - ``STAT_ADMITTED[i][q]``, pipe ``i``, queue ``q``
     - 31:0
     - 0 after a core reset
     - read
   * - ``0x1004 + 0x400i + 8q``
     - ``STAT_DROPPED[i][q]``
     - 31:0
     - 0 after a core reset
     - read

The alpha code ``k`` (0 to 7) gives alpha = 2^k / 16, from 1/16 to 8.

In a build with ``EGRESS_CLASSES`` (in ``adm_pkg``) below 4, ``EGR_LIMIT[c]``
of a missing class reads as 0 and ignores writes, and descriptors and
departures must use a class below ``EGRESS_CLASSES``.

A transfer with ``ahb_hsize`` other than word, to an address outside the map,
or a write to a read-only register, gets a two-cycle ERROR response and has no
effect. ``ahb_htrans`` IDLE and BUSY get a zero-wait OKAY.

Every other transfer goes to the core domain, with ``ahb_hreadyout`` low in its
data phase until the core has answered. Outside resets, the data phase lasts
at most 12 ``core_clk`` plus 8 ``ahb_clk`` cycles. A write has taken effect in
every partition before its data phase ends. A read of a statistics counter
waits at most 64 core cycles for a cycle in which its bank has no update, and
its data phase can be longer by as much.

Configuration landing window
   A descriptor that enters after a write's data phase has ended uses the new
   value. One that enters during the data phase, or in the 16 core cycles
   before it starts, may see either value. Within the window, each pipe and
   the pool switch to the new value at one edge and keep it, in the order of
   the writes. ``POOL_OCC`` and the statistics
   counters return a value that they held at some core cycle during the data
   phase.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Four SOPs of one batch on one egress account or one service pool
     - Taken in batch order, each seeing the commits of those before it
   * - A credit and an SOP on one ingress account in one cycle
     - The credit is seen by SOPs entering two or more cycles later
   * - A credit and an SOP reading one released-bank word at one edge
     - The read returns the credit's new value
   * - An EOP in the cycle after its SOP
     - Reads the SOP's ledger entry and outcome, as any later EOP
   * - Two credits to one account in consecutive cycles
     - Both are applied
   * - Two EOP updates of one statistics counter in consecutive cycles
     - Both are applied
   * - A counter read and an update of the same counter
     - The read returns the value before or after the update
   * - A training write and a lookup of the same set at one edge
     - The lookup sees the written way (rule in the table above)
   * - Adjustment, departure and commits on one egress account in one cycle
     - All are applied together
   * - Two configuration writes
     - Applied in AHB order

Resets
------

Both resets are synchronous. Reset values of the registers are in the table
above.

Core reset
   ``core_rst_n`` low in cycle ``t`` resets every core-domain register at the
   edge that ends cycle ``t + 3``. A descriptor, credit or departure on its
   port in cycle ``u`` is accepted when ``core_rst_n`` was high in cycle
   ``u - 3``. The first accepted cycle after a reset is the fourth after the
   last cycle in which ``core_rst_n`` is low. A descriptor accepted in cycle
   ``u`` gets its verdict only when ``core_rst_n`` is high in every cycle from
   ``u - 3`` to ``u + 11``. An event in flight when the reset acts is lost.

   The reset clears every account, the ledger, the predictor's valid bits and
   the statistics counters, and returns the configuration registers to their
   reset values. The SRAMs keep their contents but read as zero until written.
   ``pool_status`` is undefined in cycles ``t + 3`` to ``L + 5``, where ``t``
   is the first and ``L`` the last cycle in which ``core_rst_n`` is low.

   Epoch. For each epoch value ``v`` the block keeps two counts over every
   transfer on its ports since the last power-on, also during a core reset
   and also the discarded ones: the SOP verdicts with ``admit`` 1 and epoch
   ``v`` less the credits with ``last`` 1 and epoch ``v``, and the cells of
   the credits with epoch ``v`` less the cells of the departures with epoch
   ``v``. Value ``v`` is free in cycle ``k`` when no such transfer carries it
   in cycle ``k - 2`` or ``k - 1`` and both counts over the cycles before
   ``k`` are zero, that is, when the buffer holds no cell admitted with it.

   A core reset counts as a power-on when ``ahb_rst_n`` is low for at least
   two ``core_clk`` periods plus one ``ahb_clk`` period, all while
   ``core_rst_n`` is low. It does not when ``ahb_rst_n`` stays high from one
   ``ahb_clk`` cycle before ``core_rst_n`` falls until one ``core_clk`` cycle
   after it rises. In between, either can happen. With ``L`` the last cycle in
   which ``core_rst_n`` is low:

   - After a power-on, the epoch is 0 from cycle ``L + 4``, and both counts of
     both values start again from zero with the transfers of cycle ``L + 4``.
   - Otherwise, if the other value is free in cycle ``L + 3``, the epoch
     inverts from cycle ``L + 4``.
   - Otherwise the epoch hold starts in cycle ``L + 4``. In each cycle ``k``
     of the hold outside cycles ``t + 3`` to ``L + 3`` of any later core
     reset, if the other value is free in ``k`` the epoch inverts, else if
     the current value is free the epoch stays, and in both cases the hold
     ends from cycle ``k + 1``.

   During the hold, every credit and departure on its port is discarded, and
   an SOP on its port in cycle ``s`` is dropped (``reason`` 1, with its
   ``flag`` and ``cells`` as usual) when the hold is on in cycle ``s + 1``.
   So a release is taken from the balances only when it carries the epoch of
   a check after the last core reset: cells admitted before any earlier core
   reset never share it, however many resets come between.

   An AHB access to the core that is waiting when ``core_rst_n`` falls may
   end with ERROR, and one still waiting three ``ahb_clk`` cycles after the
   reset acts ends with ERROR. Accesses that start while ``core_rst_n`` is
   low, or within 12 ``ahb_clk`` cycles or 5 ``core_clk`` cycles after it
   rises, whichever is later, may end with ERROR, and have no effect when
   they do. This window lasts at least until 9 ``core_clk`` plus 9
   ``ahb_clk`` cycles after ``core_rst_n`` falls, which matters after a short
   core reset. Later accesses are served.

AHB reset
   ``ahb_rst_n`` resets the AHB-side registers at the next ``ahb_clk`` edge and
   the core side of the AHB bridge through a synchronizer. A pending counter
   read is abandoned. Configuration registers, accounts and traffic are not
   affected. An access in the first ``ahb_clk`` cycle after ``ahb_rst_n``
   rises is served normally, once the bridge has restarted, and its data
   phase lasts at most 20 ``core_clk`` plus 17 ``ahb_clk`` cycles.

Partition ports
---------------

These tables are for integration. Signals between partitions go through top
registers. The prefixes are fixed so that pin placement and budgets find the
ports by name.

``adm_pipe``

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - 1 each
     - in
     - clock; reset after two top registers
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 1 each
     - in, in, in, out
     - scan
   * - ``desc_valid``, ``desc_data``
     - 1 + 48
     - in
     - descriptor, straight from the top port
   * - ``verdict_valid``, ``verdict_data``
     - 1 + 23
     - out
     - verdict without the epoch bit, straight to the top port
   * - ``credit_valid``, ``credit_data``
     - 1 + 15
     - in
     - credit without epoch, from the top's east register
   * - ``depart_valid``, ``depart_data``
     - 1 + 15
     - in
     - departure without epoch, from the top's east register
   * - ``xbar_req_valid``, ``xbar_req_data``
     - 1 + 15
     - out
     - egress request: ``{guaranteed, cells[6:0], out_port[4:0], class[1:0]}``
   * - ``xbar_egr_valid``, ``xbar_egr_data``
     - 4 + 4 x 15
     - in
     - the four requests for this pipe, slot ``i`` from pipe ``i``
   * - ``xbar_res_valid``, ``xbar_res_data``
     - 4 + 4 x 34
     - out
     - egress results by slot: ``{egress_admit, q[22:0], guaranteed, cells[6:0], class[1:0]}``
   * - ``xbar_ret_valid``, ``xbar_ret_data``
     - 1 + 2
     - in
     - this pipe's return: ``{egress_admit, pool_admit}``
   * - ``xbar_adj_valid``, ``xbar_adj_data``
     - 1 + 26
     - out
     - adjustment (format below)
   * - ``xbar_eadj_valid``, ``xbar_eadj_data``
     - 4 + 4 x 26
     - in
     - the adjustments for this pipe's egress accounts, slot ``i`` from pipe ``i``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 14, 32
     - in
     - configuration access, word address ``haddr[15:2]``
   * - ``cfg_rvalid``, ``cfg_rdata``
     - 1 + 32
     - out
     - read-back
   * - ``cfg_hold``
     - 1
     - in
     - the epoch hold, from a top register: every SOP is dropped

The adjustment is ``{stat, dropped, egress, pool, delta[7:0], out_port[4:0],
class[1:0], actual[6:0]}``: ``delta`` is signed, ``egress`` and ``pool`` say
which balances take it, ``stat`` asks for a statistics update of ``actual``
cells and ``dropped`` picks the counter.

``adm_pool``

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``scan_*``
     -
     - in, out
     - as ``adm_pipe``
   * - ``xbar_req_valid``, ``xbar_req_data``
     - 4 + 4 x 34
     - in
     - merged egress results by source pipe
   * - ``xbar_res_valid``, ``xbar_res_data``
     - 4 + 4 x 2
     - out
     - returns by source pipe
   * - ``xbar_adj_valid``, ``xbar_adj_data``
     - 4 + 4 x 26
     - in
     - adjustments by source pipe
   * - ``depart_valid``, ``depart_data``
     - 4 + 4 x 12
     - in
     - departures by pipe: ``{class[1:0], cells[9:0]}``
   * - ``xbar_status``
     - 32
     - out
     - pool status, one register before the top's
   * - ``cfg_valid``, ``cfg_write``, ``cfg_abort``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 1, 14, 32
     - in
     - configuration access; ``cfg_abort`` drops a waiting counter read
   * - ``cfg_rvalid``, ``cfg_rdata``
     - 1 + 32
     - out
     - read-back
