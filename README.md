# Arborg-PCL

Arborg-PCL is a VXLAN traffic classifier and statistics engine for four
800GbE tap ports, on ASAP7 at 1.35 GHz. Each port has a classification slice
(`arborg_slice`) that parses a 1,024-bit header window in every cycle, looks up
ten condition keys with a two-step hash search and sends the match vector and
the highest-priority rule east. The top (`arborg_top`) places the slice four
times, keeps per-rule packet, byte, microburst, arrival and jitter statistics
in 28 regfiles, and gives a host access through AHB-Lite.

<img src="runs/slice_route.png" width="260" alt="Routed slice: extractor to the west with its column of address and tag tables, two columns of vector tables around the central channel, resolver at the east edge">

The routed slice (run s20): headers enter on the west edge, the extractor
fills the west part with the column of twenty address and tag tables at its
east side, the ten vector tables stand in two columns around the central
channel, and results leave on the east edge. The routed top is in
[runs/top_route.png](runs/top_route.png).

## Targets and results

The latest sign-off runs are those of `make signoff` on the build of commit 50e5d2d
(the RTL of commit a7539c8), whose layouts give the flow figures of runs s20 (slice) and
t28 (top), in [runs/](runs/README.rst). The slice's whole run passed (SIGNOFF PASS,
[runs/slice_signoff.rst](runs/slice_signoff.rst)). The top's whole run, in every mode
and corner, ended SIGNOFF OPEN after 1 hour 50 minutes: 29 checks passed and the drop
check alone is open, under its 'tool:' row in `signoff/pending`
([runs/top_signoff.rst](runs/top_signoff.rst)). Both runs wrote the figures that
earlier runs of the same layouts had recorded in `runs/signoff.csv`. The flat timing,
clock, threshold, scan, reset and flat drop figures are those of the project's scripts
that the same `make signoff` ran after the command, the scan and reset checks on the
routed DEFs. Later commits change documents, records and `signoff/pending` only.

| Target | Limit | Slice (s20), whole run | Top (t28), whole run | Source |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS | 740.7 ps | +4.1 ps | +14.2 ps | sign-off `slack` |
| Hold, worst of SS, TT and FF | 0 ps | +8.5 ps | +12.0 ps (FF) | sign-off `slack` |
| Flat timing, every mode, SS and FF | 0 ps | | setup +3.56 ps, hold +10.25 ps | `make flat-timing` |
| Router overflow and DRC markers | 0 | 0, 0 | 0, 0 | flow |
| DRC (rules that stock blocks keep) | 0 | 0 | 0 | sign-off `drc` |
| Clock insertion, top pin to any flop, SS | at most 650 ps | | 458 ps | `make measure` |
| Clock skew, SS | at most 120 ps | | 39 ps | `make measure` |
| SLVT share | at most 28% | 17.5% | 12.2% (16.0% in all) | `make measure` |
| Port budgets (headers 45%, results 40%, AHB 40%) | sign-off `sdc` | pass | pass | sign-off `sdc` |
| Slew, capacitance and fanout | Liberty and SDC | pass | pass | sign-off `electrical` |
| Static IR drop, each level, the command's model | 1.5% | 0.79% VDD, 1.04% VSS | open (tool): 2.13% VDD, 2.24% VSS at the node where each slice's current is drawn; 0.99% and 1.05% at the top's own instances (partial run of t27) | sign-off `ir` |
| Static IR drop, flat, every cell drawing its own current | 3% whole, 1.5% the top's share | | pass: share at most 1.20% VDD, 1.34% VSS; whole at most 1.62% and 2.39% | `make flat-ir` |
| Power at the workload | | 195.1 mW | 1,083.1 mW with the slices at 195.1 mW each | sign-off `power` |
| Latency, header pins to result pins | at most 16, identical | 14 | 14 in every run | bench, `FIGURE latency_cycles` |
| Throughput | 1 header a cycle a port | 1.000 | 1.000 | bench run `workload` |
| Cells at first synthesis | 120,000 and 60,000 | 29,086 | 35,974 (within the limit) | sign-off `size` |
| Starting utilization | 56% (slice) | 56.0% | 71% | floorplan |
| Channels between slices | at most 12 um | | 9.96 to 10.24 um | `make measure` |
| Coverage, lines and branches | 90% | pass | pass | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | pass | pass, one survivor | sign-off `mutants` |

## Status

RTL freeze is declared at commit 8c5502a (see the specification, RTL freeze).
After it, an RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit. One has been made since: the
two-cycle configuration paths, for the setup misses of runs t21 and t22.

The design is not signed off: the top's whole run of the committed flow ends SIGNOFF
OPEN, with the command's drop check open under a 'tool:' row and every other check
passed.

Closed:

- Specification, interface and the review table in [doc/](doc/), the Python
  reference model with its unit tests, the RTL of both levels, and the
  self-checking testbench, whose nine runs pass on the RTL. Coverage is 99% of
  lines and branches at both levels, and the mutation check passes at both.
- Both levels are built from a clean checkout by make through placement, clock
  trees, routing with no overflow and no router markers, extraction and GDS.
  Each level's hand-off views, a LEF and a Liberty view at SS, TT and FF, are
  written from the routed and extracted level in one session for each corner
  (the top's in `build/flow/top/handoff`, for chip integration with its GDS,
  netlist, SPEF and constraints), and the build fails when one is missing or
  differs from the LEF in its ports. Each level's routed netlist is proved equal
  to the RTL. The
  GDS is written without dates, so that a rebuild of the same layout gives the
  same file.
- The slice's whole sign-off passes every check in every mode and corner on the
  slice of the committed flow (s20, SIGNOFF PASS, last by `make signoff` on commit
  50e5d2d, recorded in
  [runs/signoff.csv](runs/signoff.csv) and [runs/slice_signoff.rst](runs/slice_signoff.rst)).
- The top's whole sign-off run in every mode, on the layout of the committed flow
  (t28), ended SIGNOFF OPEN three times, the last by `make signoff` on commit 50e5d2d,
  with the figures of the top's rows of [runs/signoff.csv](runs/signoff.csv): every
  check that applies passed, among them slack, electrical, sdc, constrained,
  exceptions, clocks, drc, lvs, routing, power and goals, and the drop check is open
  under its 'tool:' row. Its rows are filled with decoupling cells, which
  cut the fill from 2.12 million instances to 257,744 and let the command run its timing
  sessions side by side: the run took 2 hours 1 minute where that of t27, with narrow
  fillers only, was stopped after 4 hours 27 minutes. Earlier whole runs of the top
  (t19, SIGNOFF FAIL; t26, no verdict read) are recorded in
  [runs/top_signoff.rst](runs/top_signoff.rst).
- Flat timing across both levels passes in every mode at SS and FF, and the
  clock, SLVT and channel targets are met, on t27 and on t28. Every scan chain of
  both routed levels (`final.def` of s20 and t28) shifts in simulation in the
  order that the stitcher gave it at placement, and no control output is unknown
  after reset in a four-state simulation of either routed level
  ([runs/scan_shift.rst](runs/scan_shift.rst), [runs/four_state.rst](runs/four_state.rst)).
- The multicycle paths of the scan ports in mode func are safe by the equivalence
  proofs: the RTL reads no `scan_in` bit, and each routed netlist is proved equal to it
  with `scan_en` held at 0, so those paths carry no function in that mode; `scan_out`
  carries none there by the interface document
  ([runs/top_scan_ports.rst](runs/top_scan_ports.rst)). Those of the configuration bus
  have assertions in the RTL that every bench run checks.
- The flat drop check, with every cell of both levels drawing its own current and
  each memory along its rails, passes on t27 and on the powers of t28's whole run ([runs/west_m7.rst](runs/west_m7.rst),
  [runs/flat_ir.rst](runs/flat_ir.rst)).

Open (each sign-off item is a row of [signoff/pending](signoff/pending)):

- The command's drop check at the top (a 'tool:' row): it draws each slice's whole
  195.1 mW at one node near the slice's middle and reads its worst figure there
  (2.13% on VDD and 2.24% on VSS on t27 and on t28, with the command's version 1.6d,
  tried again on commit 50e5d2d),
  while the top's own instances read at most 0.99% and 1.05%. The flat drop check
  stands in for it and passes.
- The memory power of the drop checks: the locked limits give each memory's power
  as an amount that the command adds to the memory's Liberty power, so the drop is
  judged with 4.76 to 9.89 mW a memory where the requirements take 1 to 4 mW (a
  limit that differs from the requirements; the checks are run as locked).
- The AHB bridge and host registers are placed near the middle of the strip,
  not at its north end as planned: the bridge and the four configuration stages
  pull them apart, and no place serves both in single cycles (run t24).
- The decoupling cells that fill the top's rows have no Liberty view, so their leakage
  is in no power figure. The slice is still filled with narrow fillers only.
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
four-state reset of each routed level, and times the routed slice, both levels flat, and the clock
tree. `make signoff` builds both levels, runs the whole sign-off of the slice
and then of the top, and then the project's own scripts
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and last the flat drop
check. From a clean clone of commit 45ee884, with an empty home folder, `make test`
ran on a 15-core machine at the lowest priority beside the top's whole sign-off run:
every step through the four-state reset passed in 53 minutes; the timing step's first
sign-off session was stopped by the 16 GB memory limit set on that trial, and the step
passed when run again in the same clone with 24 GB (10 minutes). That clone built both
levels to the same DEF and GDS, byte for byte, as the build of the sign-off runs. From a
clean clone of commit 6bd9261, which adds the top's hand-off views and runs the scan and
reset checks on the routed DEFs, with an empty home folder and the machine otherwise idle,
`make test` passed in 42 minutes.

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
