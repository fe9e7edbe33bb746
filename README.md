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

![Placed top level](runs/adm_top_place.png)

The design is **not signed off**. The RTL is frozen (below). In the closure
pass of this commit the partitions were rebuilt from the floorplan by the
flow of commit `800a1ee`: the pipe's ledger moved out of its M6 corridor,
the memories' M4 supply landings widened to a legal 0.120 um, and the pipe's
final stage gained a routed ECO of SLVT swaps and clock leaf repair. Every
level's drop analysis now counts the memories' stated power.

- `adm_pool` signs off (SIGNOFF PASS, 28 passed): drop 0.55% with its
  memories' 12 mW (19.1 mW in all), setup +13.1 ps, hold +18.2 ps.
- `adm_pipe` passes setup (+7.8 ps, was -7.9), clock slew, hold (+14.8 ps),
  DRC and its drop with its memories' power (29.6 mW; the earlier pipe read
  1.40% under that power). It fails on 2 M4 shorts at predictor bank 0's
  pins and 18 pins at 0.3283 ns against the 0.32 ns slew limit at FF, and
  its `record` figures (power, wire length) were renewed in
  `runs/signoff.csv` after that run.
- `adm_top` was not rebuilt on the new partition views in this pass. Its
  grid and pads for the block's full power, the clock trunk on M6 and M7 and
  the drivers sized by wire length are merged and were tried on the old
  views only (`runs/top_closure.rst`). Its last full sign-off (top of
  `b70f1cc`) stands in `runs/signoff_top.rst`.

`make signoff` and `make handoff` exist but have not been run from a clean
clone. Every miss stands in `signoff/pending` with its figure. Records:
`runs/pipe_closure.rst`, `runs/top_closure.rst`, `runs/ci_time.rst`.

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
| Clock at every level | 1.176 ns at SS, 0.63 V, 100 C | after extraction, both modes, SS, TT and FF: pool setup +17.0 ps, hold +18.2 ps; pipe setup -7.9 ps at 4 endpoints (func, SS), hold +12.4 ps; top (on the partitions' views) setup +170.8 ps, hold +10.0 ps | `signoff run signoff/adm_LEVEL.toml` |
| Setup and hold, both modes, SS and FF, flat, extracted | no negative slack | func SS setup -7.9 ps (the pipe's own miss, in all four copies), hold +19.1 ps; func FF hold +10.0 ps; scan_shift met | `make check-flat-timing` |
| Insertion delay | 595 ps, at most 350 ps inside a partition | pin to sink 515.5 ps at SS; tap to sink at most 328.5 ps (pipes) and 328.1 ps (pool) | `make check-clock-report` |
| Skew, tap arrivals | 100 ps, within 30 ps | 59.4 ps across the block at SS (52.0 at FF); taps within 3.2 ps at SS (10.2 at FF) | same |
| Hold buffers | under 10% of cell area | pipe 8.03%, pool 6.47%, top 3.07% | `make check-cell-mix LEVEL=...` on `6_final.odb` |
| Mutants | 26 of 30, 14 of 20 in control | pipe 28 and 17, pool 27 and 15, top 29 and 19 | full sign-off runs |
| SLVT share | at most 32% of cells | pipe 15.2%, pool 15.4%, top 8.0% | `make check-cell-mix` |
| SOP descriptor to verdict | at most 19 cycles | 15 cycles | bench `workload` |
| Throughput | one descriptor per pipe per cycle | 1.0 | bench `workload` |
| Plain channels | under 12 um | 6.9 um beside the pool | `make check-floorplan` |
| Utilization at the start | 54% in every partition | pipe 52.9%, pool 54.4% of the free area, placed | `make check-floorplan` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | pipe 0.37%, pool 0.55%, top 1.38% (VDD); sum 1.93% VDD, 1.86% VSS | full sign-off runs, `make check-ir-sum` |
| Coverage | 90% of lines and branches | pipe 100% and 100%, pool 100% and 98.8% | CI |

The routed sizes are 48,712 cells for a pipe, 23,943 for the pool and
4,175 standard cells of the top's own, about 223,000 cells in all with
28 memories (flat timing linked 222,905). The planned sizes were 24,000,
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
| `make signoff` | every level built to its GDS, signed off and held to the own checks, one line each in `build/signoff/summary.txt` (`SIGNOFF_BUILD=0` judges what is built already) |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff/`, each read back by the tool that uses it, after `make signoff` |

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

Each miss of a full sign-off run stands in `signoff/pending` with its
figure, and `runs/signoff_partitions.rst` and `runs/signoff_top.rst` hold
the runs' excerpts. Flat timing across the levels fails on the pipe's own
setup miss only (`make check-flat-timing`); the clock report passes
(`make check-clock-report`); the IR sum passes (`make check-ir-sum`); the
scan shift through all seven chains of the top passes on the final
databases (`make check-scan-shift LEVEL=adm_top`).

What is left, with its cause where one was found:

- The top's 25 slew pins: BUFx2 drivers from placement on crossbar wires
  of 150 to 180 um between the areas north and south of the pool, which a
  35% slew margin in the top's repair did not reach. The crossbar's drivers
  need upsizing, or repeaters where rows allow.
- The M4.W.3 markers inside the pool's memory footprints, where its
  0.216 um M5 stripes land on the memories' M4 supply pins (M4 shapes
  0.096 um high). The pool's own run passed on windows that miss them, so
  its SIGNOFF PASS does not cover those shapes. A fix changes the pool and
  so the top.
- The pipe's setup miss of 7.9 ps and its clock slew at TT, and its M4
  short at predictor bank 0's pins.

`make check-floorplan` judges the 54% start on the free area (the core less
the memories with their keep-outs), where the placed pool reads 54.4%. Its
plain ratio of 56.0% is printed beside it and not judged. CI runs that check on
the pipe only. The memory Liberty views are estimates scaled from the kit's
typical figures, so timing, power and drop that involve the memories are
estimates too.
