Constraint checks of the flow on bad inputs
===========================================

Every layout stage reads the constraints through one procedure, which stops the run
when a constraint names an object that does not exist. The floorplan and placement
stages also stop when ``check_setup`` finds an unconstrained endpoint or an unclocked
register. Both checks were run once on a broken copy of the slice's functional
constraints, through the slice floorplan stage.

.. list-table::
   :header-rows: 1

   * - Input
     - Stage result
     - Message
   * - ``res_rule[*]`` misspelled as ``res_rul[*]``
     - exit 1
     - ``names an object that does not exist ([WARNING STA-0366] port 'res_rul[*]' not found.)``
   * - output delays of ``res_*`` removed
     - exit 1
     - ``There are 201 unconstrained endpoints.``, then ``check_setup found unconstrained or unclocked logic``

The placement stage also stops when more than 28% of the cells are SLVT. That check was
run on the placed slice (13.2% SLVT) with its limit lowered to 10%, and stopped with
``flavours: SLVT share 13.2% is over the limit of 10.0%``.

The stream-out stops when a cell other than the memories has no layout. That check was
run on the routed slice of run s15 with the memories' allowance removed, and stopped with
exit 1 and ``stream: 2 cells have no layout: fakeram7_64x256 fakeram7_64x28``, writing no
GDS.

After the clock tree, the constraint check lets input ports that load nothing pass,
because the timer then lists them as endpoints (the host address bits that the bridge
ignores). That change was not run again on the broken constraints above.

The committed constraints and both placed levels pass all three checks, and both routed
levels pass the stream-out's check.

Routed-layout gate
------------------

``make routed`` (in ``make test``) reads each level's final-stage slack at SS and FF
and the router's check of the filled layout, and fails on a negative slack or a marker
unless ``signoff/pending`` lists that level's ``slack`` or ``routing`` item. A missing
log line or report, or a report that is not empty but names no violation, also fails.
``make routed-faults`` runs it on a copy of the routed top's log with the fast hold
slack set to -3.10 ps, a router report with one short, and a copy of the open items
without the top's two rows. It stopped with exit 1 and::

    check_routed: FAIL, top: fast hold WNS -3.10 ps, and top-final:slack is not pending
    check_routed: FAIL, top: 1 router markers, and top-final:routing is not pending
