# Arborg-PCL

Arborg-PCL is a VXLAN traffic classifier and statistics engine for four
800GbE tap ports, on ASAP7 at 1.35 GHz. Each port has a classification slice
(`arborg_slice`) that parses a 1,024-bit header window in every cycle, looks up
ten condition keys with a two-step hash search and sends the match vector and
the highest-priority rule east. The top (`arborg_top`) places the slice four
times, keeps per-rule packet, byte, microburst, arrival and jitter statistics
in 28 regfiles, and gives a host access through AHB-Lite.

<img src="runs/slice_route.png" width="260" alt="Routed slice: extractor to the west with its column of address and tag tables, two columns of vector tables around the central channel, resolver at the east edge">

The routed slice (run s15): headers enter on the west edge, the extractor
fills the west part with the column of twenty address and tag tables at its
east side, the ten vector tables stand in two columns around the central
channel, and results leave on the east edge. The routed top is in
[runs/top_route.png](runs/top_route.png).

## Targets and results

Layout figures are from the routed runs s15 (slice) and t13 (top) in
[runs/](runs/README.rst), made by the flow of commit 4220034 on the RTL of
commit 8c5502a, with extracted parasitics; the flat timing and the clock
measurements are on the same two layouts ([runs/flat_timing.rst](runs/flat_timing.rst),
[runs/measure.rst](runs/measure.rst)). The bench, coverage and mutant figures
are the sign-off command's, on the RTL of commit 8c5502a
([runs/verification.rst](runs/verification.rst)). The slice's whole sign-off
ran on a clean build of commit b0c8cd1
([runs/slice_signoff.rst](runs/slice_signoff.rst)). Nothing is signed off yet.

| Target | Limit | Slice (s15) | Top (t13) | Source |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS | 740.7 ps | WNS +21.1 ps, TNS 0 | WNS +32.2 ps, TNS 0 | routed, extracted |
| Hold at SS and FF | 0 ps | +29.1 ps, +10.4 ps | +21.6 ps, -0.8 ps on the slice's view | routed, extracted |
| Flat timing, every mode, SS and FF | 0 ps | | setup +21.1 ps, hold +7.4 ps | flat timing of t13 with four s15 slices |
| Sign-off slack and electrical | pass | pass (setup +23.5 ps, hold +10.2 ps) | not run | slice's whole sign-off |
| Router overflow and DRC markers | 0 | 0, 0 | 0, 0 | s15, t13 |
| Clock insertion, top pin to any flop, SS | at most 650 ps | | 446 ps | measure |
| Clock skew, SS | at most 120 ps | | 40.5 ps | measure |
| SLVT share | at most 28% | 16.4% | 12.0% (15.2% in all) | measure |
| Port budgets (headers 45%, results 40%, AHB 40%) | sign-off `sdc` | pass (early) | pass (early) | early sign-off |
| Static IR drop | 1.5% a level | VSS 1.65%, VDD within | not run | slice's whole sign-off |
| Latency, header pins to result pins | at most 16, identical | | 14 in every run | bench, `FIGURE latency_cycles` |
| Throughput | 1 header a cycle a port | | 1.000 | bench run `workload` |
| Cells at first synthesis | 120,000 and 60,000 | 29,116 | 35,988 | sign-off `size` |
| Starting utilization | 56% (slice) | 56.0% | 71% | s15, t13 |
| Channels between slices | at most 12 um | | 9.96 to 10.24 um | measure |
| Coverage, lines and branches | 90% | 99.3%, 99.2% | 99.7%, 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |

## Status

Closed:

- Specification, interface and the review table in [doc/](doc/), the Python
  reference model with its unit tests, the RTL of both levels, and the
  self-checking testbench, whose nine runs pass on the RTL. Coverage is 99% of
  lines and branches at both levels, and the mutation check passes at both.
- Both levels are built from a clean checkout by make through placement, clock
  trees, routing with no overflow and no router markers, extraction and GDS,
  with the slice's hand-off views written from the routed slice. Setup and hold
  are met at SS and FF on each level and flat across both, and the clock,
  SLVT and channel targets are met.
- Each level's routed netlist is proved equal to the RTL, every scan chain of
  both levels shifts in simulation, and no control output is unknown after
  reset in a four-state simulation of either level
  ([runs/scan_shift.rst](runs/scan_shift.rst), [runs/four_state.rst](runs/four_state.rst)).
- `NUM_CONDITIONS` is 10, the value nearest the planned size; the
  specification records the counts and the corrected size.

Open (each sign-off item is a row of [signoff/pending](signoff/pending)):

- The slice's whole sign-off passes every check but two: its static drop on
  VSS is 1.65% against 1.5%, at the address-table column in the middle of the
  slice, and no run has been recorded with `--record`. The top's whole
  sign-off has not finished a run yet. RTL freeze is not declared.
- The top's own timing, read through the slice's hand-off view, shows hold
  0.8 ps short at FF on slice 2's header pins, where flat timing has 19.6 ps;
  the top's sign-off configuration still names the slice's placed views.
- The top's crossing entries and its power feed points for the drop analysis
  are not written yet.
- The clock arrival at the port registers for each corner, which the packet
  buffer must match, is not yet published with the hand-off views.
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
and the GDS, runs the size, macro and grid checks and the early sign-off,
proves each routed netlist equal to the RTL, checks the floorplan and scan
targets, simulates a shift through every scan chain and a four-state reset,
and times the routed slice, both levels flat, and the clock tree. `make
signoff` builds both levels and runs the whole sign-off, the slice first.
From a clean clone of commit 4b765b4, `make test` passed in 64 minutes on a
15-core machine that was running other jobs.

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
