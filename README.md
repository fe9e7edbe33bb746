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

The design is **not signed off**. The RTL is frozen (below). Both
partitions are routed, with GDS, hand-off views and a full sign-off run each,
whose misses stand in `signoff/pending`. The top is built on those views by
`make top-final` (scripted clock trunk, global route with the overflow that
`runs/top_route.rst` explains); its full sign-off run, flat timing across
the levels, the clock report and the IR sum are still to run. The pipe was
routed with the flow of commit `0349d4b`, before the fix of its north pin
range (`runs/pipe_route.rst`), and the pool with that of commit `e020ae6`,
before the fix of its port ECO.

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
| Clock at every level | 1.176 ns at SS, 0.63 V, 100 C | after extraction, both modes, every corner: pool setup +0.5 ps, hold +5.3 ps; pipe setup -0.6 ps at one endpoint (func, SS), hold +5.8 ps | `signoff run signoff/adm_pool.toml`, `adm_pipe.toml` |
| Setup and hold, both modes, SS and FF, flat, extracted | no negative slack | not measured: `make check-flat-timing` needs the top's sign-off outputs | |
| Insertion delay | 595 ps, at most 350 ps inside a partition | mean at SS after routing: pipe 278.4 ps, pool 296.5 ps; top trunk to the taps 226.6 to 233.1 ps and top registers 529 to 564 ps at the clock tree step | `runs/clock_trees.rst`, `make top-cts` log |
| Skew, tap arrivals | 100 ps, within 30 ps | inside a partition: pipe 75.4 ps, pool 17.3 ps; top taps within 6.5 ps at the clock tree step; across the block not measured | same |
| Hold buffers | under 10% of cell area | pipe 3.95%, pool 2.70% | `make check-cell-mix` on `6_final.odb` |
| Mutants | 26 of 30, 14 of 20 in control | pipe 28 and 17, pool 27 and 15 | full sign-off runs |
| SLVT share | at most 32% of cells | pipe 16.5%, pool 16.5%; top 8.6% placed | `make check-cell-mix` |
| SOP descriptor to verdict | at most 19 cycles | 15 cycles | bench `workload` |
| Throughput | one descriptor per pipe per cycle | 1.0 | bench `workload` |
| Plain channels | under 12 um | 6.9 um beside the pool | `make check-floorplan` |
| Utilization at the start | 54% in every partition | pipe 53.3%, pool 53.4% of the free area | floorplan log |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | pipe 0.43%, pool 0.88%; top not yet read | `signoff run signoff/adm_pool.toml` |
| Coverage | 90% of lines and branches | pipe 100% and 100%, pool 100% and 98.8% | CI |

The routed sizes are 44,892 cells for a pipe and 22,236 for the pool, and the
top's own logic was 3,610 cells at placement, about 205,000 cells in all
with 28 memories. The planned sizes were 24,000, 18,000 and 10,000, and
`runs/sizing.rst` says why the plan was corrected instead of the design.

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

`make ci` runs, side by side, `signoff run --only lock,design,bench,coverage,mutants`
for each level, the flow of `adm_pipe` through global placement with its
constraint, macro and supply checks, `signoff run --early` on the placed pipe
and on the synthesized pool and top, the floorplan check of the placed pipe,
and the own checks. It prints one line for each job and ends with
`N passed, N failed`. A fresh checkout places only the pipe, so the early run
of the top has no partition views there, and signoff notes that it leaves
the paths into the partitions unjudged.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, formats, registers, admission rules, visibility in cycles, resets |
| `doc/plan.rst` | levels, pipeline and sizing |
| `doc/floorplan.rst` | partition and top floorplans, with their derivation |
| `doc/budgets.rst` | port budgets of the partitions, derived from the top's |
| `doc/flow.rst` | the flow and its settings |
| `doc/verification.rst` | the reference model, the bench and its runs, the own checks |
| `doc/design_review.rst` | the review table |
| `runs/` | the run table and a record of each run that decided something |

## Open items

Each miss of a full sign-off run stands in `signoff/pending` with its
figure. The open work is the top on the routed partitions (`make top-final`
was still in global routing when this was written) and its full sign-off
run, flat timing and the clock report across the levels
(`make check-flat-timing`, `make check-clock-report`, which read every
level's sign-off outputs), the IR sum (`make check-ir-sum`), the scan shift
through the top's chains on the final databases, a rebuild of the pipe with
its north pin fix and of the pool with its port ECO fix, and the misses in
`signoff/pending`. The top's global route still overflows at the mouths of
the channels beside the pool (3,592 on the routed views), so the top routes
with `-allow_congestion` and its detailed route may leave markers. The
memory Liberty views are estimates scaled from the kit's typical figures,
so timing, power and drop that involve the memories are estimates too.
