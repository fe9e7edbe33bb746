Floorplans
==========

The pipe and pool partitions are hardened as macros for the top. One pipe
design is placed four times (``u_pipe0`` to ``u_pipe3``), so every pipe
floorplan decision is made once, for pipe 0, and the top mirrors it for the
other three (pipe 1 MY, pipe 2 MX, pipe 3 R180). The pool stands in the
middle of the top, between the two columns of pipes. The floorplan scripts
find every object by query, so you can rerun them on any netlist of the same
design without editing coordinates.

Die size
--------

A partition starts at 54% utilization. The 54% is measured on the free area,
which is the core area less every memory with a 2.16 um keep-out all round,
and it counts the standard cells of the netlist, without taps. The cell area
counts every ``DFFHQN`` at the area of its ``SDFH`` twin, since the scan swap
comes after the floorplan. The sizing takes the whole die as core, so the
die area is

    die = cells / 0.54 + sum over memories of (w + 4.32) x (h + 4.32)

The height is the square root of the die area times the aspect ratio (0.7
for the pipe, 2 for the pool), rounded to the nearest multiple of 8.64 um.
The width is the die area over the height, rounded up to a multiple of
1.728 um. Both quanta keep a copy on the placement sites and routing tracks
of the top (8.64 um is 32 rows, 135 M6 tracks and 180 M4 tracks, and
1.728 um is 32 sites and 36 M5 tracks). A minimum size from the memory rows
and the pin edges applies first, but it does not bind today.

The pipe is wider than tall because of the top's outline, which is derived
under "Top level" below. An aspect of 0.7 gives a height of 95.04 um for any
pipe die between about 11,760 and 14,100 um2, since the square root of 0.7
times the area must lie between 90.72 and 99.36 um to round to 11 quanta.
The memory column sets a minimum height of 86.4 um, which does not bind
there.

The core then stands 0.54 um (two rows) in from the north and south edges of
the die. With the core on the die edge, pdngen drops every via of the
outermost rail. The floorplan log divides by the die less the memories with
their keep-outs, so its figure is about 0.7 points below the one on the core
itself, which ``make check-floorplan`` measures. The check judges 54% within
2 points on the free area, and prints beside it the plain ratio of cells,
taps and memories over the core, which it does not judge.

.. list-table::
   :header-rows: 1

   * - Partition
     - Cell area (um2)
     - Memories with keep-outs (um2)
     - Die (um)
     - Floorplan log
     - Placed, free area
     - Placed, plain
   * - ``adm_pipe``
     - 5683
     - 1816
     - 131.328 x 95.040
     - 53.3%
     - 53.2%
     - 53.6%
   * - ``adm_pool``
     - 2722
     - 1923
     - 58.752 x 120.960
     - 52.5%
     - 53.3%
     - 55.2%

The first four figures follow the synthesized netlist, and the floorplan log
prints them on every run (lines that start with ``floorplan:``). The placed
figures are those of ``make check-floorplan`` on ``3_place.odb``. All of them
come from the main build, whose stage keys match the flow of commit
``118df0f``.

Memories
--------

Every memory has all its pins on one edge, on M4, and stands against the
outer edge of the core with that edge facing the logic. In pipe 0 the west
and north edges are outer edges, because the east edge faces the pool.

.. list-table::
   :header-rows: 1

   * - Memories of ``adm_pipe``
     - Master
     - Place
     - Orientation
     - Pins face
   * - predictor banks 0 and 1
     - ``fakeregfile_128x64``
     - west edge, from the north corner down
     - MY
     - east
   * - ledger
     - ``fakeram7_64x28``
     - south-west corner
     - MY
     - east
   * - reserved, released A and B banks
     - ``fakeregfile_32x46``
     - north edge, in a row east of the predictor banks' pin band
     - MY
     - east

The pool stands between the two columns of pipes, west of pipes 1 and 3 and
east of pipes 0 and 2. Its four statistics banks take one corner each, and
bank ``N`` sits in the corner that faces pipe ``N``, flush with the core edge,
with its pins facing the middle of the pool.

.. list-table::
   :header-rows: 1

   * - Memories of ``adm_pool``
     - Master
     - Place
     - Orientation
     - Pins face
   * - bank 0
     - ``fakeregfile_128x64``
     - north-west corner
     - MY
     - east
   * - bank 1
     - ``fakeregfile_128x64``
     - north-east corner
     - R0
     - west
   * - bank 2
     - ``fakeregfile_128x64``
     - south-west corner
     - MY
     - east
   * - bank 3
     - ``fakeregfile_128x64``
     - south-east corner
     - R0
     - west

The ledger stands in the corner and not right under the banks, where it
would lie inside the pipe's lower M6 corridor. The corridor has no supply
straps, so the ledger's 2 mW reached the M6 straps over 5 to 10 um of
0.12 um M5 stripes and dropped 1.40% at its pins (``runs/pipe_closure.rst``).

The memories are 2.16 um apart, and rows are cut 1.08 um around each one.
``place_macro`` snaps an upright memory upwards to the 0.048 um M4 grid, so
the scripts round every requested y down to that grid first. A bank asked
for flush with the top of the core would otherwise stand 0.012 um out of it.
No memory is turned on its side. A turned bank puts its M4 pins along a
horizontal edge, and on the first routed pipe, where the three ingress banks
stood turned on the north edge with their pins facing south, every one of
the 2,166 markers left after five passes of the detailed router lay on M4 at
those pins (``runs/pipe_route.rst``).

In front of each pin edge a band 4.32 um deep is kept at 50% cell density
during global placement. The memory inputs need about 50 ps of hold at every
corner, which takes about five ``BUFx2`` (0.073 um2 each) on every input. The
band holds that with room to spare for each memory:

.. list-table::
   :header-rows: 1

   * - Master
     - Inputs that switch
     - Hold buffers (um2)
     - Half the band (um2)
   * - ``fakeregfile_128x64``
     - 144
     - 52.5
     - 72.6
   * - ``fakeregfile_32x46``
     - 58 (the write mask is tied)
     - 21.1
     - 36.3
   * - ``fakeram7_64x28``
     - 36
     - 13.1
     - 13.0

The bands are removed before detailed placement, because the detailed placer
counts the taps under a partial blockage as out of rows. By then global
placement has left them at about 17% density.

Pins
----

Pins are placed by port name with ``set_io_pin_constraint`` and then by
``place_pins``, after a first global placement, so their order along an edge
follows the logic. East and west pins use M4 and north and south pins use M5.

.. list-table::
   :header-rows: 1

   * - Ports of ``adm_pipe``
     - Edge
   * - ``desc_*``, ``verdict_*``
     - north, east of the ingress banks
   * - ``xbar_*``, ``scan_*``
     - east edge, the north 42.12 um, beyond the pool
   * - ``credit_*``, ``depart_*``, ``cfg_*``, ``core_clk``, ``core_rst_n``
     - east edge, the south 21.6 um, at the band

The east edge faces the pool in every orientation. The top stands the pool
(120.96 um high) centred between the two pipes of a column, which are
17.28 um apart, so the pool covers the south 51.84 um of the edge, across
a channel of 6.912 um (west pipes) or 8.616 um (east pipes), and the north
43.2 um faces the open area north or south of the pool that holds the top's
crossbar registers. The crossbar pins take that part, less a margin of
1.08 um (four rows). With them on the north two thirds
of the edge, the first top put some 150 crossbar wires up each channel and
over the pipes' edges on M7, and its global route overflowed at the mouths
of the channels (``runs/top_route.rst``). The south end of the edge meets
the band between the pipes, which holds the top's configuration, credit and
departure registers, so those pins take the 21.6 um there. The scan pins
stay with the crossbar pins, near the ingress banks, whose bypass
``scan_mode`` sets; at the south end of the edge that path missed by 6.9 ps
at placement.

.. list-table::
   :header-rows: 1

   * - Ports of ``adm_pool``
     - Edge
   * - slot 0 of ``xbar_req_*``, ``xbar_res_*``, ``xbar_adj_*``, ``depart_*``
     - west half of the north edge, between the corner banks
   * - slot 1 of the same buses
     - east half of the north edge
   * - slot 2
     - west half of the south edge
   * - slot 3
     - east half of the south edge
   * - ``xbar_status``, ``cfg_*``, ``core_rst_n``, ``scan_*``
     - west edge, the middle 17.28 um, where the band crosses
   * - ``core_clk``
     - north edge, under the top's centre clock buffer

The pool's west and east edges face the channels (6.912 um west and
8.616 um east), and its north and
south edges the open areas with the crossbar registers and the pipes'
crossbar pins, so every slot pin lies on the north or south edge, clear of
the corner banks by 2.16 um. The top's floorplan stops
(``flow/adm_top/check_pins.tcl``) if any crossbar pin of a pipe lies within
the pool's height, or any of the pool's lies on its west or east edge.

M6 corridors
------------

A partition leaves a third of its M6 tracks to the top. In the pipe the
corridors are two routing blockages across the full width, each holding half
of those tracks, centred a quarter of the height from the north and south
edges. They are symmetric about the horizontal centre line, so every
orientation of the pipe leaves them in the same place. For the pipe
(95.04 um, 1485 M6 tracks) each corridor is 248 tracks, 15.872 um high,
centred at 23.76 um and 71.28 um. The pool has one corridor, 40.32 um high,
on the middle of its height (``flow/adm_pool/macros.tcl``), where the top's
band between the pipes crosses it: with two corridors at a quarter and three
quarters of its height, the top's configuration and credit wires between the
west and east bands found no horizontal track across the pool
(``runs/top_route.rst``).

Power grid
----------

The grid is built by ``flow/common/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical stripes, VDD and VSS 0.072 apart, from 0.54 um in (pipe) or
       0.3 um in (pool)
     - 0.12 (pipe), 0.216 (pool)
     - 2.7
   * - M6
     - horizontal straps, VDD and VSS 0.096 apart, the supply pins
     - 0.288
     - 5.4

Most of a partition's static drop lies in the cell rails between two M5
stripes, so the stripes stand 2.7 um apart. At 5.4 um the routed pool
dropped 1.24% of the supply against its 0.8% share.

The straps stop at the M6 corridors, since pdngen keeps clear of routing
blockages. Every memory stands upright and connects its M4 supply pins to
the M5 stripes. The grid script also connects a memory turned on its side to
the M6 straps, since its M4 supply pins would run in parallel with M5, but
neither partition has one now. Every supply pin shape of every memory gets
at least one via.

The memories' M4 supply pins are 0.096 um high, an even multiple of the
0.024 um M4 width step, which rule M4.W.3 forbids for a drawn shape. The
memories' own layouts are empty, so the only M4 drawn there is the grid's
via landing, which pdngen cuts to the pin's height. ``flow/common/pdn_post.tcl``
puts an M4 patch 0.120 um high over each landing, inside the memory, whose
obstruction keeps signal wires off M4 there. The pool's first sign-off run
passed with 0.096 um landings only because its DRC windows missed them; the
top's run found 534 of them in the pool's memories.

Top level
---------

The top is a rectangle 1.5 times as wide as it is high. The four pipes fill
its quadrants in four orientations, so that each faces the pool with its
crossbar edge and has its descriptor and verdict pins on the die edge of its
own row. The pool stands in the middle. The band between the two pipes of a
column holds the top's west and east logic, and the crossbar registers stand
north and south of the pool.

Outline
~~~~~~~

With pipes ``w`` wide and ``h`` high, a pool ``p`` wide, a band ``b`` between
the pipes of a column, a strip ``s`` along the north and south edges for the
buffers of the descriptor and verdict ports, and channels ``c`` beside the
pool, the outline is

    H = 2h + b + 2s

    W = 1.5 H = 2w + p + 2c

Every partition must stand on the quanta of 1.728 um in x and 8.64 um in y,
so ``s`` is one y quantum (8.64 um) and ``H`` steps by two y quanta
(17.28 um). That keeps ``W`` on the x quantum and the pool centred on a y
quantum.

The band must be at least one y quantum high. With square pipes
(112.32 um), the lowest ``H`` that leaves such a band is 259.2 um. Then
``W`` is 388.8 um, and the two channels beside the pool take
388.8 - 2 x 112.32 - 58.752 = 105.408 um, about 52.7 um each, far over the
12 um that a plain channel may have. The pipe is
therefore made wider than tall. At a height of 95.04 um its area gives a
width of 131.328 um, and the lowest outline is

    H = 224.64 um, b = 224.64 - 2 x 95.04 - 2 x 8.64 = 17.28 um

    W = 336.96 um, 2c = 336.96 - 2 x 131.328 - 58.752 = 15.552 um

The channels take whole x quanta (1.728 um), the odd one east: 6.912 um
west of the pool and 8.640 um east of it, 8.616 um once the east pipes move
onto the tracks (below). The pool (120.96 um high) leaves 51.84 um above
and below it for the crossbar registers. The core stands 0.54 um in from the
north and south edges of the die, as in the partitions.
``flow/adm_top/plan.tcl`` repeats this arithmetic on the partition views, and
the floorplan log prints the result.

Partitions
~~~~~~~~~~

The kit's M4 and M5 tracks start 0.012 um from the origin, so a mirrored
copy on an x or y quantum has its pins half a track off. ``place_macro``
moves such a copy by 0.024 um onto the tracks. Where that move would leave
the die, the flow asks for the copy one M4 pitch further in.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Place
     - Lower left (um)
   * - ``u_pipe0``
     - R0
     - north-west
     - 0.000, 120.960
   * - ``u_pipe1``
     - MY
     - north-east
     - 205.608, 120.960
   * - ``u_pipe2``
     - MX
     - south-west
     - 0.000, 8.664
   * - ``u_pipe3``
     - R180
     - south-east
     - 205.608, 8.664
   * - ``u_pool``
     - R0
     - middle
     - 138.240, 51.840

Channels and regions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Between
     - Width (um)
     - Use
   * - ``u_pipe0`` and ``u_pipe2``
     - 17.256
     - west region: AHB slave, bridge, reset pipeline, ``pool_status`` and hold registers
   * - ``u_pipe1`` and ``u_pipe3``
     - 17.256
     - east region: credit and departure registers, epoch and its counts
   * - ``u_pool`` and the north edge
     - 51.840
     - north region: crossbar, merge, return and adjustment registers
   * - ``u_pool`` and the south edge
     - 51.840
     - south region: the same
   * - ``u_pipe0``, ``u_pipe2`` and ``u_pool``
     - 6.912
     - plain channel
   * - ``u_pool``, ``u_pipe1`` and ``u_pipe3``
     - 8.616
     - plain channel
   * - pipes and the north or south edge
     - 8.640 (8.664 south)
     - port buffers of the descriptors and verdicts

A plain channel has no rows where it has a partition on both sides, so no
cell or tap lands there. Where a channel meets a band or a region, its rows
belong to that region. The rows cut around the partitions' halos leave
pieces about 4.7 um long at the channel mouths, which no M7 stripe crosses,
so ``flow/adm_top/pdn.tcl`` drops every piece of row shorter than the M7
pitch (14.4 um), with its end caps and taps, before it builds the grid.

The registers of each region stand in a fence of their own during global
placement, about twice their area, in the middle of the region. Crossbar
registers of slots 0 and 1 go north of the pool and those of slots 2 and 3
south. The fences are small, because the detailed placer keeps every other
cell out of a fence, and the rest of each region holds the logic, the port
buffers and the repair buffers. The fences are removed before detailed
placement, since this OpenROAD's ``check_placement`` stops on a fenced
design, and the registers are legalized where global placement left them.
Without the fences, 27 of the west registers left the band, most of them
north towards the pool's configuration pins, and 15 crossbar registers
stood in the mouths of the channels.

Ports
~~~~~

Ports use M4 on the east and west edges and M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``desc0_*``, ``verdict0_*``, ``desc1_*``, ``verdict1_*``
     - north, over the pins of pipe 0 and pipe 1
   * - ``desc2_*``, ``verdict2_*``, ``desc3_*``, ``verdict3_*``
     - south, under the pins of pipe 2 and pipe 3
   * - ``credit*``, ``depart*``
     - east, along the east band
   * - ``ahb_*``, ``pool_status*``, clocks, resets, ``scan_*``
     - west, along the west band

The last verdict bit of each pipe, the epoch, comes from the top's band and
not from the pipe, so its port takes the 4.32 um of its pipe's stretch next
to the channel. In the middle of the stretch its wire ran straight over the
pipe, where the global router gave M7 no capacity, and those two nets left
all of a trial top's overflow (``runs/top_route.rst``).

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M2 to M7. Over a partition only M7 and its two M6 corridors
are free, so the crossbar buses cross the partitions on M7 and the corridors.
The trunk and the taps of the top's clock tree route on M6 and M7 too, and
its buffers stand in the band and the regions.

The top's grid is built by ``flow/adm_top/pdn.tcl``. Its M7 stripes cross
the M6 straps of every partition, which are the partitions' supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows, joined to M7 through stacked vias
     - 0.018
     - 0.54
   * - M7
     - vertical stripes, VDD and VSS 0.544 apart
     - 0.544
     - 14.4
   * - M8
     - horizontal straps, VDD and VSS 1.1 apart
     - 1.6
     - 5.4
   * - M9
     - vertical straps, VDD and VSS 1.1 apart, the supply pins
     - 1.6
     - 5.4

The V6 cuts to the partitions stand 0.078 um apart and the V8 cuts 0.114 um
apart, which the kit's rule deck asks for and pdngen does not give by
default. M8 and M9 carry no signals, so their straps are as dense as the
deck's 1.0 um spacing between wide shapes allows, with 0.1 um to spare. The
M7 stripes take 12% of the M7 tracks, and the rest is left to the signals
that cross the partitions.

Bumps and drop
~~~~~~~~~~~~~~

The top is fed from the chip's bumps, one VDD and one VSS pad in every
40 x 40 um window. ``flow/adm_top/bumps.tcl`` (``make top-bumps``) writes
them for sign-off from the floorplan's grid into
``signoff/adm_top.bumps.toml``:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pad
     - 16 x 16 um
   * - pitch along a row
     - 20 um, VDD and VSS in turn, 4 um between two pads
   * - pitch between rows
     - 40 um, each row starting with the other rail
   * - array
     - 6 rows of 17 pads, centred on the die, 51 pads of each rail
   * - source points
     - the M9 nodes of the pad's rail under the pad, where its M8 straps
       cross the M9 straps whose centre lines lie under the pad

Each rail therefore has a pad every 40 um along a row, and any 40 x 40 um
window of the die holds one pad of each rail. Every pad lies inside the die.

With the memories' stated power (2 mW for each ``fakeram7_64x28`` and 3 mW
for each register file, 80 mW for the 28 memories), a pipe drew 29.6 mW,
the pool 19.1 mW and the top's own cells 2.7 mW in release 1.0
(``make signoff`` of ``774ae08``), 140 mW in all, which is
200 mA on each rail at 0.7 V, or 3.9 mA a pad. In the sign-off of the
build of ``118df0f`` (release 1.3), a pipe draws 29.45 mW and the pool
19.19 mW. Of the total, 98% goes down to
the partitions' M6 straps, so the drop is set by the path from the pads to
those straps. An M6 strap (0.288 um, 1.3 ohm/um) fed by a V6 array at every
M7 stripe that crosses it drops about ``r j p^2 / 8`` between two stripes
``p`` apart, where a pipe's 42 mA spread over its twelve VDD straps gives
``j`` = 26 uA/um: 2.0 mV at 21.6 um and 0.9 mV at 14.4 um. A 0.544 um M7
stripe has 0.74 ohm/um, so the M8 straps above it stand 5.4 um apart. On
the routed top of commit ``b70f1cc``, with this grid and these bumps put in,
sign-off's drop analysis read 0.73% (VDD) and 0.78% (VSS) of the supply,
where the old grid and bumps read 2.75% and 3.09%, against the top's 2.2%
(run record "Top closure").

