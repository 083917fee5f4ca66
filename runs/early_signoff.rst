Early sign-off of the placed levels
===================================

Both placed levels were given to the sign-off command's early run, each
with its own output folder::

    signoff run signoff/slice.toml --early build/flow/slice/place.def --out build/flow/slice/early
    signoff run signoff/top.toml --early build/flow/top/place.def --out build/flow/top/early

.. list-table::
   :header-rows: 1

   * - Level and run
     - Verdict
     - Checks passed
     - Timed endpoints
     - Run time
   * - slice, s7
     - ``SIGNOFF PARTIAL``
     - lock, placement (taps), exceptions, constrained, sdc
     - 61,872
     - 168 s
   * - top, t3
     - ``SIGNOFF PARTIAL``
     - lock, placement (taps), exceptions, constrained, sdc
     - 75,111
     - 271 s
   * - slice, s9
     - ``SIGNOFF PARTIAL``
     - the same five
     - 61,872
     - 165 s
   * - top, t4
     - ``SIGNOFF PARTIAL``
     - the same five
     - 75,111
     - 251 s
   * - slice, s11
     - ``SIGNOFF PARTIAL``
     - the same five
     - 61,872
     - 149 s
   * - top, t9
     - ``SIGNOFF PARTIAL``
     - the same five
     - 78,747
     - 278 s

PARTIAL is the best verdict of an early run. The top's run notes that its four
multicycle paths on the scan ports rest on the project's reasoning (``top_scan_ports.rst``),
and that ``rst_core_n`` is timed by its ``set_max_delay`` alone.

The early run judges neither slack nor clocks, so the misses at placement in
``README.rst`` do not show here.
