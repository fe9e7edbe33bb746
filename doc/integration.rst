Integration notes
=================

Bisoke-ADM is the shared-buffer admission resolver of one buffer slice, and
the chip has one in each of its two slices. It is delivered as a hard block
in the ASAP7 PDK and holds four copies of the pipe partition around one pool
partition, its own clock tree from a single ``core_clk`` pin, and a supply
mesh on M8 and M9 that takes the chip's bumps directly. These notes collect
what you need to place it, feed it and connect it. What the ports and
registers do is specified in "Bisoke-ADM interface", and these notes refer to
it wherever it already has the table.

At release 1.0 the partitions were signed off and the top was not
("README", and ``runs/release_1_0.rst``). In ``make signoff`` of commit
``499d134`` every level gave SIGNOFF PASS, with the clock report's layer
check still open ("README", and ``runs/skew_closure.rst``). Release 1.1
(``runs/release_1_1.rst``) and release 1.2 (``runs/release_1_2.rst``)
were each signed off the same way from an empty build folder. Every level
of release 1.3 (``runs/release_1_3.rst``, below) gave SIGNOFF PASS in
``signoff run`` on the working build, ``adm_pipe`` and ``adm_pool`` of
commit ``118df0f`` and ``adm_top`` of commit ``18073ad``, and every own
check passed on those outputs (``runs/clock_layers.rst``). Each
figure below is that of the run it names. The runs quoted are these:

.. list-table::
   :header-rows: 1

   * - Name in these notes
     - What was run
     - What it judged
   * - release run
     - release 1.0, ``make signoff`` from a clean clone of commit
       ``774ae08``: the sign-off of each level and the own checks (flat
       timing, clock report, IR sum, scan shift, four-state, cell mix,
       floorplan)
     - ``adm_pipe`` and ``adm_pool`` of the second closure pass and
       ``adm_top`` of the third, as built by that commit's flow
   * - fifth pass run
     - ``make signoff`` from a clean clone of commit ``499d134``, between
       releases 1.0 and 1.1: the same sign-offs and own checks
     - the levels of the fourth and fifth closure passes: the pool with its
       260 ps tree, the pipe with its memory clocks padded, and the top
       rebuilt on them
   * - top run 82495d7
     - ``signoff run signoff/adm_top.toml``, recorded in commit ``82495d7``
     - an earlier ``adm_top``, built with the flow of commit ``b70f1cc``,
       quoted below for its wire on each layer and its abstract

The kit ships each of the three memory types with a typical Liberty file
only, so the slow and fast views are scaled from its typical figures
("Physical flow", section "Memory views"). Every timing, clock, power and
drop figure that includes the 28 memories is therefore an estimate, and the
tables below say so.

Release 1.3
-----------

Release 1.3 repairs four faults of release 1.2. Every level was placed and
routed again from the repaired RTL and constraints with the same flow. The
die (336.960 by 224.640 um) and its supply grid are unchanged; the
partitions' outlines follow their new cell areas (pipe 131.328 by 95.040 um,
pool 58.752 by 120.960 um), and the scripts place the pins from them again.
The figures below name the run that made them. What changes for you:

- Releases of cells admitted before any earlier core reset are discarded,
  however many core resets come between. After a core reset that leaves
  cells of both epoch values in the buffer, the block drops every SOP
  (``reason`` 1) and discards every release until the buffer holds no cell
  of one value ("Resets" below). Your buffer manager must return each
  admitted packet's actual cells once in credits, with ``last`` on the
  final one, and once in departures, as the balances already assume.
- ``ING_PACKETS[g]`` of 0 admits no SOP of group ``g``, also while the
  account's packet balance is negative.
- An AHB reset that outlasts a core reset no longer ends the first accesses
  after it with ERROR.
- ``scan_in[6]`` and ``scan_out[6]`` count from the block's mean
  ``ahb_clk`` arrival ("Port budgets").
- Bit 7 of each ``pool_status`` byte keeps release 1.2's rule (set under
  64 free cells), now built from the RTL instead of an ECO of the layout.

Outline and pins
----------------

The outline is 336.960 um wide and 224.640 um high (75,694.7 um2), with the
origin at the lower left corner, and it is delivered in R0. The pins follow
the neighbours that the specification places around the block: the ingress
pipelines of pipes 0 and 1 to the north and of pipes 2 and 3 to the south,
the cell buffer manager to the east, and the AHB fabric, the pool status
output and the clock entry to the west. Keep that orientation, since the port
budgets assume short wires to each neighbour.

The table lists the pin centres of the placed top of release 1.3, which its
routed database keeps unchanged. Every signal pin is a 0.084 x 0.024 um
shape on M4 (east and west) or a 0.024 x 0.084 um shape on M5 (north and
south), flush with the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pin centres (um)
     - Ports
     - Pins
   * - north
     - M5
     - x 48.204 to 119.628
     - ``desc0_*``, ``verdict0_*``
     - 74
   * - north
     - M5
     - x 217.356 to 288.684
     - ``desc1_*``, ``verdict1_*``
     - 74
   * - south
     - M5
     - x 48.204 to 119.628
     - ``desc2_*``, ``verdict2_*``
     - 74
   * - south
     - M5
     - x 217.356 to 288.684
     - ``desc3_*``, ``verdict3_*``
     - 74
   * - east
     - M4
     - y 104.844 to 120.300
     - ``credit0_*`` to ``credit3_*``, ``depart0_*`` to ``depart3_*``
     - 136
   * - west
     - M4
     - y 103.788 to 120.876
     - ``ahb_*``, ``pool_status``, ``core_clk`` (y 120.396), ``ahb_clk``
       (y 118.572), ``core_rst_n``, ``ahb_rst_n``, ``scan_*``
     - 158

The east and west pins stand on the band between the two pipes of each
column. Each descriptor and verdict group stands over or under the pins of
its own pipe, except the epoch bit (``verdictN_data[23]``), which the block
drives from its east band and which therefore stands within 4.32 um of the
end of the group next to the channel beside the pool (x 119.628 for pipes 0
and 2, x 221.580 for pipes 1 and 3).

``flow/adm_top/pins.tcl`` fixes only the stretch of edge for each group.
``place_pins`` orders the pins within it after a first global placement, so
the order can change from one build to the next. Take the pin positions from
the delivered layout every time.

Layers and obstructions
-----------------------

The partitions route on M1 to M6 and leave a third of their M6 tracks to the
top as corridors. The top routes its own signals on M2 to M7 and its supply
mesh on M7 to M9. Nothing
of the block is on the kit's Pad layer, which is left for the bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Signal wire of the top run 82495d7 (mm)
   * - M1, M2
     - partition cells and the cell rails, top signals on M2
     - 0 on M1, 38.8 on M2
   * - M3, M4, M5
     - partition and top signals, M5 supply stripes of the partitions
     - 40.3, 55.6, 12.4
   * - M6
     - partition signals and supply straps, top crossbar and clock in the
       corridors
     - 15.2
   * - M7
     - top signals over the partitions, supply stripes
     - 38.2
   * - M8, M9
     - supply mesh only, VDD and VSS pins on M9
     - 0

The sign-off routing check of the top run found no signal net above M7.
Treat every metal layer from M1 to M9 as blocked over the whole outline.

``make handoff`` writes the LEF abstract of ``adm_top``
(``build/handoff/adm_top/adm_top.lef``) with OpenROAD's
``write_abstract_lef -bloat_occupied_layers`` on the final database. Run on
the top run's ``6_final.odb``, the same command gives one obstruction over
the whole outline on each metal layer from M1 to M9 (and on the threshold
voltage implant layers), the signal pins above, and the VDD and VSS pins on
the M9 straps. The supply pins also carry small shapes on M1, M2 and M8,
where the cell rails and the M8 straps end at the west and east edges. The
drop analysis fed the block only through the M9 straps, so connect the
supplies there. Leave a halo between your own rows and the west and east
edges, because those rails run out to the edge.

Supply
------

The block has one supply pair (VDD and VSS) and no level shifters or
switches. ``flow/adm_top/pdn.tcl`` builds its grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M9
     - vertical straps, VDD and VSS 1.1 um apart, the supply pins
     - 1.6
     - 5.4
   * - M8
     - horizontal straps, VDD and VSS 1.1 um apart, across the full width
     - 1.6
     - 5.4
   * - M7
     - vertical stripes, joined to the partitions' M6 straps and to the top's
       cell rails
     - 0.544
     - 14.4

There are 62 straps of each supply on M9, running from y 0.531 to
y 224.109 um. VDD straps are centred at x = 4.86 + 5.4k um and VSS straps at
x = 2.16 + 5.4k um, for k = 0 to 61. The V8 cuts between M8 and M9 stand
0.114 um apart and the V6 cuts onto the partitions 0.078 um apart, as the
kit's rule deck requires.

Bump pattern of the drop analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification feeds the block with one VDD and one VSS bump in every
40 x 40 um tile. ``flow/adm_top/bumps.tcl`` (``make top-bumps``) turns that
into a pad plan and writes its source points into
``signoff/adm_top.bumps.toml``. The pads are 16 um square and stand on a
20 um pitch along each row, VDD and VSS in turn, so two neighbours keep 4 um
between them. The rows are 40 um apart and each starts with the other
supply, so any 40 x 40 um window of the die holds one pad of each. The array
is centred on the die and holds 6 rows of 17 pads, 51 pads of each supply.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pad centres, x (um)
     - 8.48 + 20k, for k = 0 to 16
   * - pad centres, y (um)
     - 12.32 + 40j, for j = 0 to 5
   * - supply of a pad
     - VDD where j + k is even, VSS where it is odd
   * - source points
     - the M9 nodes of the pad's own supply under it, where its M8 straps
       cross the M9 straps whose centre lines lie under the pad, 6 or 9 for
       each pad
   * - source points in all
     - 426 of VDD, 450 of VSS

The analysis is static, with each point an ideal source. The resistance of
the bump and the package, and the chip's own drop up to the bump, are not in
the figures. They hold for a bump plan at least as dense as this one, with
every bump over the M9 straps of its own supply.

Static drop
~~~~~~~~~~~

The drop limit of 3% per rail is shared as 2.2% for the top and 0.8% for a
partition, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - Level (estimates)
     - VDD (%)
     - VSS (%)
     - Limit (%)
     - Run
   * - ``adm_pipe``
     - 0.643
     - 0.664
     - 0.8
     - release 1.3, sign-off of the build of ``118df0f``
   * - ``adm_pool``
     - 0.501
     - 0.508
     - 0.8
     - release 1.3, sign-off of the build of ``118df0f``
   * - ``adm_top``
     - 1.256
     - 1.305
     - 2.2
     - release 1.3, sign-off of the build of ``18073ad``
   * - top and worst partition (``make check-ir-sum``)
     - 1.899
     - 1.968
     - 3.0
     - release 1.3, on those sign-offs
   * - ``adm_top``
     - 0.728
     - 0.785
     - 2.2
     - release 1.0, ``make signoff`` of ``774ae08``
   * - ``adm_pipe``
     - 0.645
     - 0.665
     - 0.8
     - release 1.0, ``make signoff`` of ``774ae08``
   * - ``adm_pool``
     - 0.548
     - 0.549
     - 0.8
     - release 1.0, ``make signoff`` of ``774ae08``
   * - top and worst partition (``make check-ir-sum``)
     - 1.373
     - 1.450
     - 3.0
     - release 1.0, ``make signoff`` of ``774ae08``

In release 1.0 (``make signoff`` of ``774ae08``) the top drew 140.3 mW at
TT from the bench's workload, with each pipe at the 29.6 mW of its own run
and the pool at its 19.1 mW. In the sign-off of the build of ``118df0f``
(release 1.3) a pipe draws 29.45 mW and the pool 19.19 mW, and the top,
signed off on the build of ``18073ad``, 140.25 mW in all. Each level's
memories draw the specification's figures, 2 mW for each single-port
memory and 3 mW for each 1R1W memory (80 mW for the 28), given in the
sign-off limits. In release 1.0 the worst VDD point of the top lay over
``u_pool`` and the worst VSS point over ``u_pipe3``. In the pipe of release
1.3 both lie at ``u_ingress/u_released_a``, and in its top the worst VDD
point lies over ``u_pipe0`` and the worst VSS point over ``u_pipe3``.

Clocks
------

``core_clk`` enters on the west edge. The block's scripted trunk carries it
from a root buffer at the entry along the west band to a centre buffer north
of the pool, which drives a tap buffer between each pair of pipe clock pins,
a tap beside the pool's clock pin and one branch for each region of the top's
own registers ("Physical flow", section "Clock trees"). Each partition then
is padded at the tree step to reach its registers a set time after its
clock pin on average at SS: 300 ps in the pipe, 260 ps in the pool, a
target lowered to bring the pool's registers to the pipes'
(``runs/skew_closure.rst``). Routed, the partitions'
sinks are reached 245.7 to 246.6 ps on average after the partition's tap
at SS (fifth pass run).

The specification bounds the insertion delay at 595 ps from the ``core_clk``
pin to any sink, with at most 350 ps of it inside a partition, and the skew
across the block at 100 ps. Plan your tree with the block's ``core_clk`` pin
as one sink that needs the block's mean insertion delay, so that your
registers at the other end of the port paths are clocked with the block's
registers. The port budgets count from that mean.

The figures below come from ``make check-clock-report`` on the sign-off
outputs of release 1.3 (``runs/clock_layers.rst``). The report takes each
arrival midway between early and late, which removes the 5% derates, and
counts from the ``core_clk`` pin with the pin driven by
``BUFx4_ASAP7_75t_R``. The 28 memory clock pins are among the sinks, so
these figures are estimates.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` (ps)
     - SS
     - FF
     - Limit
   * - pin to sink, latest
     - 518.5
     - 304.6
     - 595
   * - pin to sink, mean
     - 443.5
     - 282.4
     -
   * - pin to sink, earliest
     - 419.2
     - 266.8
     -
   * - skew across the block
     - 99.3
     - 37.8
     - 100
   * - pin to partition tap
     - 211.7 to 215.8
     - 133.8 to 150.4
     - 245 (budget)
   * - tap spread
     - 4.1
     - 16.6
     - 30
   * - tap to sink inside a partition, latest
     - 290.1
     - 170.1
     - 350

The top's own 781 registers are the latest sinks (454.9 to 518.5 ps at SS),
so the skew across the block stands 0.7 ps inside its limit.

Each pipe's memory clock pins are padded to its earliest register
("Physical flow"), so they no longer stand ahead of the registers as at
release 1.0, where they came 169.7 ps after the tap against 246 to 247 ps
for the registers.

Sign-off measures the mean arrival at the top's own registers, which is the
reference of the port budgets, as 481.1 ps at SS, 357.3 ps at TT and
285.3 ps at FF (fifth pass run, ``make signoff`` of ``499d134``).

Note that 595 ps is the specification's bound and not the figure to balance
to. A tree balanced to 595 ps would clock the block's registers about 151 ps
(595 less the mean of 443.6 ps, at SS) ahead of yours. That comes out of
every input budget, and your registers that capture the block's outputs would
need as much more hold margin.

``ahb_clk`` enters on the west edge next to ``core_clk`` and drives a small
tree of 113 sinks in the west band. The clock report of release 1.3 gives
102.2 to 106.2 ps from the pin (mean 104.7 ps) at SS and 56.5 to 60.6 ps
(mean 59.1 ps) at FF. The clock is
asynchronous to ``core_clk`` and every crossing between the two is inside
the block, so balance ``ahb_clk`` only against the AHB fabric that drives
the block.

In scan shift both clocks run at 10 ns with the same waveform, so drive them
in phase from one tester clock. The ``ahb_clk`` chain's ports,
``scan_in[6]`` and ``scan_out[6]``, count from the mean ``ahb_clk`` arrival
above, and the other scan ports from ``core_clk``'s, about 380 ps (SS) and
230 ps (FF) later: from one tester clock, ``scan_out[6]`` changes that much
earlier than the other scan outputs ("Port budgets").

Port budgets
------------

Each budget is the share of the period that the chip may take outside the
block. It counts from the clock edge at the block's mean register arrival
(the SDC names a register near the mean as the reference pin of every
``set_input_delay`` and ``set_output_delay``). An input budget of 530 ps
means the data must reach the pin at most 530 ps after that edge. An output
budget of 530 ps means that your path from the pin to your register, setup
included, may take 530 ps. The data and AHB budgets and the 40% of the
shift period are the specification's. The resets take half of their clock's
period and the scan ports 250 ps in ``func``, and ``signoff/adm_top.toml``
states those of ``core_rst_n`` and of the scan ports as ``[[timing.port]]``
entries. "Partition port
budgets", section "Top-level ports", derives them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``scan_shift`` (ps)
     - Other end
   * - ``desc*``
     - ``core_clk``
     - 530 in
     - 4000
     - adjacent ingress pipeline
   * - ``verdict*``
     - ``core_clk``
     - 530 out
     - 4000
     - adjacent ingress pipeline
   * - ``credit*``, ``depart*``
     - ``core_clk``
     - 590 in
     - 4000
     - cell buffer manager
   * - ``pool_status``
     - ``core_clk``
     - 640 out
     - 4000
     - egress scheduler, across the slice
   * - ``core_rst_n``
     - ``core_clk``
     - 588 in
     - 4000
     - your reset register on ``core_clk``
   * - ``ahb_*`` but the reset
     - ``ahb_clk``
     - 800 in and out
     - 4000
     - AHB fabric
   * - ``ahb_rst_n``
     - ``ahb_clk``
     - 1000 in
     - 4000
     - your reset register on ``ahb_clk``
   * - ``scan_en``, ``scan_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 250 in and out
     - 4000, with ``scan_en`` and ``scan_mode`` held at 1
     - test controller
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``ahb_clk``
     - 250 in and out
     - 4000
     - test controller

Every port also assumes the following outside the block:

* a minimum delay of 0 ps, so your data must not change before the edge at
  the block's mean arrival, and your registers may need no hold time past it
* ``BUFx2_ASAP7_75t_R`` driving every input and ``BUFx4_ASAP7_75t_R`` driving
  each clock
* 4 fF on every output, so place your receiving buffer next to the pin
* 35 ps of setup and 8 ps of hold uncertainty, and 5% early and late derates

``scan_en`` and ``scan_mode`` must be held at 0 whenever the block runs its
function. Sign-off reads ``constraints/func_test_off.sdc`` after the
functional SDC for that reason, and the 250 ps apply only to the flow's hold
repair on the shift paths.

``scan_in[6]`` and ``scan_out[6]`` carry the ``ahb_clk`` chain ("Scan"), so
their edge is the block's mean ``ahb_clk`` arrival, not its ``core_clk``
one: ``scan_out[6]`` may change from that edge on, so capture it with a
register clocked there, and drive ``scan_in[6]`` against it too.

In the release run, timed on the partitions' views at SS, the worst setup
path of the top level is a port path, from ``credit2_valid`` to the east
registers, with 59.9 ps of slack, and the worst hold path at FF is also
one, from ``depart0_data[15]``, with 16.3 ps. The worst output is
``verdict0_data[23]`` with 212.2 ps of setup at SS.

Resets
------

Both resets are active low and synchronous to their own clock, and the
block has no asynchronous reset. Keep both clocks running whenever a
reset is low, and drive each reset from a register on its own clock, within
the budget above. Outside reset, either clock may stop between transfers. An
access to a core register waits while ``core_clk`` is stopped.
"Bisoke-ADM interface", section "Resets", gives the exact cycle rules.

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts
     - Clears
     - Keeps
   * - ``core_rst_n``
     - at the end of the third ``core_clk`` cycle after each low cycle
     - every account, the ledger, the predictor's valid bits, the statistics
       counters, the configuration registers (to their reset values) and every
       descriptor that has not shown its verdict
     - the SRAM contents (read as zero until written), the AHB side
   * - ``ahb_rst_n``
     - at the next ``ahb_clk`` edge
     - the AHB side and, through a synchronizer, the core side of the AHB
       bridge, which abandons a waiting counter read
     - configuration, accounts and traffic

After a core reset, a descriptor, credit or departure is accepted from the
fourth cycle after the last low cycle of ``core_rst_n``. ``pool_status`` is
undefined in cycles ``t + 3`` to ``L + 5``, where ``t`` is the first and ``L``
the last cycle in which ``core_rst_n`` is low, so the egress scheduler must
ignore it then. Around a core reset, an AHB access to a core register may end
with ERROR, without effect (interface, "Resets", gives the window). After an
AHB reset, an access in the first ``ahb_clk`` cycle after ``ahb_rst_n`` rises
is served normally.

The cell buffer manager must copy the epoch bit of a packet's SOP verdict
(``verdictN_data[23]``) into bit 15 of each credit and departure for that
packet, and return each admitted packet once: credits that total its actual
cells with ``last`` set on the final one, and departures that total the same
cells. The block discards releases of any epoch but the current one, so that
cells admitted before a core reset are never released twice. It counts, for
each epoch value, the admitted packets not yet returned by a last credit and
the cells credited less the cells departed, over every transfer since
power-on, so it knows when the buffer holds no cell of a value. At the end of
a core reset the epoch inverts if the buffer holds no cell of the other
value. Otherwise the block holds: it drops every SOP (``reason`` 1) and
discards every release until the buffer holds no cell of one value, and the
epoch then takes that value (interface, "Resets"). A core reset after which
the buffer still holds cells of both values, as after two core resets with
cells admitted before each, so costs admission until the buffer manager has
returned one value's cells. A credit or departure that the buffer manager
loses or invents leaves its value's count off for good, so that value is
never free again. A hold then lasts until the other value's cells have all
been returned, and until a power-on once both values' counts are off.
When ``ahb_rst_n`` is low for at least two ``core_clk`` periods plus one
``ahb_clk`` period, all while ``core_rst_n`` is low, the epoch becomes 0 and
both values' counts are cleared. The epoch, the hold and the counts have no other reset, so they stay
unknown until the first core reset that contains such an AHB reset.

At power-on:

1. Start ``core_clk`` and ``ahb_clk``.
2. Hold ``core_rst_n`` and ``ahb_rst_n`` low together for at least 10 cycles
   of each one's own clock. The overlap sets the epoch to 0. The four-state
   check ("Bisoke-ADM verification", section "Four-state simulation") runs
   this sequence.
3. Release each reset on its own clock. The order does not matter, because
   the overlap has already set the epoch.
4. Read ``ID`` at any time after ``ahb_rst_n`` rises, since the AHB side
   answers it alone. Access the other registers from 12 ``ahb_clk`` cycles
   or 5 ``core_clk`` cycles after ``core_rst_n`` rises, whichever is later.
5. Send traffic from the fourth core cycle after the last low cycle of
   ``core_rst_n``.

Later, you can reset either domain alone at any time, and a core reset can
be as short as one cycle. A core reset alone returns every configuration
register to its reset value, so software must write the configuration again.
An AHB reset alone leaves the traffic untouched. Keep ``ahb_rst_n`` high
from one ``ahb_clk`` cycle before ``core_rst_n`` falls until one ``core_clk``
cycle after it rises, except at power-on or when the buffer holds no cell
that this block admitted. Otherwise the counts can be cleared and the epoch
set to 0 while the buffer still holds cells, and the releases of those cells
admitted with epoch 0 would then be taken from the new balances.

Scan
----

Every flop of the block is a scan flop. Each partition copy has its own
chain, and the top has one chain for each clock domain (``SCAN_CHAINS`` in
``flow/adm_top/config.mk``). Chains never cross a partition boundary. The
rows come from ``make check-scan-shift`` on release 1.3's routed pipe, pool
and top, which passed.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
     - Flops
     - ``scan_out`` shows ``scan_in``
   * - 0 to 3
     - ``u_pipe0`` to ``u_pipe3``
     - ``core_clk``
     - 5,639 each
     - inverted
   * - 4
     - ``u_pool``
     - ``core_clk``
     - 1,865
     - inverted
   * - 5
     - top
     - ``core_clk``
     - 773
     - inverted
   * - 6
     - top
     - ``ahb_clk``
     - 107
     - inverted

The scan flop has only an inverting output, so a chain of odd length delivers
its input inverted, and your patterns must allow for that. To shift, hold
``scan_en`` and ``scan_mode`` at 1 and run both clocks at 10 ns. The clock
gates take ``scan_en``, so gated flops shift with the rest. ``scan_mode``
disables every memory access, and the memories are on no chain. The 14 flops
of the two-flop synchronizers are kept off the chains and hold their state
during shift.

The shift check proves that each chain connects its own pins with the traced
length and polarity. It does not prove capture or test coverage. Shift timing
is covered by sign-off's ``scan_shift`` mode. The flat timing of the
release run met it at SS (setup +5318.3 ps, hold +18.4 ps) and at FF (hold
+14.4 ps), figures that include the memories' estimated views. "Scan chains"
describes the stitch and the check.

Register map
------------

The AHB-Lite slave decodes the whole 32-bit address. ``ahb_haddr[31:16]`` and
``ahb_haddr[1:0]`` must be zero, so your decoder must pass the offset within
the block's 64 KiB window, or every access ends with ERROR. The slave takes
word transfers only. Another ``ahb_hsize``, an address outside the map or a
write to a read-only register gets a two-cycle ERROR response. IDLE and BUSY
get a zero-wait OKAY, and SEQ is served as NONSEQ. The slave has no
``HBURST``, ``HPROT`` or ``HMASTLOCK`` inputs.

``ID`` is answered by the AHB side alone. Every other access waits for the
core domain with ``ahb_hreadyout`` low. Unused bits read as zero and ignore
writes. "Bisoke-ADM interface", section "Configuration
registers", gives the meaning of each field, the longest data phase and the
landing window of a write.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Register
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
     - ``POOL_ALPHA``, 3 bits for each pool
     - 11:0
     - ``0x924`` (alpha 1 for every pool)
     - read, write
   * - ``0x0200 + 4n``
     - ``PORT_DEFAULT[n]``, n = 0 to 31
     - 6:0
     - 1
     - read, write
   * - ``0x0300 + 4p``
     - ``POOL_OCC[p]``
     - 31:0
     - 0
     - read
   * - ``0x1000 + 0x400i + 8q``
     - ``STAT_ADMITTED[i][q]``, pipe i = 0 to 3, queue q = 0 to 127
     - 31:0
     - 0 after a core reset
     - read
   * - ``0x1004 + 0x400i + 8q``
     - ``STAT_DROPPED[i][q]``
     - 31:0
     - 0 after a core reset
     - read

Known limitations
-----------------

These are the open items of release 1.3 (``runs/release_1_3.rst``,
``runs/clock_layers.rst``). ``signoff/pending`` has no row.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Memory views
     - slow and fast Liberty scaled from the kit's typical figures, so every
       figure through a memory is an estimate
     - all runs

Apart from these, the runs left the following unchecked:

* The DRC deck ran on 157 of the top's 782 windows (36 of 140 in the pipe and
  36 of 78 in the pool). At the top, the 147,079 markers in 19 rules that
  stock blocks also break were not judged (release 1.3).
* The kit has no LVS deck and no antenna rules. Sign-off traced the metal and
  vias to the cell pins without extracting devices, and at the top it did not
  look inside the partitions.
* The memories are black boxes in the GDS, taken as their LEF pins, because
  the kit ships no layout for them.
* One crossing entry (the pipes' tied read-back bits) is listed with a reason
  and was not proved by sign-off.
* Power comes from a simulation without cell delays, so glitch power is left
  out.
* The clock report covers SS and FF, not TT.

Hand-off files
--------------

``make top-final`` builds the block into
``build/adm_top/results/asap7/adm_top/base/``, and ``make pipe-abstract`` and
``make pool-abstract`` build the partition views that the top reads. None of
the built files is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - layout of the block, merged with both partitions' own GDS
   * - ``6_final.v``
     - netlist of the top, with the partitions as instances
   * - ``6_final.spef``
     - parasitics of the top's own nets
   * - ``6_final.sdc``
     - the functional constraints as the final stage wrote them
   * - ``6_final.odb``
     - the database, from which ``make handoff`` writes the LEF abstract
   * - ``constraints/adm_top.func.sdc``, ``adm_top.scan_shift.sdc``,
       ``func_test_off.sdc``
     - the constraints of both modes, in the repository
   * - ``adm_pipe.lef``, ``adm_pool.lef`` and their slow, typical and fast
       Liberty views, with each partition's ``6_final.v`` and ``6_final.spef``
     - the partitions, in their own results folders

``make handoff`` adds to these, in ``build/handoff/adm_top/``, a Liberty
view of ``adm_top`` at each corner (``adm_top_slow.lib``, ``adm_top_typical.lib``
and ``adm_top_fast.lib``) and its LEF abstract ``adm_top.lef``, written
from the final database on the partitions' views of the same corner
(``flow/handoff/block_views.tcl``), and it copies each level's SPEF from
sign-off under the name of each corner. The SPEF files of the three corners are one extraction, since
the kit has a single RC set, so the corners differ only in their cells'
Liberty. You can time the block in the chip on its Liberty views, or read
the netlists with each level's SPEF, as ``make check-flat-timing`` does.

The slimmest margin through a memory is the pipe's hold at FF, 18.8 ps at
``u_ingress/u_released_b/u_macro`` pin ``wdata_in[44]`` (release 1.3,
sign-off of the build of ``118df0f``). It rests on the memory views, whose
fast figures are scaled from the kit's typical ones, so check it against
your memory compiler's views before you rely on it.
