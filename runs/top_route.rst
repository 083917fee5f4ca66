Clock trunk and routing of the top
==================================

Run t10 was the first to take the top past placement, on the hand-off views of the
routed slice of run s13. The clock runs from ``clk_core`` to a trunk of three
``BUFx16f`` buffers at x = 188.04 um, in the middle of the statistics logic, with the root
at y = 516.40 um and one buffer for each half. Each port has a tap next to its slice's
clock pin and one in the statistics logic, and the tree builder worked only below the
statistics taps and on ``clk_fab``. The slice's insertion, 416.7 ps at the sharpest input
slew, was read from its SS view. Nine or ten ``BUFx2`` ahead of each statistics tap then
brought each port's own registers within 12 ps of its slice's registers.

The global route finished with no overflow, the tightest gcell at 96% of what the
detailed router fills with ease, and the detailed router closed in six passes and 23 s.
No marker was left after finish_route or in the check of the filled layout
(``tools/logs/top_route_lines.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - t10
     - t11
   * - Slice run under it
     - s13
     - s14
   * - Setup WNS at SS / FF (ps)
     - 22.8 / 210.4
     - 14.9 / 206.4
   * - Hold WNS at SS / FF (ps)
     - 22.4 / 2.9
     - 22.8 / 10.1
   * - TNS, setup and hold (ps)
     - 0
     - 0
   * - Global route overflow, router markers
     - 0, 0
     - 0, 0
   * - Late insertion of the top's own ``clk_core`` registers (ps)
     - up to 690.2
     - 666.2 to 702.5
   * - Late arrival at the slices' clock pins (ps)
     - 264.4
     - 263.1 to 273.6
   * - Late insertion inside the slice (ps)
     - 427.5 to 492.8
     - 443.2 to 506.9
   * - Cells, without fill and taps
     - 66,311
     - 69,458
   * - SLVT share
     - not counted
     - 22.2%
   * - Utilization, cells and macros over the core
     - 73%
     - 73%

Run t11 is the flow as committed, built from a clean build together with s14. The
repair on extracted routes kept one round in t11, which raised hold at FF to 10.1 ps.
In t10 it kept none and hold at FF stayed at 2.9 ps, because the extracted wires are
faster than the global routes that the earlier repair saw.

The budget of 650 ps of insertion from the top's pin to any flop is missed. In t11 the
latest flop in a slice is clocked at about 274 + 507 = 781 ps, and the top's own
registers, delayed to match, at 666 to 703 ps. About 270 ps are spent from the pin to
the slices' pins, in the port driver, three trunk levels and a tap over some 640 um of
wire, and 443 to 507 ps inside the slice. The spread over both levels, from 666 ps at
the top to 781 ps in a slice, is about 115 ps against the limit of 120 ps, read from
these figures and not measured flat. The slice's tree would have to be faster, or the
trunk shorter, to meet the insertion budget, and the top's registers would follow.

The SLVT share over all levels of t11, four slices of s14 and the top, is 17.9%
(42,403 of 237,274 cells). Not checked here: flat timing of both levels and the sign-off
command's checks of the top. The SLVT share of t10 was counted with the fill cells
included and is not given.
