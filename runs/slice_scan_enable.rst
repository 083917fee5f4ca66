Shift enable of the slice at the functional period
==================================================

The flow leaves ``scan_en`` and ``scan_mode`` free, so that shift paths get hold
repair later. In run s3 that timed the shift enable's own paths at the functional
period: ``scan_en`` enters with a 50% budget and drives the SE pin of every flop through
a tree of some 8,500 loads. Of the 31 failing register groups, 27 started at
``scan_en``::

    g_condition          2114 ends worst -249.1 tns -217334.6 from scan_en
    u_extractor.meta_q    358 ends worst -237.2 tns  -68001.5 from scan_en

In sign-off both inputs are constant in the functional and capture modes, and they
switch at the 10 ns shift rate in shift mode. The flow now removes the setup check from
these two ports only, after it reads the functional constraints, and keeps their hold
check. The sign-off constraints do not have this exception.

.. list-table::
   :header-rows: 1

   * - Run
     - Test inputs
     - WNS (ps)
     - TNS (ps)
   * - s3
     - timed at 740.7 ps
     - -374.5
     - -840,458
   * - s4
     - hold only
     - -438.4
     - -257,443

The worst path of s4 is again the reset into the loader, now through undersized gates,
which ``slice_repair_timing.rst`` follows.
