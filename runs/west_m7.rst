More M7 over the slices' west part (run t27)
=============================================

Why
---

On the committed flow's layout (run t26), the flat drop check fails at the memories of
the slices' west column: the top's share reads 1.87% on VDD and 2.07% on VSS (at most
1.5%) and the whole drop 3.09% on VSS (at most 3%), with each memory drawing its power
along its rails (record "Flat static drop of the top with its slices"). Scaling one
layer's resistance at a time put most of the top's share in its M7 straps, which carry
the current of the slices' west part along y to feed points 40 um apart: with M7 at
half its resistance the memories passed (1.32% share, 2.37% whole on VSS).

The top routes signals on M7 only near its west edge (x under 10 um, the header ports'
buffers) and east of the slices' middle (x over 110 um, most of it from 170 um on, the
result and configuration buses and the clock trunk): in t26, 97 of its 2,418 M7 wire
segments lie at x under 10 um, none between 10 and 110 um, and 52 between 110 and
170 um.

Change
------

A second set of M7 straps, one of each net in every 2.7 um, between the straps of the
first set, from x = 12.6 to 110.4 um over the whole height of the die (``strap_m7_west``
in ``flow/top.tcl``). They are 0.416 um wide: at 0.544 um, 0.106 um from the first set's
straps, the grid generator dropped them without a message, while at 0.416 um they keep
0.198 um from them. The feed points follow the straps (``scripts/power_sources.py``):
3,250 a net in place of 2,288, since the chip's M8 straps cross the new straps too.
The slices, the RTL and every other setting are those of t26.

Results
-------

The top's flow from the floorplan on, with four threads, on the slice of s20:

.. list-table::
   :header-rows: 1

   * - Figure
     - t26
     - t27
   * - Setup WNS, SS (flow)
     - +9.6 ps
     - +22.5 ps
   * - Hold WNS, worse of SS and FF (flow)
     - +9.8 ps
     - +12.4 ps
   * - Overflow after global routing, router markers
     - 0, 0
     - 0, 0
   * - Flat timing, every mode, SS and FF (``make flat-timing``)
     - worst +3.56 ps
     - worst +3.56 ps
   * - Clock insertion, skew at SS (``make measure``)
     - 452 ps, 41 ps
     - 458 ps, 39 ps
   * - SLVT share in all (``make measure``)
     - 15.9%
     - 16.0%
   * - Top utilization (``make measure``)
     - 72.4%
     - 72.4%

A partial sign-off run of t27, ``signoff run signoff/top.toml -j 4 --only
slack,electrical`` (39 minutes), passed both: slack 63 of 63 items, worst setup +14.2 ps
and worst hold +12.0 ps (t26's whole run wrote +8.1 ps and +11.4 ps), and electrical 19 of 19.

The other checks of ``make test`` that read the layout (router markers and slack against
the open items, equivalence of both routed netlists, the early sign-off, the placed
macros and grid, the floorplan targets, the scan shift and the four-state reset) passed
on t27.

Flat drop (``make flat-ir``), with each memory drawn along its rails, the top's instance
powers of t27's partial run (``signoff run signoff/top.toml --only power,ir``: 1083.1
mW, with each slice at its run's 195.1 mW) and the slices' of s20's whole run. The
check passes (exit 0):

::

    net  figure                              mV      %  limit  t26 (%)
    VDD  top share at slice cells          3.06   0.44    1.5  0.72
    VDD  top share at slice macros         8.41   1.20    1.5  1.87
    VDD  top share at top cells            8.34   1.19    1.5  0.94
    VDD  top share at top macros           7.04   1.01    1.5  1.00
    VDD  total cells                       8.34   1.19    3.0  1.34
    VDD  total macros                     11.37   1.62    3.0  2.28
    VSS  top share at slice cells          3.87   0.55    1.5  0.99
    VSS  top share at slice macros         9.40   1.34    1.5  2.07
    VSS  top share at top cells            9.24   1.32    1.5  1.29
    VSS  top share at top macros           7.53   1.08    1.5  1.08
    VSS  total cells                       9.24   1.32    3.0  1.29
    VSS  total macros                     16.72   2.39    3.0  3.09

Every figure is within its limit. At the top's own cells the check reads a little more
than on t26 (1.19% in place of 0.94% on VDD, at a clock buffer of the statistics
strip); that part of the grid did not change, and the placement did.

``make signoff`` now compares the feed points that it writes from the routed top with
the committed ``signoff/top_sources.toml`` and stops if they differ; given the t26 file
against this layout, the comparison failed as it should.

The sign-off command's drop check in the same partial run, with the slices' powers of
s20's whole run::

    OPEN  ir
        fail drop/VDD: 2.1334 % (at most 1.5), 14.9 mV at u_slice0 (88.56, 897.321)
        fail drop/VSS: 2.2396 % (at most 1.5), 15.7 mV at u_slice0 (88.56, 896.937)
        note: static, with ideal supplies: VDD at the 3250 points of power.sources; VSS at the 3250 points of power.sources

(t19 read 4.61% and 4.31% there.) Both worst figures lie at the node at which the
command's solver draws a whole slice's current, near the slice's middle, as in every
earlier run. Read from the check's voltage files (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of that run), the worst of the top's own instances are 6.97 mV
(0.99%) on VDD and 7.36 mV (1.05%) on VSS, both at x = 88 um between slices 1 and 2.
So the command's figure is that of its one-node model of a hardened block: the two
solvers gave 4.59% and 1.42% for the same lumped model of t19 (record "Flat static drop
of the top with its slices"). The drop item of the top stays open in ``signoff/pending``
as a fault of the command ('tool:'), with the flat drop check standing in.
