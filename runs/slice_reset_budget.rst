Budget of the slice's registered reset
======================================

The first placement of the slice on its own RTL (run s1) missed the clock by 601 ps.
Every one of the ten worst endpoints started at ``rst_n``, which carried the same 50%
input budget as the configuration port. The reset reaches all 8,507 registers as a
synchronous reset, so it needs a buffer tree of five or six levels before the first gate
of logic, and half a cycle outside left no room for it::

    370.35  370.35 v input external delay
     48.74  421.92 v input9523/Y (BUFx2_ASAP7_75t_R)
     ...
    183.14 1216.17 v _35164_/Y (OR5x1_ASAP7_75t_SL)
    -600.84   slack (VIOLATED)

The reset comes from one register in the top, placed beside the slice's clock pin, so
its arrival is a clock-to-output and a short wire. Its budget is now 15% of the period
(111 ps), in the slice's constraints and in ``signoff/slice.toml``.

.. list-table::
   :header-rows: 1

   * - Run
     - ``rst_n`` budget
     - WNS (ps)
     - TNS (ps)
   * - s1
     - 50%
     - -600.8
     - -1,113,527
   * - s2
     - 15%
     - -306.4
     - -279,966

The top must keep its reset registers within that budget. That is not checked until the
top is timed flat, since the slice's Liberty view hides the path inside the slice.
