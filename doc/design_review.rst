Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row
below is a case that failed on the plan as first written, with its fix and
the test or run that covers it. Rows D1 to D14 come from the first review of
the plan, rows S1 to S5 from a second review, rows R1 to R4 from the
review made while the interface was written, and rows C1 and C2 from the
review of the first full sign-off pass.

Test names refer to runs of the top-level testbench (``+test=NAME``, see
``doc/verification.rst``) or to the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The single-port ledger was used at two stages, so an SOP's write and
       another packet's EOP read met in one cycle, and an EOP entering one
       cycle after its SOP read the slot before the SOP wrote it.
     - serious
     - SOP write and EOP read both at the end of cycle 3.
     - ``directed_a`` (``ledger``), ``workload``
   * - D2
     - After reset, training one way of a predictor word made the other way
       of the word readable with its raw contents.
     - serious
     - One valid flop per way, 512 per pipe.
     - ``directed_a`` (``predictor_after_reset``), ``core_reset``, gate
       simulation from random starts
   * - D3
     - Credit returns could not be split between a guaranteed and a shared
       counter, so an account stuck at its guarantee or leaked shared cells.
     - serious
     - One cell total per account. Guaranteed and shared use are derived at
       the check.
     - ``directed_a`` (``guarantee_refill``)
   * - D4
     - Read-modify-write on a 1R1W bank lost the first of two updates of one
       word in consecutive cycles.
     - serious
     - Every 1R1W wrapper returns the written data to a read of the same
       word at the same edge, which closes both read-modify-write loops.
     - ``directed_a`` (``credit_pair``, ``stat_pair``)
   * - D5
     - Five or six egress classes overflow the 128-word statistics banks.
     - serious
     - The RTL accepts 2 to 4 classes and stops elaboration otherwise.
     - ``make check-classes``
   * - D6
     - A core reset alone in mid-traffic, followed by late credits and
       departures, left accounts wrong for good.
     - serious
     - Verdicts carry an epoch, and releases of another epoch are
       discarded. At the end of a core reset the epoch takes a value of
       which the buffer holds no cell, known from counts of each value's
       packets and cells, and every SOP is dropped until one value is free.
       Balances stay signed (see S1).
     - ``core_reset``, ``epoch_exact``, ``epoch_rules``, ``epoch_traffic_*``
   * - D7
     - An AHB reset alone left the core half of the bridge in mid-transfer,
       and a toggle handshake made a spurious write.
     - serious
     - The synchronized AHB reset resets the core half and aborts a waiting
       counter read. The handshake is four-phase.
     - ``ahb_reset``
   * - D8
     - Top registers hung on the taps sat 200 to 290 ps from the partition
       flops and cost about 7,000 hold buffers.
     - serious
     - One tap-to-sink latency for every leaf. The top's branches are padded
       to it, and skew is split as 30 ps tap spread, 40 ps leaf mismatch and
       30 ps local.
     - first clock tree at each level, the project's skew and hold-buffer
       scripts
   * - D9
     - The ingress bypass covered one commit, but two were unseen by the
       bank read.
     - moderate
     - The bank forwards the commit written at the edge of the read, and the
       check bypasses the one written after it.
     - ``directed_a`` (``ingress_bypass``)
   * - D10
     - Dropped cells were counted from the SOP's predicted count.
     - moderate
     - Every statistics update is posted at the EOP with the actual count.
     - ``directed_b`` (``jumbo_pool_drop``)
   * - D11
     - A reset synchronizer made the first served cycle after reset vary by
       one.
     - moderate
     - Both resets are synchronous with a fixed register pipeline, and the
       first accepted cycle is specified.
     - ``core_reset``, ``ahb_reset``
   * - D12
     - A configuration write lands 2 or 3 core cycles after its data phase,
       so the bench could not predict it.
     - moderate
     - A landing window is specified. The bench checks verdicts exactly
       outside it and by invariants inside it.
     - ``directed_b`` (``threshold_landing``)
   * - D13
     - The outline left a 17 um plain channel on the east side, and 80 um
       is not a multiple of the 8.64 um mirror quantum.
     - moderate
     - A top region on the east side holds the credit and departure
       registers, and partition heights are multiples of 8.64 um.
     - the project's floorplan check
   * - D14
     - The IR split rested on an unstated bump pitch.
     - moderate
     - 2.2% for the top and 0.8% for each partition, with one VDD and one
       VSS bump in every 40 x 40 um tile.
     - signoff ir at each level and the project's IR sum
   * - S1
     - A departure that overtakes its packet's EOP adjustment was lost by
       saturation at zero, leaving 4 phantom cells for a 6-cell packet
       predicted at 2.
     - serious
     - Balances are signed. Only the value used in a check is clamped, and
       releases from before a core reset are discarded by epoch (D6).
     - ``directed_b`` (``departure_overtakes_adjustment``), ``workload``,
       ``tight``
   * - S2
     - A credit write and an SOP read of one released-bank word at one edge
       could return undefined data, which a rebase then made permanent.
     - serious
     - Every 1R1W wrapper forwards the written data on a same-edge read, in
       the predictor by way. There is no rebase.
     - ``directed_b`` (``credit_sop_same_edge``, ``predictor_same_edge``)
   * - S3
     - A one-cycle core reset during a waiting counter read was forgotten by
       the pool, and the AHB side waited for ever.
     - serious
     - A core-reset flag is held until the AHB side acknowledges it. Any
       waiting access then ends with ERROR.
     - ``core_reset`` (one-cycle reset during a counter read)
   * - S4
     - After a core reset, the EOP of an earlier packet read a cleared
       ledger word and added its cells to the dropped counter of queue 0.
     - serious
     - An EOP without a live ledger entry is an orphan. It gets its verdict
       and changes nothing else.
     - ``core_reset`` (orphan EOPs and counter read)
   * - S5
     - Delayed training put one flow's tag in two ways with different
       counts, and an AND-OR way select returned their OR.
     - moderate
     - The lowest-numbered matching way supplies the count and is recorded
       as the hit way.
     - ``directed_b`` (``predictor_two_ways``)
   * - R1
     - The packet totals of the ingress banks could never be released,
       because a credit return carried no packet boundary, so an account
       stopped at its packet limit.
     - serious
     - Each credit carries a ``last`` bit that returns one packet.
     - ``workload``
   * - R2
     - Training needs the set and partial tag at the EOP, and the 28-bit
       ledger word cannot hold the 7-bit set beside the 25 bits the SOP must
       record.
     - moderate
     - The EOP carries the flow hash again. The ledger keeps the ingress
       port, which completes the tag.
     - ``workload``, ``tight``
   * - R3
     - A duplicated EOP would reconcile a packet twice.
     - moderate
     - The EOP clears the ledger entry's live flag, so a second EOP is an
       orphan.
     - ``directed_a`` (``ledger``), ``core_reset``
   * - R4
     - The epoch bit is undefined after power-on if it only inverts at each
       core reset.
     - moderate
     - A core reset that overlaps an AHB reset sets the epoch to 0.
     - ``make check-four-state``, ``core_reset``
   * - C1
     - The static drop analysis of every level counted the memories at the
       power of their estimated Liberty views (0.78 mW for a pipe's six),
       not at the specification's 2 mW for each single-port and 3 mW for
       each two-port memory. The pipe's whole power read 12.56 mW where its
       memories alone are stated at 17 mW, so every drop was understated.
       With the stated power the routed pipe dropped 1.40% at its ledger
       (share 0.8%), which stood in an M6 corridor with no strap above it.
     - serious
     - The sign-off limits give each memory its stated power. The ledger
       stands in the pipe's south-west corner, under the M6 straps, and the
       top's grid is sized for the block's full power.
     - ``signoff run`` (ir) on every level, ``make check-ir-sum``
   * - C2
     - The top's clock trunk and tap nets were routed wherever the global
       router put them among the signal layers and estimated on M5, though
       the clock plan puts the H-tree on M7 and the M6 corridors that the
       partitions leave free.
     - moderate
     - The trunk and tap nets route on M6 and M7 (the clock layer range
       of the top's global route, with the tap nets routed again as nets
       inside the tree), and the tree is estimated on those layers. The
       trunk has a non-default rule of double spacing on M7; it keeps the
       minimum width, since the kit's next M7 width (0.16 um) needs vias as
       wide as the wire, which the router does not build, and M6 and the
       taps keep the stock rule, since under the M7 stripes the rails' via
       stacks leave no M6 track at double spacing. The clock report gives
       each trunk and tap net's layers and wire length. Where a trunk or
       tap net still leaves M6 and M7 after the top's routes, the final
       stage holds the signal nets of a corridor along it out and routes
       the clock net alone, then routes the held nets away from its new
       guides (``flow/adm_top/final_clock.tcl``).
     - ``make check-clock-report``
