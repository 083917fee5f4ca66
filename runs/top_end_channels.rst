Channels at the ends of the top's slice column
==============================================

A trial global route of the placed top, on M2 to M7 and apart from the flow, finished
with congestion (``tools/logs/top_global_route_trial.txt``). All 766 congested gcells of
its report lay along the south edge, at y = 0 to 50 um and x = 80 to 180 um, under
slice 3.

Slice 3 sat 2.2 um above the die's edge, and the scan pins were spread along the whole
south edge. The 160 scan wires to the slices and the top's own chains had to run in
that gap, since the top routes over a slice only on M7. Slice 0's north edge, where its
configuration pins are, had the same 2.2 um under the die's north edge.

The top now has a 10 um channel above slice 0 and below slice 3, like those between
the slices, and its scan pins sit on the south edge under the strip. The die grows from
1015.20 to 1033.02 um. The same trial then routed in 2.4 s without congestion.

.. list-table::
   :header-rows: 1

   * - End channels
     - Trial global route
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - 2.2 um
     - 766 congested gcells
     - -46.4
     - -490
   * - 10 um
     - no congestion
     - -129.7
     - -2,071

Both trials ran on the top's RTL as it stood in the work tree, which held the RTL owners'
changes in progress (a register stage for the configuration port beside each slice), so
their slack is not that of the committed RTL. On the committed RTL, copied aside, the
10 um channels give run t6 (-156.5 ps, -8,712 ps), against -166.0 ps and -9,590 ps for
t4 without them. The slack moves by some tens of picoseconds between placements of the
same netlist, so the channels were chosen for the routing alone. Detailed routing has
not been run.
