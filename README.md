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

The sign-off figures are from the layout that the flow of commit 62149f5 builds from a
clean checkout on the RTL of commit 8c5502a: the routed slice of run s18 and the
routed top of run t17 in [runs/](runs/README.rst). The slice's whole run passed
(SIGNOFF PASS), and again on the same layout streamed by the flow of commit b8ade7a
([runs/slice_signoff.rst](runs/slice_signoff.rst)). The top's whole run on that layout
passed 21 checks and left electrical and ir open, and routing, sdc, constrained,
exceptions, clocks, levels, goals and record had no verdict when it was stopped
([runs/top_signoff.rst](runs/top_signoff.rst)). The flat timing and the clock
measurements are from the project's own scripts on the same layouts
([runs/flat_timing.rst](runs/flat_timing.rst), [runs/measure.rst](runs/measure.rst)).

The flow as committed now (commit b8ade7a) builds the same slice and gives the top
a denser grid (run t19). Its column gives the flow's own figures, the flat timing of
`make test` and partial sign-off runs; it has had no whole sign-off run.

| Target | Limit | Slice (s18) | Top (t17) | Top (t19) | Source |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS | 740.7 ps | +21.6 ps | +20.6 ps | +18.6 ps (flow) | sign-off `slack` |
| Hold, worst of SS, TT and FF | 0 ps | +5.8 ps (FF) | +4.7 ps (FF) | +7.1 ps (flow) | sign-off `slack` |
| Flat timing, every mode, SS and FF | 0 ps | | setup +11.7 ps, hold +10.8 ps | worst +11.0 ps | flat timing with four s18 slices |
| Router overflow and DRC markers | 0 | 0, 0 | 0, 0 | 0, 0 | flow |
| DRC (rules that stock blocks keep) | 0 | 0 | 0 | not run | sign-off `drc` |
| Clock insertion, top pin to any flop, SS | at most 650 ps | | 433 ps | not run | measure |
| Clock skew, SS | at most 120 ps | | 51 ps | not run | measure |
| SLVT share | at most 28% | 20.1% | 12.7% (18.1% in all) | not run | measure |
| Port budgets (headers 45%, results 40%, AHB 40%) | sign-off `sdc` | pass | no verdict (early run: pass) | not run | sign-off `sdc` |
| Slew, capacitance and fanout | Liberty and SDC | pass | open: 455 ps of slew at the slices' `cfg_rdata` pins | same slice, not run | sign-off `electrical` |
| Static IR drop | 1.5% a level | 1.04% | open: 6.22% on VDD, 5.66% on VSS, at the slices | open: 4.61% on VDD (partial run) | sign-off `ir` |
| Power at the workload | | 195.1 mW | pass, slices at 195.1 mW each | | sign-off `power` |
| Latency, header pins to result pins | at most 16, identical | | 14 in every run | | bench, `FIGURE latency_cycles` |
| Throughput | 1 header a cycle a port | | 1.000 | | bench run `workload` |
| Cells at first synthesis | 120,000 and 60,000 | 29,086 | 35,988 | 35,988 | sign-off `size` |
| Starting utilization | 56% (slice) | 56.0% | 71% | 71% | floorplan |
| Channels between slices | at most 12 um | | 9.96 to 10.24 um | same floorplan | measure |
| Coverage, lines and branches | 90% | 99.3%, 99.2% | pass | | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 100% | pass, one survivor | | sign-off `mutants` |

## Status

RTL freeze is declared at commit 8c5502a (see the specification, RTL freeze).
After it, an RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit.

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
- The slice's whole sign-off passes every check in every mode and corner
  (SIGNOFF PASS, recorded in [runs/signoff.csv](runs/signoff.csv)).
- Flat timing across both levels passes in every mode at SS and FF, and the
  clock, SLVT and channel targets are met. Every scan chain of both levels
  shifts in simulation, and no control output is unknown after reset in a
  four-state simulation of either level
  ([runs/scan_shift.rst](runs/scan_shift.rst), [runs/four_state.rst](runs/four_state.rst)).
- The mean clock arrival at the registers, from which the port budgets count,
  is written for each corner with the routed layout (specification,
  Integration).

Open (each sign-off item is a row of [signoff/pending](signoff/pending)):

- The top has no verdict of a whole sign-off run. The command audits the
  constraints of the top's three modes one after another, about an hour each,
  so a whole run of the top takes about five hours. The third whole run on the
  layout of commit 62149f5 passed 21 checks and left electrical and ir open;
  routing, sdc, constrained, exceptions, clocks, levels, goals and record had no
  verdict when it was stopped in its last audit
  ([runs/top_signoff.rst](runs/top_signoff.rst)).
- Slew at the slices' `cfg_rdata` pins reads up to 455 ps against 320 ps at
  the top, through the slice's hand-off view, because the slice's output
  buffers for those pins lie up to 165 um from their pins. A slice with its
  output buffers on their pins and every port buffer kept through repair (run
  s20) passes its own whole sign-off, and its view reads 11 ps at the pin. It
  is not in the flow: on it, the top missed setup by 24 ps (run t21) on the
  read data from the stage beside slice 0 to the host registers, about 380 um
  apart, whose slack moves between -24 and +21 ps from build to build
  ([runs/port_buffers_and_grid.rst](runs/port_buffers_and_grid.rst)).
- The top's static drop. With each slice at its own run's 195.1 mW, the
  solver puts each slice's current on its M6 pins at the middle of the slice,
  and the drop there is 6.22% on VDD in the whole run (limit 1.5%). The denser
  grid of the committed flow gives 4.61%, and 1.31% without the slices' power.
  How much of the figure comes from where the solver puts the slices' current
  has not been measured.
- The AHB bridge and host registers are placed near the middle of the strip,
  not at its north end as planned, because their snapshot and configuration
  paths to the four ports are single cycles.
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
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). From a clean clone of
commit b8ade7a, `make test` passed in 46 minutes on a 15-core machine that
was running other jobs.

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
