# Bisoke-ADM

Bisoke-ADM is the shared-buffer admission resolver of one buffer slice of a
64-port 25G campus switch. For every packet that arrives on 32 ingress ports,
it decides at the start of the packet whether the whole packet may enter the
shared buffer, checking the ingress account of its port and priority group,
the egress account of its queue and one of four service pools with dynamic
thresholds. When the header has no length, a predictor (a per-port default
and a four-way table of the flows that disagree with it) supplies the cell
count, and the end of the packet reconciles the reservation. The block is
built in ASAP7 at 850 MHz (1.176 ns) as four pipe partitions, one placed
four times, around a pool partition, under a top level with its own clock
tree.

![Assembled block: the four pipe copies in their orientations around the pool, memories hatched; in each pipe the egress (green), ingress (red), predictor (brown), ledger and verdict logic, and the top's own cells (orange) in the channels and bands](runs/adm_block.png)

**Version 1.3** repairs four faults of release 1.2 and lays every level out
again from the repaired RTL and constraints (release note below). Status:
every level of this layout gives SIGNOFF PASS (`signoff run` with `--record`
on the working build: `adm_pipe` and `adm_pool` of commit `118df0f`,
`adm_top` of commit `18073ad`), and `make signoff SIGNOFF_BUILD=0` on those
outputs passes every own check, the clock report's layer check among them
(16 of 16). The record is `runs/release_1_3.rst`, and for the top's clock
layers `runs/clock_layers.rst`. Release 1.2's record is
`runs/release_1_2.rst` (commit `9642eb8`), release 1.1's
`runs/release_1_1.rst`.

Release note, 1.3 (against 1.2):
- Epoch: releases of cells admitted before any earlier core reset are
  discarded, however many core resets come between (release 1.2 took them
  from the balances again after a second core reset). The block counts, for
  each epoch value, the admitted packets not yet returned by a last credit
  and the cells credited less those departed; at the end of a core reset the
  epoch takes a value of which the buffer holds no cell, and when both
  values still have cells the block drops every SOP (reason 1) and discards
  every release until one is free (`doc/interface.rst`, "Resets"). The pipe
  has a new input, `cfg_hold`, and the top new registers in its east and
  west fences.
- `ING_PACKETS[g]` of 0 admits no SOP, also with a negative packet balance.
- An AHB reset that outlasts a core reset no longer ends the first accesses
  after it with ERROR.
- `scan_in[6]` and `scan_out[6]`, the ports of the `ahb_clk` scan chain,
  are constrained against `ahb_clk`, so their hold is timed (it was cut with
  the other `core_clk` to `ahb_clk` paths).
- The pool status rule of release 1.2 is now in the RTL, and every level is
  built from it; the ECO's scripts, patches and sign-off configurations
  (`eco/`, `flow/eco/`) stay in the tree outside the build and CI, and run at
  commit `368bcfb`.
- Flow: the final stage's ECO opens its incremental route before its slew
  repair, so the nets of the buffers that the repair adds are routed; one
  was left open in the pool of this RTL before. The top's final stage runs
  each step in a session of its own with at most one detailed route, since
  a second route in one session crashed the router; a new session after the
  hold round mends long wires whose far end is over the slew limit, and a
  round on shorts blocks M7 beside a short into a partition's M6. Where a
  trunk or tap net leaves M6-M7, the final stage holds the signal nets of
  a corridor along it out, routes the clock net alone on M6-M7, and routes
  the held nets away from it (`flow/adm_top/final_clock.tcl`), in place of
  taking the grid's via stacks out from under it.
- Documents: the interface and the integration notes close the rules that
  were open (batch-order origin, `pool_status` after a core reset, which AHB
  resets count as a power-on, access lengths and the ERROR window at any
  clock ratio, the landing window, stopped clocks, builds with fewer egress
  classes).

Release note, 1.2 (against 1.1): bit 7 of byte `p` of `pool_status` reads 1
whenever service pool `p` has under 64 free cells, made as a scripted ECO of
release 1.1's routed pool (`runs/eco_pool_status.rst`).

Release note, 1.1 (against 1.0, `runs/release_1_0.rst`):
- Function, ports, registers and reset values are unchanged.
- The clock tree's skew across the block is within 100 ps and the taps
  within 30 ps at SS and FF (`runs/skew_closure.rst`); the top's final
  stage keeps the hold round's cells off the trunk's rows and routes the
  trunk and tap nets again where the rails' via stacks under the M7
  stripes pushed them off M6-M7 (`runs/trunk_layers.rst`).
- The detailed router's bare-check markers on the final top all lie on
  the check's tile edges (`flow/adm_top/read_markers.tcl`).
- `make signoff` signs off each partition as soon as it is built, and
  `make handoff` writes Liberty views and a LEF of `adm_top`
  (`doc/integration.rst`).
- Open: the clock report's layer check (above).

## RTL freeze

The RTL is frozen from this commit on. A change now needs a reason from a
report, a review or a failing test. The 54% start gives this outline:

| Level | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| die (`adm_top`) | 336.960 | 224.640 | 75,694.7 |
| `adm_pipe`, placed four times | 131.328 | 95.040 | 12,481.4 |
| `adm_pool` | 58.752 | 120.960 | 7,106.6 |

## Targets

Figures of release 1.3 come from `signoff run` of the working build,
`adm_pipe` and `adm_pool` of commit `118df0f` and `adm_top` of commit
`18073ad`, and from `make signoff SIGNOFF_BUILD=0` on their outputs
(`runs/release_1_3.rst`, `runs/clock_layers.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at every level | 1.176 ns at SS, 0.63 V, 100 C | after extraction, both modes, SS, TT and FF: pipe setup +12.0 ps, hold +13.2 ps; pool setup +17.0 ps, hold +15.9 ps; top setup +95.0 ps, hold +14.2 ps | `signoff run` |
| Setup and hold, both modes, SS and FF, flat, extracted | no negative slack | func SS setup +12.0 ps, hold +0.3 ps; func FF hold +9.7 ps; scan_shift SS setup +5364.6 ps, hold +0.3 ps at SS and +9.7 ps at FF | `make check-flat-timing` in `make signoff SIGNOFF_BUILD=0` |
| Insertion delay | 595 ps, at most 350 ps inside a partition | pin to sink 518.5 ps at SS; tap to sink at most 257.3 ps (pipes) and 290.1 ps (pool) | `make check-clock-report` in `make signoff SIGNOFF_BUILD=0` |
| Skew, tap arrivals | 100 ps, within 30 ps | 99.3 ps across the block at SS (37.8 at FF); taps within 4.1 ps at SS and 16.6 ps at FF | same |
| Top clock layers | scripted H-tree on M7 and the reserved M6 tracks, from the west entry to the taps | the 10 trunk and tap nets (636.4 um) on M6 and M7 away from their pins, but for jogs of at most 0.25 um between tracks (1.0 um in all, three nets) and a dip of 0.7 um of `clknet_trunk_registers` under one M7 stripe, which the check counts as a crossing | `make check-clock-report` in `make signoff SIGNOFF_BUILD=0` |
| Hold buffers | under 10% of cell area | pipe 7.77%, pool 6.34%, top 8.71% | `make check-cell-mix` |
| Mutants | 26 of 30, 14 of 20 in control | pipe 28 and 17, pool 27 and 15, top 28 and 19 | `signoff run` |
| SLVT share | at most 32% of cells | pipe 14.1%, pool 15.1%, top 13.6% | `make check-cell-mix` |
| SOP descriptor to verdict | at most 19 cycles | 15 cycles | bench `workload` |
| Throughput | one descriptor per pipe per cycle | 1.0 | bench `workload` |
| Plain channels | under 12 um | 6.912 and 8.616 um beside the pool | `make check-floorplan` |
| Utilization at the start | 54% in every partition | pipe 53.2%, pool 53.3% of the free area, placed | `make check-floorplan` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | with the memories' stated power: pipe 0.664%, pool 0.508%, top 1.305% (worst rail); top and worst partition summed 1.899% (VDD) and 1.968% (VSS) | `signoff run`; `make check-ir-sum` |
| Coverage | 90% of lines and branches | pipe 100% and 100%, pool 100% and 98.8%, top 99.8% and 99.4% | `signoff run` |

The routed sizes of release 1.3 are 47,953 cells for a pipe, 24,412 for the
pool and 6,688 standard cells of the top's own, 222,912 cells in all with
28 memories. The planned sizes were 24,000,
18,000 and 10,000, and `runs/sizing.rst` says why the plan was corrected
instead of the design.

## Using the repository

You need the tools of this machine: OpenROAD, OpenSTA, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, and the sign-off command `signoff`, which
judges every level. `make` builds every result from the committed files into
`build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs (below) |
| `make pipe-place`, `make pool-place`, `make top-place` | each level through placement |
| `make pipe-final`, `make pool-final`, `make top-final` | each level through routing to its GDS and final netlist, SPEF and SDC |
| `make pipe-abstract`, `make pool-abstract` | a routed partition's LEF and its Liberty view for each corner |
| `make checks` | the project's own checks that need no routed layout: signal classes, four-state simulation, the floorplan check on each level's `3_place.odb` and the own checks on their bad inputs |
| `make check-flat-timing`, `make check-clock-report`, `make check-ir-sum` | the own checks across the levels, on every level's sign-off outputs |
| `make check-layout-faults` | those checks on their bad inputs |
| `signoff run signoff/adm_pipe.toml` | sign-off of one level (also `adm_pool`, `adm_top`) |
| `make signoff` | every level built to its GDS, signed off and held to the own checks, one line each in `build/signoff/summary.txt` (`SIGNOFF_BUILD=0` judges what is built already) |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff/`, each read back by the tool that uses it, after `make signoff` |

The pool status ECO of release 1.2 (`eco/`, `flow/eco/`, with its sign-off
configurations in `eco/signoff/`) is kept outside the build and CI; its
`make eco` runs at commit `368bcfb`, whose sources it patches. The trunk
step of the top's final stage up to release 1.3's first sign-off, which
took the rails' via stacks out from under a trunk or tap net that left
M6-M7 (`flow/retired/final_trunk.tcl`), is outside the build and CI too,
and runs at commit `368c103`.

`make ci` runs, side by side, `signoff run --only lock,design,bench,coverage,mutants`
for each level, the flow of `adm_pipe` through global placement with its
constraint, macro and supply checks, `signoff run --early` on the placed pipe
and on the synthesized pool and top, the floorplan, scan and cell-mix checks
of the placed pipe, and the own checks with their bad inputs. It prints a
line with the time of each job as it ends and closes with
`N passed, N failed`. `runs/ci_time.rst` gives the time of each job. A fresh checkout places only the pipe, so the early run
of the top has no partition views there, and signoff notes that it leaves
the paths into the partitions unjudged.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, formats, registers, admission rules, visibility in cycles, resets |
| `doc/plan.rst` | levels, pipeline and sizing |
| `doc/floorplan.rst` | partition and top floorplans, with their derivation |
| `doc/budgets.rst` | port budgets of the partitions, derived from the top's |
| `doc/integration.rst` | placing the block in the chip: pins, layers, supply and bumps, clocks, budgets, resets, scan, registers, open items |
| `doc/flow.rst` | the flow and its settings |
| `doc/verification.rst` | the reference model, the bench and its runs, the own checks |
| `doc/handoff.rst` | the hand-off views, `make signoff` and `make handoff` |
| `doc/design_review.rst` | the review table |
| `runs/` | the run table and a record of each run that decided something |

## Open items

- The skew across the block passes with 0.7 ps to spare (99.3 ps at SS):
  the top's own registers are the latest sinks (454.9 to 518.5 ps from the
  pin), and which of them set it was not traced. Flat hold at SS is +0.3 ps
  (func and scan_shift), and the path was not traced.
- Release 1.3's record comes from `signoff run` of each level on the
  working build, not from `make signoff` of a clean clone; `signoff run
  --release` was not run.
- The detailed router's bare check (`drt::check_drc`) lists markers on the
  final top (131 on the top of release 1.3) that sign-off's routing check
  does not count. Every one lies on an edge of the check's 3.99 um tiles
  (`flow/adm_top/read_markers.tcl` on the last check of the final stage), so
  none was fixed.

`make check-floorplan` judges the 54% start on the free area (the core less
the memories with their keep-outs), where the placed pool of release 1.3
reads 53.3%. Its plain ratio of 55.2% is printed beside it and not judged. CI runs that check on
the pipe only. The memory Liberty views are estimates scaled from the kit's
typical figures, so timing, power and drop that involve the memories are
estimates too.
