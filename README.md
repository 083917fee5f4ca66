# Arborg-PCL

Arborg-PCL is a VXLAN traffic classifier and statistics engine for four
800GbE tap ports, on ASAP7 at 1.35 GHz. Each port has a classification slice
(`arborg_slice`) that parses a 1,024-bit header window in every cycle, looks up
ten condition keys with a two-step hash search and sends the match vector and
the highest-priority rule east. The top (`arborg_top`) places the slice four
times, keeps per-rule packet, byte, microburst, arrival and jitter statistics
in 28 regfiles, and gives a host access through AHB-Lite.

<img src="runs/slice_place.png" width="260" alt="Placed slice: extractor to the west with its column of address and tag tables, two columns of vector tables around the central channel, resolver at the east edge">

The placed slice (run s11): headers enter on the west edge, the extractor
fills the west part with the column of twenty address and tag tables at its
east side, the ten vector tables stand in two columns around the central
channel, and results leave on the east edge. The placed top is in
[runs/top_place.png](runs/top_place.png).

## Targets and results

Figures are from the layout runs s11 (slice) and t9 (top) in
[runs/](runs/README.rst), which a clean build of commit 5cea9e2 by `make test`
repeated exactly (placed slack +33.0 and +23.35 ps, the slice's DEF byte for
byte), and from the sign-off command's bench and mutant checks in that build.
Layout figures are at placement, with ideal clocks and the slice timed at the
top through its placed Liberty view, so they are estimates. Nothing is signed
off yet.

| Target | Limit | Slice | Top | Source |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS | 740.7 ps | WNS +33.0 ps, TNS 0 | WNS +23.4 ps, TNS 0 | s11, t9 (placement) |
| Hold at SS, before repair | 0 ps | +16.3 ps | +24.2 ps | s11, t9 (placement) |
| Fabric clock | 2.5 ns | | met at placement | t9 |
| Port budgets (headers 45%, results 40%, AHB 40%) | sign-off `sdc` | pass (early) | pass (early) | early sign-off, `runs/early_signoff.rst` |
| SLVT share | at most 28% | 11.8% | 12.0% | s11, t9 |
| Insertion delay and skew | 650 ps, 120 ps | not built | not built | |
| Static IR drop | 1.5% a level | not run | not run | |
| Latency, header pins to result pins | at most 16, identical | | 14 in every run | bench, `FIGURE latency_cycles` |
| Throughput | 1 header a cycle a port | | 1.000 | bench run `workload` |
| Cells at first synthesis | 120,000 and 60,000 | 29,116 | 35,988 | s11, t9 |
| Starting utilization | 56% (slice) | 56.0% | 71% | s11, t9 |
| Channels between slices | at most 12 um | | 10 um | t9 |
| Coverage, lines and branches | 90% | 99.3%, 99.2% | 99.7%, 99.6% | sign-off `coverage`, `runs/verification.rst` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, `runs/verification.rst` |

## Status

Closed:

- Specification, interface and the review table in [doc/](doc/), the Python
  reference model with its unit tests, the RTL of both levels, and the
  self-checking testbench, whose nine runs pass on the RTL.
- Both levels are placed from a clean checkout by make, meet the core clock at
  placement, and pass the early sign-off of their constraints and taps. The
  placed netlist of each level is proved equal to the RTL, every scan chain of
  both levels shifts in simulation, and no control output is unknown after
  reset in a four-state simulation of either level
  (`runs/scan_shift.rst`, `runs/four_state.rst`).
- Coverage of 99% of lines and branches at both levels, and the mutation
  check passes at both.
- `NUM_CONDITIONS` is 10, the value nearest the planned size; the
  specification records the counts and the corrected size.

Open (each is a row of [signoff/pending](signoff/pending)):

- Clock trees, routing, GDS and the whole sign-off of both levels. The slice's
  trial global route still has 9,803 overfull gcell edges around memory
  column R.
- Flat timing across the hierarchy, which needs the routed parasitics of both levels.
- One mutant of the top (a clear bit captured in every cycle) survives. By
  reading of the RTL it changes no output, but the sign-off command's proof did
  not finish, and no test can catch it (`runs/verification.rst`).
- The top's crossing entries and its power feed points for the drop analysis.
- The AHB bridge and host registers are placed by the placer near the middle
  of the strip, not at its north end as planned, because their snapshot and
  configuration paths to the four ports are single cycles.

## Building and testing

The test command, which CI runs:

    make test

It runs the reference model's tests, checks that the committed test cases
match their generator, runs the sign-off command's lock, design and bench
checks at both levels, builds both levels through placement, proves each
placed netlist equal to the RTL, runs the early sign-off on each placed
level and checks the floorplan and scan targets.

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
