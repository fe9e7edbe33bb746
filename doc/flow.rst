Physical flow
=============

The partitions and the top are built with OpenROAD-flow-scripts (ORFS) on
the ASAP7 PDK. The top-level ``Makefile`` runs each stage through
``flow/stage.py``, which calls the ORFS makefile with the level's
``flow/<level>/config.mk``. Every build output goes to ``build/<level>/``,
and ``build/macros/`` holds the memory views. You can delete ``build/`` at any
time, since ``make`` rebuilds it from the committed files.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make macros``
     - Liberty views of the three memories, for the slow, typical and fast corners
   * - ``make check-macros``
     - compares every memory Liberty file and model with the kit's LEF
   * - ``make pipe-synth``
     - ``adm_pipe`` netlist (``1_synth.odb``)
   * - ``make pipe-floorplan``
     - die, memories, corridors, taps, power grid and scan flops (``2_floorplan.odb``)
   * - ``make pipe-place``
     - pins, global and detailed placement (``3_place.odb``), then the timing report
   * - ``make pool-synth``, ``pool-floorplan``, ``pool-place``
     - the same for ``adm_pool``
   * - ``make pipe-cts``, ``pipe-grt``, ``pipe-route``, ``pipe-final``
     - clock tree and repair (``4_cts.odb``), global route and repair
       (``5_1_grt.odb``), detailed route and filler cells (``5_route.odb``),
       then the final report, netlist, SPEF and GDS (``6_final.*``)
   * - ``make pool-cts`` and the rest
     - the same for ``adm_pool``
   * - ``make pipe-abstract``, ``pool-abstract``
     - the routed partition's abstract LEF and its slow, typical and fast
       Liberty views
   * - ``make top-synth``
     - ``adm_top`` netlist with the partitions as black boxes (``1_2_yosys.v``)
   * - ``make top-floorplan``
     - top die, partition placement, regions, taps, power grid and scan flops
   * - ``make top-place``
     - the same as for a partition, on the partition views
   * - ``make top-cts``, ``top-grt``, ``top-route``, ``top-final``
     - the top's clock trunk and branches, routing and GDS
   * - ``make ci-flow``
     - ``adm_pipe`` through global placement, then the flow check
   * - ``make pictures``
     - ``runs/<level>_place.png`` from each placed level

Each target builds the stages before it. The databases are in
``build/<level>/results/asap7/<level>/base/``, the ORFS logs in ``logs/`` beside
it, and one log a stage in ``build/<level>/<stage>.log``. The placement report
is ``reports/asap7/<level>/base/3_place_timing.rpt``, with the full paths in
``3_place_paths.rpt``.

A stage runs again only when the content of its inputs changes. Its key is a
hash of the files that it reads, of the ORFS command line and of the key of
the stage before it, and it is kept in ``build/<level>/stamps/`` once the
stage has passed. The synthesis key covers the RTL files that the level
reaches (found by ``flow/common/rtl_files.py``), the SDC and both makefile
fragments, so a change to any setting rebuilds the level from synthesis. File
dates are never used.

Synthesis
---------

Synthesis runs at the slow corner (``CORNER = WC``) with yosys-slang. The
pipe keeps the hierarchy of every module, which left its worst path about
85 ps better at placement than a flat netlist. The pool is synthesized flat,
because its status logic and the occupancy adders of ``u_check`` form one cone
that the hierarchy would cut. The settings that matter are in
``flow/common/settings.mk``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - the first flavour gives the flops and clock buffers
   * - ``ADDER_MAP_FILE``
     - empty
     - the stock map to ``FAx1`` and ``HAxp5`` is slow in this kit
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - ABC maps once, to the cells, for delay
   * - ``DONT_USE_CELLS``
     - ``*x1p*``, ``*xp*``, ``SDF*``, ``DFFHQx4``
     - given on make's command line, because the platform overwrites it
   * - ``NUM_CORES``, ``OR_SEED``
     - 4, 1
     - repeatable runs

``DFFHQx4`` has no scan twin, so it is kept out and every flop comes out as a
``DFFHQN``. The clock gates are instantiated in the RTL as ``ICGx1``. The
platform lists ``ICG*`` as don't-use, and the flow leaves it out of the list
so that the resizer can still size them.

The top is synthesized flat, with ``adm_pipe`` and ``adm_pool`` as black
boxes (``SYNTH_BLACKBOXES``). Its netlist needs no partition view, so you can
build it before any partition is placed. slang still parses the partitions'
RTL for their ports, and it finds the memories among the memory views, which
is the only Liberty that top synthesis reads (``TOP_STAGE = synth``). slang
also hands each black box the local parameters of its module, which OpenSTA
cannot read on a cell, so ``flow/adm_top/synth.tcl`` clears them and writes
the netlist again. The partition views come in from the floorplan stage on.

The partitions came out well above their planned size, and the top well
below. The current counts are those of the build of ``118df0f``, without
the memories and the top's five partition instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells at first synthesis
     - Cells now
     - Area now, with memories (um2)
   * - ``adm_pipe``
     - 24,000
     - 41,778
     - 40,664
     - 6220
   * - ``adm_pool``
     - 18,000
     - 20,646
     - 21,158
     - 3710
   * - ``adm_top``, without the partitions
     - 10,000
     - 2,532
     - 4,552
     - 620

Scan
----

After the floorplan, ``flow/common/scan.tcl`` replaces each ``DFFHQNx<n>`` by the
``SDFHx<n>`` of the same flavour. The scan flop has two more pins, so the
instance is rebuilt under its own name. ``SE`` goes to ``scan_en``. Until the
chains are stitched by location, each ``SI`` takes the flop's own ``QN``, so a
shift holds the state and no chain wire pulls on placement. The script stops
the flow if any plain flop is left.

The top's flops are swapped in the same way, the synchronizers of
``rtl/adm_sync.sv`` among them.

After global placement, ``flow/common/scan_stitch.tcl``
(``POST_GLOBAL_PLACE_TCL``) stitches the scan flops of each clock domain into
one chain, in serpentine bands, from ``scan_in`` to ``scan_out``, and deletes
the tie cell that drives ``scan_out`` in the RTL. The top has two chains
(``SCAN_CHAINS`` in ``flow/adm_top/config.mk``), and its synchronizer flops
stay off them (``SCAN_EXCLUDE``). The chains and the shift check are
described in ``doc/scan.rst``.

Constraints in the flow
-----------------------

The flow reads ``constraints/<level>.func.sdc``. It leaves ``scan_en`` and
``scan_mode`` free, so the shift paths are repaired for hold with the
functional ones. Sign-off reads the same file for the ``func`` mode and
``constraints/<level>.scan_shift.sdc`` for ``scan_shift``. The budgets are
derived in ``doc/budgets.rst``.

The partition limits give no port budgets, so ``signoff/adm_pipe.toml`` and
``signoff/adm_pool.toml`` state the ones of the SDC files. The top's limits
give none for ``core_rst_n`` and for the scan ports in ``func``, so
``signoff/adm_top.toml`` states those of ``doc/budgets.rst``.

Memory views
------------

The kit ships a LEF and a typical Liberty file for each memory. The Liberty
files agree with the LEFs in pin names, directions, bus widths and clocks
(``rclk`` and ``wclk`` of the register files, ``clk`` of the RAM), but they
come in one corner only. ``macros/make_liberty.py`` writes a file for each
corner into ``build/macros/``, from the LEF's pins and the kit's fakeram7
timing figures, which are estimates. The slow and fast views scale the
typical delays by the kit's ``DFFHQNx1`` clock-to-output ratios (1.50 and
0.71), and keep 50 ps of hold at every corner. Run ``make check-macros`` to
compare the shipped and the generated files and the models in
``macros/model/`` with the LEFs.

Clock trees
-----------

The clock stages read ``flow/common/backend.mk``, which includes the level's
own settings and adds those of the clock tree, routing and GDS. A change
there reruns only the stages from the clock tree on. Every back-end stage
runs with a fixed number of threads (8 for the pipe and the top, 4 for the
pool), so that a rerun gives the same database.

In a partition, ``flow/common/cts_pre.tcl`` takes the memories' clock pins
off the clock net before the tree is built, and estimates clock wires on M5.
The tree builder then makes one tree for the registers and the clock gates.
``flow/common/cts_post.tcl`` gives each memory a buffer of its own, driven
from the net that drives the nearest leaf buffer, so that the memory is
clocked at the leaves' depth. A memory's two clock pins load a leaf as much
as 80 flops do, and hung straight on a leaf they came 50 to 80 ps late.

Every partition reaches its registers a set latency after its clock pin,
on average at the slow corner (``ADM_TREE_LATENCY_PS``, 300 ps). A tree that
comes in earlier gets buffers between the clock pin and its root until it
reaches that latency, so that the top's matched taps give matched
registers. The latency is estimated on placement parasitics, and the
estimate reads the routed trees unevenly: at 300 ps the pool took four pads
and its routed registers came 294.1 ps after the first cell behind its
clock pin, against the pipes' 246.6 ps, at SS in the clock report of
release 1.0 (``make signoff`` of ``bd1eaa6``). The pool's own
``flow/adm_pool/backend.mk`` therefore sets 260 ps, which stops the padding
after two pads (264.2 ps estimated). The SDC is
then read again with ``::clock_tree_built`` set, so that the port budgets
count from the tree's mean arrival, and only then does the resizer repair
setup and hold. The stock repair inside the tree step is skipped
(``SKIP_CTS_REPAIR_TIMING``), because it would time the budgets from the
ideal clock.

At the top, ``flow/adm_top/cts_pre.tcl`` builds the trunk of ``core_clk``
by script. A root buffer at the west entry and two repeaters carry the clock
along the west band to a centre buffer north of the pool, on the die's
centre line. The centre drives a tap buffer between each pair of pipe clock
pins, one on each side of the pool at the same distance, a tap buffer beside
the pool's clock pin, and a branch driver for each region of the top's own
registers (the west and east bands and the areas north and south of the
pool). The tree builder is given only the branch nets and ``ahb_clk``.
``flow/adm_top/cts_post.tcl`` then pads each branch with buffers ahead of
its driver until its registers' mean arrival equals the mean tap arrival
plus the partitions' 300 ps. The routed pipes reach their registers sooner
than that (246.6 ps after their clock pin on average, against the pool's
294.1 ps, in the clock report of release 1.0), so the padding
left the top's registers late against the pipes' launch and cost hold
buffers. ``flow/adm_top/branch_trim.tcl`` therefore takes pads out of each
branch again, one at a time from the driver's end, while the hold
shortfall at the flow's margin (the total negative hold slack with the
margin added to the hold uncertainty, both corners) falls by more than 2%,
no more endpoints come within 20 ps of setup, and the branch's registers
stay within 29.4 ps of the mean of all the top's registers, half of the
window that sign-off gives registers on port paths (5% of the period). The
first pad of each branch stays.

The trunk and the taps route on M6 and M7, the top's clock layers. The
global router gives those layers to every clock net above the registers
(``MIN_CLK_ROUTING_LAYER``), but it treats a clock net as a leaf, and gives
it the signal layers, when one of its sinks is a register clock pin in
Liberty. Every partition's clock pin is one in its view, so the three tap
nets ran on M2 to M5. After the global route, ``flow/adm_top/grt_post.tcl``
therefore builds each tap net again and routes it on stand-ins of the
partitions whose clock-to-output arcs are combinational. Nothing is timed on
those stand-ins, and the views are put back before the database is written.
On those stand-ins the global route of release 1.3 still gave
``clknet_tap_east`` M5 down the east channel (its guides in ``5_1_grt.odb``),
and the final stage's clock step routes it again (below).
The trunk nets (``clknet_trunk_*``) carry the non-default rule
``adm_trunk``, with the minimum width and 0.096 um of spacing on M7, which
leaves a free track on each side. A wider wire is not used, because the
kit's width table allows 0.032 um and then 0.16 um on M6 and M7, and a
0.16 um wire needs vias as wide as itself, which the router does not build.
M6 keeps the stock spacing, since the rails' via stacks under every M7
stripe leave M6 pads 0.27 um apart. With the wider spacing on M6 as well,
the trunk found no M6 track between those pads and dropped to M4 under each
stripe that it crossed. The tap nets (``clknet_tap_*``), each 8 to 27 um
long, keep the stock rule too. The pool's tap stands in the column where the
trunk goes down to the band, and with both nets spaced the trunk ran 7.2 um
on M5 beside it. The clock tree step estimates clock wires on M6 and
M7 (``set_wire_rc -clock -layers {M6 M7}``). ``make check-clock-report``
reports the layers and wire length of every trunk and tap net and fails on a
wire off M6 and M7, other than the access to a pin (within 2 um of it), a
jog between two tracks (at most 0.25 um) or a dip under one M7 stripe of the
power grid.

Routing and the final stage
---------------------------

Every level routes with the back end's repair margins of
``flow/common/backend.mk`` (20 ps of hold, 10 ps of setup, 10% of slew;
the top keeps 10 ps of hold and 35% of slew). ``flow/common/eco.tcl`` runs on the routed
database in the final stage of every level: it buffers every port that
meets a flop and every scan input, opens again the nets that the detailed
route left with a violation, legalizes the new cells alone and routes
those nets again. Where the detailed router stops on a pin without an
access point (DRT-1231), on a net that the ECO did not touch, that net's
wires go too and the route runs again (``flow/common/eco_route.tcl``).

The pipe's final stage first times its extracted wires (the final report's
extraction, which gives sign-off's figures) and swaps cells to their SLVT
twins, which share footprint and pins, so that no wire moves
(``flow/common/eco_timing.tcl``, set in ``flow/adm_pipe/backend.mk``). A
clock leaf buffer whose registers or memories see more than 66 ps at the
slow corner takes its twin, and then larger SLVT buffers until its sinks
are under that figure. The sign-off limit is 60 ps at the typical corner,
where the first routed pipe's clock slews were 1.15 times smaller. Then
every cell of a path with less than 5 ps of setup slack in the functional
mode is swapped, flops and clock cells excepted. Before that it runs
``repair_design`` on the extracted wires at a 5% slew margin
(``ADM_ECO_SLEW_MARGIN``), since routed wires took 18 pins past the limit
that the global route's repair had met; on the second closure pass it
buffered 3 nets. The ECO opens its incremental global route before this
step, so that the nets of the buffers that ``repair_design`` adds are routed
with the rest; opened after it, they had neither guides nor wires. The
extraction runs in a session of its own
(``flow/common/eco_extract.tcl``). The pool's final stage runs the same
step with the pipe's settings, given in the Makefile
(``FINAL_HOOK_adm_pool``) so that its earlier stages keep their keys: on the
pool with the 260 ps tree, one ``BUFx10`` from placement drove scan_en to 67
flops, and sign-off read 0.3754 ns of slew at 43 of them. The pipe's final stage wraps the ECO in
``flow/adm_pipe/final_eco.tcl``, which blocks M4 for the ECO's detailed
route in the 0.076 um gap between each fakeregfile's obstruction and its
pins and removes the blockages afterwards (``runs/pipe_closure.rst``,
"Second closure pass"); the Makefile passes it to the final stage alone. The
pipe's M5 stripes start 0.54 um in, so that none covers a memory's pin
column.

After the ECO, the pipe's final stage pads its memories' clocks in a round
of its own (``flow/adm_pipe/final_memory_clocks.tcl``). The tree step hangs
each memory's buffer one level above the leaves, so the routed memories
were clocked 29 to 42 ps before the earliest register and 60 to 90 ps
before most of them, and the pipe's own clock sinks spanned 104 ps at SS,
more than the 100 ps that the whole block may span. On the extracted wires,
and after the ECO's clock repair has swapped the memory buffers to SLVT,
each memory buffer gets pads of its own master behind it, between it and
its memory, until the memory comes within half a pad's delay of the
earliest register at the slow corner. A pad ahead of the buffer would put a
new pin on the tree net above, which then routes again as a whole; on a
first trial that cost 8.6 ps at the latest register. The memories' inputs
lose that much of the head start that covered their 50 ps hold time, so a
hold round at a 10 ps margin follows; the round legalizes the new cells
alone and routes their nets, as the top's hold round does.

The top's global route has two hooks. The global router gives a block's M7
no capacity wherever the block has an M6 obstruction, though M7 is the top's
own layer over every partition, so ``flow/adm_top/fastroute.tcl`` gives
each partition copy, for global routing only, a master that is its view
without the M6 obstruction, blocks those M6 areas at the top, and keeps 95%
of every layer; ``flow/adm_top/grt_post.tcl`` puts the views back before the
database is written, so the detailed router and every later stage see the
partitions' own obstructions (``runs/top_route.rst``). The ECO's incremental global routes in the top's final stage swap the same
stand-in views in and out (``flow/adm_top/eco_views.tcl``, called through
``adm_eco_views_on`` and ``adm_eco_views_off`` in
``flow/common/eco_route.tcl``, which do nothing on the partitions), and
route clock nets on M6 and M7. Without them the port ECO's new net from
scan_in[3]'s port buffer, on M7 before the ECO, came back on M2 and M3
along the west edge (264 and 98 um), with 0.537 ns of slew at its sink and
-2.4 ps of setup at sign-off.

In the top's final stage ``flow/adm_top/final_eco.tcl`` first extracts the
routed wires, and the branch trim runs again on them at the final hold
round's margin. The port ECO routes the trimmed drivers' nets with its own.
A round then runs on the wires extracted again, in a session of its own
(``flow/adm_top/final_hold.tcl``), so that its detailed route is the
router's first in the session (see below). The round measures each partition's tap arrival: the pool's tap has the shortest
wire from the centre, and the tree step matches the taps on placement
estimates, so routed it came about 20 ps ahead of the pipes', and buffers
go in ahead of the pool's tap driver until it is within 10 ps of the latest
pipe's at the fast corner. They go in once the round's incremental global
route has begun, since a new net made before it gets no global route (four
of the pipe's first memory clock pads came out open so). Then the round
repairs hold, since the crossbar registers missed hold by up to 24 ps once
extracted on the first routed top. The
hold round adds 8 ps to the top's 10 ps margin, since the partitions'
views hide part of a partition's launch: with no addition, flat timing
read -3.5 ps of hold where the top's sign-off read +10.1 ps. An addition
of 15 ps cost 791 cells on the second closure pass (13.71% of the top's
cell area, over the 10% limit) and 636 on the top with trimmed branches
(11.53%), where flat timing then read +14.4 ps of hold
(``runs/top_closure.rst``, "Third closure pass of the top"). While the
round places its buffers, a hard placement blockage covers every wire of the
trunk and tap nets and 0.54 um (two rows) around it
(``flow/adm_top/eco_keepout.tcl``), so that the detailed placer legalizes
the new cells off the trunk's rows. The blockages go before the filler
placement and the placement check, which would count the cells under them
as off the rows. On the top of ``make signoff`` of ``499d134`` two of the
round's buffers stood under the trunk north of the pool, and the ECO's
route took the trunk under a VSS/VDD pair of M7 stripes on M5, M4 and M2.
With the keep-outs the ECO's route still took it down there, because the
crossbar's and the port buffers' nets fill every M6 track over the pool's
north edge (``runs/trunk_layers.rst``).
Before the round, a port buffer whose net spans more than 50 um takes a ``BUFx12f``,
since a ``BUFx2`` at scan_in in front of a 268 um wire missed setup by
60.1 ps.

The routes that build the top route the trunk and tap nets with the signal
nets, and three things take a clock net below M6 there. The global router
gives the tap nets the signal layers (above). Each pipe's clock pin is on M4 at its edge
beside the pool's channel, 1.92 um from the corner at the band, and where
the route comes down the pin's column on M7 and finds no room for a via to
M6 (in the west channel, between the pipes' M6 obstruction and the VSS
stripe 0.16 um beyond it), it reaches the pin on M5 from the band. North of
the pool, the crossbar's M7 wires step down to M6 beside their registers,
across the trunk's M6 tracks. Before its rounds on shorts, the final stage
therefore routes the clock first, in two sessions
(``flow/adm_top/final_clock.tcl``). The clock step finds every wire of a
trunk or tap net that the clock report counts as off M6 and M7, and takes
out of the database the signal nets with wires or vias in a corridor along
each (0.35 um across and 0.5 um past its ends, on M7 beside a vertical wire
and on M6 beside a horizontal one). It builds those clock nets again and
routes them alone, on M6 and M7 for the global route, with M7 blocked over
each partition clock pin that such a wire ends near and along the
partition's edge to the corner on the driver's side, so that the route
comes down a column away and reaches the pin on M6. The held step puts the
signal nets back, each built again with its own terminals, and routes them
with M6 and M7 blocked over the clock nets' new guides for their global
route, so that they run clear of the clock's new columns.

The ECO's routes leave shorts on M6 that their own reports do not list
(one on every trial of the third closure pass). Between the ECO and the
final report, the top's final stage therefore runs
``flow/adm_top/final_fix.tcl``: the clock and held steps (above), the
second of which ends with the router's check over the whole top, and up
to three more sessions that route the signal nets of the last check's
shorts again, on the
stand-in views and then the partitions' own, and check again. Each session
of the top's final stage has at most one detailed route, because on the
first top of release 1.3 a second route in one session stopped the router
on signal 11 in ``drt::FlexDR::guideTilesFlow`` twice in the hold round
and once in a round on shorts, each time after 21 shorts on M6 at its 3rd
iteration. The Makefile calls ORFS once for each session
(``FINAL_COMMAND_adm_top``).

Long wires of the top
---------------------

Most crossbar wires between the areas north and south of the pool cross the
pool on M7, where the top has no rows. The buffering at placement leaves a
``BUFx2`` at one end of such a wire, and on the routed tops of commits
``61dfc0a`` and ``b70f1cc`` 74 and then 25 pins of wires of 150 to 180 um
stayed over the 0.32 ns slew limit at the slow corner. Before detailed
placement, ``flow/adm_top/detail_place.tcl`` sizes the driver of every
point-to-point wire that a buffer or an inverter drives, from the wire's
length (the half perimeter of its two pins), and puts a repeater on a wire
that no single driver serves.

The slew at the far end of a wire of length ``l`` is about

    s(l) = k (c l + C) + s0 + 2.2 r l (c l / 2 + C)

where ``k`` and ``s0`` fit the driver's output slew against its load in the
slow corner's Liberty, ``C`` is the sink's pin capacitance (about 0.6 fF),
and ``r`` and ``c`` are the wire's resistance and capacitance per um. The
kit's M7 has 12.5 ohm/um and 0.147 fF/um, but a crossbar wire in its bus is
extracted at 13.7 ohm/um and 0.262 fF/um, because the coupling to its
neighbours almost doubles its capacitance (``net2754``, 177.3 um, 2.42 kohm
and 46.5 fF in the sign-off run of commit ``b70f1cc``). With those figures
the formula gives 402 ps for that wire and its ``BUFx2``, where sign-off read
408 ps. Each driver is held to 256 ps, 80% of the limit, which gives the
longest wire that it serves:

.. list-table::
   :header-rows: 1

   * - Driver (LVT)
     - ``k`` (ps/fF)
     - ``s0`` (ps)
     - Longest wire (um)
   * - ``BUFx2``
     - 5.75
     - 5.3
     - 123
   * - ``BUFx4``
     - 2.90
     - 8.4
     - 170
   * - ``BUFx6f``
     - 1.96
     - 5.9
     - 193
   * - ``BUFx12f``
     - 1.06
     - 6.2
     - 217
   * - ``INVx4``
     - 2.77
     - 19.5
     - 167
   * - ``INVx6``
     - 1.91
     - 17.0
     - 189
   * - ``INVx11``
     - 1.07
     - 21.5
     - 209

A wire of up to 120 um keeps its driver. Up to 165, 190 and 205 um it gets
a ``BUFx4``, ``BUFx6f`` or ``BUFx12f``, and an inverter the ``INVx4``,
``INVx6`` or ``INVx11``, unless its driver is already stronger. Even an
ideal driver meets 256 ps only up to 251 um, so a wire over 205 um gets a
repeater. The only rows between the areas north and south of the pool are
the band's rows at the mouths of the two channels beside the pool (at
136.5, 112.3 um and 200.4, 112.3 um), and the repeater goes to the one that
keeps the wire shortest, sized for the wire beyond it. A net with several
sinks is left to the resizer, which buffers it at its branches inside the
regions.

That gap showed in make signoff of commit ``47d4888``: ``eadj_data[44]``
goes from the crossbar beside the pool to both ``u_pipe2`` and ``u_pipe3``,
the resizer put a ``BUFx2`` (``place2820``) at the branch north of the pool,
and that buffer drove about 160 um of wire and 53.1 fF down to the two
pipes, 0.3577 ns of slew at the slow corner against 0.32 ns. The top's
final stage therefore sizes drivers on the extracted wires as well
(``flow/adm_top/eco_slew.tcl``, called from ``flow/adm_top/final_hold.tcl``
before the hold round): a buffer or an inverter outside the clock nets
whose output slew exceeds 272 ps (15% under the limit) takes the smallest
buffer or inverter of its kind and threshold voltage that brings it to
224 ps, and the hold round legalizes it and routes its nets again. It adds
no cell, since the repair's new buffers on these wires were legalized away
from them (see above). On that top's sign-off extraction at the slow corner
it sized seven drivers from 274 to 358 ps down to 146 to 190 ps.

Sizing by the output pin misses a wire whose far end is slower than its
driver, and a driver with no stronger size. On the first routed top of
release 1.3, sign-off read 0.3678 ns of slew at ``_7099_/C``, the north end
of a 125 um wire from an ``AO222x2`` south of the pool, and four more pins
at 0.3235 to 0.3485 ns. After the hold round, a session of its own
(``flow/adm_top/final_slew.tcl``) therefore extracts the wires again and
takes every signal net whose worst standard cell pin is over 288 ps (10%
under the limit). A buffer or an inverter is sized as above, and any other
driver gets a ``BUFx12f`` of its threshold voltage beside it, which then
drives the net. The session routes the changed nets, and the short fix
follows it.

Partition views
---------------

The top reads each partition as a hard macro, with an abstract LEF and a
Liberty view for each corner, written from the routed partition
(``6_final.odb``) with its extracted parasitics (``6_final.spef``) and its
clock tree propagated.

``flow/common/abstract.tcl`` writes one view in each OpenROAD session, with
only that corner's Liberty loaded, because with several corners loaded every
view gets the slow clock-to-output and hides hold misses at the top. The
session reads a copy of the partition's functional SDC without the driving
cell of ``core_clk``, which ``write_timing_model`` would count into every
arc, and without the derates, which the top applies to the view's arcs
itself. The hand-off netlist, SPEF and SDC of each partition are the final
stage's ``6_final.v``, ``6_final.spef`` and ``6_final.sdc``.

The abstract LEF has the partition's size, its signal pins, its M6 straps
as the ``VDD`` and ``VSS`` pins, and obstructions over the whole of M1 to M5
and over M6 outside the two corridors. The top routes its own wires and its
clock tree through the corridors and on M7. ``signoff/adm_top.toml`` names
the views as macros.

Functional ECO of the pool
--------------------------

The sources in ``rtl/``, ``model/`` and ``tb/`` contain the release 1.2 rule
for bit 7 of each ``pool_status`` byte (``doc/interface.rst``, "Pool
status"), and ``make`` builds every level from them. The databases of
release 1.2 come from a functional ECO instead, which changed that bit on the
routed pool of release 1.1 without a new placement. The ECO's scripts and
patches are kept in ``eco/`` and ``flow/eco/``, outside the build, and run at
commit ``368bcfb``. At that commit every change to the sources is a patch in
``eco/``, and ``make eco`` runs these stages of ``flow/eco/eco.mk``, each in
its own build folder:

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
   * - ``eco-src``
     - ``eco/apply.sh`` copies ``rtl``, ``model`` and ``tb`` to ``build/eco/src`` and applies ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``; ``eco/designs.py`` writes the ECO levels' design files to ``build/eco/designs``
   * - ``pool-eco-synth``
     - the patched pool synthesized with the released pool's settings into ``build/adm_pool_eco``
   * - ``pool-eco-start``
     - the released pool's ``6_final.odb``, SDC and SPEF copied as the start (``5_route.odb``)
   * - ``pool-eco-patch``
     - ``flow/eco/cone_patch.py`` finds the registers whose next state differs and the gates that make their new data, written to ``patch.json``
   * - ``pool-eco-final``
     - ``flow/eco/apply_patch.tcl``, in ORFS's fill step, applies the patch on the routed database, then ORFS extracts, reports and streams the GDS
   * - ``pool-eco-abstract``
     - the ECO'd pool's LEF and Liberty views, one session a corner
   * - ``top-eco-gds``
     - the released top's database copied unchanged to ``build/adm_top_eco`` and streamed again with the ECO'd pool's GDS

``cone_patch.py`` simulates both netlists on 16,384 random vectors, with
``scan_en`` and ``scan_mode`` held low, and compares the next state of every
register, every output and every memory input. A changed register's new
data is first sought as an AND of at most eight released nets, each maybe
inverted, that read nothing outside the new data's own support. The search
takes the set whose latest net settles earliest at the slow corner (the
arrivals of the released pool with its SPEF, ``pool-eco-patch``'s first
step). The choice stands only once z3 proves it for every input. The AND is
then built from NAND, NOR and inverter gates, picking the grouping that
gives the earliest output by the released arrivals and the Liberty delays.
Where no such AND exists, the patched netlist's cone is copied back to the
nearest nets that z3 proves equal to released ones.

``apply_patch.tcl`` adds the gates, moves each changed register's ``D`` to
its new net and removes the gates that then drive nothing, walking back
from the old data nets. It places the new cells at the centre of their pins
and legalizes them with every other instance locked, so that no released
cell moves. Only the nets with a changed pin are routed again, by the same
incremental route as the partitions' final ECO (``flow/common/eco_route.tcl``).

The ECO levels' sign-off configurations, ``eco/signoff/adm_pool_eco.toml``
and ``eco/signoff/adm_top_eco.toml``, include the locked limits and the
shared settings of the pool and the top (``signoff/adm_pool.common.toml`` and
``signoff/adm_top.common.toml``). Their ``[frozen]`` tables start from
release 1.1's databases. The pool keeps its ports, pins, pin order, outline,
placement and clock tree, with the removed gates listed as exceptions, and
its goals give the cells added, removed and resized, the cells moved and the
nets routed again. The top keeps all of its own database.

Flow check
----------

``make ci-flow`` builds ``adm_pipe`` from a fresh checkout through global
placement (synthesis about 3 minutes, floorplan 2, global placement 4 to 5)
and then runs ``flow/common/check_flow.tcl`` on ``3_3_place_gp.odb``. Global
placement runs on ``CI_FLOW_CORES`` threads (4 unless you set it, 6 in CI).
Only that stage takes the setting, so synthesis and the floorplan keep the
keys that they share with ``make pipe-place``. ``make -s ci-flow-odb`` prints the path of that
database. The check fails the target, with one ``check_flow: ERROR`` line
for each finding, when any of these holds:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - ``sdc``
     - a ``get_ports``, ``get_pins``, ``get_cells`` or ``get_clocks`` in the SDC that finds nothing (OpenSTA's "not found" warnings, ``STA-03xx``)
   * - ``constraints``
     - anything that ``check_setup -verbose`` reports, such as an unconstrained endpoint or an unclocked register
   * - ``macros``
     - a macro that is unplaced, outside the core, overlapping another, or with signal pins off the routing tracks
   * - ``supply``
     - a power or ground pin of any instance that is not on a supply net once the stored connection rules are applied

The supply check applies the connection rules first, because buffers that
global placement adds get their supplies only at the flow's next
``global_connect``. ``check_power_grid`` cannot stand in before detailed
placement, since it counts every cell that is not yet on a row as
unconnected.

