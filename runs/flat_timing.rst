Flat timing of the routed levels
================================

The sign-off of the top times each slice through its hand-off views, so paths inside a
slice and the parts of the paths across its edge that lie inside are only as good as
those views. ``make flat-timing`` (``scripts/signoff_checks.mk``) times the routed top
with the routed netlist of the slice in each of ``u_slice0`` to ``u_slice3`` instead.

How the check runs
------------------

You run one timing session for each mode (``func``, ``shift``, ``capture``) and corner
(SS, FF), four sessions of one thread at a time. Each session reads:

- the kit's Liberty of the corner, all three flavours, and the memories' Liberty, which
  is typical only, so that memory paths at SS and FF are estimates
- the top's ``final.v`` and the slice's ``final.v``, linked as ``arborg_top``
- the top's ``final.spef``, and the slice's ``final.spef`` once for each instance with
  ``read_spef -path``
- the mode's ``constraints/top_<mode>.sdc``, with ``::clock_tree_built`` set and the clocks
  propagated, as sign-off reads it

The top's parasitics are read once more after the constraints, because a load that the
constraints set after the parasitics is timed wrongly until they are read again. The
port budgets count from the register nearest the mean clock arrival. In the flat design
that mean is taken over the flops of both levels, whereas the top's own sign-off sees
only the top's registers.

Each session reports the worst setup and hold slack, the total negative slack and the
count of violating endpoints, the worst slack ending in each level, and the ten worst
paths through a pin of any slice. The run fails in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Exit status
   * - Slack under the margin, 0 ps unless ``--margin`` is given
     - 1
   * - A missing input, or a layout file that changed since the flow stamped its stage
       (a top routed on an older slice) or during the run
     - 2
   * - A cell other than fill and taps without a timing view
     - 2
   * - A driver with a load that has no parasitics, or a report line that is not
       understood
     - 2
   * - No setup or hold path, or a session that ends in any other way
     - 2

Drivers with no load (2,314 in the run below, such as the unused carry outputs of full
adders) have no wire and are only counted.

Results
-------

The latest run is of top run t17 on slice run s18 (``final.v`` of the top ``355ab363a4ec``,
of the slice ``8f78ab7d5df9``), from the flow of commit bfdf911. It passed in 98 s with these
worst slacks, every mode at SS and FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - 11.69
     - 28.31
     - 95.35
     - 10.82
   * - shift
     - 3690.08
     - 28.31
     - 4856.44
     - 10.82
   * - capture
     - 3690.08
     - 28.31
     - 4856.44
     - 10.82

The worst setup path now crosses the slice boundary: ``hdr1_data[902]`` into
``u_slice1/u_extractor.in_data_q[902]``, +11.7 ps at SS, since the hold delay that
the slice now puts on its header inputs (``header_hold.rst``) lies on that path too.
The worst hold path across a boundary is ``hdr1_data[235]`` into slice 1, +26.0 ps at
FF, where the top's own timing through the slice's view reads +5.7 ps.

The run below is the earlier one, of top run t12 on slice run s15, from the layouts in
``build/flow`` (``final.v`` of the top ``f8d98c25faf9``, of the slice ``05db4cda8d43``).
It took 178 s.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Violating endpoints
   * - func
     - SS
     - -5.15
     - -12.80
     - 25.43
     - 3, setup
   * - func
     - FF
     - 166.54
     - 0
     - 3.08
     - 0
   * - shift
     - SS
     - 3,888.35
     - 0
     - 25.43
     - 0
   * - shift
     - FF
     - 4,986.80
     - 0
     - 3.08
     - 0
   * - capture
     - SS
     - 3,888.35
     - 0
     - 25.43
     - 0
   * - capture
     - FF
     - 4,986.80
     - 0
     - 3.08
     - 0

The worst slack by the level of the endpoint, in the functional mode, against each
level's own final timing (the slice with its ports budgeted, the top with the slice's
hand-off views):

.. list-table::
   :header-rows: 1

   * - Check
     - Top alone
     - Top, flat
     - Slice alone
     - Slices, flat (worst of four)
   * - Setup at SS (ps)
     - 5.06
     - 43.62
     - 21.14
     - -5.15 (``u_slice2``), 5.28 (``u_slice0``)
   * - Hold at SS (ps)
     - 25.43
     - 25.43
     - 29.09
     - 29.09
   * - Setup at FF (ps)
     - 205.74
     - 219.92
     - 155.23
     - 166.54
   * - Hold at FF (ps)
     - 0.91
     - 3.08
     - 10.36
     - 10.36

Hold at the slices' flops is the same flat as alone, 10.36 ps at FF. The setup figure
of the top alone ends at a slice pin, and the flat one at the top's own flops, since the
same path flat ends inside the slice.

Header paths into the slices
----------------------------

The three setup misses are header bits into ``u_slice2``. The worst endpoints of the
other slices have 5.28 ps (``u_slice0``) to 21.14 ps. From the session's report::

    -5.15  hdr2_data[845] -> u_slice2/u_extractor.in_data_q[845]$_DFF_P_/D
    -4.29  hdr2_data[137] -> u_slice2/u_extractor.in_data_q[137]$_DFF_P_/D
    -3.36  hdr2_data[821] -> u_slice2/u_extractor.in_data_q[821]$_DFF_P_/D

Alone, the top's worst setup endpoint is the same bit at the slice's pin,
``u_slice2/hdr_data[845]``, with 5.06 ps on the slice's SS hand-off view. Flat, the path
ends at the flop inside with -5.15 ps, 10.21 ps worse. About 8 ps of that is the
reference of the port budget. The input delay of 333.32 ps (45% of the period) counts
from the register nearest the mean arrival, which is 435.07 ps late in the flat design,
against a mean of 426.8 ps over the top's own registers in the top's run. The slices'
flops sit later in the tree than the top's (``runs/measure.rst``) and outnumber them
almost four to one, so the flat mean moves later. The rest is the difference between
the hand-off view and the slice's own wires.

The path has little to spare because both levels padded it for hold. Of the 298.55 ps
from the port to the flop, 150.41 ps are hold buffers: one of the top (``hold44822``,
40.06 ps) ahead of the slice's input buffer, and three of the slice (``hold12576`` to
``hold12578``, 110.35 ps) behind it. The slice repaired hold against an input that may
change at its own mean clock arrival, and the top against the slice's FF view. That view
gave the top 0.91 ps of hold slack at ``u_slice1/hdr_data[50]``, where the flat path to
the flop has 21.98 ps, and no header path has less than that flat at FF. Taking one hold
buffer off each header path, in either level, would clear the setup misses. The fix
belongs to the flow and the constraints and was not made here. Which mean the header
budget counts from in a flat run is open.

Before and after
----------------

An earlier run of the same scripts on top run t11 and slice run s14 passed, with the
header paths at 8.87 ps and more. The clock trees of t12 and s15 moved the slice's flops
later than the top's, and with them the flat mean.

Top run t13, on slice run s15, repairs setup with a margin of 15 ps from the clock tree
on (``final.v`` of the top ``c8ee12441ab8``). It passes flat in 164 s, with the worst
setup inside the slices as alone and the header paths at 31.49 ps and more. The top's own run on the hand-off views reports a hold miss of -0.81 ps at
FF on ``u_slice2/hdr_data[845]``, and flat the same path has 19.60 ps, so that miss is
an artefact of the view. The worst flat hold at FF, 7.41 ps, is on the top's result
outputs (``result_match[92]`` to ``res0_match[92]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - t11 on s14
     - t12 on s15
     - t13 on s15
   * - Setup WNS at SS (ps), worst path
     - 2.72, inside a slice
     - -5.15, header into ``u_slice2``
     - 21.14, inside a slice
   * - Worst setup across a slice edge at SS (ps)
     - 8.87
     - -5.15
     - 31.49
   * - Hold WNS at SS / FF (ps)
     - 22.78 / 10.08
     - 25.43 / 3.08
     - 21.63 / 7.41
   * - Worst hold across a slice edge at FF (ps)
     - 21.60
     - 21.98
     - 19.60
   * - Top alone, hold WNS at FF (ps)
     - 10.08
     - 0.91
     - -0.81
   * - Result
     - pass
     - fail
     - pass

Failing inputs
--------------

``make flat-timing-faults`` runs the functional mode at SS twice and passes only if
each run fails as expected. The run below is on t13. With the parasitics
of ``u_slice3`` left out, the session stops at the annotation check with status 2::

    flat: FAIL, 43080 drivers with loads lack parasitics, such as u_slice3/_32518_/Y ...
    flat_timing: FAIL, could not time every mode and corner (40 s)

With ``--margin 50``, which asks for 50 ps of slack and is given for the demonstration
only, the run ends with status 1 after printing its figures::

    flat_timing: FAIL, slack under 50.00 ps: func SS setup 21.14 ps, func SS hold 21.63 ps (69 s)

The target took 1.8 min. Two more bad inputs were refused in runs by hand. A session on
the slice alone with the SLVT sequential Liberty left out stopped at the link::

    flat: FAIL, cells with no timing view: SDFHx1_ASAP7_75t_SL 103 SDFHx2_ASAP7_75t_SL 35 ...

A copy of the top's stamp with another digest for the slice's SS hand-off view, as
after a slice rebuilt under a routed top, stopped the run before any session::

    flat_timing: FAIL, /work/main/build/flow/slice/handoff/arborg_slice_SS.lib changed since ...

Other timers
------------

The same scripts run in OpenSTA (``sta -exit``), and were run so in the functional mode
at SS on the same layouts. OpenSTA left 5,592 drivers partly annotated, on nets that
cross a slice edge, where the router's timer joins the top's and the slice's parasitics
into one net. The session failed at the annotation check after 8 min::

    flat: annotation: 2314 unannotated drivers, 5592 in part, 3314 of them with no load
    flat: FAIL, 10188 drivers with loads lack parasitics, such as _38933_/Y u_slice0/input5037/A ...

A first OpenSTA session on t11 and s14, whose check still let such drivers pass, put
the worst header path at -25.94 ps where the router's timer gave 8.87 ps. OpenSTA
therefore cannot stand in for this check as it is.

Not checked
-----------

The check times only the corners SS and FF, on the one set of extraction rules of the
kit, and leaves out crosstalk, pulse width, slew, capacitance and fanout, which the
sign-off command checks at each level. The memories have a typical view only.
