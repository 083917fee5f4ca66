Width of the slice's central channel
====================================

Run s7 met the placement target, but a trial global route of its placed database, run
apart from the flow with the kit's layer adjustment of 0.25 on M2 to M6, showed the
congestion that the plan names as the slice's main routing risk. 25,235 gcell edges
were over their adjusted capacity, 18% of the die asked for more than detailed routing
can fill, and the worst spot, at (83.2, 99.2) um, asked for 142%. The router's own lines
are in ``tools/logs/slice_global_route_trial.txt``.

Nearly all of the overfull gcells lay between x = 70 and 120 um, in the channel and on
the pin edges of the two memory columns, where ten 64x256 face each other with some 2,600
pins a side. The resolver zone east of column R held little more than the output
registers and was mostly empty in the picture. The channel was therefore widened at the
resolver's expense, keeping the core and the extractor as they were.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel (um)
     - Resolver (um)
     - WNS (ps)
     - TNS (ps)
     - Overfull gcell edges
     - Tracks over 115%
     - Peak
   * - s7
     - 30
     - 20
     - -29.5
     - -44.9
     - 25,235
     - 13,982
     - 142%
   * - s8
     - 36
     - 14
     - 11.0
     - 0
     - 13,038
     - 2,865
     - 137%
   * - s9
     - 40
     - 10
     - 6.9
     - 0
     - 7,405
     - 964
     - 138%

The flow keeps 40 and 10 um. Timing differs by less than the placement's own noise
between s8 and s9, while the overfull edges fall by almost half again. The peak moved
to the pin edge of column R (119.7, 106.0 um). The placer's routability option was also
tried on s7 and gave the same layout, byte for byte, so it is not set.

Detailed routing has not been run, so whether 13% of the die over capacity closes is
not known yet.
