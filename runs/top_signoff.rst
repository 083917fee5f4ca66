Whole sign-off of the top
=========================

Run of the layout of commit 50e5d2d (t28 rebuilt): SIGNOFF OPEN, the drop check's 'tool:' row
-----------------------------------------------------------------------------------------------

Commit 50e5d2d adds the top's hand-off views (``handoff_views.rst``) and runs the scan
shift and four-state checks on the routed DEFs. Its flow changes no stage script, but its
``flow/Makefile`` is an input of every stage, so a build on a new machine redid both
levels from synthesis. The build gave the flow figures of s20 and t28 (slice slow setup
WNS 3.56 ps and fast hold 8.35 ps, top 22.43 ps, 29.01 ps slow hold and 12.40 ps fast
hold). Both whole runs were made by::

    make signoff SIGNOFF_ARGS=--record

which took 2 hours 30 minutes: the slice's run 34 minutes (SIGNOFF PASS, 27 passed), the
top's 1 hour 50 minutes, then the project's scripts. The command was again version 1.6d,
and the drop check's 'tool:' row was tried again in it. The top's lines differ from the
second run of t28 above only in their times::

    PASS  slack        63 of 63 items passed, 802 s
    PASS  routing      6 of 6 items passed, 2720 s
    OPEN  ir           0 of 2 items passed, 3600 s
            fail drop/VDD: 2.1334 % (at most 1.5), 14.9 mV at u_slice0 (88.56, 897.321) [open: tool: ...]
            fail drop/VSS: 2.2396 % (at most 1.5), 15.7 mV at u_slice0 (88.56, 896.937) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 4910 s
            note: survivor 94 (control): rtl/top/arborg_stats.sv:118: u_host_regs.snap_request[0] stuck at 1 ...
    PASS  drc          3 of 3 items passed, 6619 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN top-final (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (14 for the slice, 18 for the top),
and the file came out unchanged, so every recorded figure equals that of the earlier runs.
The project's scripts that ``make signoff`` runs after the command passed on the same
build with the figures of t28: both levels' views, the floorplan targets (105 and 111
items), the scan shift of every chain and the four-state reset on the routed DEFs, flat
timing (worst setup +3.56 ps at SS, hold +10.25 ps at FF), the clock measurement (458 ps
insertion and 39 ps skew at SS), the SLVT shares (17.47%, 12.15% and 16.01%), the
channels (9.96 to 10.24 um) and the flat drop check (the top's share at most 1.20% on VDD
and 1.34% on VSS, the whole drop at most 1.62% and 2.39%).

Run of the layout of commit 45ee884 (t28): SIGNOFF OPEN, the drop check's 'tool:' row
-------------------------------------------------------------------------------------

The layout of t27 held 2.12 million filler instances in the top's mostly empty rows beside
the slices, and its routed database was 628 MB. The command sizes the memory that each of
its timing sessions needs from the database, and at that size it let only one session run
at a time: the three audits of the modes' constraints, one thread each, ran one after
another, and a whole run of the top took more than six hours. Commit 45ee884 fills the
top's rows with the kit's decoupling cells first (``DECAPx10`` down to ``DECAPx1``) and
with ``FILLER`` cells in the gaps left: 257,744 fill instances and a 192 MB database. The
flow of that commit rebuilt only the top's stages (the slice's inputs are unchanged, so its
layout is that of s20, whose whole run passed, ``slice_signoff.rst``); the top of run t28
has the cell count and SLVT share of t27 (62,700 cells counted by the flow, SLVT 12.2%) and
nearly its timing in the flow (slow setup WNS 22.43 ps against 22.52, slow hold 29.01 ps
against 28.99, fast hold 12.40 ps against 12.38), no router marker, and
feed points equal to the committed ``signoff/top_sources.toml``. The CI trial on a clean
clone of commit 45ee884 built both levels to the same ``final.def`` and ``final.gds``, byte
for byte, as this build folder. The whole run::

    signoff run signoff/top.toml -j 8

ran for 2 hours 1 minute, with up to seven timing sessions side by side and the three
audits together (about 95 minutes each). Its lines, without the notes that earlier runs
also gave::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  bench        13 of 13 items passed, 87 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  crossings    9 of 9 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  grid         7 of 7 items passed, 549 s
    PASS  rtl          6 of 6 items passed, 694 s
    PASS  parasitics   3 of 3 items passed, 877 s
    PASS  electrical   19 of 19 items passed, 881 s
    PASS  slack        63 of 63 items passed, 890 s
    PASS  corners      14 of 14 items passed, 892 s
    PASS  placement    4 of 4 items passed, 895 s
    PASS  macros       11 of 11 items passed, 1149 s
    PASS  power        4 of 4 items passed, 1204 s
    PASS  gatesim      18 of 18 items passed, 1354 s
    PASS  lvs          7 of 7 items passed, 1539 s
    PASS  routing      6 of 6 items passed, 3018 s
    OPEN  ir           0 of 2 items passed, 3185 s
            fail drop/VDD: 2.1334 % (at most 1.5), 14.9 mV at u_slice0 (88.56, 897.321) [open: tool: ...]
            fail drop/VSS: 2.2396 % (at most 1.5), 15.7 mV at u_slice0 (88.56, 896.937) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 4259 s
            note: survivor 94 (control): rtl/top/arborg_stats.sv:118: u_host_regs.snap_request[0] stuck at 1 ...
    PASS  clocks       24 of 24 items passed, 6952 s
    PASS  exceptions   3 of 3 items passed, 6952 s
    PASS  constrained  26 of 26 items passed, 6953 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n
    PASS  sdc          30 of 30 items passed, 6962 s
    PASS  drc          3 of 3 items passed, 7238 s
            note: the deck ran on 520 of the die's 2600 windows; --seed draws others
            note: 333281 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_latency_cycles=14 bench_headers_per_cycle=1 synth_cells=35974 die_area_um2=2.4846e+05
      core_area_um2=2.4571e+05 cell_area_um2=8249.3 wire_length_um=6.6116e+05 power_mw=1083.1 period_ns=0.7407
      setup_slack_ns=0.014248 hold_slack_ns=0.012048 timed_endpoints=78759 exceptions=35 excepted_endpoints=1226
      max_delays_ns=13.241 multicycles=28 headers_per_ns=1.3501 latency_spread_cycles=0
    SIGNOFF OPEN top-final (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

Every check that applies passed but the command's drop check, which is open under its
'tool:' row in ``signoff/pending`` with the figures of t27 to the last digit (2.13% on VDD
and 2.24% on VSS at the node near u_slice0's middle where the command draws the slice's
whole current). The worst setup slack is +14.2 ps (func, SS, ``hdr2_data[974]`` into
u_slice2), the worst hold slack +12.0 ps (FF, a scan path in u_stats3), power 1,083.1 mW.
The record check compared the 20 figures with ``runs/signoff.csv``, which holds those of
t26, and all lie within 2%; the run was made without ``--record``, so the file was not
rewritten. A second whole run of the same build, from commit a626cd9 (records only since
45ee884), was made with ``--record`` to write this layout's figures there::

    signoff run signoff/top.toml -j 8 --record

It ran for 2 hours 7 minutes and gave the same lines and figures: 29 checks passed, the drop
check open under its 'tool:' row with the same figures, and the record check not applicable
because it wrote the 18 figures of the top's rows of ``runs/signoff.csv``, which the command
generates::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN top-final (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The exceptions check's note lists the multicycle paths that need the project's
proof or assertion; those of the configuration bus and the read data are checked
in every bench run by assertions in ``arborg_host_regs``. Those of the scan ports stand in
mode func only, where ``scan_en`` is held at 0; the equivalence proofs of both levels with
``scan_en`` at 0, against RTL that reads no ``scan_in``, show that those paths carry no
function there (``top_scan_ports.rst``, "Why the functional mode's scan multicycles are
safe"). The shift and capture modes have no multicycle path.

The project's own scripts on the same layout: flat timing passes in every mode at SS and FF
(worst setup +3.56 ps, the same path as on t27), the clock measurement gives 458 ps of
insertion and 39 ps of skew at SS, the SLVT shares are 17.47% (slice), 12.15% (top) and
16.01% (all), the utilizations 61.0% and 72.4% (fill and decoupling cells left out), the
channels 9.96 to 10.24 um, and every scan chain of both levels shifts and no control output
is unknown after reset. These are the figures of t27. The flat drop check on the powers of
this whole run passes with the figures of t27: the top's share at most 1.20% on VDD and
1.34% on VSS, the whole drop at most 1.62% and 2.39% (the decoupling cells draw no current
in it, as the fillers draw none).


Run of the layout of commit 9d54476 (t27): stopped before its verdict
---------------------------------------------------------------------

The flow of commit 9d54476 was built from a clean build folder: the slice of run s20
in 7 minutes and the top of run t27 in 12, with the top's feed points equal to the
committed ``signoff/top_sources.toml``. The slice's whole run on the same GDS passed
(``slice_signoff.rst``), and the top's whole run then started::

    signoff run signoff/top.toml -j 10 --record

It was stopped 4 hours 27 minutes after it began, during the audit of the capture
mode's constraints, with the func mode's audit still to come. The checks it had judged by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, design, size, structure, equiv, rtl, gatesim, placement,
       crossings, grid, lvs, parasitics, corners
     - pass
   * - bench, coverage, mutants
     - pass; survivor 94 as before
   * - drc
     - pass; the deck ran on 520 of the die's 2,600 windows, and 333,281 markers lie
       in 16 rules that stock blocks break too
   * - electrical
     - pass, 19 of 19 items
   * - slack
     - pass, 63 of 63 items
   * - macros, power, ir, routing, sdc, constrained, exceptions, clocks, levels,
       goals, record
     - not judged before the run was stopped

The command audits each mode's constraints at SS in one timing session of one thread,
one mode after another. Here the shift audit took 93 minutes, and the capture audit
had run 83 minutes without ending (on t26: 57, 65 and 64 minutes with func), so a whole run of the top now
takes over six hours after the slice's run. The checks that come after the
audits were run apart, on the same layout and build, beside the whole run::

    signoff run signoff/top.toml --only power,ir,routing,levels,goals -j 4 --out ...

::

    PASS  power        4 of 4 items passed, 1403 s
            note: each arborg_slice counts with the 195.1 mW of its own run
    PASS  routing      6 of 6 items passed, 4731 s
    OPEN  ir           0 of 2 items passed, 5611 s
            fail drop/VDD: 2.1334 % (at most 1.5), 14.9 mV at u_slice0 (88.56, 897.321) [open: tool: ...]
            fail drop/VSS: 2.2396 % (at most 1.5), 15.7 mV at u_slice0 (88.56, 896.937) [open: tool: ...]
            note: static, with ideal supplies: VDD at the 3250 points of power.sources; VSS at the 3250 points of power.sources
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        0 of 4 items passed, 0 s
            error bench_headers_per_cycle: this run measured no figure bench_headers_per_cycle; ...
    figures: wire_length_um=6.6116e+05 power_mw=1083.1
    SIGNOFF FAIL top-final (not signed off): 3 passed; failed: goals; open: ir; not run: ...

Power is 1,083.1 mW, with each slice at its own run's 195.1 mW. The goals check
failed only because this partial run left out the bench, whose figures it computes
from; the whole run's bench had passed (14 cycles, 1.000 headers a cycle). The
levels check passed on the slice's run of the same GDS. So on t27, of the 31 checks
that apply, 20 passed in the whole run, power, routing and levels passed in the partial
run, ir is open under its pending row, and macros, sdc, constrained, exceptions and
clocks (the last four come from the audits), goals and record have no answer on this
layout; on t26, whose constraints are the same, the whole run's log showed all five
passing.

The command's drop check was run again with this version of the command (1.6d), and
still draws each slice's whole current at one node near its middle: its figures equal
those of the earlier partial run of t27 (2.13% on VDD), and the pending row stays a
'tool:' row. The flat drop check on the powers of this run gives a pass: the top's share at most 1.20% on VDD and 1.34% on VSS, the whole drop at most 1.62% and 2.39%, the same as on the powers of the earlier partial run
(``flat_ir.rst``).

Run of the layout of commit 0dcc416 (t26): no verdict read
----------------------------------------------------------

The flow of commit 0dcc416 was rebuilt from the committed files and gave the top of
run t26 on four slices of run s20, and the slice's whole run on the same GDS (SIGNOFF
PASS, ``slice_signoff.rst``) was in the build folder when the top's run started::

    signoff run signoff/top.toml -j 10 --record

Its log was read while it ran, up to its last check. Every check but one had passed
by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result, as the log gave it
   * - lock, rebuilt, design, size, structure, equiv, rtl, placement, gatesim,
       crossings, grid, lvs, power, parasitics, macros, corners, exceptions, clocks,
       constrained
     - pass
   * - bench, coverage, mutants
     - pass; 14 cycles and 1.000 headers a cycle; survivor 94 as before
   * - slack
     - pass, 63 of 63 items
   * - electrical
     - pass, 19 of 19 items
   * - sdc
     - pass, 30 of 30 items
   * - drc
     - pass; 322,496 markers in the 16 rules that stock blocks break too
   * - ir
     - open under its pending row: 3.166% on VDD and 3.132% on VSS at the node near
       u_slice0's middle where the command draws the slice's current; 9.76 mV (1.39%)
       and 10.0 mV (1.43%) at the top's own instances
   * - routing
     - running when the log was last read, with the levels, goals and record checks
       after it

The three audits of the modes' constraints ran one after another: shift took 57
minutes, func 64 and capture about 65. The machine was replaced while the last check
ran or after it; the run had written its figures to ``runs/signoff.csv`` (setup
+8.1 ps, hold +11.4 ps, 1,083.35 mW with the slices), but its log and report were lost
before its verdict line was read, so this run has no recorded verdict. By the lines
read, it would have ended SIGNOFF OPEN on ir, had routing, levels and goals passed;
that is not a verdict.

Run of the layout of commit b8ade7a (t19): SIGNOFF FAIL
-------------------------------------------------------

The flow of commit b8ade7a was rebuilt from the committed files (commit 39e342a, whose
later commits changed only records) and gave the top of run t19 on four slices of run
s18, with the same GDS, byte for byte, as before. The top's feed points were written
again from its DEF and equal the committed ``signoff/top_sources.toml``. The whole
sign-off then ran in every mode and corner, with eight jobs and the run record::

    signoff run signoff/top.toml -j 8 --record

It took 4 hours 47 minutes. Runs t22 to t26 and a partial run of this layout ran beside it, each
limited in memory and marked to be stopped first when memory ran out; the kernel once
stopped one of their timing sessions, and none of this run's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, design, size, structure, equiv, rtl, placement, gatesim,
       crossings, grid, lvs, macros, parasitics, corners
     - pass
   * - bench, coverage, mutants
     - pass; 14 cycles and 1.000 headers a cycle in every run; survivor 94 as before
   * - slack
     - pass, 63 of 63 items; worst setup +22.1 ps, worst hold +4.0 ps
   * - drc
     - pass; the deck ran on 520 of the die's 2,600 windows, and 296,053 markers lie
       in 16 rules that stock blocks break too
   * - sdc, constrained, exceptions, clocks
     - pass (30, 26, 3 and 24 items)
   * - electrical
     - open, 10 of 19 items: slew at the slices' ``cfg_rdata`` pins up to 456.8 ps at
       SS, 431.7 at TT and 419.9 at FF against 320 ps, in every mode
   * - power
     - pass, but with each slice counted only by its Liberty (see below)
   * - ir
     - fail, 2 of 3 items: both supplies under 1.5% with the slices counted only by
       their Liberty, so the pending row of the drop has nothing under it
   * - routing
     - pass, 6 of 6 items
   * - goals
     - pass, 4 of 4 items
   * - levels
     - fail: "no run of its own has judged this GDS" (see below); a run of the check
       alone after the slice's run on the same GDS was in place passed
   * - record
     - 18 figures written to ``runs/signoff.csv``; its ``power_mw`` (303.2) leaves out
       the slices

The lines of the checks that did not pass::

    SIGNOFF FAIL top-final (not signed off): 27 passed; failed: ir, levels; open: electrical; not applicable: frozen, antenna, faults, record
    OPEN  electrical   10 of 19 items passed, 3985 s
            fail slew/func/SS: 80 pins over; worst u_slice3/cfg_rdata[9] 0.4568 ns (at most 0.32), wire38268/A 0.4568 ns (at most 0.32)
            fail slew/func/TT: 72 pins over; worst u_slice3/cfg_rdata[9] 0.4317 ns (at most 0.32), wire38268/A 0.4317 ns (at most 0.32)
            fail slew/func/FF: 64 pins over; worst u_slice3/cfg_rdata[9] 0.4199 ns (at most 0.32), wire38268/A 0.4199 ns (at most 0.32)
            (the same in shift and capture)
    FAIL  ir           2 of 3 items passed, 12681 s
            fail pending/*: nothing fails under the pending row top-final:ir: remove the row
            note: static, with ideal supplies: VDD at the 1144 points of power.sources; VSS at the 1144 points of power.sources
    FAIL  levels       0 of 1 items passed, 0 s
            fail arborg_slice: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... power_mw=303.24 period_ns=0.7407 setup_slack_ns=0.022144 hold_slack_ns=0.003963 ...

The slices' power
~~~~~~~~~~~~~~~~~

The top's power and drop checks take each slice's power from the slice's own whole run
on the same GDS. When this run started, the build folder held the slice's run of
commit 62149f5, on the same layout streamed with dates; its GDS differs, so the power
and drop checks counted each slice only by its Liberty (0.303 W for the whole top,
against 1,083.5 mW with the slices). The slice's run on the same GDS (the run of commit
b8ade7a in ``slice_signoff.rst``, SIGNOFF PASS) was put in its place four hours into the
run, but the levels check had already judged at the start. Run alone afterwards
(``--only levels``), it passed. A partial run of the same layout with it (``--only power,ir``) gives the
drop with each slice at 195.1 mW::

    PASS  power        4 of 4 items passed, 610 s
    OPEN  ir           0 of 2 items passed, 2129 s
            fail drop/VDD: 4.6101 % (at most 1.5), 32.3 mV at u_slice0 (88.56, 897.321)
            fail drop/VSS: 4.3117 % (at most 1.5), 30.2 mV at u_slice0 (88.56, 896.937)
    figures: power_mw=1083.5

The flat drop check of this layout, with every slice cell drawing its own current,
is in ``flat_ir.rst``.

After this run
~~~~~~~~~~~~~~

The flow as committed now builds the slice of run s20 and the top of run t26
(``config_paths_and_grid.rst``). A partial run of t26 (``--only slack,electrical``)
passed slack (setup +8.1 ps, hold +11.4 ps) and every electrical item; only the pending
row of the slew, which has nothing under it there, failed, and the row is gone from
``signoff/pending``. Its drop check has run only with the slices counted by their
Liberty (0.96% on VDD, 1.01% on VSS), since no run of the slice on t26's slice GDS was
in its build folder.

Runs of the layout of commit 62149f5 (t17): no verdict
------------------------------------------------------

The top of run t17, on four slices of run s18, was built by the flow of commit 62149f5
and given to the whole sign-off, every mode and corner, with eight jobs and the run
record::

    signoff run signoff/top.toml -j 8 --record

The command was started three times on that layout. The first whole run was stopped
in its audit of the shift mode's constraints, and the second at the start of its
timing sessions, to free the machine for runs s19 to t21. The third is described
here. It had run for about four hours when it was stopped, with its audit of the func
mode's constraints and the checks behind it still to come, so that run has no
verdict.

Checks with a verdict
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, design, size, structure, equiv, rtl, placement, gatesim,
       crossings, grid, lvs, macros, parasitics, corners
     - pass
   * - bench, coverage, mutants
     - pass; 14 cycles and 1.000 headers a cycle in every run; survivor 94 as before
   * - power
     - pass; each slice counts with the 195.1 mW of its own whole run
   * - slack
     - pass, 63 of 63 items; worst setup +20.6 ps (func, SS), worst hold +4.7 ps
       (FF, every mode)
   * - drc
     - pass; the deck ran on 520 of the die's 2,600 windows, and 196,807 markers lie
       in 16 rules that stock blocks break too
   * - electrical
     - open, 10 of 19 items: slew at the slices' ``cfg_rdata`` pins up to 455.5 ps at SS,
       430.5 at TT and 418.7 at FF against 320 ps, 41 pins and the top's buffers beside
       them, in every mode
   * - ir
     - open, 0 of 2 items: VDD 6.22% (43.6 mV) and VSS 5.66% (39.6 mV) at the slices,
       against 1.5%
The lines of the open checks::

    OPEN  electrical   10 of 19 items passed, 4701 s
            fail slew/func/SS: 80 pins over; worst u_slice0/cfg_rdata[9] 0.4555 ns (at most 0.32), wire33982/A 0.4555 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed, 9062 s
            fail drop/VDD: 6.2241 % (at most 1.5), 43.6 mV at u_slice0 (88.56, 897.321)
            fail drop/VSS: 5.6567 % (at most 1.5), 39.6 mV at u_slice0 (88.56, 896.937)
            note: static, with ideal supplies: VDD at the 572 points of power.sources; VSS at the 572 points of power.sources

The cause of the slew is in the slice. The output buffers of ``cfg_rdata`` were placed
next to the loader's registers, up to 165 um from their pins on the north edge, so the
wire between buffer and pin carries 54.8 fF. The slice's hand-off view puts that
capacitance on the pin, and its output slew table starts at 357 ps. The slice's own
sign-off, with 10 fF on each output, passes slew. Run s20 moves those buffers onto
their pins (record "Slice port buffers and the top's grid").

Drop
~~~~

With each slice at its own run's 195.1 mW, the lowest voltages are at the four slices,
not in the statistics strip. The solver gives each slice's current to its M6 supply
pins at the middle of the slice (x = 88.56 um), so the current runs in the few M7
straps over that line. The statistics regfiles read 3.06% on VDD, as in the partial run
before, which counted the slices only by their Liberty. The grid of the committed flow
(run t19) reads 4.61% at the slices and 1.31% without the slices' power, as the record
"Slice port buffers and the top's grid" says.

Checks without a verdict
~~~~~~~~~~~~~~~~~~~~~~~~

The command audits the constraints of each mode at SS in one timing session of one
thread, and it ran the top's three audits one after another, 80 minutes into the run:
capture took 57 minutes, ir then ran alone for 14 minutes, shift took 51 minutes, and
func had begun. Routing, sdc, constrained, exceptions, clocks, levels, goals and record
were still to come when the run was stopped. A whole run of the top therefore takes
about five hours. The early sign-off of the placed top passes sdc and constrained
in CI.

A partial run on the same layout, started beside the whole run for the checks that
come last (``--only ir,routing,clocks,levels,goals``), gave no verdict. Its routing
check ended ``ERROR`` when the kernel stopped one routing tile (``openroad exited with -9``) for want of
memory, which a slice run beside it shared, and the run was stopped during its own
first audit.
