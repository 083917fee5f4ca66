Whole sign-off of the slice
===========================

Run of commit 50e5d2d (s20 rebuilt): SIGNOFF PASS
--------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a build of commit 50e5d2d, which redid the
slice from synthesis on a new machine and gave it the flow figures of s20 (slow setup
WNS 3.56 ps, fast hold 8.35 ps), ran the slice whole in 34 minutes with the same
verdict, and wrote its 14 figures to ``runs/signoff.csv`` unchanged::

    PASS  slack        54 of 54 items passed, 538 s
    PASS  ir           2 of 2 items passed, 1765 s
    PASS  mutants      2 of 2 items passed, 2036 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slice-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run of commit 9d54476 (s20, undated GDS): SIGNOFF PASS
-------------------------------------------------------

The flow of commit 9d54476, whose slice is that of commit 0dcc416 and of run s20, was
built from a clean build folder (the slice to GDS in 7 minutes, the top in 12) and the
slice run whole with eight jobs, beside the top's flow and a run of ``make test``, in
36 minutes::

    signoff run signoff/slice.toml -j 8 --record

Every check passed, and the figures it wrote equal those of ``runs/signoff.csv`` to the
last digit, which an earlier whole run of the same slice (commit 0dcc416) had written::

    SIGNOFF PASS slice-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_latency_cycles=14 bench_headers_per_cycle=1 synth_cells=29086 die_area_um2=40245 core_area_um2=39366 cell_area_um2=6531.8 wire_length_um=8.1298e+05 power_mw=195.05 period_ns=0.7407 setup_slack_ns=0.004084 hold_slack_ns=0.008453 timed_endpoints=61872 exceptions=6 excepted_endpoints=0

The slowest checks were sdc, constrained, clocks and exceptions (36 minutes into the
run), mutants (31), drc (31) and gatesim and ir (25). Among the notes that the log gave
with the passes: the rtl check's comparison rests on 20,000 random cycles, not on a
proof, for 113 of 29,145 compare points (the extractor's hash registers); lvs traced
metal and vias to the cells' pins, as ASAP7 has no LVS deck, and took the memories as
their LEF pins; drc ran on 85 of the die's 425 windows and set aside 57,988 markers in
10 rules that stock blocks break too; paths that touch the memories are estimates, as
their timing views are typical only; one set of RC rules serves SS and FF; six mutants
were set aside by rule, without proof.
The top's whole run reads this run's power for each slice.

Run of commit b8ade7a: SIGNOFF PASS
-----------------------------------

The flow of commit b8ade7a writes the GDS without dates, and the slice's layout is that
of s18. Its GDS was streamed again with that flow and the slice run whole with four
jobs beside other work, in 39 minutes::

    signoff run signoff/slice.toml -j 4 --record

It ended ``SIGNOFF PASS slice-final: 27 passed``, and its 14 figures are those of the
runs below to the last digit, so ``runs/signoff.csv`` did not change. From this run on,
a rebuild of the same slice layout gives the same GDS file as the one that this run
judged.

Runs of commits bfdf911 and 62149f5: SIGNOFF PASS
-------------------------------------------------

The slice was run whole twice on the same layout. The stream-out of commit 62149f5
(which renames a block's own cells in the top's GDS) writes the slice's GDS again; its
content is unchanged, but the bytes of a stream-out differ from run to run, and the
top's ``levels`` check asks for a slice run on the same GDS file. The second run, of
commit 62149f5, took 30 minutes beside other jobs and gave the same verdict and the
same figures as the first, which is described here.

The slice of run s18 (the flow of commit bfdf911, with the closer M5 straps of
``slice_drop.rst`` and the header hold budget of ``header_hold.rst``) was given to the
whole sign-off, every mode and corner, with eight jobs, and recorded::

    signoff run signoff/slice.toml -j 8 --record

It took 23 minutes and ended ``SIGNOFF PASS slice-final: 27 passed``; frozen, antenna,
rebuilt, levels, goals, faults and record had nothing to judge (the record check
wrote its 14 figures to ``runs/signoff.csv`` and compared none). The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +21.6 ps
   * - Hold slack, func at FF (worst of all modes and corners)
     - +5.8 ps
   * - Static drop
     - 1.04% (7.3 mV), limit 1.5%
   * - Power at the workload
     - 195.1 mW, of which the memories 172.8 mW
   * - Clock latency and skew at SS
     - 285 ps, 24.6 ps
   * - Port skew
     - 12.6 ps
   * - DRC
     - 0 violations, 60,292 markers in the rules that stock blocks break
   * - Router violations, LVS
     - 0, pass (metal and vias traced to the cells' pins; the memories are black boxes)
   * - Coverage, lines and branches
     - 99.3%, 99.2%
   * - Mutants caught
     - 100%
   * - Cells at synthesis, placed
     - 29,086, 40,430

The lines of the run::

    PASS  lock, design, size, structure, equiv, bench, crossings, grid, placement,
          coverage, lvs, parasitics, electrical, slack (54 of 54), corners, routing,
          macros, rtl, power, ir, gatesim, drc, mutants, exceptions, clocks,
          constrained, sdc
    N/A   frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS slice-final: 27 passed

The notes that the command printed are the same as in the run of commit b0c8cd1
below: the ``rtl`` check rests 113 of 29,145 compare points on random cycles, paths
and power of the memories are estimates from their typical views, and the kit has no
LVS deck.

Runs of the trial slices s19 and s20
-------------------------------------

Two slices apart from the committed flow, with the output port buffers on their pins,
were run whole with six jobs beside other work (record "Slice port buffers and the
top's grid"). Run s19 ended ``SIGNOFF FAIL`` on one item, a port whose buffer timing
repair had removed::

    FAIL  electrical   18 of 19 items passed, 1178 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_wdata[3]

Run s20, which also keeps every port buffer through repair, passed::

    SIGNOFF PASS slice-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=6531.8 power_mw=195.09 setup_slack_ns=0.004084 hold_slack_ns=0.008453

Both wrote their figures to the record file of their own build; ``runs/signoff.csv``
keeps those of s18, the slice of the committed flow.

Run of commit b0c8cd1
---------------------

The slice was built from a clean clone of commit b0c8cd1 to its GDS by
``make -C flow slice-final top-final`` (slice run as s15) and given to the
whole sign-off run, every mode and corner, with eight jobs::

    signoff run signoff/slice.toml -j 8 --out build/signoff/slice-whole

It took 45 minutes. The verdict was ``SIGNOFF FAIL``, but every failing item
was an open row of the list that nothing failed under any more. Besides those,
three items stayed open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and what followed
   * - structure
     - 3 unread inputs: ``cfg_addr[0]``, ``cfg_addr[1]``, ``scan_mode``
     - Every slice register is a whole word, and the slice has no test-mode
       logic; the configuration now allows these three with that reason.
   * - ir
     - VSS 1.648% (at most 1.5), 11.5 mV at the address table of condition 2;
       VDD passes
     - The address-table column stands in the middle of the slice, farthest
       from the M6 pins of both sides. Still open.
   * - record
     - no row in ``runs/signoff.csv``
     - Still open: no run has been made with ``--record``.

The lines of the other checks::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed          the design has 29069 of the 80000 cells planned
    PASS  bench        12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          29 of 29 items passed
    antenna, equiv, crossings, grid, lvs, placement, parasitics, electrical, slack,
    corners, rtl, macros, power, routing, gatesim, drc, clocks, levels:
                       every item passed but the open row of the list
    figures: die_area_um2=40245 core_area_um2=39366 cell_area_um2=6313.8 power_mw=194.85
             setup_slack_ns=0.023533 hold_slack_ns=0.010244 timed_endpoints=61872

Notes that the command printed with them:

* ``rtl``: 113 of 29,145 compare points, in the extractor's hash registers,
  rest on 20,000 random cycles, not on a proof.
* ``drc``: the deck ran on 85 of the die's 425 windows, and 42,170 markers lie
  in nine rules that stock blocks break too.
* ``slack`` and ``power``: paths and power of the memories are estimates,
  since their views are typical only.
* ``lvs``: the kit has no LVS deck; metal and vias were traced to the cells'
  pins, and the memories are black boxes.

The rows that nothing failed under were taken off the list of open items. The
top's whole run was started after the slice's, in the same clone, and had not
finished when this record was written.

The top's whole run
-------------------

The top's whole run, in the same clone, was stopped after 13 minutes to free the
machine, with these checks done::

    PASS  lock, design, bench (13 of 13), coverage, size, mutants (survivor 94 as before)
    OPEN  structure    28 unread inputs: ahb_haddr[12] to [31], ahb_hburst, ahb_hprot and one more
    equiv, antenna, rtl, gatesim: every item passed but the open row of the list

The top's configuration now allows the 27 named inputs with their reason, and
the four rows that nothing failed under were taken off the list. The layout,
timing, deck, power and drop checks of the top have no verdict yet.
