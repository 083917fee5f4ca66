Clock trunk and routing of the top
==================================

Run t10 was the first to take the top past placement, on the hand-off views of the
routed slice of run s13. The clock runs from ``clk_core`` to a trunk of three
``BUFx16f`` buffers at x = 188.04 um, in the middle of the statistics logic, with the root
at y = 516.40 um and one buffer for each half. Each port has a tap next to its slice's
clock pin and one in the statistics logic, and the tree builder worked only below the
statistics taps and on ``clk_fab``. The slice's insertion, 416.7 ps at the sharpest input
slew, was read from its SS view. Nine or ten ``BUFx2`` ahead of each statistics tap then
brought each port's own registers within 12 ps of its slice's registers (four or five
in t12, whose slice is faster).

In every run the global route finished with no overflow and the detailed router closed
in six to eight passes and about 23 s. No marker was left after finish_route or in the
check of the filled layout (``tools/logs/top_route_lines.txt``). The tightest gcell of
t12, in the header port buffer column west of slice 1, asked for 114% of what the
detailed router fills with ease.

.. list-table::
   :header-rows: 1

   * - Figure
     - t10
     - t11
     - t12
     - t13
   * - Slice run under it
     - s13
     - s14
     - s15
     - s15
   * - Clock buffers of both levels
     - RVT
     - RVT
     - SLVT
     - SLVT
   * - Setup WNS at SS / FF (ps)
     - 22.8 / 210.4
     - 14.9 / 206.4
     - 5.1 / 205.7
     - 32.2 / 215.0
   * - Hold WNS at SS / FF (ps)
     - 22.4 / 2.9
     - 22.8 / 10.1
     - 25.4 / 0.9
     - 21.6 / -0.8
   * - TNS, setup and hold (ps)
     - 0
     - 0
     - 0
     - 0 / -5.9
   * - Global route overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Late insertion of the top's own ``clk_core`` registers (ps)
     - up to 690.2
     - 666.2 to 702.5
     - 414.6 to 441.4
     - 425.4 to 445.2
   * - Late arrival at the slices' clock pins (ps)
     - 264.4
     - 263.1 to 273.6
     - 185.2 to 188.5
     - 191.3 to 197.7
   * - Late insertion inside the slice (ps)
     - 427.5 to 492.8
     - 443.2 to 506.9
     - 289.8 to 324.6
     - 289.8 to 324.6
   * - Latest flop in a slice, from the top's pin (ps)
     - about 757
     - about 781
     - about 513
     - about 522
   * - Spread over both levels (ps)
     - -
     - about 115
     - about 99
     - about 97
   * - Cells, without fill and taps
     - 66,311
     - 69,458
     - 63,335
     - 62,502
   * - SLVT share
     - not counted
     - 22.2%
     - 14.3%
     - 12.0%
   * - Utilization, cells and macros over the core
     - 73%
     - 73%
     - 72%
     - 72%

Insertion is the late arrival at SS with the 5% derate, counted from the top's clock pin
with its driving cell, and read from each level's own report. The figures through a
slice add the arrival at its clock pin to the slice's own insertion, so they were not
measured flat.

Runs t10 and t11 missed the budget of 650 ps of insertion from the top's pin to any
flop. About 270 ps were spent from the pin to the slices' pins, in the port driver, three
trunk levels and a tap over some 640 um of wire, and up to 507 ps inside the slice. Run
t12 builds the trunk, the taps and both levels' trees of SLVT buffers, with the slice of
run s15 under it. The latest flop is then clocked at about 513 ps, and the spread over
both levels, from 415 ps at the top to 513 ps in a slice, is about 99 ps against the
limit of 120 ps.

The repair on extracted routes kept one round in t11, which raised hold at FF to 10.1 ps.
In t10 and t12 it kept no round that improved hold, so hold at FF stayed under the 10 ps
margin of the earlier repair (2.9 and 0.9 ps), because the extracted wires are faster
than the global routes that the earlier repair saw. In t12 it left four pins at or over
the router's own slew and load limits, while the final report of the SDC's limits lists
none. The SLVT share over all levels of t12, four slices of s15 and the top, is 15.8%
(34,721 of 219,535 cells).

The project's own clock measurement, flat and without derates from the top's pin after
its driving cell, confirmed the budget on t12.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, all flops (ps)
     - Skew (ps)
     - Slices' flops (ps)
     - Top's flops (ps)
   * - SS
     - 394.9 to 436.7
     - 41.9
     - 400.5 to 436.7
     - 394.9 to 420.4
   * - TT
     - 304.7 to 348.8
     - 44.1
     - 316.6 to 348.8
     - 304.7 to 326.1
   * - FF
     - 254.8 to 304.7
     - 49.9
     - 273.6 to 304.7
     - 254.8 to 273.7

Flat timing of t12 with its four slices, in all three modes at SS and FF, failed on
setup at SS by 5.15 ps, on three header bits of slice 2 alone, TNS -12.8 ps::

    func     SS  setup       -5.15  hdr2_data[845] -> u_slice2/u_extractor.in_data_q[845]$_DFF_P_/D

The top timed these paths through the slice's view with 5.1 ps to spare. Flat hold was
25.4 ps at SS and 3.1 ps at FF, and every shift and capture check met.

Run t13 repairs the top's setup from the tree on with a margin of 15 ps. The header
paths into the slices then came out 31.5 ps or more flat, and flat timing of t13 passed
in every mode and corner: 21.1 ps of setup at SS, inside a slice, and 7.4 ps of hold at
FF. Through the slice's view the top reads hold at FF 0.8 ps short, on the slices'
header pins (``u_slice2/hdr_data[845]``, TNS -5.9 ps), which flat timing of the same
paths does not show. The clock measurement of t13 gave 405.2 to 445.6 ps of insertion and
40.5 ps of skew at SS, 313.3 to 356.1 ps and 42.8 ps at TT, and 261.7 to 311.1 ps and
49.4 ps at FF. Its SLVT share over all levels is 15.2%.

Not checked here: the sign-off command's checks of the top. The SLVT share of t10 was counted with the
fill cells included and is not given.
