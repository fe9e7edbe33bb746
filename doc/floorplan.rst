Partition floorplans
====================

The pipe and pool partitions are hardened as macros for the top. One pipe
design is placed four times (``u_pipe0`` to ``u_pipe3``), so every pipe
floorplan decision is made once, for pipe 0, and the top mirrors it for the
other three (pipe 1 MY, pipe 2 MX, pipe 3 R180). The floorplan scripts find
every object by query, so you can rerun them on any netlist of the same
design without editing coordinates.

Die size
--------

A partition starts at 54% utilization, counted as the cell area over the free
area of the core, where the free area is the core less each memory with a
2.16 um keep-out all round. The cell area counts every ``DFFHQN`` at the area
of its ``SDFH`` twin, since the scan swap comes after the floorplan. The core
area is therefore

    core = cells / 0.54 + sum over memories of (w + 4.32) x (h + 4.32)

The height is the square root of the core area times the aspect ratio (1 for
the pipe, 2 for the pool), rounded to the nearest multiple of 8.64 um. The
width is the core area over the height, rounded up to a multiple of 1.728 um.
Both quanta keep a mirrored copy on the placement sites and on every routing
track (8.64 um is 32 rows, 135 M6 tracks and 180 M4 tracks, and 1.728 um is
32 sites and 36 M5 tracks). A minimum size from the memory rows and the pin
edges applies first, but it does not bind today.

The core stands 0.54 um (two rows) in from the north and south edges of the
die. With the core on the die edge, pdngen drops every via of the outermost
rail.

.. list-table::
   :header-rows: 1

   * - Partition
     - Cell area (um2)
     - Memories with keep-outs (um2)
     - Die (um)
     - Utilization
   * - ``adm_pipe``
     - 5783
     - 1816
     - 112.320 x 112.320
     - 53.5%
   * - ``adm_pool``
     - 2656
     - 1923
     - 57.024 x 120.960
     - 53.4%

The figures follow the synthesized netlist, and the floorplan log prints them
on every run (lines that start with ``floorplan:``).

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
     - west edge, below the predictor banks
     - MY
     - east
   * - reserved, released A and B banks
     - ``fakeregfile_32x46``
     - north edge, east of the predictor banks' pin band
     - R90
     - south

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

The memories are 2.16 um apart, and rows are cut 1.08 um around each one.
``place_macro`` neither snaps nor checks a quarter-turned macro, so the north
row is placed by the script, which moves each bank until its pins sit on M5
tracks.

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
   * - ``xbar_*``, ``credit_*``, ``depart_*``, ``cfg_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - east

.. list-table::
   :header-rows: 1

   * - Ports of ``adm_pool``
     - Edge
   * - slot 0 of ``xbar_req_*``, ``xbar_res_*``, ``xbar_adj_*``, ``depart_*``
     - north half of the west edge
   * - slot 1 of the same buses
     - north half of the east edge
   * - slot 2
     - south half of the west edge
   * - slot 3
     - south half of the east edge
   * - ``xbar_status``, ``cfg_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - north

M6 corridors
------------

A partition leaves a third of its M6 tracks to the top. The corridors are two
routing blockages across the full width, each holding half of those tracks,
centred a quarter of the height from the north and south edges. They are
symmetric about the horizontal centre line, so every orientation of the
partition leaves them in the same place. For the pipe (112.32 um, 1755 M6
tracks) each corridor is 293 tracks, 18.752 um high, centred at 28.08 um and
84.24 um. For the pool (120.96 um, 1890 tracks) each is 315 tracks, 20.16 um
high, centred at 30.24 um and 90.72 um.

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
     - vertical stripes, VDD and VSS 0.072 apart
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, VDD and VSS 0.096 apart, the supply pins
     - 0.288
     - 5.4

The straps stop at the M6 corridors, since pdngen keeps clear of routing
blockages. Upright memories connect their M4 supply pins to the M5 stripes.
Quarter-turned memories have their M4 supply pins running north to south, in
parallel with M5, so they connect to the M6 straps through stacked vias
instead. Every supply pin shape of every memory gets at least one via.
