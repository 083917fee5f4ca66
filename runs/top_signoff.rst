Whole sign-off of the top
=========================

The top of run t17, on four slices of run s18, was built by the flow of commit 62149f5
and given to the whole sign-off, every mode and corner, with eight jobs and the run
record::

    signoff run signoff/top.toml -j 8 --record

Before it, a partial run (every layout and timing check but drc, on the same layout)
found the lower transfer-type bit unread and the slew at the slices' configuration
read pins; the first was allowed with its reason, and the open list was cut to the two
items that failed.

Checks with a verdict
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, design, size, structure, equiv, rtl, placement, gatesim,
       crossings, parasitics, corners, drc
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

The cause of the slew is in the slice. The output buffers of ``cfg_rdata`` were placed
next to the loader's registers, up to 165 um from their pins on the north edge, so the
wire between buffer and pin carries 54.8 fF. The slice's hand-off view puts that
capacitance on the pin, and its output slew table starts at 357 ps. The slice's own
sign-off, with 10 fF on each output, passes slew. The fix is to keep each port buffer
of the slice at its pin, as the top does for its header buffers.

Drop
----

In the partial run, with the feed points on the M7 straps every 40 um in y, VDD dropped
3.06% (21.4 mV) at the statistics regfiles, at 303 mW; that run did not find the
slice's own run, so the slices counted only with what their Liberty states. A trial
build apart from the committed flow, with the M7 straps 5.4 um apart instead of
10.8 um and the M5 straps over the regfiles 1.35 um apart, routed with setup +23.2 ps
and hold +4.7 ps and no router marker, and dropped 1.90% on both nets at the same
power and points. The top's grid needs more than that once each slice draws its
195 mW through the M7 straps, so it stays open.

Checks without a verdict
------------------------

The run's audit of the constraints in the shift mode at SS (one timing session of one
thread) had run for over an hour when the run was stopped, and the checks queued behind
it had not started: sdc, constrained, exceptions, macros, grid, routing, lvs, ir,
clocks, levels, goals and record. There is therefore no verdict of the whole run, and
no row of the top in ``runs/signoff.csv``. The early sign-off of the placed top passes
sdc and constrained in CI.

A second partial run on the same layout, started beside the whole run for the checks
queued behind the audit (``--only macros,grid,routing,lvs,ir,clocks,levels,goals``),
passed grid (7 of 7), lvs (7 of 7, on the GDS with the slice's own cells renamed) and
macros (11 of 11) before it was stopped at the end of the session with routing, ir,
clocks, levels and goals still running.
