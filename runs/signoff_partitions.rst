Partition sign-off runs
=======================

Rebuilt partitions
------------------

Both partitions were built again with the crossbar pins on the edges that
face the top's open areas, the back end's repair margins (20 ps hold, 10 ps
setup, 10% slew) and, for the pool, M5 stripes of 0.216 um, by the flow of
commit ``53fca0a`` (the pipe without the port ECO, as before). Each went
through ``signoff run signoff/adm_LEVEL.toml -j 4 --record`` with the
functional mode's test enables held low. The figures are in
``runs/signoff.csv`` and the layouts in ``runs/adm_pipe_route.png`` and
``runs/adm_pool_route.png``.

.. code-block:: text

   adm_pipe
   FAIL  electrical   13 of 14 items passed, 600 s
           fail pending/slew/*: nothing fails under the pending row adm_pipe:electrical:slew/*: remove the row
           fail setup/func/SS: -0.007912 ns (at least 0), u_egress/key[3]$_DFF_P_/QN to u_egress/batch_effective[16]$_DFF_P_/D; 4 of 11823 endpoints miss, by 0.01104 ns in all
   FAIL  clocks       8 of 10 items passed, 1460 s
           fail slew/func/TT: 63.147 ps (at most 60), u_ingress/g_correction[1].row[18]$_DFF_P_/CLK; 3 of 5638 pins over
           fail slew/scan_shift/TT: 63.147 ps (at most 60), u_ingress/g_correction[1].row[18]$_DFF_P_/CLK; 3 of 5638 pins over
           fail rules/Short/M4: 1 in .../adm_pipe/routing/violations.txt: inst:u_predictor/g_bank[0].u_bank/u_macro and u_predictor/net5093 at 8.204 73.836 um
   SIGNOFF FAIL adm_pipe (not signed off): 23 passed; failed: clocks, electrical; open: routing, slack

   adm_pool, second run after its pending rows were cleared
   SIGNOFF PASS adm_pool: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The pipe's slew row has been taken out of ``signoff/pending`` since, and its
setup, clock slew and short rows stand there with these figures. The pool's
first run of this build failed only on its three pending rows, which no
longer failed; they were taken out and the second run passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``adm_pipe``
     - ``adm_pool``
   * - setup slack at SS (ns)
     - -0.0079
     - 0.0170
   * - hold slack, worst corner (ns)
     - 0.0124 (FF)
     - 0.0182 (FF)
   * - mean clock latency at SS (ns)
     - 0.298
     - 0.297
   * - clock skew (ns)
     - 0.053
     - 0.016
   * - static drop (% of the supply)
     - 0.37
     - 0.55
   * - power (mW)
     - 12.56
     - 7.08
   * - placed cells
     - 48,712
     - 23,943
   * - router markers
     - 1
     - 0
   * - mutants, all and control (%)
     - 93.3, 85.0
     - 90.0, 75.0

First build
-----------

The first partitions were built by the flow of commit ``0349d4b`` (the pipe,
with the port ECO left out, ``5c9982f``) and ``e020ae6`` (the pool), with
the pipe's crossbar pins on the north two thirds of its east edge and the
pool's slot pins on its west and east edges.

``adm_pipe``
~~~~~~~~~~~~

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 39 s
           fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": cfg_rdata[20], cfg_rdata[21], cfg_rdata[22], cfg_rdata[23], cfg_rdata[24] and 11 more
           fail unread_input: 68 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[20], cfg_wdata[21], cfg_wdata[22], cfg_wdata[23], cfg_wdata[24] and 63 more
   FAIL  routing      5 of 6 items passed, 2608 s
           fail rules/Short/M4: 2 in /var/cache/bisoke-adm/build/signoff/adm_pipe/routing/violations.txt: inst:u_predictor/g_bank[0].u_bank/u_macro and u_predictor/net3635 at 8.204 70.332 um, inst:u_pred
   FAIL  electrical   7 of 13 items passed, 2721 s
           fail slew/func/SS: 13 pins over; worst u_egress/_36625_/B2 0.3333 ns (at most 0.32), u_egress/_38058_/A1 0.3333 ns (at most 0.32)
           fail slew/func/TT: 6 pins over; worst u_egress/_36625_/B2 0.3235 ns (at most 0.32), u_egress/_38058_/A1 0.3235 ns (at most 0.32)
           fail slew/func/FF: 17 pins over; worst u_egress/_36625_/B2 0.3281 ns (at most 0.32), u_egress/_38058_/A1 0.3281 ns (at most 0.32)
           fail slew/scan_shift/SS: 13 pins over; worst u_egress/_36625_/B2 0.3333 ns (at most 0.32), u_egress/_38058_/A1 0.3333 ns (at most 0.32)
           fail slew/scan_shift/TT: 6 pins over; worst u_egress/_36625_/B2 0.3235 ns (at most 0.32), u_egress/_38058_/A1 0.3235 ns (at most 0.32)
           fail slew/scan_shift/FF: 17 pins over; worst u_egress/_36625_/B2 0.3281 ns (at most 0.32), u_egress/_38058_/A1 0.3281 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 2722 s
           fail setup/func/SS: -0.000625 ns (at least 0), u_egress/key[12]$_DFF_P_/QN to u_egress/batch_margin[72]$_DFF_P_/D; 1 of 11823 endpoints miss, by 0.000625 ns in all
   SIGNOFF FAIL adm_pipe (not signed off): 23 passed; failed: structure, routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``adm_pool``
~~~~~~~~~~~~

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 30 s
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": port_buffer_scan_in.A
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in
   FAIL  electrical   11 of 13 items passed, 573 s
           fail slew/func/FF: 16 pins over; worst _21241_/B 0.3223 ns (at most 0.32), _21242_/A2 0.3223 ns (at most 0.32)
           fail slew/scan_shift/FF: 16 pins over; worst _21241_/B 0.3223 ns (at most 0.32), _21242_/A2 0.3223 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed, 1919 s
           fail drop/VDD: 0.87986 % (at most 0.8), 6.16 mV at hold4419 (56.781, 59.13)
           fail drop/VSS: 0.88057 % (at most 0.8), 6.16 mV at hold4411 (56.781, 59.4)
   SIGNOFF FAIL adm_pool (not signed off): 24 passed; failed: structure, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``adm_pipe``
     - ``adm_pool``
   * - setup slack (ns)
     - -0.00063
     - 0.00053
   * - hold slack (ns)
     - 0.00582
     - 0.00534
   * - mean clock latency at SS (ns)
     - 0.278
     - 0.297
   * - clock skew (ns)
     - 0.075
     - 0.017
   * - static drop (% of the supply)
     - 0.43
     - 0.88
   * - power (mW)
     - 12.37
     - 7.06
   * - placed cells
     - 44,892
     - 22,237
   * - router markers
     - 2
     - 0
