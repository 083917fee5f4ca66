Flat static drop of the top with its slices
===========================================

The sign-off command's drop check solves each level alone. At the top, each slice is one
block instance that draws the slice's whole power (195.1 mW) from one node, which the
solver joins to the slice's M6 supply pins near the middle of the slice. The slice's own
cells draw that current through all of its pins. The requirements set 3% of a rail for
the whole drop, which the plan shares as 1.5% for a slice and 1.5% for the top.

``scripts/flat_ir`` (``make flat-ir``, run by ``make signoff`` after both whole runs)
solves both levels as one network:

- ``make_def.py`` writes a flat supply view: the top's cells and regfiles, each slice's
  cells and memories moved to the slice's place (and flipped for a slice placed FS), and
  the supply wires and vias of both levels. Fill and tap cells, which draw nothing, are
  left out.
- ``solve.tcl`` runs the layout tool's power grid solver on it, with the kit's layer
  resistances (from ``setRC.tcl``: resistance per micron at the minimum width; M8, M9
  and V9 take M7's and V8's), the instance powers of each level's own sign-off run, and
  a source the width of the strap at each of the top's feed points. It also solves the
  slice alone, fed over all of its supply pins, as the sign-off command feeds it.
- ``run.py`` refuses powers from a sign-off run whose report does not list the same
  layout, and judges for each supply: the whole drop at every instance against 3%, and
  the top's share against 1.5% (at a slice instance, its flat drop less its drop in the
  slice alone; at a top instance, its whole drop). Standard cells and memories are given
  apart.
- Memories and regfiles: a block instance draws its power at one node in both tools'
  solvers. ``run.py`` now has ``make_def.py --spread`` draw each memory and regfile as
  its M4 supply rails (those on which a via of the grid lands) with a small
  tap cell every 1.35 um along each pair of rails, and the solver shares the macro's
  power equally among its taps, as an array draws it along its rails. The slice alone
  is written the same way (``--alone``). ``run.py --lumped-macros`` gives the earlier
  model, with each macro at one node; the results below up to "Result on run t26" are of
  that model.

Checks of the method
--------------------

On the layout of commit b8ade7a (run t19), with the instance powers of that layout's
partial sign-off run (``--only ir``):

.. list-table::
   :header-rows: 1

   * - Model
     - Solver
     - VDD drop
   * - Top with lumped slices, the sign-off command's model (this script's ``lumped`` mode)
     - OpenROAD's
     - 4.59%
   * - Same, the sign-off command's own check
     - OpenROAD's, run by the command
     - 4.61%
   * - Same
     - the layout tool's
     - 1.42%
   * - Slice alone, fed over its pins
     - the layout tool's
     - 0.83% (VSS 1.07%)
   * - Slice alone, the slice's own sign-off run
     - OpenROAD's, run by the command
     - 0.79% (VSS 1.04%)

So the script's resistances, sources and powers reproduce the command's figure to
0.02 points with the same solver. The two solvers agree on the slice alone, but differ by
a factor of three on the lumped slices: where the block's current enters its pins is a
choice of each solver, not of the design.

The flat model was solved by both solvers on the same inputs:

.. list-table::
   :header-rows: 1

   * - Figure (mV)
     - layout tool, VDD
     - OpenROAD, VDD
     - layout tool, VSS
     - OpenROAD, VSS
   * - top share at slice cells
     - 10.04
     - 10.41
     - 13.32
     - 12.68
   * - top share at slice memories
     - 21.71
     - 23.28
     - 22.63
     - 24.40
   * - whole drop at cells
     - 14.51
     - 13.52
     - 14.48
     - 13.31
   * - whole drop at memories
     - 25.80
     - 28.70
     - 30.02
     - 31.66

Each of the layout tool's solves took under 20 s; the four solves of the run with
OpenROAD's solver took about half an hour together.

Result on run t19
-----------------

On the layout of run t19, the flow of commit b8ade7a, the check fails (exit 1), with
the same figures from the instance powers of the partial run above and from those of
the top's whole run of that layout:

::

    net  figure                              mV      %  limit  verdict
    VDD  top share at slice cells         10.04   1.43    1.5  pass
    VDD  top share at slice macros        21.71   3.10    1.5  FAIL
    VDD  top share at top cells            9.37   1.34    1.5  pass
    VDD  top share at top macros           9.92   1.42    1.5  pass
    VDD  total cells                      14.51   2.07    3.0  pass
    VDD  total macros                     25.80   3.69    3.0  FAIL
    VSS  top share at slice cells         13.32   1.90    1.5  FAIL
    VSS  top share at slice macros        22.63   3.23    1.5  FAIL
    VSS  top share at top cells            9.54   1.36    1.5  pass
    VSS  top share at top macros           9.90   1.41    1.5  pass
    VSS  total cells                      14.48   2.07    3.0  pass
    VSS  total macros                     30.02   4.29    3.0  FAIL

The top's share is largest in each slice's west part, at x = 20 to 60 um, where the
extractor and the column of twenty address and tag tables draw the most current per
area; it falls to 2 to 3 mV in the east part. So the open drop item of the top is not
only a matter of where the command's solver puts the slice's current: with every cell
drawing its own, the top's grid over the slices' west part still takes more than its
1.5%.

Trial grid
----------

Run t22 put the top's M7 straps at 2.7 um in place of 5.4 um (0.544 um is the widest
M7 that the kit's width table allows), which doubles the feed points to 2,288 a net,
and run t26 is the flow with that grid (record "Configuration paths, grid and port
buffers"). A model of the change on the flat view of t19, with the top's M7 straps
twice as wide and the feed points unchanged, brought the top's share at slice cells
from 10.0 to 5.1 mV on VDD and from 13.3 to 7.6 mV on VSS. The results of the check on
t26 are below.

Result on run t26
-----------------

Run t26 is the layout of the flow with the new grid, the two-cycle configuration paths
and the slice of run s20. The top's instance powers are those of its partial run (``--only slack,electrical,ir``)
and the slices' those of s20's whole run (SIGNOFF PASS). The check fails (exit 1) on
the memory nodes only:

::

    net  figure                              mV      %  limit  verdict
    VDD  top share at slice cells          5.02   0.72    1.5  pass
    VDD  top share at slice macros        13.28   1.90    1.5  FAIL
    VDD  top share at top cells            7.14   1.02    1.5  pass
    VDD  top share at top macros           7.34   1.05    1.5  pass
    VDD  total cells                       9.33   1.33    3.0  pass
    VDD  total macros                     17.40   2.49    3.0  pass
    VSS  top share at slice cells          6.91   0.99    1.5  pass
    VSS  top share at slice macros        13.95   1.99    1.5  FAIL
    VSS  top share at top cells            9.02   1.29    1.5  pass
    VSS  top share at top macros           7.39   1.06    1.5  pass
    VSS  total cells                       9.02   1.29    3.0  pass
    VSS  total macros                     21.31   3.04    3.0  FAIL

The top's share at the slices' standard cells fell from 1.43% and 1.90% to 0.72% and
0.99%. What fails is the node at which each address or tag table of the slices' west
column draws its 1 or 4 mW, at x = 41.8 um; in the slice alone that node reads up to
1.07% on VSS.

Memories along their rails, on run t26
--------------------------------------

The same inputs as above (t26's layout, the top's partial run and s20's whole run), with
each memory and regfile drawn along its rails (the default of ``run.py`` since this
section; ``--lumped-macros`` reproduced the report above line for line). The check
fails (exit 1):

::

    net  figure                              mV      %  limit  verdict
    VDD  slice alone macros                3.29   0.47      -  shown
    VDD  top share at slice cells          5.02   0.72    1.5  pass
    VDD  top share at slice macros        13.08   1.87    1.5  FAIL
    VDD  top share at top macros           7.03   1.00    1.5  pass
    VDD  total macros                     15.93   2.28    3.0  pass
    VSS  slice alone macros                7.92   1.13      -  shown
    VSS  top share at slice cells          6.96   0.99    1.5  pass
    VSS  top share at slice macros        14.51   2.07    1.5  FAIL
    VSS  top share at top macros           7.54   1.08    1.5  pass
    VSS  total macros                     21.61   3.09    3.0  FAIL

So the memory figures are not an artefact of the one-node model: drawn along their
rails, the tables of the west column read much as before. To find where the drop lies,
``run.py --scale LAYER FACTOR`` scales one layer's resistance in both solves (a
diagnosis, exit 2, no verdict). Worst figures at the slices' memories, VSS:

.. list-table::
   :header-rows: 1

   * - Scaled
     - top share at slice memories
     - whole drop at memories
   * - nothing (the check)
     - 14.51 mV
     - 21.61 mV
   * - M7 by 0.01
     - 2.15 mV
     - 9.96 mV
   * - M7 by 0.5
     - 9.25 mV
     - 16.58 mV
   * - M6 by 0.01
     - 4.58 mV
     - 12.43 mV
   * - V6 by 0.01
     - 13.31 mV
     - 20.48 mV

Most of the top's share is in its M7 straps, which carry the current of the slices'
west part along y to the feed points 40 um apart; the slice's M6 straps take most of
the rest, and the vias between them little. With M7 twice as conductive the memories
would pass (1.32% share, 2.37% whole). The next step is therefore more M7 over the
slices' west part, where no signal of the top is routed on M7. Run t27 adds them, and
the check passes on it (record "More M7 over the slices' west part").

Failing on bad input
--------------------

``make flat-ir-faults`` asks for a top share of at most 0.2% (the check fails, exit 1,
on every kind of figure) and then gives the slice's run as the top's (the check stops,
exit 2: the run did not read the top's layout). A third bad input, feed points of
another grid, stopped the solve with "no M7 strap of VDD under the feed point".

Weaknesses
----------

- Memories and regfiles draw their power along their M4 rails, equally at every tap, and
  only from rails on which a via of the grid lands; how a real array's current is spread
  over its rails is not known from the memories' views.
- The instance powers are read from the solver script that the sign-off command leaves
  in its run folder (``ir/NET.tcl``), not from a documented output; the check stops if
  the script or its power list is missing.
- Only static drop is judged; current density is not.
