Timing repair of the slice at placement
=======================================

In run s4 the worst paths were short in logic but slow in their cells. Drivers of one
or two fingers carried ten loads, with slews above 200 ps::

    97.7  571.0 ^ _34448_/Y (AND3x1_ASAP7_75t_SL)      10 loads, 225.7 ps slew
    99.9  750.1 ^ load_slew6708/Y (BUFx2_ASAP7_75t_R)  17 loads

The placement stage repaired only slew, load and fan-out. It now also runs the setup
repair once after that, followed by legalization, so that the placed slack reflects
the netlist that routing will get.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair at placement
     - WNS (ps)
     - TNS (ps)
     - SLVT share
   * - s4
     - no
     - -438.4
     - -257,443
     - 11.6%
   * - s5
     - yes
     - -57.9
     - -5,928
     - 20.5%

The repair swapped 21,793 cells to a faster flavour, resized 10,173 and added 2,302
buffers, and the SLVT share stayed under the 28% limit. Its runtime is under ten
seconds on this block.
