# Arborg-PCL

Arborg-PCL is a VXLAN traffic classifier and statistics engine for four
800GbE tap ports, on ASAP7 at 1.35 GHz. Each port has a classification slice
(`arborg_slice`) that parses a 1,024-bit header window in every cycle, looks up
ten condition keys with a two-step hash search and sends the match vector and
the highest-priority rule east. The top (`arborg_top`) places the slice four
times, keeps per-rule packet, byte, microburst, arrival and jitter statistics
in 28 regfiles, and gives a host access through AHB-Lite.

<img src="runs/slice_route.png" width="260" alt="Routed slice: extractor to the west with its column of address and tag tables, two columns of vector tables around the central channel, resolver at the east edge">

The routed slice (run s18): headers enter on the west edge, the extractor
fills the west part with the column of twenty address and tag tables at its
east side, the ten vector tables stand in two columns around the central
channel, and results leave on the east edge. The routed top is in
[runs/top_route.png](runs/top_route.png).

## Targets and results

The latest whole sign-off runs are of the layout that the flow of commit b8ade7a
builds from a clean checkout on the RTL of commit 8c5502a: the routed slice of run s18
and the routed top of run t19 in [runs/](runs/README.rst). The slice's whole run
passed (SIGNOFF PASS, [runs/slice_signoff.rst](runs/slice_signoff.rst)). The top's whole
run, in every mode and corner, ended SIGNOFF FAIL: 27 checks passed, electrical was
open, and ir and levels failed, both because the slice's run in the build folder was of
the slice's earlier GDS, streamed with dates (with the slice's run on the same GDS,
levels passes)
([runs/top_signoff.rst](runs/top_signoff.rst)). Its slew at the slices' `cfg_rdata`
pins is over the limit, and its drop check ran with the slices counted only by their
Liberty; a partial run of the same layout with each slice at its own run's 195.1 mW
reads 4.61% on VDD and 4.31% on VSS.

The flow as committed now (commits a7539c8 to b4fbc3a) changes three things, each from a
report: two-cycle configuration paths between the host registers and the slices'
stages (an RTL change after the freeze, see the specification, RTL freeze), the
slice's output port buffers on their pins (run s20), and the top's M7 straps 2.7 um
apart (run t26) ([runs/config_paths_and_grid.rst](runs/config_paths_and_grid.rst)).
Its columns give the slice's whole run (s20), and for the top the flow's figures,
partial sign-off runs, `make test` and the flat drop check; the top of this flow has
had no whole sign-off run.

| Target | Limit | Slice (s18) | Top (t19) | Slice (s20) | Top (t26) | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS | 740.7 ps | +21.6 ps | +22.1 ps | +4.1 ps | +8.1 ps (partial run) | sign-off `slack` |
| Hold, worst of SS, TT and FF | 0 ps | +5.8 ps (FF) | +4.0 ps (FF) | +8.5 ps | +11.4 ps (partial run) | sign-off `slack` |
| Flat timing, every mode, SS and FF | 0 ps | | worst +11.0 ps | | worst +3.6 ps | flat timing of `make test` |
| Router overflow and DRC markers | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | flow |
| DRC (rules that stock blocks keep) | 0 | 0 | 0 | 0 | not run | sign-off `drc` |
| Clock insertion, top pin to any flop, SS | at most 650 ps | | 434 ps | | 452 ps | measure |
| Clock skew, SS | at most 120 ps | | 44 ps | | 41 ps | measure |
| SLVT share | at most 28% | 20.1% | 14.5% (18.5% in all) | 17.5% | 11.7% (15.9% in all) | measure |
| Port budgets (headers 45%, results 40%, AHB 40%) | sign-off `sdc` | pass | pass | pass | not run | sign-off `sdc` |
| Slew, capacitance and fanout | Liberty and SDC | pass | open: 457 ps of slew at the slices' `cfg_rdata` pins | pass | pass (partial run) | sign-off `electrical` |
| Static IR drop, each level | 1.5% | 1.04% | open: 4.61% on VDD, 4.31% on VSS, at the slices (partial run) | 1.04% | not run with the slices' power | sign-off `ir` |
| Static IR drop, flat, standard cells | 3% whole, 1.5% the top's share | | fail: share 1.43% VDD, 1.90% VSS | | pass: share 0.72% VDD, 0.99% VSS | flat drop check |
| Static IR drop, flat, memory nodes | 3% whole, 1.5% the top's share | | fail: 3.69% and 4.29% whole | | fail: 3.04% whole on VSS, share 1.99% | flat drop check |
| Power at the workload | | 195.1 mW | 1,083.5 mW with the slices at 195.1 mW each (partial run); 303.2 mW with them by Liberty (whole run) | 195.1 mW | | sign-off `power` |
| Latency, header pins to result pins | at most 16, identical | | 14 in every run | | | bench, `FIGURE latency_cycles` |
| Throughput | 1 header a cycle a port | | 1.000 | | | bench run `workload` |
| Cells at first synthesis | 120,000 and 60,000 | 29,086 | 35,956 | 29,086 | within the limit in `make test` | sign-off `size` |
| Starting utilization | 56% (slice) | 56.0% | 71% | 56.0% | 71% | floorplan |
| Channels between slices | at most 12 um | | 9.96 to 10.24 um | | same floorplan | measure |
| Coverage, lines and branches | 90% | 99.3%, 99.2% | pass | pass | pass (bench and coverage run) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 100% | pass, one survivor | 100% | pass in `make test` | sign-off `mutants` |

## Status

RTL freeze is declared at commit 8c5502a (see the specification, RTL freeze).
After it, an RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit. One has been made since: the
two-cycle configuration paths, for the setup misses of runs t21 and t22.

Closed:

- Specification, interface and the review table in [doc/](doc/), the Python
  reference model with its unit tests, the RTL of both levels, and the
  self-checking testbench, whose nine runs pass on the RTL. Coverage is 99% of
  lines and branches at both levels, and the mutation check passes at both.
- Both levels are built from a clean checkout by make through placement, clock
  trees, routing with no overflow and no router markers, extraction and GDS,
  with the slice's hand-off views written from the routed slice in one session
  for each corner. Each level's routed netlist is proved equal to the RTL. The
  GDS is written without dates, so that a rebuild of the same layout gives the
  same file.
- The slice's whole sign-off passes every check in every mode and corner, on
  the slice of s18 and on that of s20 (SIGNOFF PASS, recorded in
  [runs/signoff.csv](runs/signoff.csv) and [runs/slice_signoff.rst](runs/slice_signoff.rst)).
- The top has had a whole sign-off run in every mode, on the layout of run t19
  (SIGNOFF FAIL, with electrical open and ir and levels failed for the reason
  above; [runs/top_signoff.rst](runs/top_signoff.rst)).
- Flat timing across both levels passes in every mode at SS and FF, and the
  clock, SLVT and channel targets are met, on both the layout of t19 and that of
  the committed flow. Every scan chain of both levels shifts in simulation, and
  no control output is unknown after reset in a four-state simulation of either
  level ([runs/scan_shift.rst](runs/scan_shift.rst), [runs/four_state.rst](runs/four_state.rst)).
- The mean clock arrival at the registers, from which the port budgets count,
  is written for each corner with the routed layout (specification,
  Integration).

Open (each sign-off item of the committed flow is a row of [signoff/pending](signoff/pending)):

- The top of the committed flow (run t26) has had no whole sign-off run; a whole
  run of the top takes about four and a half hours, most of it in the command's
  audits of the three modes' constraints, one after another. Its partial runs
  pass slack (setup +8.1 ps, hold +11.4 ps) and electrical, which fixes the slew
  of t19, and its drop check has run only with the slices counted by their Liberty (0.96% on
  VDD, 1.01% on VSS), since no run of the slice on its slice GDS was in the
  build folder.
- The static drop with every cell drawing its own current (the flat drop check,
  [runs/flat_ir.rst](runs/flat_ir.rst)): on t26 the standard cells pass, and the
  node at which each address or tag table of the slices' west column draws its
  power reads 3.04% of whole drop on VSS (limit 3%) and 1.9% and 2.0% of top's
  share (limit 1.5%). Both solvers put a memory's whole current on one node, so
  this figure depends on that model as much as on the grid.
- The AHB bridge and host registers are placed near the middle of the strip,
  not at its north end as planned: the bridge and the four configuration stages
  pull them apart, and no place serves both in single cycles (run t24).
- One mutant of the top (a clear bit captured in every cycle) survives. By
  reading of the RTL it changes no output, but the sign-off command's proof did
  not finish, and no test can catch it.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, checks that the committed test cases
match their generator, runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, builds both levels through routing
and the GDS, fails on a router marker or a negative slack that
`signoff/pending` does not list, runs the size, macro and grid checks and the
early sign-off, proves each routed netlist equal to the RTL, checks the
floorplan and scan targets, simulates a shift through every scan chain and a
four-state reset, and times the routed slice, both levels flat, and the clock
tree. `make signoff` builds both levels, runs the whole sign-off of the slice
and then of the top, and then the project's own scripts
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and last the flat drop
check. From a clean clone of commit da3091a, `make test` passed in 43 minutes on a
15-core machine that was running other jobs; the later commits change records, this
file and `signoff/pending` only.

You need the installed sign-off command `signoff`, OpenROAD, Verilator and
the tools listed in [tools/README.rst](tools/README.rst), which also says
which tool runs each step. Results go to `build/`, which you can make a link
to a cache folder.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL (`common/`, `slice/`, `top/`) and the memories' simulation models |
| `tb/` | self-checking top-level testbench, `tb/pending` |
| `model/` | Python reference model, rule compiler and the case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow, one script per stage, driven by make |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
