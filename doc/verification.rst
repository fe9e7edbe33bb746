Bisoke-ADM verification
=======================

The top-level testbench ``tb/adm_tb.sv`` drives ``adm_top`` at its ports and
compares every verdict, every ``pool_status`` cycle and every counter or
``POOL_OCC`` read with the reference model in ``model/adm_model.sv``. The model
is written from ``doc/interface.rst`` and the cycle numbers of
``doc/plan.rst``. It never looks at the RTL.

Reference model
---------------

The model is the class ``admission_model`` in the package ``adm_model``. You
feed it the port values of one core cycle and call ``step()``. It returns the
verdict that each pipe must show in that cycle and the expected
``pool_status``. It keeps every balance as a signed 23-bit value and applies
each change at the edge where the specification makes it visible:

.. list-table::
   :header-rows: 1

   * - Change
     - Acts at the end of cycle
     - Seen by
   * - ingress commit of an SOP from cycle ``s``
     - ``s``
     - later SOPs of the pipe
   * - credit from cycle ``t``
     - ``t + 2``
     - ingress checks
   * - ingress correction from cycle ``e``
     - ``e + 13``
     - ingress checks
   * - egress commit of batch ``b``
     - ``b + 7``
     - egress checks, which read the accounts at the end of ``s + 5``
   * - pool commit of batch ``b``
     - ``b + 11``
     - pool checks (end of ``s + 9``), ``POOL_OCC``, ``pool_status``
   * - departure from cycle ``t``
     - ``t + 2``
     - egress and pool checks, ``POOL_OCC``, ``pool_status``
   * - egress and pool adjustment from cycle ``e``
     - ``e + 17``
     - egress and pool checks, ``POOL_OCC``, ``pool_status``
   * - statistics update from cycle ``e``
     - ``e + 18``
     - counter reads
   * - predictor training from cycle ``e``
     - ``e + 13``
     - lookups

Within one batch the egress and pool checks run in batch order, from pipe
``(s - s0) mod 4`` upwards. ``s0`` is taken as the first accepted cycle after
the last core reset, which is the fourth cycle after ``core_rst_n`` was last
low.

A core reset acts at the end of the third cycle after each low cycle of the
pin. It clears every balance, the ledger, the predictor valid bits, the
counters and the configuration, and drops every descriptor that has not shown
its verdict. At its end the epoch follows the rule of the interface's "Core
reset" section (a power-on clears it, and otherwise it inverts, stays or
holds by the two counts of each epoch value), and the model keeps those
counts over every transfer on the ports.

How the bench checks
--------------------

The bench records all port values of every core cycle. The model runs 24
cycles behind the design, so that it already knows each descriptor's verdict
when it checks that descriptor. It uses this knowledge only inside a
configuration landing window. Outside one, every verdict must equal the
model's exactly and must appear in exactly the predicted cycle.

A configuration write is known to the model from the start of its AHB data
phase. For a descriptor that enters from 16 cycles before the data phase until
it ends, the model works out each check (predicted count, ingress, egress,
pool) with both the old and the new configuration. When the two differ, it
takes the outcome that the design reported, or records an error if the design
reported neither. The model then carries on from the design's choice, so that
the exact checks resume right after the window. ``pool_status`` may show
either value until four cycles after the data phase.

A ``POOL_OCC`` or counter read must return a value that the model held in one
of the core cycles between the start and the end of the read's data phase.

The bench itself acts as the buffer manager. It copies the epoch from each
SOP verdict and returns the actual cells of every admitted packet through
credits and departures, split into one to three parts and with random delays.
About a quarter of the packets release their cells as soon as the SOP verdict
is seen, which is often before the EOP adjustment. At the end of each traffic
phase every open packet is ended and every cell is returned, and all four
``POOL_OCC`` registers must read zero.

Directed cases also check chosen verdict fields against values worked out by
hand, so that an error common to the model and the design still shows.

Each run prints its progress, a line for each directed case, a summary of the
model's counts and ``FIGURE sop_latency_cycles``, and ends with ``BENCH PASS``
or ``BENCH FAIL``. A watchdog stops a run that goes past its cycle limit.

Runs
----

A run names one test or several with commas between them, which run one
after the other with a power-on (a core reset with an AHB reset inside it)
before each but the first. Sign-off takes at most twelve runs, so the new
tests share runs; each test also runs alone, for example
``+test=epoch_rules``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review findings
   * - ``+test=workload``
     - A descriptor on every pipe in every cycle for 3,000 cycles with the
       reset limits and port defaults from 1 to 127, SOPs and EOPs mixed, up
       to 56 tags open on each pipe, stray EOPs, jumbo frames and early
       releases. Every ingress account and egress queue carries traffic.
       Prints ``FIGURE descriptors_per_pipe_cycle``.
     - D1, R1, R2, S1
   * - ``+test=tight +seed=2``
     - The same generator with small guarantees, limits, packet limits (2 to
       5), egress limits and pools, alpha codes 2 to 5 and port defaults from
       1 to 4, so that every drop reason, guaranteed packets and predictor
       training happen often.
     - D3, R1, R2, S1
   * - ``+test=core_reset``
     - A four-cycle core reset in mid-traffic with cells buffered, releases
       with the old epoch afterwards, a descriptor, credit and departure in
       the cycle before the first accepted cycle and in it (releases of two
       real packets, so that the epoch counts stay exact), orphan EOPs of
       packets from before the reset, whose cells the buffer manager still
       returns, then every limit in turn (ingress cells,
       ingress packets, egress, pool). Then a one-cycle core reset while a
       counter read waits for a busy bank, which must end with ERROR. Last,
       accesses that start during a core reset and just after it, which may
       end with ERROR but must then have no effect.
     - D6, D11, S3, S4
   * - ``+test=ahb_reset``
     - An AHB reset in mid-traffic while a counter read waits, then a read and
       a write (and, after a second AHB reset, a write and a read) starting in
       the first ``ahb_clk`` cycle after ``ahb_rst_n`` rises. Traffic verdicts
       are checked throughout.
     - D7, D11
   * - ``+test=directed_a``
     - Cases ``every_ingress_account`` (packet limit, EOP correction, cell
       limit and credit on all 128 ingress accounts),
       ``predictor_after_reset``, ``ledger`` (EOP in the cycle after its SOP,
       EOP two cycles after an unrelated SOP, orphan EOPs, tag reuse),
       ``guarantee_refill``, ``credit_pair``, ``stat_pair``,
       ``stat_read_under_updates``, ``ingress_bypass`` and ``batch_order``
       (four batches, one for each starting pipe, on one egress account and
       on one pool).
     - D1, D2, D3, D4, D9, R3
   * - ``+test=directed_b``
     - Cases ``jumbo_pool_drop``, ``departure_overtakes_adjustment``,
       ``credit_sop_same_edge``, ``predictor_two_ways``,
       ``predictor_same_edge`` and ``threshold_landing`` (six threshold writes
       under full traffic).
     - D10, D12, S1, S2, S5
   * - ``+test=registers``
     - Reset value of every register and counter, write and read-back of every
       configuration register, ERROR for a bad ``HSIZE``, unmapped addresses
       and writes to read-only registers with no effect, zero-wait OKAY for
       IDLE and BUSY, then counter and ``POOL_OCC`` reads under traffic with
       one pool at the largest size and alpha 8.
     -
   * - ``+test=directed_c``
     - Cases ``alpha_codes`` (every alpha code on every pool, with two
       queues filling the pool), ``negative_pool`` (pool checks while the
       balance is below zero after early departures), ``batch_sums`` (every
       later position of a batch after every set of earlier positions on one
       pool or one egress account, exactly at the limit and one cell over),
       ``every_counter_word`` (an admitted and a dropped update of all 512
       statistics words, each read back, then cleared by a core reset),
       ``counter_bit_15`` (back-to-back updates of one counter in each bank
       past 32,768 cells), ``reset_drops_adjustments`` (a one-cycle core
       reset while EOP adjustments are in flight) and ``config_after_reset``
       (each configuration register is written just before a core reset, and
       the read-back and SOPs on every pipe must then show its reset value;
       the buffer manager returns every packet before each reset, so that no
       epoch hold follows). A power-on separates the other cases.
     -
   * - ``+test=pool_status``
     - Each pool walks from empty to no free space and back through 65, 64,
       63, 1 and 0 free cells with admitted and ended packets, at four pool
       sizes, and every byte of ``pool_status`` and every ``POOL_OCC`` is
       checked by hand at each point. Then a core reset with every pool near
       full, empty pools set to 0, 1, 63, 64 and 65 cells by their size alone,
       and the walk again after the reset.
     -
   * - ``+test=epoch_exact,epoch_rules``
     - ``epoch_exact``: a packet admitted with epoch 0, two one-cycle core
       resets 20 cycles apart, then its credit and departure with epoch 0,
       which must be discarded (``POOL_OCC[0]`` reads 0 and the next SOPs see
       a clean account). ``epoch_rules``: eight holds, each ended by the other
       value (epoch inverts), the current value (epoch stays) or both in one
       cycle, with a probe SOP in every cycle around the end; each pipe gives
       the last transfer once as a departure and once as a credit, with only
       the cell count or only the packet count left before it; the releases
       in the hold must leave the accounts untouched. Then a credit in the
       cycle before the reset ends and an SOP verdict in the last reset cycle,
       which keep a value from being free; a value that becomes free while a
       second core reset acts on a hold; a hold that ends in the cycles
       between ``core_rst_n`` falling and the reset acting; a power-on during
       a hold, with transfers in its last two cycles, after which two core
       resets invert the epoch.
     -
   * - ``+test=epoch_traffic_quiet,epoch_traffic_busy,epoch_traffic_third``
     - Descriptors at 90% of each pipe's rate for 600 cycles, every admitted
       packet returned 400 to 900 cycles after its SOP verdict, and two-cycle
       core resets with cells of earlier epochs in the buffer: two resets 50
       cycles apart after the traffic (the epoch stays after a one-cycle
       hold); 150 cycles of admissions between the two resets, then SOPs at
       30% through the hold that follows (it ends when the first value has
       returned); the same with a third reset during the hold. Once every cell
       is back, every ``POOL_OCC`` and 32 ingress and 32 egress accounts must
       hold no cell.
     -
   * - ``+test=ahb_after_reset,packet_limit``
     - ``ahb_after_reset``: both resets low for 12 cycles of each clock with
       ``ahb_rst_n`` rising 40 core cycles after ``core_rst_n`` (the run's own
       power-on first), then the same with ``ahb_rst_n`` falling in the fifth
       cycle of the core reset; after each, one read of ``ING_LIMIT[3]``, write
       of it or read of ``ID`` in the first to seventh AHB cycle after
       ``ahb_rst_n`` rises must be served, and the write must take effect.
       ``packet_limit``: 1, 2, 3 or 5 credits with ``last`` and no cells make
       an empty account's packet balance negative, then three SOPs with
       ``ING_PACKETS`` 0 (none admitted), 1 and 2.
     -

Every run adds ``+period_ns=1.176``. ``ahb_clk`` runs at 2.0 ns with its first
edge at 0.37 ns, so that its edges never meet those of ``core_clk``.

Running the bench
-----------------

The signoff bench check builds and runs every entry. To run one by hand,
build from the project root with the kit's model of the clock gate cell.
Verilator does not create the folder, so make it first:

.. code-block:: sh

   mkdir -p build/bench
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --top-module adm_tb -Mdir build/bench \
     rtl/adm_pkg.sv $(ls rtl/*.sv | grep -v adm_pkg) macros/model/*.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     model/adm_model.sv tb/adm_tb.sv
   build/bench/Vadm_tb +test=directed_a +period_ns=1.176

A run prints the first 40 errors and counts the rest. Add ``+print=N`` to see
more. ``+verilator+rand+reset+2`` starts the design from random values, as the
gate-level runs do.

Icarus Verilog 13 cannot build the model, because it does not support queues
inside classes, queues of class handles or class methods with output
arguments.

What is not checked
-------------------

- Scan. ``scan_en`` and ``scan_mode`` are held at 0.
- The value of ``pool_status`` in cycles ``t + 3`` to ``L + 5`` of a core
  reset, which the specification leaves open.
- Accesses that start in the window around a core reset in which the
  specification lets them end with ERROR. ``core_reset`` starts four of them
  and only checks that a refused one has no effect and a served read returns
  the right value.
- The exact cycle of a statistics update. A counter read may return any
  value held during its data phase, which lasts about 15 core cycles, so an
  update a few cycles late goes unseen.
- Descriptors that break the sender rules (a tag reused before its EOP, two
  SOPs with one tag).
- A change of ``PORT_DEFAULT`` between an SOP and its EOP. The model compares
  the actual count with the SOP's own predicted count when a miss trains.
- Two configuration writes whose landing windows overlap.
- Power. A clock gate that stays open or a memory that reads in every cycle
  changes no output, so the bench passes with it (see "Mutants" below).

Mutants
-------

The ``mutants`` check of sign-off draws mutants from the RTL of each level and
runs the bench on each one. A mutant is caught when a run fails. The bench
must catch 26 of the 30 mutants drawn over all modules and 14 of the 20 drawn
in control logic. The draw depends only on the RTL, so a change to the bench
keeps the same mutants.

The sign-off runs of release 1.3 (``runs/release_1_3.rst``) left the survivors in the table below. None of them
changes a verdict, a configuration or counter read, ``pool_status`` or an AHB
response in a way that the specification forbids, so no test at the ports can
catch them. The bench reaches no signal inside ``dut`` and gains no check for
them. Each one changes one of these:

- the power alone, through a clock gate that is always open or a memory that
  reads in every cycle
- a flag that is loaded again before anything uses it
- a partition port whose value the rest of the block ignores
- the cycle in which a configuration write lands, inside the landing window

Sign-off proves a mutant equivalent on its own level with the memories cut
out, so a change that reaches a memory pin or a partition port stays a
survivor there, even when the rest of the block ignores it.

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Why the ports do not show it
   * - ``adm_pipe`` 7
     - The clock of the gate of correction row 15 in ``u_ingress`` is
       inverted.
     - The row takes its new value at the falling edge, half a cycle early.
       Both readers of the rows take an update made at their own edge from
       ``correct_value``, so they read the same value either way. The only
       other write is the reset, and a row read at a reset edge is never
       used, because the reset also clears the valid bits of the stages that
       would use it.
   * - ``adm_pipe`` 25
     - The reset no longer clears ``stored_valid`` of the reserved bank.
     - The flag tells whether the word read last was written since the
       reset. Every SOP check uses the word read at the edge before it, and
       that read loads the flag from the word's own written bit, which the
       reset clears. A read at a reset edge feeds no check, because the reset
       also clears ``read_valid``.
   * - ``adm_pipe`` 95
     - ``forward_hit`` of released bank A resets to 1.
     - A credit uses the word read at the edge before its write, and that
       read loads the flag again. The reset clears ``credit3_valid``, so a
       word read at a reset edge is never written back.
   * - ``adm_pipe`` 99 and ``adm_top`` 102
     - The clock gate of one egress account is always enabled.
     - The account is clocked in every cycle and adds zero when no request,
       adjustment or departure names it. Only the power changes.
   * - ``adm_pipe`` 105
     - The reset no longer clears ``xbar_adj_valid``.
     - At the first edge of a core reset, an adjustment composed before the
       reset can leave with its valid bit set. The reset still clears its
       data, so it carries no egress, pool or statistics flag, and the egress
       units and the pool ignore it.
   * - ``adm_top`` 6
     - The core-reset flag of the bridge falls without the AHB side's
       acknowledge.
     - The flag still stays up until the core reset is over and no request
       waits. A waiting access keeps its request up, so it sees the flag and
       ends with ERROR. An access that starts later is served or refused, and
       the specification allows both in the window around a core reset.
   * - ``adm_pool`` 4
     - ``stored_valid`` of statistics bank 0 resets to 1.
     - As for ``adm_pipe`` 25. Every update and every counter read uses the
       word read at the edge before, and the reset clears ``write_valid`` and
       ``issued``.
   * - ``adm_pool`` 5
     - The clock of the gate of ``POOL_SIZE[0]`` is inverted.
     - The register takes a write half a cycle early, so the pool checks and
       ``pool_status`` use the new size one core cycle earlier. That cycle
       lies inside the configuration landing window, where the specification
       allows either value.
   * - ``adm_pool`` 19 and 93, ``adm_top`` 3
     - A memory reads in every cycle (statistics banks 3 and 2, the reserved
       bank of ``u_pipe2``).
     - A read is used only in the cycle after it, and every used read has
       the same address in both designs, so the extra reads are never used.
       Only the power changes. Holding ``scan_mode`` at 1 would not show them
       either, because the wrapper then blocks the read in both designs.
   * - ``adm_pool`` 94
     - The forwarded word of statistics bank 1 is loaded in every cycle.
     - It is used only in the cycle after a read that met a write to the same
       word, and that edge loads the same word in both designs.
   * - ``adm_pool`` 100
     - The address of a waiting counter read is loaded in every cycle.
     - The bridge holds ``cfg_addr`` from the start of an access until it is
       answered. A new access can start only after an AHB reset has aborted
       the waiting read or a core reset has cleared it, so the reloaded
       address is always the held one.
   * - ``adm_pool`` 102
     - ``stored_valid`` of statistics bank 3 is loaded in every cycle.
     - As for ``adm_pool`` 94. It is used only after a read, which loads the
       same value.
   * - ``adm_pool`` 104
     - Every adjustment from pipe 3 makes a statistics update.
     - The only adjustments without the statistics bit are the pool refunds
       of SOPs, which carry an actual count of zero, so the extra update adds
       zero. It keeps bank 3 busy for one cycle and can hold a counter read
       back by that cycle. The specification gives no exact read latency, and
       a read that meets an update may return the value before or after it.

Each survivor but ``adm_top`` 6 was also simulated once outside sign-off,
when earlier sign-offs drew it, on the eight runs of that bench and on a run
with twelve short core resets, AHB resets and counter reads under traffic,
with every output printed in every core and AHB cycle. ``adm_top`` 6 was
not, and no bench run uses an ``ahb_clk`` much slower than ``core_clk``,
where the flag is shortest against the AHB side's sampling.
The printouts equal those of the design without the mutant for every survivor
except ``adm_pool`` 5. There, byte 0 of ``pool_status`` shows each new
``POOL_SIZE[0]`` one cycle early, and it differs while a core reset acts,
where the specification leaves ``pool_status`` open.

The figures below come from the release 1.3 sign-off runs of ``adm_pipe``
and ``adm_pool`` (the build of commit ``118df0f``) and of ``adm_top`` (the
build of commit ``18073ad``, whose RTL, model and bench equal those of
``118df0f``). The twelve runs of the bench took about 6 s together.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught of 30
     - Caught of 20 in control
     - Proved equivalent
     - Lines
     - Branches
   * - ``adm_pipe``
     - 28
     - 17
     - 1
     - 100% (580)
     - 100% (193)
   * - ``adm_pool``
     - 27
     - 15
     - 2
     - 100% (291)
     - 98.8% (85 of 86)
   * - ``adm_top``
     - 28
     - 19
     - 1
     - 99.8% (1099 of 1101)
     - 99.4% (351 of 353)

No run reaches a core reset that comes while the bridge still holds the
flag of the one before (``rtl/adm_bridge_core.sv``, lines 86 and 87) or the
saturation of a shifted queue value (``rtl/adm_pool_check.sv``, line 113).

Own checks
----------

Three short checks cover what sign-off does not measure: the range of
``EGRESS_CLASSES``, unknown outputs after reset, and the partition floorplans.
Each prints its progress, ends with a ``PASS`` or ``FAIL`` line and exits
non-zero when it fails. A check that cannot run (a missing database or tool,
an elaboration error, a testbench that gives no result) fails as well. Their
scratch files go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it checks
   * - ``make check-classes``
     - ``tests/check_classes.sh``
     - ``adm_top`` elaborates with 2, 3 and 4 classes and stops with 1 and 5
   * - ``make check-four-state``
     - ``tests/four_state/run.sh``
     - no control output of ``adm_top`` is X or Z after reset
   * - ``make check-floorplan``
     - ``tests/check_floorplan.tcl``
     - each placed level against its floorplan and scan targets
   * - ``make check-own-faults``
     - ``tests/check_own_faults.sh``
     - each check fails on its bad input in ``tests/cases/``

Class range
~~~~~~~~~~~

The script copies ``rtl/`` once for each class count from 1 to 5, rewrites
``EGRESS_CLASSES`` in the copy of ``adm_pkg.sv`` and elaborates ``adm_top``
with ``read_slang``. The memories and the clock gate are read as black boxes.
Counts 2, 3 and 4 must elaborate without error. Counts 1 and 5 must stop with
the message ``EGRESS_CLASSES must be ...``, and a stop for any other reason
fails the check.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Icarus cannot read the named assignment patterns of the RTL, so the script
elaborates ``adm_top`` with Yosys (``read_slang``, ``proc``, ``bwmuxmap``)
and writes a Verilog netlist. Icarus simulates it with the memory models of
``macros/model/`` and the kit's ``ICGx1_ASAP7_75t_R``, which is extracted
from the kit's sequential cell model into ``build/checks/four_state/`` on
every run. Every flop and memory word starts at X.

The testbench ``tests/four_state/four_state_tb.v`` drives every input to a
known value from time 0 and holds both resets low for 10 cycles of their own
clocks. It then sends six SOPs and six EOPs on each pipe, three credits and
three departures on each pipe, an AHB write and two reads, and idles.
From the fourth core cycle after ``core_rst_n`` rises, these outputs must
never be X or Z:

.. list-table::
   :header-rows: 1

   * - Output
     - Sampled
   * - ``verdictN_valid``, ``pool_status``
     - every core cycle
   * - ``verdictN_data``
     - every core cycle with ``verdictN_valid`` high
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every ``ahb_clk`` cycle
   * - ``ahb_hrdata``
     - at the end of each read data phase

The run also fails unless every descriptor gets a verdict and both reads
complete.

Floorplan
~~~~~~~~~

The script reads a placed database and compares it with the expectations
of its level, which are a table at the top of the script. You select the
level with ``LEVEL`` and can name another database with ``ODB``:

.. code-block:: sh

   LEVEL=adm_pipe openroad -no_init -exit tests/check_floorplan.tcl

Without ``ODB`` it reads ``3_place.odb`` of the level. The items are:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Utilization
     - Cells over the free area within 2 points of 54%, and the flow sizes
       the die for 54%. The free area and the cells that count are those of
       the sizing in ``doc/floorplan.rst``. The plain ratio of cells, taps
       and memories over the core is printed beside it and not judged.
   * - Die
     - Width a multiple of 1.728 um, height a multiple of 8.64 um
   * - Memories
     - Inside the core, within 0.048 um of an allowed core edge, in the
       orientation given for the master, with the signal pins on the side
       away from that edge
   * - Keep-outs
     - No standard cell within 0.81 um of a memory (the 1.08 um row cut less
       one row for snapping), and either the rows are cut or a halo or full
       blockage covers the ring
   * - Pins
     - Every signal port on the edge and stretch given for it, on M4 at the
       east and west edges and on M5 at the north and south edges
   * - M6 corridors
     - M6 routing blockages across the full width, together a third of the
       height within two tracks. The pipe has two, centred a quarter of the
       height from the edges, and the pool one, centred on the middle of the
       height
   * - Routing layers
     - ``MAX_ROUTING_LAYER`` of the flow and of the database at most M6
   * - Scan
     - Every flop and latch is an ``SDFH`` cell, except instances listed as
       kept off the chains (none today)

The pin and memory expectations of ``adm_pipe`` follow
``doc/floorplan.rst``. Those of ``adm_pool`` follow its flow scripts. Bank
``N`` stands in the corner that faces pipe ``N``, against the west or east
edge. Slots 0 and 1 of ``xbar_req``, ``xbar_res``, ``xbar_adj`` and
``depart`` lie on the west and east halves of the north edge, and slots 2
and 3 on those of the south edge. ``xbar_status*``, ``cfg_*``,
``core_rst_n`` and ``scan_*`` lie on the middle of the west edge (0.42 to
0.58 of its length), and ``core_clk`` alone on the north edge. To check
another level, add its entry to the table.

On ``adm_top`` the script checks the outline ratio, the place and
orientation of each partition, the plain channels and the port edges. It
prints the same two utilization figures, with the partitions as the macros,
and judges neither, because the 54% start is a target of the partitions.

Bad inputs
~~~~~~~~~~

``make check-own-faults`` runs each check on a fault from ``tests/cases/``
and passes only when the check fails with the expected message. A case that
no longer applies (a patch that changes nothing) makes the check stop with
``PATCH UNUSED``, which counts as a missed fault. The floorplan cases change
the database in memory only.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Expected failure
   * - ``classes_no_guard.sed``
     - Deletes the range stops from every RTL file of the copies
     - ``EGRESS_CLASSES = 5 elaborates``
   * - ``four_state_phase_reset.sed``
     - Removes the AHB reset from the slave's transfer phase in the netlist
     - ``ahb_hreadyout unknown``
   * - ``floorplan_pin_moved.tcl``
     - Moves ``desc_valid`` of ``adm_pipe`` to the east edge
     - ``desc_valid is on the east edge, expected north``
   * - ``floorplan_macro_moved.tcl``
     - Moves the ledger of ``adm_pipe`` 5 um off the west edge
     - ``u_ledger/u_ledger/u_macro stands against none``
   * - ``floorplan_cells_added.tcl``
     - Adds ``BUFx2`` cells of a tenth of the cell area of ``adm_pipe``
     - ``of the free area is more than 2 points from 54%``

IR sum
~~~~~~

Sign-off holds the static IR drop of each level to that level's share, but a
sink in a partition sees the top's drop and the partition's own drop added
together. ``make check-ir-sum`` runs ``tests/ir_sum.py``, which reads the
``ir`` results of ``adm_top``, ``adm_pipe`` and ``adm_pool`` from
``build/signoff/adm_LEVEL/report.json``. For VDD and for VSS it adds the top's
drop to the larger of the two partition drops, and the sum must not exceed
3.0% of the supply. The drop of a rail is read from the ``drop/VDD`` or
``drop/VSS`` item of the ``ir`` check. When a report has no such item, its
worst drop ``ir_drop_pct`` is used for both rails. A report without
``ir_drop_pct`` fails, because sign-off writes that figure only when every
net was analysed. The check prints the drops of each level and the two sums.
It fails when a report is missing or cannot be read, or when a figure is
missing or is not a number. You can point it at other reports:

.. code-block:: sh

   make check-ir-sum IR_TOP_REPORT=tests/cases/ir_top.json \
     IR_PIPE_REPORT=tests/cases/ir_pipe.json IR_POOL_REPORT=tests/cases/ir_pool.json

The SOP latency and the throughput that the bench measures are goals of the
top's sign-off (``bench_max_sop_latency_cycles`` at most 19 and
``bench_descriptors_per_pipe_cycle`` at least 1.0), so the project keeps no
check of its own for them.

Flat timing and clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times each level alone. At the top it reads the partitions as
Liberty views, so a path inside a partition is never timed together with the
top's clock tree. Two checks link ``adm_top`` flat from the three final
netlists, with the pipe's netlist in all four copies, and time it with every
level's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Sessions
   * - ``make check-flat-timing``
     - ``tests/flat_timing/timing.tcl``
     - ``func`` and ``scan_shift``, each at the slow and the fast corner
   * - ``make check-clock-report``
     - ``tests/flat_timing/clock_report.tcl``
     - ``func`` at the slow and the fast corner

Both take ``layout/final.v`` and ``parasitics/CORNER.spef`` of each level
from sign-off's output folders ``build/signoff/adm_top``, ``adm_pipe`` and
``adm_pool``. You can name other folders with ``FLAT_TOP_DIR``,
``FLAT_PIPE_DIR`` and ``FLAT_POOL_DIR``. Before the levels are signed off,
``make flat-stand-ins`` writes stand-ins under ``build/flat/`` from the
furthest ORFS database of each level, with parasitics estimated from the
placement. It never writes into the flow's folders.

.. code-block:: sh

   make flat-stand-ins
   make check-clock-report FLAT_TOP_DIR=build/flat/adm_top \
     FLAT_PIPE_DIR=build/flat/adm_pipe FLAT_POOL_DIR=build/flat/adm_pool

``tests/flat_timing/run.sh`` starts one OpenSTA session for each mode and
corner, four at most at once, and prints each session's lines when it ends,
then a table of the figures and the verdict. A session holds about 6 GB and
takes 3 to 8 minutes, so you can set ``FLAT_JOBS`` to run fewer at once, and
``FLAT_SESSIONS`` (for example ``func/slow``) to run only some. Logs and
figures go to ``build/flat/check/``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Memories
     - Parasitics
   * - slow
     - kit ``SS``, LVT, RVT and SLVT
     - ``build/macros/*_slow.lib``
     - ``SS.spef``
   * - fast
     - kit ``FF``, LVT, RVT and SLVT
     - ``build/macros/*_fast.lib``
     - ``FF.spef``

The partitions' own Liberty views are never read. Each partition's parasitics
are read with ``read_spef -path``, the pipe's once for every copy. The
mode's SDC is read with ``clock_tree_built`` set to 1, and every clock is
propagated. The kit's sequential cells are read from a copy in the work
folder in which the ``CLK`` to ``GCLK`` arcs of the clock gates have no
enable condition. OpenSTA passes no edge through an ICG whose ``SE`` is held
at 1, so every gated register would go unclocked in ``scan_shift``. The
condition only chooses between two delay tables of the same arc.

Every session fails on:

- a missing netlist, parasitics, Liberty or SDC file, or a Tcl error
- a cell without Liberty, other than tap, filler and decap cells
- a driver that has a load but no parasitics (drivers without a load, such as
  the trees' dummy loads and unused memory outputs, are left out)
- a register or memory clock pin that no clock reaches

The flat timing check also fails on negative setup or hold slack. It prints
the worst slack and the TNS of each side, and the worst failing path of each
side goes to the session's log.

The clock report measures each latency midway between the early and the late
arrival, which takes out the 5% derates of the SDC. A sink is the clock pin of
a register or a memory on ``core_clk``, anywhere in the hierarchy. The timer
keeps no arrival on a hierarchical pin, so the arrival at a partition's
``core_clk`` pin (its tap) is taken at the earliest cell input behind that
pin. The limits are those of the clocking budget in ``doc/plan.rst``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - pin to sink, the largest over every sink
     - at most 595 ps, printed with its difference from 595 ps
   * - tap to sink in each partition, the largest
     - at most 350 ps
   * - tap spread over ``u_pipe0`` to ``u_pipe3`` and ``u_pool``
     - at most 30 ps
   * - skew across the block, largest minus smallest pin to sink
     - at most 100 ps
   * - pin to tap of each partition
     - reported against the 245 ps budget
   * - ``ahb_clk`` insertion and skew
     - reported

The bad inputs of both checks run one session (``func`` at the slow corner).
A case is sourced after linking. It can drop entries from the list of
parasitics, and it can define ``after_constraints``, which runs once the SDC
is read.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Expected failure
   * - ``flat_spef_missing.tcl``
     - Leaves out the parasitics of ``u_pipe2``
     - ``loaded nets without parasitics, first u_pipe2/``
   * - ``flat_tap_delay.tcl``
     - Adds 500 ps to the wire into the clock tap of ``u_pipe2``
     - ``tap spread``, ending ``to u_pipe2), limit 30 ps``
   * - ``FLAT_POOL_DIR=tests/cases``
     - No netlist or parasitics for ``adm_pool``
     - ``missing tests/cases/layout/final.v``
