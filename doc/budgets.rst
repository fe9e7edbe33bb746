Partition port budgets
======================

Each partition is timed alone, so every port carries an external delay that
stands for the part of the path outside it. The budgets below split each
top-level path between the top and the partition. They are written in
``constraints/adm_pipe.func.sdc`` and ``constraints/adm_pool.func.sdc`` (and the
``scan_shift`` files) as delays counted from the mean clock arrival at the
partition's registers, so you can compare them directly with the top's port
budgets.

All figures are at the slow corner with ``core_clk`` at 1176 ps and 35 ps of
setup uncertainty, which leaves 1141 ps for a register-to-register path.

Functional mode
---------------

Two kinds of partition port exist. A port of the first kind is wired straight
to a top-level port. The descriptor and verdict ports of a pipe are the only
ones. The top's budget for them is 530 ps, and the top's wire between its port
and the pipe's north edge is short, because the pipe stands along the die edge
that carries those ports. It is allowed 70 ps (a port buffer and about
100 um of buffered M7). The pipe therefore sees 600 ps outside, and keeps
541 ps for its own pin-to-register or register-to-pin path.

A port of the second kind meets a top register: the crossbar, credit,
departure, configuration and reset ports, and the pool status. The path runs
from a register in one to a register in the other, and the 1141 ps are split
between them. The top takes 700 ps, because its crossbar wires run from the
east edge of a pipe to the pool or across to another pipe, a few hundred
microns of buffered wire. The partition keeps 441 ps. That is ample, since
every such port of a partition is registered next to its pin, with at most a
clock-to-output, a buffer chain and a setup inside.

The scan ports have no top budget in functional mode. ``scan_en`` and
``scan_mode`` are left free there, so their paths are timed at speed, and they
get the register budget of 700 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Other end in the top
     - Top share (ps)
     - Partition delay (ps)
     - Partition share (ps)
   * - ``desc_*``, ``verdict_*`` (pipe)
     - top port, budget 530 ps
     - 530 + 70 of wire
     - 600
     - 541
   * - ``credit_*``, ``depart_*``, ``cfg_*``, ``core_rst_n``
     - top register
     - 700
     - 700
     - 441
   * - ``xbar_*``, ``xbar_status`` (pool)
     - top register
     - 700
     - 700
     - 441
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - top port or scan logic
     - 700
     - 700
     - 441

Every input has a minimum delay of 0 ps, which is the worst case for hold at
the partition's input registers.

Scan shift mode
---------------

In ``scan_shift`` every clock runs at 10 ns, and ``scan_en`` and ``scan_mode``
are held at 1 by case analysis. The top's budget for its scan ports is 40% of
the period (4000 ps). Every other partition port gets 4500 ps, which allows
500 ps for the top's wire and leaves 5465 ps inside the partition.

Drivers and loads
-----------------

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and the clock by
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF, as at the top's ports.
The clock has 35 ps of setup and 8 ps of hold uncertainty, and cells and nets
are derated by 5% early and late.

Top-level ports
---------------

The top's own ports take the budgets of the specification, written in
``constraints/adm_top.func.sdc`` and ``constraints/adm_top.scan_shift.sdc``
from the mean clock arrival of each port's clock. Every minimum delay is
0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - ``func`` (ps)
     - ``scan_shift`` (ps)
   * - ``desc*``
     - ``core_clk``
     - in
     - 530
     - 4000
   * - ``verdict*``
     - ``core_clk``
     - out
     - 530
     - 4000
   * - ``credit*``, ``depart*``
     - ``core_clk``
     - in
     - 590
     - 4000
   * - ``pool_status``
     - ``core_clk``
     - out
     - 640
     - 4000
   * - ``core_rst_n``
     - ``core_clk``
     - in
     - 588
     - 4000
   * - ``scan_en``, ``scan_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - in, out
     - 250
     - 4000 (``scan_en`` and ``scan_mode`` held at 1)
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``ahb_clk``
     - in, out
     - 250
     - 4000
   * - ``ahb_*`` but the reset
     - ``ahb_clk``
     - in, out
     - 800
     - 4000
   * - ``ahb_rst_n``
     - ``ahb_clk``
     - in
     - 1000
     - 4000

The resets have half of their clock's period. The specification gives the
scan ports a budget in ``scan_shift`` only. In ``func`` they are static and
are timed at speed only so that the flow repairs hold on the shift paths.
The top gives them 250 ps outside, which leaves about 450 ps to spread
``scan_en`` and ``scan_mode`` over the die and still reach the partitions
within the 700 ps that their own constraints assume. At 470 ps (40% of the
period) ``scan_en`` missed the east registers by 82 ps and ``scan_mode`` the
pool's scan pin by 70 ps at placement.

Each scan chain's ports count from the clock of its flops (``SCAN_CHAINS``
in ``flow/adm_top/config.mk``). Chains 0 to 5 run on ``core_clk``. Chain 6
is the 107 ``ahb_clk`` flops of the AHB slave: ``scan_in[6]`` feeds its
first flop and ``scan_out[6]`` is its last flop's output, so both count from
``ahb_clk`` and their paths keep a hold check.

Paths between ``core_clk`` and ``ahb_clk`` are bounded by
``set_max_delay -ignore_clock_latency`` to one period of the receiving clock
(1176 ps into the core, 2000 ps into the AHB side, 10 ns in ``scan_shift``),
with no hold check. A level crosses through a two-flop synchronizer. The
held request bus and read data are stable for at least two cycles of the
receiving clock before the synchronized level qualifies them, so the bound
keeps a bus settled a full cycle before its level is seen.
No port path is among them, since every port counts from the clock of the
registers behind it. Only ``scan_en``, which sign-off holds in both modes,
also reaches the ``ahb_clk`` flops' scan enables in the flow's timing of
``func``.

