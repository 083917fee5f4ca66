Testbench, coverage and mutants
===============================

The sign-off command ran the testbench's nine runs at both levels (the slice
is tested where it stands, in all four places of the top), then coverage and
the mutation check, on the RTL of commit 8c5502a and the cases of the same day.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - bench
     - 12 of 12 items, 57 s
     - 13 of 13 items, 61 s
   * - lines and branches covered
     - 99.3%, 99.2%
     - 99.7%, 99.6%
   * - mutants caught, all draw
     - 28 of 30
     - 29 of 30
   * - mutants caught, control draw
     - 20 of 20
     - 19 of 20

Every run prints ``FIGURE latency_cycles 14`` and the workload
``FIGURE headers_per_cycle 1.000``.

Survivors and the tests that answer them
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changed
     - Test added
     - Now
   * - slice 9
     - one bit of inner frame byte 59 in the extractor's realigned window
       (inner TCP flags or the low byte of the inner source port, by shift)
     - four pairs of parse frames with that bit clear and set
     - caught by ``test=parse``
   * - slice 18
     - the outer IPv4 fit check with one VLAN tag held true
     - frames with one tag at lengths 34 to 38, and IPv6 limits with one and two tags
     - caught by ``test=parse``
   * - top 12
     - a constant of the gap's saturation compare
     - twenty gaps at and around 2^40 ns and across the 2^48 wrap, each in its own snapshot
     - caught by ``test=stats``
   * - top 94
     - the engine's clear bit captured in every cycle, not only at the request
     - a port's snapshot with clear held back by full-rate hits while another
       port takes one without clear
     - survives

Each new test was seen failing on an RTL copy with the mutant made by hand.
The rerun of the slice's check caught 30 of 30 and 20 of 20. Mutant 94 still
survives at the top: the host registers keep one clear bit for each port and
write it only with that port's request, so by reading of the RTL the mutant
changes no output. The command's proof of that did not finish within its time,
so it stays a survivor; no test can catch it. The hand-made variant in which
one clear line serves all four ports is caught by the new test.
