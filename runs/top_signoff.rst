Whole sign-off of the top
=========================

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
