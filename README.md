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

**Version 1.2** (commit `9642eb8`) is the pool status ECO on release 1.1:
bit 7 of each `pool_status` byte is set whenever the pool has fewer than
64 free cells (`doc/interface.rst`). Status: the released levels
`adm_pipe`, `adm_pool` and `adm_top` and the ECO levels `adm_pool_eco`
and `adm_top_eco` SIGNOFF PASS, and of the own checks 28 passed, 2 open, 0 failed of 30 (each check on the released and on the ECO'd block), in
`make signoff` of a clean clone of `9642eb8` that built every level from
an empty build folder in 404 min 14 s (`runs/release_1_2.rst`). The open
check is the clock report's layer check, on the released and the ECO'd
block alike, in `signoff/pending`: `clknet_trunk_registers` runs off
M6-M7 for 3.5 um (M5 1.1, M2 2.4 um) north of the pool, where the
crossbar's nets fill every M6 track (`runs/trunk_layers.rst`). No other
trunk or tap net leaves M6-M7. Every figure below comes from that run
unless its row names another. `make handoff` of the same build (at
`6fcb9ec`, whose flow equals the release's) wrote both
hand-offs (`runs/handoff.rst`). Release 1.1's record is
`runs/release_1_1.rst`.

Release note, 1.2 (against 1.1):
- Function: bit 7 of byte `p` of `pool_status` reads 1 whenever service
  pool `p` has under 64 free cells, that is whenever bits 6 to 0 read 0;
  release 1.1 set it only at no free space. The reset value follows the
  same rule. Bits 6 to 0, the three-cycle visibility and every other
  output are unchanged.
- Layout: the change is a scripted ECO on release 1.1's routed pool
  (`make eco`, `doc/flow.rst`, "Functional ECO of the pool"): the
  changed registers' new fan-in gates are added and the gates that drive
  nothing any more removed, without moving or resizing any other cell,
  and only the touched nets are routed again. The top's database is
  release 1.1's; its GDS is merged again over the ECO'd pool.
- Sign-off: `signoff/adm_pool_eco.toml` and `signoff/adm_top_eco.toml`
  include the same locked limits as the released levels, with `[frozen]`
  tables that start from release 1.1's databases and goals from the
  patch. Release 1.1's sources and flow are unchanged, and `make` still
  rebuilds its databases.
- Record: in `make signoff` of a clean clone of `9642eb8`, every level,
  released and ECO'd, gave SIGNOFF PASS; the ECO added 17 cells, removed
  39, moved and resized none and routed 199 nets again; the ECO'd pool
  has setup +14.5 ps and hold +16.8 ps, and the top over it the released
  top's +196.5 and +13.9 ps (`runs/eco_pool_status.rst`).
- Hand-off: `make handoff` also writes the ECO'd block's views into
  `build/handoff_eco/` and names the files that changed
  (`runs/handoff.rst`).
- Open: the clock report's layer check stays in `signoff/pending`, as in
  release 1.1; the ECO changes no wire of the top.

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
| `adm_pipe`, placed four times | 133.056 | 95.040 | 12,645.6 |
| `adm_pool` | 57.024 | 120.960 | 6,897.6 |

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at every level | 1.176 ns at SS, 0.63 V, 100 C | after extraction, both modes, SS, TT and FF: pipe setup +8.0 ps, hold +4.3 ps; ECO'd pool setup +14.5 ps, hold +16.8 ps (released pool +14.5 and +16.7 ps); top over the ECO'd pool (on the partitions' views) setup +196.5 ps, hold +13.9 ps, as over the released pool | `make signoff` of `9642eb8` |
| Setup and hold, both modes, SS and FF, flat, extracted | no negative slack | ECO'd block: func SS setup +8.0 ps, hold +6.2 ps; func FF hold +4.7 ps; scan_shift SS setup +5400.9 ps, hold +4.7 ps at FF (the released block's equal these) | `make check-flat-timing` in `make signoff` of `9642eb8` |
| Insertion delay | 595 ps, at most 350 ps inside a partition | pin to sink 497.9 ps at SS; tap to sink at most 273.8 ps (pipes) and 275.8 ps (pool) | `make check-clock-report` in `make signoff` of `9642eb8` |
| Skew, tap arrivals | 100 ps, within 30 ps | 72.6 ps across the block at SS (42.2 at FF); taps within 9.5 ps at SS and 20.2 ps at FF | same |
| Hold buffers | under 10% of cell area | pipe 7.93%, pool 6.26% (ECO'd 6.26%), top 8.17% | `make check-cell-mix` in `make signoff` of `9642eb8` |
| Mutants | 26 of 30, 14 of 20 in control | pipe 28 and 17, pool 27 and 15, top 29 and 19, on the released and on the patched RTL alike | `make signoff` of `9642eb8` |
| SLVT share | at most 32% of cells | pipe 15.3%, pool 15.4% (ECO'd 15.5%), top 7.6% | `make check-cell-mix` in `make signoff` of `9642eb8` |
| SOP descriptor to verdict | at most 19 cycles | 15 cycles | bench `workload` |
| Throughput | one descriptor per pipe per cycle | 1.0 | bench `workload` |
| Plain channels | under 12 um | 6.9 um beside the pool | `make check-floorplan` in `make signoff` of `9642eb8` |
| Utilization at the start | 54% in every partition | pipe 52.8%, pool 54.4% of the free area, placed | `make check-floorplan` in `make signoff` of `9642eb8` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | with the memories' stated power: pipe 0.645/0.665%, pool 0.548/0.548%, top 0.844/0.833% (VDD/VSS); sum 1.488% VDD, 1.499% VSS | `make signoff` of `9642eb8`, `make check-ir-sum` |
| Coverage | 90% of lines and branches | pipe 100% and 100%, pool 100% and 98.8%, top 99.8% and 99.4%, on the released and on the patched RTL alike | `make signoff` of `9642eb8` |

The routed sizes are 48,401 cells for a pipe, 23,851 for the pool
(23,829 after the ECO) and 4,473 standard cells of the top's own, about
222,000 cells in all with 28 memories (the flat timing in `make signoff`
of `9642eb8` linked 221,956 cells, and 221,934 for the ECO'd block). The planned sizes were 24,000,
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
| `make checks` | the project's own checks that need no layout |
| `make check-flat-timing`, `make check-clock-report`, `make check-ir-sum` | the own checks across the levels, on every level's sign-off outputs |
| `make check-layout-faults` | those checks on their bad inputs |
| `signoff run signoff/adm_pipe.toml` | sign-off of one level (also `adm_pool`, `adm_top`) |
| `make signoff` | every level built to its GDS, signed off and held to the own checks, one line each in `build/signoff/summary.txt` (`SIGNOFF_BUILD=0` judges what is built already, `SIGNOFF_ECO=0` leaves out the ECO levels) |
| `make eco` | the pool status ECO on the released pool's routed database, its views, and the top's GDS merged again over it (`flow/eco/eco.mk`) |
| `signoff run signoff/adm_pool_eco.toml` | sign-off of the ECO'd pool (also `adm_top_eco`) |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff/`, each read back by the tool that uses it, after `make signoff`; then the ECO'd block's in `build/handoff_eco/`, with `changes.txt` naming the files that differ from the released ones (`HANDOFF_ECO=0` leaves it out) |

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

- The clock report's layer check (`signoff/pending`, `clock_report`):
  `clknet_trunk_registers` runs 3.5 um on M5 and M2 at x 160.3 to
  162.7 um, y 173.4 to 174.2 um, where every M6 track over the pool's
  north edge carries a signal. Reserving M6 tracks for the trunk there, or
  moving its east-west run away from the pool's edge, was not tried.
- The detailed router's bare check (`drt::check_drc`) lists markers on the
  final top (77 on the top of `runs/trunk_layers.rst`) that sign-off's
  routing check does not count. Every one lies within 0.03 um of an edge of
  the check's 3.99 um tiles (`flow/adm_top/read_markers.tcl`), so none was
  fixed.

The ECO's own items, listed in `runs/eco_pool_status.rst`: the floorplan
check prints but does not judge the ECO'd pool's utilization (it reads the
routed database); the upper bound of the `nets_rerouted` goal (199) was
read from the first ECO trial, which the release run repeated; the ECO's
route is pinned at 2 threads. `signoff run --release` was not run on
release 1.2's levels.

`make check-floorplan` judges the 54% start on the free area (the core less
the memories with their keep-outs), where the placed pool reads 54.4%. Its
plain ratio of 56.0% is printed beside it and not judged. CI runs that check on
the pipe only. The memory Liberty views are estimates scaled from the kit's
typical figures, so timing, power and drop that involve the memories are
estimates too.
