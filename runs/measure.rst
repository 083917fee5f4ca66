Clock, threshold, utilization and channel measurements
======================================================

The requirements (Floorplan and Targets) set four limits that the sign-off command does
not measure across both levels: clock insertion of at most 650 ps and skew of at most
120 ps at SS, from the top's ``clk_core`` pin to any flop of either level, at most 28%
of SLVT cells at each level and in all, and channels of at most 12 um between the
slices. You measure them on the routed layouts with ``make measure``
(``scripts/signoff_checks.mk``), which also gives the utilization of each level.

How the figures are taken
-------------------------

The clock is timed flat, as in ``runs/flat_timing.rst``, in one session for each of SS,
TT and FF, with the top's functional constraints and the clocks propagated. The derates
are then taken off, because insertion and skew are properties of the tree and not of
its variation. The latency of a flop is the late arrival of its active clock edge at its
clock pin, counted from the ``clk_core`` port. Insertion is the largest latency and
skew the spread between the largest and the smallest, over every edge-triggered
register of ``clk_core`` in the top and in the four slices. The memories' clock pins
are left out, since the slice clocks them early on purpose.

The other figures come from the routed DEF of each level and the LEF views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Taken as
   * - SLVT share
     - cells named ``*_ASAP7_75t_SL`` over all standard cells, without fill, decap and
       taps, with the slice counted once for each of its instances in the total
   * - Utilization
     - standard cells with taps, and macros, over the core, which is the extent of the
       rows, without fill and decap
   * - Channels
     - the gap between neighbouring slices, and between the end slices and the core's
       north and south edges

The run fails with status 1 on a missed limit and with status 2 when a figure cannot be
taken, for example on a cell master with no LEF, a cell with no threshold flavour in its
name, no slice instance, a corner whose clock session fails, or a layout that changed
since the flow stamped it or during the run. The limits can be tightened on the command
line (``--max-insertion``, ``--max-skew``, ``--max-slvt``, ``--max-channel``).

Results
-------

The latest run is of top run t17 on slice run s18 (``final.def`` of the top ``fdf74bb1827b``, of
the slice ``605db9bd27ed``), from the flow of commit bfdf911. It took 41 s and passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Insertion at SS, TT, FF
     - 650 ps at SS
     - 433.4, 342.7, 297.2 ps
   * - Skew at SS, TT, FF
     - 120 ps at SS
     - 51.0, 46.5, 49.2 ps
   * - SLVT share, slice, top, all
     - 28%
     - 20.1%, 12.7%, 18.1%
   * - Utilization, slice and top
     -
     - 60.7%, 72.4%
   * - Channels
     - 12 um
     - 9.96 to 10.24 um

The slices' flops lie from 398.2 to 433.4 ps at SS and the top's from 382.4 to
417.4 ps. The SLVT share of the slice rose from 16.4% (run s15) with the hold buffers
on its header inputs.

The earlier run below is of top run t12 on slice run s15 (``final.def`` of the top ``5b9cbe36a131``,
of the slice ``a4a140188667``). It took 73 s and passed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops
     - Latency (ps)
     - Skew (ps)
     - Slice clock pins (ps)
   * - SS
     - 43,332
     - 394.86 to 436.73
     - 41.86
     - 170.76 to 173.90
   * - TT
     - 43,332
     - 304.69 to 348.77
     - 44.09
     - 139.63 to 143.03
   * - FF
     - 43,332
     - 254.78 to 304.69
     - 49.92
     - 124.40 to 127.90

At SS the top's 9,304 flops lie between 394.86 and 420.38 ps and the slices' 34,028
between 400.45 and 436.73 ps. The latest flop is
``u_slice1/g_condition[9].u_lookup.vector[34]``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - SLVT share
     - Utilization
   * - slice
     - 39,050
     - 6,418
     - 16.44%
     - 60.47%
   * - top
     - 63,335
     - 9,049
     - 14.29%
     - 72.46%
   * - all, four slices
     - 219,535
     - 34,721
     - 15.82%
     - 

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
   * - south end, below ``u_slice3``
     - 10.008
   * - ``u_slice3`` to ``u_slice2``
     - 10.008
   * - ``u_slice2`` to ``u_slice1``
     - 9.960
   * - ``u_slice1`` to ``u_slice0``
     - 10.008
   * - north end, above ``u_slice0``
     - 10.236

Before and after
----------------

The first run of the clock measurement, on top run t11 and slice run s14, failed::

    measure: SS       43332              618.53    689.26      70.73  u_slice1/u_loader.wild[526]$_SDFFE_PP0P_/CLK
    measure: FAIL, insertion 689.26 ps at SS over 650.0 ps

The top's path to the slices' clock pins took 243 to 253 ps of it, and the slices'
own trees the rest. The clock trees of t12 and s15 (``runs/top_route.rst``) were built
after that, and took the latest flop to 436.73 ps. The same early run stopped before the
threshold, utilization and channel figures on a fault of the script in reading the
memories' LEF, which was mended before the run above.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - t11 on s14
     - t12 on s15
   * - Insertion (ps)
     - 689.26
     - 436.73
   * - Skew (ps)
     - 70.73
     - 41.86
   * - Arrival at the slices' clock pins (ps)
     - 242.57 to 252.54
     - 170.76 to 173.90
   * - Result
     - fail
     - pass

Top run t13 on slice run s15 (``final.def`` of the top ``df904ec19b35``) also passes,
in 65 s. At SS its
insertion is 445.62 ps and its skew 40.47 ps. Its SLVT share is 12.03% at the top and
15.18% in all, and its utilization 72.42%. The slice and the channels are unchanged.

The flow's own figures for t12 add the late arrival at the slices' pins to the slice's
late insertion, about 513 ps and a spread of about 99 ps with the 5% derate. The flat
figures without derates are those above.

Failing inputs
--------------

``make measure-faults`` passes only if both of these runs fail with status 1. They were
run on t12 and s15. With ``--max-skew 20``, given for the demonstration only::

    measure: FAIL, skew 41.86 ps at SS over 20.0 ps

With a copy of the top's DEF in which ``move_block.py`` moved ``u_slice1`` 3 um north::

    measure: channel between   u_slice2 and u_slice1   12.960 um
    measure: channel between   u_slice1 and u_slice0    7.008 um
    measure: FAIL, channel u_slice2 and u_slice1 12.960 um over 12.0 um

The target took 2.9 min.

Not checked
-----------

``clk_fab`` serves only the bridge and is not measured. The latencies rest on the kit's
one set of extraction rules and on the memories' typical view, which does not enter the
clock path. The SLVT share counts cells, not area.
