Routing the slice
=================

Run s12 was the first to take the slice past placement, on the placement of run s11. The
clock tree and the repairs after it met setup and hold, and the global route finished
with no overflow. Setup and hold were then repaired on the global routes and only the
nets that the repair touched were routed again. The detailed router left 123,806 markers
after its first pass and 211,814 after its second, most of them shorts on M5 and M6, so
the run was stopped. The router's lines are in ``tools/logs/slice_route_lines.txt``.

Two causes were separated on the tree of s12, each with one detailed pass. After a fresh
global route, without the repair, 13,349 markers were left. With the repair and a second
global route from scratch, 13,408 were left. The incremental route of the repaired nets
was therefore the cause of the blow-up, and the flow now routes globally from scratch
after the repair.

The crowding itself lay where the trial global routes of runs s7 to s11 had found it, on
the memory pin edges either side of the channel, with the tightest gcell on the pin edge
of column R at (119.7, 108.3) um. The router's routability check after the clock tree
was used to judge two changes to placement, each alone and together:

.. list-table::
   :header-rows: 1

   * - Placement
     - Markers foreseen after a first detailed pass
     - Markers a net where they lie
     - Tightest gcell
   * - density 0.68 (s11 and s12)
     - 42,336
     - 3.4
     - 130%, pin edge of column R
   * - density 0.55
     - 30,634
     - 2.5
     - 123%, over column L
   * - density 0.68, 4 um soft blockages
     - 32,767
     - 3.3
     - 123%, pin edge of column R
   * - density 0.55, 4 um soft blockages
     - 25,540
     - 2.5
     - 123%, pin edge of column R

The lower density spreads the channel's logic over the extractor and the resolver, which
the cells fill to only about a quarter. The soft blockages keep the placer out of a 4 um
strip along each memory pin edge, outside the 2 um halo, where every pin needs a way
out. The flow takes both (run s13). The detailed router then closed in three passes and
50 s, finish_route left no marker, and the router's check of the filled layout found
none.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - WNS after the tree (ps)
     - WNS on global routes, repaired (ps)
     - Routed WNS SS (ps)
     - Routed hold WNS SS / FF (ps)
     - Markers after routing
   * - s12
     - 33.0
     - 19.6
     - 11.2
     - -
     - -
     - 211,814, stopped
   * - s13
     - 33.7
     - 5.7
     - -47.0
     - 0.9
     - 23.3 / 10.8
     - 0
   * - s14
     - 33.7
     - 16.8
     - -57.2
     - 2.7
     - 11.8 / 8.0
     - 0
   * - s15
     - 33.7
     - 18.8
     - -14.1
     - 21.1
     - 29.1 / 10.4
     - 0

Run s13 set the memories' delay against the registers' arrival before the memory tree
was fed from the clock pin, and that tree slowed the register tree by some 35 ps. Run
s14 measures the registers again after each delay buffer and stops while the lead is at
least 50 ps. One ``BUFx2`` moves the memories by about 55 ps, so the tree left them
85 ps ahead of the registers' mean, against some 30 ps with a second buffer. After
routing the lead grew to 133 ps in s14 (124 ps in s13), because the memory tree's long
wires from the clock pin are faster extracted than the placement estimate that set
them. Setup into the memories still meets, but with about 80 ps less than planned.
Hold at FF came out 8.0 ps in s14, under the 10 ps margin of the repair, for the same
reason.

The register tree of s13 and s14 was built of RVT buffers up to ``BUFx12`` and clocked
the registers 443 to 507 ps after the slice's pin. With the top's trunk in front, that
missed the budget of 650 ps from the top's pin to any flop (``top_route.rst``). Run s15
builds both trees of SLVT buffers from ``BUFx8`` to ``BUFx24``. The register tree then
came out faster than the memory tree, so the delay now goes ahead of whichever root is
early, here one ``BUFx2`` ahead of the register tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock buffers
     - Register insertion, routed (ps)
     - Memories' lead at the tree / routed (ps)
     - Cells
     - SLVT
   * - s14
     - RVT, up to ``BUFx12``
     - 443.2 to 506.9
     - 85 / 133
     - 41,954
     - 16.1%
   * - s15
     - SLVT, ``BUFx8`` to ``BUFx24``
     - 289.8 to 324.6
     - 51 / 65
     - 39,050
     - 16.4%

Insertion is the late arrival at SS, with the 5% derate, from the slice's clock pin.
Run s15 needed less repair, so it has fewer cells for about the same SLVT share.

The sign-off command's slack and electrical checks were run on the routed DEF of s15
(``signoff run signoff/slice.toml --only slack,electrical``). Every timing and electrical
item passed, with 23.5 ps of setup slack and 10.2 ps of hold slack. Each check failed on
one item alone, the open row of ``signoff/pending`` for that check, which nothing fails
under any more.

Not checked here: the sign-off command's routing, antenna, DRC and LVS checks, and
the SLVT share of s13, which the flow counted with the fill cells included.
