Hold on the header path into the slices
=======================================

The routed top of run t13 missed hold at FF by 0.8 ps on slice 2's header pins, in the
flow's own final timing. The path is the header port, one BUFx4 port buffer in the
top's 4.32 um port column, and the slice's pin. The input counts from the mean clock
arrival at the top's registers (246.1 ps at FF), and the slice's view asked for its
data until 264.6 ps (slice clock pin at 145.5 ps, 8 ps uncertainty and a hold arc of
111.1 ps). The setup slack of the same path at SS was 127 ps. Its hold was +9.1 ps after
repair at global route and +0.9 ps once routed and extracted, and the repair on the
routed top did not win the loss back.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - t14
     - hold repaired at global route with 20 ps instead of 10, on slice s16
     - setup +23.2 ps, hold at FF +6.3 ps; 3,742 hold buffers at the clock tree
   * - t15
     - the same, on slice s17 (new power grid)
     - 6,354 hold buffers at the clock tree for 5,101 endpoints, mostly header pins;
       global route left 458 gcell edges over capacity at x = 5.7 to 6.8 um, in the
       port column at the channel between slices 1 and 2
   * - t16
     - slices clocked about 20 ps ahead of the strip (balancing target), on s17
     - the header paths gained about 11 ps at FF, but sat at +6.5 ps, under the 10 ps
       margin, so 2,751 hold buffers went in at the clock tree and 4,304 at global
       route, which overflowed 499 gcell edges
   * - t17
     - slice s18 holds its header inputs against data 20 ps early; t14's wider margin and
       t16's lead taken back
     - slice: 4,987 hold buffers inside it, setup +15.0 ps, hold at FF +6.8 ps; top:
       1,611 hold buffers at the clock tree, no overflow, setup +16.0 ps, hold at FF
       +5.7 ps (header pins of slice 1), no router marker

The header hold is a budget between the levels. The top launches the 4,352 header bits
at its own registers' mean arrival, and the slices' registers can be clocked about
20 ps later, by the trunk's on-chip variation and the balancing step of 12 ps. The
slice's functional constraints now hold its header inputs against data that changes
20 ps before its mean arrival, so that delay is placed in the slice, where there is room.

Slack figures are the flow's final timing on extracted parasitics, SS for setup and FF
for hold. Runs t15 and t16 stopped at global route, so they have no slack.
