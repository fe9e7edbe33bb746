Physical flow
=============

The partitions are built with OpenROAD-flow-scripts (ORFS) on the ASAP7 PDK.
The top-level ``Makefile`` runs each stage through ``flow/stage.py``, which
calls the ORFS makefile with the level's ``flow/<level>/config.mk``. Every
build output goes to ``build/<level>/``, and ``build/macros/`` holds the
memory views. You can delete ``build/`` at any time, since ``make`` rebuilds
it from the committed files.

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

Both levels came out well above their planned size. The first synthesis of
the pool kept its hierarchy, and the current netlist is flat.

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
     - 41,666
     - 6320
   * - ``adm_pool``
     - 18,000
     - 24,120
     - 20,646
     - 3643

Scan
----

After the floorplan, ``flow/common/scan.tcl`` replaces each ``DFFHQNx<n>`` by the
``SDFHx<n>`` of the same flavour. The scan flop has two more pins, so the
instance is rebuilt under its own name. ``SE`` goes to ``scan_en``. Until the
chains are stitched by location, each ``SI`` takes the flop's own ``QN``, so a
shift holds the state and no chain wire pulls on placement. The script stops
the flow if any plain flop is left.

Constraints in the flow
-----------------------

The flow reads ``constraints/<level>.func.sdc``. It leaves ``scan_en`` and
``scan_mode`` free, so the shift paths are repaired for hold with the
functional ones. Sign-off reads the same file for the ``func`` mode and
``constraints/<level>.scan_shift.sdc`` for ``scan_shift``. The budgets are
derived in ``doc/budgets.rst``.

A sign-off configuration of a partition must state these budgets, since the
partition limits give none. These entries match the pipe's SDC files, and the
pool takes the same without the descriptor and verdict entry:

.. code-block:: toml

   [[timing.port]]
   name = "core_clk"
   driver = "BUFx4_ASAP7_75t_R"

   [[timing.port]]
   name = ["desc*", "verdict*"]
   modes = ["func"]
   input_ns = [0.0, 0.6]
   output_ns = [0.0, 0.6]

   [[timing.port]]
   name = "*"
   modes = ["func"]
   input_ns = [0.0, 0.7]
   output_ns = [0.0, 0.7]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 4

   [[timing.port]]
   name = "*"
   modes = ["scan_shift"]
   input_ns = [0.0, 4.5]
   output_ns = [0.0, 4.5]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 4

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
