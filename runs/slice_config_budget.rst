Budget of the slice's configuration port
========================================

After run s5 every failing path started at a ``cfg_*`` input. The slice returns
``cfg_rdata`` registered at the edge that samples the access, so the address decode and
the read multiplexer of some 50 words sit between the pins and the registers, and the
50% input budget left them 360 ps::

    370.4  370.4 ^ input external delay
     15.1  385.4 ^ cfg_addr[3] (in)
    ...
     15.7  744.3 ^ remap8685/Y (NAND3x2_ASAP7_75t_SL)
    -57.9   slack (VIOLATED)

The budget now follows from the top. The bridge's core-side registers drive the
configuration port over buffered wire, and 35% of the period (259 ps) is taken for that
clock-to-output and wire. The same 35% applies to ``cfg_rdata`` and ``cfg_error`` on
their way back.

.. list-table::
   :header-rows: 1

   * - Run
     - ``cfg_*`` budget
     - WNS (ps)
     - TNS (ps)
   * - s5
     - 50%
     - -57.9
     - -5,928
   * - s6
     - 35%
     - -4.6
     - -4.6
   * - s7
     - 35%
     - -29.5
     - -44.9

Run s7 has the settings of s6 on the same RTL, read in another file order. The placement
differs by that much from netlist order alone. Its only failing group is
``u_loader.data`` from ``cfg_addr``, 174 um from the pins (logic 194 ps, buffers 83 ps,
wire 172 ps), which is within the target of -37 ps for placement.

The top does not meet the 35% at present (``top_config_and_jitter.rst``), so the
configuration port needs a register stage in the RTL on one side or the other.
