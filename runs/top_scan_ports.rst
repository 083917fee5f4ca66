Scan ports of the top in the functional mode
============================================

The first placement of the top (run t1) missed by 974 ps, and its worst paths ran
from the scan inputs on the south edge to the slices' ``scan_in`` pins, up to 1 mm
away, at the functional period::

    u_slice0/scan_in    16 ends worst -974.1 tns -11069.6 from scan_in[4]
    scan_out            49 ends worst -957.3 tns -23582.7 from u_slice0/scan_out[12]

The scan ports keep their 40% budget in the functional mode, as the specification's
limits ask, but they change and are sampled only at the tester's 10 ns shift rate and
reach nothing but SI pins. The functional constraints now give paths from ``scan_in``
and to ``scan_out`` 13 core cycles for setup, with hold at the launching edge, each
exception with its reason.

Run t2 then showed the fabric clock's chain: ``scan_in[79]`` had its delay on
``clk_core`` and feeds only ``clk_fab`` flops, so the crossing bound of one core period
timed it::

    u_bridge.u_fabric.ahb_hrdata   1 ends worst -943.1 from scan_in[79]

Bit 79 of ``scan_in`` and ``scan_out`` is now on ``clk_fab`` in every mode, since it
serves the fabric flops' own chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan ports
     - WNS (ps)
     - TNS (ps)
   * - t1
     - single cycle, all on ``clk_core``
     - -974.1
     - -71,511
   * - t2
     - 13 cycles
     - -943.1
     - -23,472
   * - t3
     - 13 cycles, bit 79 on ``clk_fab``
     - -252.8
     - -15,872

Whether the multicycle paths are true rests on the tester's shift rate. The chain
shift itself is not simulated here.

Why the functional mode's scan multicycles are safe
---------------------------------------------------

The sign-off command's exceptions check asks the project for a proof or an assertion of
each multicycle path inside one clock. For the four multicycle exceptions of the scan
ports in ``constraints/top_func.sdc`` the argument rests on proofs that already run, and
on the interface document:

* In mode func, ``scan_en`` and ``scan_mode`` are held at 0 by case analysis.
* The RTL reads no ``scan_in`` bit: the top passes bits 63:0 to the slices' ``scan_in``
  ports and leaves bits 79:64 unread, and the slice leaves its ``scan_in`` unread and ties
  its ``scan_out`` to 0. The chains exist only in the routed netlists.
* The routed netlist of each level is proved equal to its RTL with ``scan_en`` and
  ``scan_mode`` held at 0 and every other input free, on every output but ``scan_out``,
  and at the top on every pin of the slices, which are compared as boxes (``make equiv``
  in CI, and the sign-off command's ``equiv`` and ``rtl`` checks in the whole runs). So
  with ``scan_en`` at 0 no value or change of value on a ``scan_in`` bit reaches any
  output, slice pin or slice output other than ``scan_out``: the paths from ``scan_in``
  carry no function in that mode, and any cycle count given them is safe.
* The interface document (Arborg-PCL interface, Top ports, ``scan_in``, ``scan_out``) says that in functional mode
  ``scan_out`` carries no function and is to be left unconnected or ignored, so the
  paths to ``scan_out`` in mode func are not sampled by any user.

Modes shift and capture have no multicycle path and time the same ports at the tester's
10 ns clocks. What this argument does not cover is a board that uses ``scan_out`` in
functional mode against the interface document; no assertion checks that.
