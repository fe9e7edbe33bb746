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

The design is **not signed off**. In the second closure pass every level
was rebuilt from the committed files (the partitions by the flow of commit
`605f75a`, the top on their views), then signed off in full:

- `adm_pipe` signs off (SIGNOFF PASS, 27 passed): setup +8.0 ps, hold
  +13.3 ps, drop 0.665% at 29.6 mW with its memories' stated power, no
  router or DRC marker. Its M4 shorts at predictor bank 0's pins and its FF
  slew pins are closed: the M5 stripes keep off the memories' pin columns,
  the final ECO blocks the M4 gap beside the banks' pins and repairs slew
  on the extracted wires (`runs/pipe_closure.rst`, "Second closure pass").
- `adm_pool` signs off (SIGNOFF PASS, 27 passed): setup +13.1 ps, hold
  +18.2 ps, drop 0.549% at 19.1 mW.
- `adm_top` is open (SIGNOFF OPEN, 27 passed; `runs/top_closure.rst`,
  "Top on the rebuilt partitions"): setup -2.4 ps on one path and 2 slew
  pins (0.537 ns), both from the RC of a ~100 um wire between the scan_in[3]
  port buffer and the placement's first repeater, listed in
  `signoff/pending`. Its drop (0.785% at 140.3 mW), DRC, LVS, routing,
  crossings, levels, clocks and mutants pass.
- Own checks on those runs: the IR sum (1.45%), scan shift through every
  chain, the floorplan check and the partitions' cell mix pass; flat timing
  fails on the same scan_in path (-11.4 ps; hold met), the clock report on
  skew across the block (144.5 ps at SS), the FF tap spread (31.0 ps) and
  7.1 um of trunk on M5, and the top's cell mix on hold buffers (13.71%).

`make signoff` and `make handoff` exist; neither was run from a clean clone.
The sign-off runs above were started by hand on the built levels. Every miss
stands in `signoff/pending` with its figure and cause. A fresh-clone CI of
`605f75a` passed 10 of 10 in 17 min (`runs/ci_time.rst`).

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
| Clock at every level | 1.176 ns at SS, 0.63 V, 100 C | after extraction, both modes, SS, TT and FF: pipe setup +8.0 ps, hold +13.3 ps; pool setup +13.1 ps, hold +18.2 ps; top (on the partitions' views) setup -2.4 ps at one scan_in path, hold +2.2 ps | `signoff run signoff/adm_LEVEL.toml`, second closure pass |
| Setup and hold, both modes, SS and FF, flat, extracted | no negative slack | func SS setup -11.4 ps (scan_in[3] into u_pipe3), hold +6.8 ps; func FF hold +10.8 ps; scan_shift met | `make check-flat-timing`, second closure pass |
| Insertion delay | 595 ps, at most 350 ps inside a partition | pin to sink 529.4 ps at SS; tap to sink at most 273.9 ps (pipes) and 328.2 ps (pool) | `make check-clock-report`, second closure pass |
| Skew, tap arrivals | 100 ps, within 30 ps | 144.5 ps across the block at SS (61.3 at FF), missed; taps within 28.3 ps at SS and 31.0 ps at FF, missed at FF | same |
| Hold buffers | under 10% of cell area | pipe 7.82%, pool 6.47%, top 13.71% (missed) | `make check-cell-mix LEVEL=...` on `6_final.odb`, second closure pass |
| Mutants | 26 of 30, 14 of 20 in control | pipe 28 and 17, pool 27 and 15, top 29 and 19 | full sign-off runs, second closure pass |
| SLVT share | at most 32% of cells | pipe 15.4%, pool 15.4%, top 7.1% | `make check-cell-mix`, second closure pass |
| SOP descriptor to verdict | at most 19 cycles | 15 cycles | bench `workload` |
| Throughput | one descriptor per pipe per cycle | 1.0 | bench `workload` |
| Plain channels | under 12 um | 6.9 um beside the pool | `make check-floorplan` |
| Utilization at the start | 54% in every partition | pipe 52.8%, pool 54.4% of the free area, placed | `make check-floorplan`, second closure pass |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | with the memories' stated power: pipe 0.645/0.665%, pool 0.548/0.549%, top 0.728/0.785% (VDD/VSS); sum 1.373% VDD, 1.450% VSS | full sign-off runs, `make check-ir-sum`, second closure pass |
| Coverage | 90% of lines and branches | pipe 100% and 100%, pool 100% and 98.8% | sign-off runs of the second closure pass |

The routed sizes are 48,314 cells for a pipe, 23,943 for the pool and
4,913 standard cells of the top's own, about 222,000 cells in all with
28 memories (flat timing of the second closure pass linked 222,140). The planned sizes were 24,000,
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

Each miss stands in `signoff/pending` with its figure and cause;
`runs/top_closure.rst` and `runs/pipe_closure.rst` hold the runs' excerpts.
What is left:

- The top's scan_in[3] port buffer, now sized for its wire (BUFx12f),
  still reaches the placement's first repeater over ~100 um (35 fF) whose
  RC gives 0.537 ns of slew there: -2.4 ps of setup at sign-off, -11.4 ps
  flat, and 2 slew pins. A repeater midway or a higher layer is the fix.
- The top's hold round adds 15 ps to the top's margin, which cost 791 cells
  (13.71% of the top's cell area against 10%).
- Clock skew across the block (144.5 ps at SS) comes from the rebuilt
  pipe's own sink spread (169.9 to 273.9 ps from its tap) against the
  pool's; the FF tap spread is 1.0 ps over its limit, and the trunk runs
  7.1 um on M5 beside the pool's tap.
- The top's port ECO route held 44 router markers (M1 and M2) that neither
  sign-off's routing check nor its DRC deck flags; they were not examined
  further.
- `make signoff` from a clean clone, `make handoff`, and the release.

`make check-floorplan` judges the 54% start on the free area (the core less
the memories with their keep-outs), where the placed pool reads 54.4%. Its
plain ratio of 56.0% is printed beside it and not judged. CI runs that check on
the pipe only. The memory Liberty views are estimates scaled from the kit's
typical figures, so timing, power and drop that involve the memories are
estimates too.
