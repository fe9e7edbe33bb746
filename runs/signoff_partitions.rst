Partition sign-off runs
=======================

Both partitions went through ``signoff run signoff/adm_LEVEL.toml -j 4
--record`` on their final databases: the pipe of the flow at commit
``0349d4b`` with the port ECO left out (``5c9982f``), the pool of the flow
at commit ``e020ae6``. Both runs had the functional mode's test enables held
low (``constraints/func_test_off.sdc``). The pipe's run read the
configuration before its unread inputs and constant outputs were listed, and
a run of ``--only structure`` afterwards passed 7 of 7. The figures are in
``runs/signoff.csv``, and the layouts in ``runs/adm_pipe_route.png`` and
``runs/adm_pool_route.png``.

``adm_pipe``
------------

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
------------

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
