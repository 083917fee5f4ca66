Configuration stage beside each slice
=====================================

After run t6 the RTL owners added a register stage for the configuration port and its
read data beside each slice, and moved the jitter bin search a stage later
(``top_config_and_jitter.rst``). On that RTL (run t7) the jitter paths met, but the
new stage registers were placed 270 to 440 um from their slice's pins, between the
slices and the host registers, and the slice's own decode left them no time:

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack (ps)
     - Setup at pin (ps)
     - Distance (um)
   * - ``u_slice0/cfg_valid``
     - ``cfg_stage0_valid``
     - -125.1
     - 409
     - 443
   * - ``u_slice3/cfg_addr``
     - ``cfg_stage3_addr``
     - -117.6
     - 398
     - 280

Three changes followed. The slice's ``cfg_*`` and ``scan_*`` pins moved to the 60 um of
the north and south edges nearest the strip (run s10). Each port's stage registers are
fenced into the east end of the channel above their slice, over those pins (run t8).
That fence pushed the repair buffers of the stage's long return wires out of it during
legalization, which left 350 um wires with slews of 950 ps::

    49.1  101.2   67.7  467.9 v rebuffer1043/Y (BUFx3_ASAP7_75t_L)
          553.5  180.4  648.3 v rebuffer1035/A (BUFx3_ASAP7_75t_SL)
    65.5  121.9  128.9  777.3 v rebuffer1035/Y (BUFx3_ASAP7_75t_SL)
          946.5  311.2 1088.4 v _43304_/A2 (OA332x1_ASAP7_75t_R)

So placement now repairs slew and setup a second time after legalization and legalizes
again (runs s11 and t9).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - t7
     - RTL with the stages, placed freely
     - -129.7
     - -2,071
   * - s10, t8
     - slice pins at the east end, stages fenced
     - 10.4, -726.2
     - 0, -4,323
   * - s11, t9
     - second repair after legalization
     - 33.0, 23.4
     - 0, 0

Both levels now meet the clock at placement, with ideal clocks. A trial global route of
s11 gives 9,803 overfull gcell edges, against 7,405 for s9 with the pins spread along
the edges, and the top's trial route of t9 has no congestion. The clock tree, hold
repair and routing have not been run, and the top is timed on the slice's placed
Liberty view. Runs s11 and t9 repeat byte for byte from a clean build.
