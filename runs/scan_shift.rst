Scan shift of the routed levels
===============================

Every scan flop of the kit (``SDFHx*``) has only a QN output, so each stage of a
chain inverts and the polarity at ``scan_out`` depends on the chain's length and on
the inverters that repair put on the shift nets. ``make scan-shift`` first traces
each chain in the routed DEF (``final.def``), from ``scan_in[i]`` through buffers and inverters to
the SI pin of the next flop, until it reaches ``scan_out[i]``. The trace gives the
flop order, the length and the inversion of every chain. It also fails a chain that
forks, stops, loops or ends at another output, a scan flop on no chain or on two, an
SE pin that is not driven from ``scan_en``, a chain that mixes clocks or sits on the
wrong one, and a clock whose chains differ by more than one flop, since the stitcher
deals each clock's flops out in equal strips.

The netlist written from the same DEF is then simulated with the kit's cell models,
with the cell timing off. With ``scan_en`` and ``scan_mode`` at 1, a maximal-length
sequence (x^11 + x^9 + 1), started at its own phase on each chain, is shifted in for
the longest chain plus 160 cycles. ``scan_out`` is compared in every cycle from the
chain's length on, and the QN of every flop is compared in the last 12 cycles. Each
run of 11 bits occurs once in the sequence's period of 2,047, so each position in a
chain sees its own bits, and a flop in another's place is found unless the
inversions of the two places happen to hide it. At
the top each slice is a box that passes its ``scan_in`` to its ``scan_out``, so bits
63:0 are checked by connectivity alone. The slices' own chains are checked at the
slice level.

The flops are expected in the order of the placed DEF of the same level
(``place.def``), which the stitcher wrote (``SCAN_SHIFT_SLICE_REFERENCE`` and
``SCAN_SHIFT_TOP_REFERENCE``). A later step that reorders a chain while keeping it whole
shifts exactly as before, so only this comparison finds it. The layouts under test are
``SCAN_SHIFT_SLICE_DEF`` and ``SCAN_SHIFT_TOP_DEF``. The routed DEF is the one to check,
because the stages after placement free ``scan_en`` and ``scan_mode`` and repair setup
and hold on the shift nets too, at the clock tree and on the global and extracted
routes, and the equivalence proofs hold ``scan_en`` at 0.

Results
-------

Both levels were run on the routed DEFs of the flow of commit 4d00470, whose ``final.def``
of each level gives the slow and fast slack of runs s20 and t28 (436,000 components in
the slice and 347,000 at the top, fill and decoupling cells included), with the placed
DEFs of the same build as the reference order. ``make scan-shift`` passed and took 22 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Flops a chain
     - Inverting chains
     - Cycles
     - Result
     - Time
   * - slice
     - 16
     - 8,507
     - 531 to 532
     - 0, 3, 6, 12, 15
     - 692
     - pass
     - 9 s
   * - top
     - 15 on ``clk_core``, 1 on ``clk_fab``, 64 bits through the slices
     - 9,381
     - 620, and 81 on ``clk_fab`` (bit 79)
     - 79
     - 780
     - pass
     - 13 s

The stages after placement changed the slice's chains: its shift nets hold 86 inverters
after routing against 72 after placement, on chains 1, 3, 5 and 12 (chain 3 from 2 to
14). Each change is an even number, so no chain changed its polarity. The top's chains have no inverter on
their shift nets in either DEF. Lines from the top's run::

    trace: arborg_top, 347168 cells, 9381 scan flops, 80 scan inputs
      scan bits 63:48 pass through u_slice3
      chain 79: pass, 81 flops traced, shifts 81 cycles, inverting, 0 wrong and 0 unknown output cycles, 0 flops out of place
    compare: pass, 80 chains over 780 cycles
    scan_shift: top pass (13 s)

Failing inputs
--------------

``make scan-shift-faults`` writes two copies of the routed slice's DEF with
``bad_def.py`` and passes only if the check, with the placed DEF as the reference,
fails on each with a fault found (status 1), not with a run that could not finish. Both
copies change chain 5. It passed on the build above and took 29 s.

.. list-table::
   :header-rows: 1

   * - Input
     - Trace
     - Simulation
     - Result
   * - routed DEF
     - pass
     - 16 chains pass
     - pass
   * - SI of ``u_loader.wild[1278]`` (position 201) cut
     - 4 faults
     - no shift seen, 331 flops out of place
     - fail
   * - flops 200 and 201 swapped
     - pass
     - 2 flops out of place
     - fail

The cut copy, as reported::

    FAIL: chain 5: u_loader.wild[1273]$_SDFFE_PP0P_ reaches no scan input or output after 201 flops
    FAIL: 331 scan flops on no chain, first g_condition[0].u_lookup.vector[110]$_DFF_P_
    chain  5: FAIL, 532 flops traced, no shift seen, 160 wrong and 160 unknown output cycles, 331 flops out of place
    checks: cut scan input caught

The swapped copy::

    chain  5: FAIL, 532 flops traced, shifts 532 cycles, non-inverting, 0 wrong and 0 unknown output cycles, 2 flops out of place
    checks: reordered chain caught

Not checked
-----------

Capture cycles and the shift at speed were not simulated, because the cells run
without timing. The slices' chains are not shifted at the top, where each slice is a
box, so the slice's routed DEF stands for all four places.

Clock inverters on the shift enable
-----------------------------------

On the placed slice of run s18, the trace stopped with ``160 scan flops without scan_en
on SE``: the placement's timing repair had put a CKINVDCx16 inverter and an INVx3 on a
branch of the shift enable's tree, and the trace knew only INVx cells as inverters, so
it took the CKINVDCx16 for the source. The trace now takes CKINVDCx cells as inverters
too, and counts their inversions as before. Both levels then pass.
