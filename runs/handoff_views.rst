Hand-off views of the top
=========================

The top had a GDS, netlist, SPEF and constraints for chip integration, but no LEF and
no Liberty view. ``top-final`` now writes them from the routed and extracted top
(``final.odb`` and ``final.spef``) into ``build/flow/top/handoff``, one corner a session
as for the slice, each timed on the slice's hand-off view of the same corner. The
functional constraints are read from a copy without ``set_driving_cell``, which the top
sets unguarded and which would add the driver's delay to every arc.

Each level's hand-off target ends with ``scripts/check_views.py``, which reads the LEF's
signal pins (supply pins have no timing view) and fails when a view is missing or
empty, names no cell of the level, or lists other ports than the LEF.

Results
-------

Built by the flow of commit 4d00470, whose layouts give the slack of s20 and t28.

.. list-table::
   :header-rows: 1

   * - Level
     - LEF pins (signal)
     - Views
     - Size
     - Check
   * - slice
     - 1,401
     - ``arborg_slice.lef``, ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 
     - pass
   * - top
     - 5,183
     - ``arborg_top.lef``, ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 0.8 MB LEF, 14.1 to 14.3 MB each Liberty
     - pass

The first build stopped at the slice: the check counted the LEF's ``VDD`` and ``VSS``
pins, which no Liberty view lists. The check now skips pins with ``USE POWER`` or
``USE GROUND``. As the first build reported::

    views: FAIL, build/flow/slice/handoff/arborg_slice_SS.lib differs from the LEF in ports (missing ['VDD', 'VSS'], extra [])

At SS the top's ``res0_valid`` has a rising clock-to-output of 564 ps at the smallest
clock slew and load of its table, from ``clk_core`` at the top's pin, so the clock
tree's insertion (about 455 ps) is in the arc.

Failing inputs
--------------

``make views-faults`` copies the top's views twice, once without the FF view and once
with the ``res0_valid`` pin line cut from it, and passes only if the check fails on each
with status 1::

    views: FAIL, build/faults/views/missing/arborg_top_FF.lib is missing or empty
    views-faults: missing view caught
    views: FAIL, build/faults/views/port/arborg_top_FF.lib differs from the LEF in ports (missing ['res0_valid'], extra [])
    views-faults: port view caught

Not checked
-----------

No timing was run with the top's views in a chip-level context, and their arcs were not
compared with the flat timing. The timing model leaves out exceptions given with ``-to``
or ``-through``, so a port that such an exception relaxes gets the single-cycle check
(``ahb_hresetn`` has a setup check against ``clk_core`` that its ``set_max_delay``
replaces in the constraints). The LEF was not compared with the GDS.
