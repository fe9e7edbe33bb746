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

The design is **not signed off**, and the first full pass from the trial
netlist to GDS is not complete. The pool partition is routed with its GDS
and hand-off views. The pipe partition was routed once with its ingress
banks turned on their side, which the router could not clear
(`runs/pipe_route.rst`), and is being routed again with the banks upright.
The top has been taken through its scripted clock trunk and global route
only on trial views (`runs/top_route.rst`). Figures name their runs; the
placement figures come from commit `d94650e` and the pool's routed figures
from the run recorded in `runs/signoff.csv`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at every level | 1.176 ns at SS, 0.63 V, 100 C | pool routed and extracted: setup +4.6 ps, hold +4.6 ps, all modes and corners; pipe and top not yet routed | `signoff run signoff/adm_pool.toml` |
| Setup and hold, both modes, SS and FF, flat, extracted | no negative slack | not measured: the flat check (`make check-flat-timing`) needs every level's sign-off outputs | |
| Insertion delay | 595 ps, at most 350 ps inside a partition | pool 292 ps mean at SS after routing; pipe 274.5 to 332.5 ps at placement parasitics; top trunk and taps 216 to 226 ps on trial views | `runs/clock_trees.rst`, `runs/top_route.rst` |
| Skew, tap arrivals | 100 ps, within 30 ps | pool 19.8 ps; top taps within 10.8 ps on trial views | same |
| Hold buffers | under 10% of cell area | pool 2.63% (first routed run) | `make check-cell-mix LEVEL=adm_pool` |
| SLVT share | at most 32% of cells | pool 16.4% routed; pipe 18.0%, top 8.6% placed | `make check-cell-mix` |
| SOP descriptor to verdict | at most 19 cycles | 15 cycles | bench `workload` |
| Throughput | one descriptor per pipe per cycle | 1.0 | bench `workload` |
| Plain channels | under 12 um | 6.9 um beside the pool | `make check-floorplan` |
| Utilization at the start | 54% in every partition | pipe 53.3%, pool 53.4% of the free area | floorplan log |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | pool 1.24% with M5 stripes every 5.4 um (first routed run), now every 2.7 um | `signoff run signoff/adm_pool.toml` |

The placed sizes are 39,978 cells for a pipe, 20,744 for the pool and 3,610
for the top's own logic, about 184,000 cells in all with 28 memories. The
planned sizes were 24,000, 18,000 and 10,000, and `runs/sizing.rst` says why
the plan was corrected instead of the design.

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
figure. The open work is the pipe's detailed route, final stage and views,
the top on the routed partitions (floorplan to GDS with its scripted trunk),
the full sign-off runs of the pipe and the top, flat timing and the clock
report across the levels (`make check-flat-timing`, `make check-clock-report`,
which read every level's sign-off outputs), the IR sum (`make check-ir-sum`),
the scan shift through the top's chains on the final databases, and RTL
freeze. The top's global route on trial views still overflowed at the mouths
of the channels beside the pool (4,485 after the layer change), so the top
routes with `-allow_congestion` and its detailed route may leave markers.
The memory Liberty views are estimates scaled from the kit's typical
figures.
