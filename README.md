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

The design is **not signed off**. Every level is placed at full size at
1.176 ns with scan flops, stitched chains and clock gates in. Clock trees,
routing, GDS, the hand-off views and the full sign-off runs are the next
work. The figures below come from commit `d94650e` (`make all`, records in
`runs/`), and the bench figures from `signoff run --only bench` on the same
RTL.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at every level | 1.176 ns at SS, 0.63 V, 100 C | placed, setup WNS at SS with 5% OCV and 35 ps uncertainty: pipe -8.8 ps, pool +2.3 ps, top +120.9 ps | `runs/runs.csv` |
| Setup and hold, both modes, SS and FF, flat, extracted | no negative slack | not measured: no clock tree or routing yet | |
| Insertion delay | 595 ps, at most 350 ps inside a partition | not measured: no clock tree yet | |
| Skew, tap arrivals | 100 ps, within 30 ps | not measured: no clock tree yet | |
| Hold buffers | under 10% of cell area | not measured: hold is repaired after the clock tree | |
| SLVT share | at most 32% of cells | placed: pipe 18.0%, pool 17.2%, top 8.6% | `make check-cell-mix` |
| SOP descriptor to verdict | at most 19 cycles | 15 cycles | bench `workload` |
| Throughput | one descriptor per pipe per cycle | 1.0 | bench `workload` |
| Plain channels | under 12 um | 6.9 um beside the pool | `make check-floorplan` |
| Utilization at the start | 54% in every partition | pipe 52.9%, pool 55.9% | `make check-floorplan` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | not measured | |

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
| `make checks` | the project's own checks |
| `signoff run signoff/adm_pipe.toml` | sign-off of one level (also `adm_pool`, `adm_top`) |

`make ci` runs, side by side, `signoff run --only lock,design,bench,mutants`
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

Each miss of a sign-off check that CI runs stands in `signoff/pending` with
its figure. The open work is the clock trees (each partition's tree and the
top's scripted H-tree), hold repair, routing, GDS, the hand-off views (LEF,
Liberty, netlist, SPEF and SDC from the routed partitions), the full sign-off
runs at every level, flat timing across the levels, IR analysis and the IR
sum of the levels, the clock report, and RTL freeze. The partition views that
the top uses today are estimates from the placed partitions, and the memory
Liberty views are estimates scaled from the kit's typical figures.
