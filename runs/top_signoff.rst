Whole sign-off of the top
=========================

The top of run t17, on four slices of run s18, was built by the flow of commit 62149f5
and given to the whole sign-off, every mode and corner, with eight jobs and the run
record::

    signoff run signoff/top.toml -j 8 --record

The command was started three times on that layout. The first whole run was stopped
in its audit of the shift mode's constraints, and the second at the start of its
timing sessions, to free the machine for runs s19 to t21. The third is described
here. It had run for about four hours when it was stopped, with its audit of the func
mode's constraints and the checks behind it still to come, so there is still no verdict
of the whole run and no row of the top in ``runs/signoff.csv``.

Checks with a verdict
---------------------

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
----

With each slice at its own run's 195.1 mW, the lowest voltages are at the four slices,
not in the statistics strip. The solver gives each slice's current to its M6 supply
pins at the middle of the slice (x = 88.56 um), so the current runs in the few M7
straps over that line. The statistics regfiles read 3.06% on VDD, as in the partial run
before, which counted the slices only by their Liberty. The grid of the committed flow
(run t19) reads 4.61% at the slices and 1.31% without the slices' power, as the record
"Slice port buffers and the top's grid" says.

Checks without a verdict
------------------------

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
