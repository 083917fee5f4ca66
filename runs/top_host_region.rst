Host registers at the north end of the top's strip
==================================================

The plan puts the AHB bridge and the host registers at the north end of the statistics
strip, under the host pins. Left alone, the placer put the host registers near the
middle of the strip (mean y = 611 um of 1015) and the bridge at about 760 um, between
the four slices and engines that they serve. Run t5 fenced both modules into the top
60 um of the statistics logic zone, with the slice and RTL of t4::

    u_bridge.u_fabric    83 cells mean (177, 1002) um
    u_host_regs         356 cells mean (185, 960) um

.. list-table::
   :header-rows: 1

   * - Run
     - Bridge and host registers
     - WNS (ps)
     - TNS (ps)
     - Worst group
   * - t4
     - placed freely
     - -166.0
     - -9,590
     - ``u_slice3/cfg_wdata``
   * - t5
     - fenced at the north end
     - -1,732.5
     - -132,293
     - ``u_stats3.snap_pending``

The snapshot request and the 448-bit snapshot words pass between the host registers
and each port's engine in one cycle, as does the configuration port, so port 3's engine
and slice, about 900 um south, cannot be reached from the north end::

    u_stats3.snap_pending            1 ends worst -1732.5 from u_host_regs.snap_request[3]
    u_host_regs.snap_word_data      96 ends worst -1559.9 from u_host_regs.snap_select[9]

The flow therefore leaves both modules to the placer. The north end becomes possible
once the snapshot and configuration paths have a register stage near each port. Run t5
also showed that the scan swap dropped rebuilt flops from their fence, which the swap
now keeps.
