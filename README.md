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

**Status: every level SIGNOFF PASS** (`runs/skew_closure.rst`). `make
signoff` from a clean clone of commit `499d134` (128 min 59 s; build
cache shared, nothing rebuilt) gave `adm_pipe`, `adm_pool` and `adm_top`
SIGNOFF PASS, and of the own checks 16 passed, 1 open, 0 failed of 17.
The open one is the clock report's layer check: `clknet_trunk_registers`
leaves M6-M7 for 5.5 um (M5 2.4, M3 0.3, M2 2.8 um) where the final ECO's
route takes it under a VSS/VDD pair of M7 stripes, and `clknet_tap_west`
for 0.3 um on M5; the row in `signoff/pending` gives the cause and what was
tried. Skew across the block (73.2 ps at SS), tap spread, insertion and
tap to sink pass in the same report. `make signoff` exits 1 while that
item is open.

Since release 1.0 (fourth and fifth closure passes): the pool's tree
targets 260 ps and its final stage repairs slew on extracted wires; the
pipe's final stage pads its memories' clocks to the earliest register;
the top's final stage opens its scan enable nets for each ECO route,
matches the pool's tap inside its hold round, adds 8 ps (not 15) to its
hold margin, sizes the drivers of long wires by their extracted slew
(`flow/adm_top/eco_slew.tcl`), and routes any short again in a session of
its own. The `[[crossing]]` entry for the end of the `ahb_clk` chain names
any `u_ahb_slave` flop, since the stitch by location picks the last one.

**Version 1.0.** The partitions are signed off; the top is not. `make
signoff` from a clean clone of commit `774ae08` (runs/release_1_0.rst)
built nothing anew (every stage was up to date in the shared build cache)
and gave, in 80 min 48 s:

- `adm_pipe`: SIGNOFF PASS (26 passed): setup +8.0 ps, hold +13.3 ps, drop
  0.645/0.665% (VDD/VSS) at 29.6 mW with its memories' stated power,
  48,314 cells.
- `adm_pool`: SIGNOFF PASS (26 passed): setup +13.1 ps, hold +18.2 ps,
  drop 0.548/0.549% at 19.1 mW, 23,943 cells.
- `adm_top`: not signed off (26 passed; open: routing, 1 short on M6
  between `egr_data[21]` and `u_pipe1`'s obstruction, listed in
  `signoff/pending`; failed: lvs, on a pending row for a GDS short that
  this run did not find, since removed). Setup +59.9 ps, hold +16.3 ps, no
  slew pin, drop 0.728/0.785% at 140.3 mW, DRC clean, mutants 29 of 30 and
  19 of 20.
- Own checks: flat timing (func SS setup +8.0 ps, hold +18.4 ps; FF hold
  +14.4 ps), the IR sum (1.373/1.450%), scan shift through every chain,
  the four-state run, the partitions' cell mix and the floorplan check on
  every level pass. Open, in `signoff/pending`: the clock report (skew
  across the block 153.3 ps at SS against 100) and the top's hold buffers
  (11.53% against under 10%).

A second `make signoff`, from a clean clone of `bd1eaa6` (without the
stale LVS row; it differs from the release commit only in records and
docs), gave adm_pipe and adm_pool SIGNOFF PASS, adm_top SIGNOFF OPEN (27
passed; open: routing, the one M6 short), and the own checks 14 passed,
3 open, 0 failed, in 89 min 45 s, with the same figures
(runs/release_1_0.rst). A fresh-clone CI of the release commit `7475f2f` passed 10
of 10 in 979 s (`runs/ci_time.rst`). What changed in the third closure
pass of the top, with each trial's figures, is in `runs/top_closure.rst`.

### Release note, 1.0

Signed off: `adm_pipe` and `adm_pool` at every target of their own
limits. Still in `signoff/pending`, with best figure and cause:

- `adm_top:routing:rules/Short/M6`: 1 short on M6 between the top's net
  `egr_data[21]` and `u_pipe1`'s obstruction at the partition's edge, left
  by the final stage's ECO detailed route on every trial; the trace of the
  GDS finds no short there. A second route of the nets in a short, in the
  same session, stopped the detailed router on signal 11 twice.
- `clock_report`: skew across the block 153.3 ps at SS (70.2 ps at FF;
  limit 100 ps). Each pipe clocks its memories 60 to 90 ps ahead of its
  flops, which keeps their inputs' hold (22.7 ps left at FF), and the
  pool's tree is about 48 ps longer than the pipes'. Moving either is a
  rebuild of the pipe's tree. Two trunk nets leave M6-M7 (19.6 um of
  `clknet_tap_west` on M3, 0.3 um on M5). Tap spread (10.8/21.9 ps),
  insertion (533.8 ps) and tap to sink (328.2 ps) pass.
- `cell_mix:adm_top`: hold buffers 11.53% of the top's cell area (from
  13.71%); the final hold round's 15 ps over the top's margin covers the
  launch that the partitions' views hide. A trial with 8 ps stopped in the
  detailed router.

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
| Clock at every level | 1.176 ns at SS, 0.63 V, 100 C | after extraction, both modes, SS, TT and FF: pipe setup +8.0 ps, hold +4.3 ps; pool setup +14.5 ps, hold +16.7 ps; top (on the partitions' views) setup +196.7 ps, hold +15.4 ps | `make signoff` of `499d134` |
| Setup and hold, both modes, SS and FF, flat, extracted | no negative slack | func SS setup +8.0 ps, hold +6.6 ps; func FF hold +4.7 ps; scan_shift SS setup +5401.0 ps, hold +4.7 ps at FF | `make check-flat-timing` in `make signoff` of `499d134` |
| Insertion delay | 595 ps, at most 350 ps inside a partition | pin to sink 498.5 ps at SS; tap to sink at most 274.0 ps (pipes) and 275.8 ps (pool) | `make check-clock-report` in `make signoff` of `499d134` |
| Skew, tap arrivals | 100 ps, within 30 ps | 73.2 ps across the block at SS (43.0 at FF); taps within 10.4 ps at SS and 20.9 ps at FF | same |
| Hold buffers | under 10% of cell area | pipe 7.93%, pool 6.26%, top 8.17% | `make check-cell-mix` in `make signoff` of `499d134` |
| Mutants | 26 of 30, 14 of 20 in control | pipe 28 and 17, pool 27 and 15, top 29 and 19 | `make signoff` of `499d134` |
| SLVT share | at most 32% of cells | pipe 15.3%, pool 15.4%, top 7.6% | `make check-cell-mix` in `make signoff` of `499d134` |
| SOP descriptor to verdict | at most 19 cycles | 15 cycles | bench `workload` |
| Throughput | one descriptor per pipe per cycle | 1.0 | bench `workload` |
| Plain channels | under 12 um | 6.9 um beside the pool | `make check-floorplan` in `make signoff` of `499d134` |
| Utilization at the start | 54% in every partition | pipe 52.8%, pool 54.4% of the free area, placed | `make check-floorplan` in `make signoff` of `499d134` |
| Static IR drop | 3% per rail (0.8% partition, 2.2% top) | with the memories' stated power: pipe 0.645/0.665%, pool 0.548/0.548%, top 0.728/0.835% (VDD/VSS); sum 1.373% VDD, 1.500% VSS | `make signoff` of `499d134`, `make check-ir-sum` |
| Coverage | 90% of lines and branches | pipe 100% and 100%, pool 100% and 98.8%, top 99.8% and 99.4% | `make signoff` of `499d134` |

The routed sizes are 48,401 cells for a pipe, 23,851 for the pool and
4,473 standard cells of the top's own, about 222,000 cells in all with
28 memories (the clock report in `make signoff` of `499d134` linked 221,956). The planned sizes were 24,000,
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

Each miss stands in `signoff/pending` with its figure and cause, and the
release note above lists them: the top's M6 short at `u_pipe1`'s edge,
the skew across the block, two trunk nets off M6-M7, and the top's hold
buffers. Also open:

- The final ECO's detailed route of the top ends with about 22 router
  violations (M2 shorts between `scan_out[2]` and the scan_in[2] port
  buffer's net, M1/M2 spacing of clock nets to the rails) that neither
  sign-off's routing check nor its DRC deck flags; they were not examined
  further.
- A third incremental route in the top's final session crashes the
  detailed router (signal 11); the cause was not found.
- `make handoff` was run on the release run's databases and outputs
  (`runs/handoff.rst`, "Hand-off of release 1.0") in the working tree, not
  in the clean clone.

`make check-floorplan` judges the 54% start on the free area (the core less
the memories with their keep-outs), where the placed pool reads 54.4%. Its
plain ratio of 56.0% is printed beside it and not judged. CI runs that check on
the pipe only. The memory Liberty views are estimates scaled from the kit's
typical figures, so timing, power and drop that involve the memories are
estimates too.
