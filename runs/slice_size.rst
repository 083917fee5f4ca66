Slice size and the number of conditions
=======================================

The first synthesis of the whole slice set ``NUM_CONDITIONS``. Both runs used
the slow corner's RVT, LVT and SLVT libraries with the memories as macros, a
740.7 ps clock, four threads and the RTL of commit eba4ddf, once with
the parameter at 8 and once at 10.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONDITIONS``
     - Cells
     - Registers
     - Area with memories (um2)
     - Memories
     - Estimated slack
   * - 8
     - 27,172
     - 7,708
     - 17,250
     - 24
     - +4 ps
   * - 10
     - 30,384
     - 8,474
     - 21,021
     - 30
     - +5 ps
   * - plan
     - 60,000
     - 11,000
     - 21,650
     - 24
     -

The synthesis lines::

    Note: [FLOW-040] 27172 cells, 7708 of them registers, area 17250.0; the clock of 741 ps is met with 4 ps to spare
    Note: [FLOW-040] 30384 cells, 8474 of them registers, area 21020.6; the clock of 741 ps is met with 5 ps to spare

Ten conditions come nearest the planned size: half the planned cells instead
of 45%, and an area with memories within 3% of the plan's. The slice is built
with ten, the specification's planned size is corrected to about 30,000 cells
and 30 memories a slice, and the tag memories move to the address-table
column, since five vector and tag pairs do not fit a memory column. The
flow's own synthesis, with registers kept for the sign-off's RTL comparison,
gave 29,116 cells (run s11).

Not checked here: the counts at three to seven and at nine conditions, which
lie below these.
