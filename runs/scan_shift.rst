Scan shift of the placed levels
===============================

Every scan flop of the kit (``SDFHx*``) has only a QN output, so each stage of a
chain inverts and the polarity at ``scan_out`` depends on the chain's length and on
the inverters that repair put on the shift nets. ``make scan-shift`` first traces
each chain in the placed DEF, from ``scan_in[i]`` through buffers and inverters to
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

You can give ``SCAN_SHIFT_SLICE_REFERENCE`` or ``SCAN_SHIFT_TOP_REFERENCE`` as an
earlier DEF of the same level. The flops are then expected in the reference's order.
A later step that reorders a chain while keeping it whole shifts exactly as before,
so only this comparison finds it. Use the placed DEF as the reference once routed
DEFs are checked.

Results
-------

Both levels were run on the placed DEFs of the last flow run (39,758 components in
the slice and 83,413 at the top, with physical cells).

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
     - 6 s
   * - top
     - 15 on ``clk_core``, 1 on ``clk_fab``, 64 bits through the slices
     - 9,379
     - 619 to 620, and 81 on ``clk_fab`` (bit 79)
     - 64, 71, 79
     - 780
     - pass
     - 9 s

``make scan-shift`` took 15 to 18 s for both levels over two runs. The trace takes 3 s at the slice and
5 s at the top, and the simulation 2 s and 3 s. Lines from the top's run::

    scan bits 63:48 pass through u_slice3
    chain 79:   81 flops on clk_fab  0 inverters, inverting
    chain 79: pass, 81 flops traced, shifts 81 cycles, inverting, 0 wrong and 0 unknown output cycles, 0 flops out of place
    compare: pass, 80 chains over 780 cycles

Failing inputs
--------------

``make scan-shift-faults`` writes two copies of the slice's DEF with ``bad_def.py``
and passes only if the check fails on each with a fault found (status 1), not with a
run that could not finish. Both copies change chain 5.

.. list-table::
   :header-rows: 1

   * - Input
     - Trace
     - Simulation
     - Result
   * - placed DEF
     - pass
     - 16 chains pass
     - pass
   * - SI of ``u_loader.wild[1206]`` (position 201) cut
     - 4 faults
     - 491 unknown output cycles, no shift seen
     - fail
   * - flops 200 and 201 swapped, no reference
     - pass
     - 16 chains pass
     - pass
   * - flops 200 and 201 swapped, placed DEF as reference
     - pass
     - 2 flops out of place
     - fail

The cut copy, as reported::

    FAIL: chain 5: u_loader.wild[1238]$_SDFFE_PP0P_ reaches no scan input or output after 201 flops
    FAIL: 331 scan flops on no chain, first g_condition[0].u_lookup.vector[106]$_DFF_P_
    FAIL: chains on clk_core range from 201 to 532 flops
    chain  5: FAIL, 201 flops traced, no shift seen, 491 wrong and 491 unknown output cycles, 0 flops out of place

The swapped copy, checked against the placed DEF::

    chain  5: FAIL, 532 flops traced, shifts 532 cycles, non-inverting, 0 wrong and 0 unknown output cycles, 2 flops out of place
      u_loader.wild[1238]$_SDFFE_PP0P_ (position 200) does not hold its pattern bits
      u_loader.wild[1206]$_SDFFE_PP0P_ (position 201) does not hold its pattern bits

The target took 19 to 25 s.

Not checked
-----------

Capture cycles and the shift at speed were not simulated, because the cells run
without timing. No routed DEF exists yet, so only placed layouts were run. The
slices' chains are not shifted at the top.

Clock inverters on the shift enable
-----------------------------------

On the placed slice of run s18, the trace stopped with ``160 scan flops without scan_en
on SE``: the placement's timing repair had put a CKINVDCx16 inverter and an INVx3 on a
branch of the shift enable's tree, and the trace knew only INVx cells as inverters, so
it took the CKINVDCx16 for the source. The trace now takes CKINVDCx cells as inverters
too, and counts their inversions as before. Both levels then pass.
