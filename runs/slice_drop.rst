Static drop of the slice
========================

The slice's whole sign-off of commit b0c8cd1 failed its drop limit on VSS (1.648%
against 1.5%). The sign-off command feeds the slice over its 45 M6 pin straps of each
net, at 194.8 mW. The voltage files of that run showed where the drop lies:

* The twenty 64x28 memories were the twenty worst points of both nets (VDD 9.0 mV,
  VSS 8.4 to 11.5 mV), against 1.5 mV at the 64x256 memories, which draw 4 mW each to
  their 1 mW. A 64x28 memory is 6 um tall, so only one or two M6 straps of each net
  cross it, and the M5-to-M6 vias at those crossings carry all of its current. The
  drop repeated every 54 um in y, with the memories' position against the M6 pitch.
* The worst standard cells (6.9 mV) were clock buffers at the west edge of column L,
  below the column of small memories.

Run s16 doubled the M5 straps over the 64x28 memories (a macro grid of their own,
1.35 um pitch). The memories then dropped less than the cells around them, and the
worst points moved to two clock buffers at (43.96, 31.05) and (43.09, 31.32) um. A
picture of the grid there shows the cause: the rows west of column L end at the
vector memories' halo, the core's M5 strap at x = 44.58 um falls inside that halo and is
removed, and the last 5.4 um of each row is fed from the strap at 39.2 um alone. Run s17
halved the core's M5 pitch as well (2.7 um), so that no row end is more than 2.7 um from
a strap.

.. list-table::
   :header-rows: 1

   * - Run
     - M5 pitch, core and 64x28
     - VDD drop
     - VSS drop
     - Worst point
     - Setup WNS at SS
   * - s15
     - 5.4 and 2.7 um
     - 1.29%
     - 1.65%
     - 64x28 memories
     - +21.1 ps
   * - s16
     - 5.4 and 1.35 um
     - 1.52%
     - 1.53%
     - clock buffers at a row end
     - +21.1 ps
   * - s17
     - 2.7 and 1.35 um
     - 0.79%
     - 1.04%
     - 64x28 memories
     - +5.0 ps

Drops are the sign-off command's (``--only power,ir``) on each run's routed slice; the
power is 194.8 to 195.1 mW. The closer straps take M5 tracks: the global route's first
overflow grew from 16,078 to 20,220 gcell edges, setup after repair at global route went
from -14.1 to -51.1 ps, and the routed slice ended at +5.0 ps instead of +21.1 ps, with no
overflow and no router marker. Hold at FF is +7.9 ps.
