Layout runs
===========

Each row is one run of the flow that decided something, in the order the runs were
made. Up to run s11 and t9 the flow ended at placement, and timing is the slow corner
(SS) after placement, with ideal clocks, 5% derates and 25 ps of setup uncertainty, from
the placer's own estimate of the wires. Hold is that of the placed netlist before any
hold repair. From run s12 and t10 on, the stage reached is the last one run, and timing
is that of the routed layout on extracted parasitics with the clock tree built, setup
at SS and hold at the worse of SS and FF, after repair. Area is standard cells and
macros. A dash means that the run stopped before the step that gives the figure. For
runs that stop at placement, overflow is given where a trial global route was run on
the placed database apart from the flow, as the count of overfull gcell edges (the
slice). For routed runs it is the overflow of the flow's own global route, and DRC is
the router's marker count on the filled layout. The top's trial routes are in
``top_end_channels.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s0
     - slice, stand-in RTL
     - placement
     - -368.2
     - -964,403
     - -
     - -
     - -
     - 22,418
     - 
   * - s1
     - slice
     - placement
     - -600.8
     - -1,113,527
     - -
     - -
     - -
     - 23,279
     - ``slice_reset_budget.rst``
   * - s2
     - slice
     - placement
     - -306.4
     - -279,966
     - -
     - -
     - -
     - 23,290
     - ``slice_repair_cells.rst``
   * - s3
     - slice
     - placement
     - -374.5
     - -840,458
     - -
     - -
     - -
     - 23,364
     - ``slice_scan_enable.rst``
   * - s4
     - slice
     - placement
     - -438.4
     - -257,443
     - -
     - -
     - -
     - 23,238
     - ``slice_repair_timing.rst``
   * - s5
     - slice
     - placement
     - -57.9
     - -5,928
     - -
     - -
     - -
     - 23,366
     - ``slice_config_budget.rst``
   * - s6
     - slice
     - placement
     - -4.6
     - -4.6
     - -
     - -
     - -
     - 23,247
     - ``slice_config_budget.rst``
   * - s7
     - slice
     - placement
     - -29.5
     - -44.9
     - 13.8
     - 25,235
     - -
     - 23,274
     - ``slice_channel_width.rst``
   * - s8
     - slice
     - placement
     - 11.0
     - 0
     - 16.7
     - 13,038
     - -
     - 23,228
     - ``slice_channel_width.rst``
   * - s9
     - slice
     - placement
     - 6.9
     - 0
     - 16.2
     - 7,405
     - -
     - 23,245
     - ``slice_channel_width.rst``
   * - s10
     - slice
     - placement
     - 10.4
     - 0
     - 16.9
     - -
     - -
     - 23,271
     - ``top_config_stage.rst``
   * - s11
     - slice
     - placement
     - 33.0
     - 0
     - 16.3
     - 9,803
     - -
     - 23,260
     - ``top_config_stage.rst``
   * - s12
     - slice
     - detailed routing, stopped
     - -
     - -
     - -
     - 0
     - 211,814
     - -
     - ``slice_route.rst``
   * - s13
     - slice
     - final
     - 0.9
     - 0
     - 10.8
     - 0
     - 0
     - 24,005
     - ``slice_route.rst``
   * - s14
     - slice
     - final
     - 2.7
     - 0
     - 8.0
     - 0
     - 0
     - 23,990
     - ``slice_route.rst``
   * - s15
     - slice
     - final
     - 21.1
     - 0
     - 10.4
     - 0
     - 0
     - 23,804
     - ``slice_route.rst``
   * - s16
     - slice
     - final
     - 21.1
     - 0
     - 10.0
     - 0
     - 0
     - not kept
     - ``slice_drop.rst``
   * - s17
     - slice
     - final
     - 5.0
     - 0
     - 7.9
     - 0
     - 0
     - 23,745
     - ``slice_drop.rst``
   * - s18
     - slice
     - final
     - 15.0
     - 0
     - 6.8
     - 0
     - 0
     - 23,890
     - ``header_hold.rst``
   * - t1
     - top
     - placement
     - -974.1
     - -71,511
     - -
     - -
     - -
     - 177,085
     - ``top_scan_ports.rst``
   * - t2
     - top
     - placement
     - -943.1
     - -23,472
     - -
     - -
     - -
     - 177,085
     - ``top_scan_ports.rst``
   * - t3
     - top
     - placement
     - -252.8
     - -15,872
     - 24.3
     - -
     - -
     - 177,117
     - ``top_config_and_jitter.rst``
   * - t4
     - top
     - placement
     - -166.0
     - -9,590
     - 25.5
     - -
     - -
     - 177,142
     - ``top_config_and_jitter.rst``
   * - t5
     - top
     - placement
     - -1,732.5
     - -132,293
     - 24.6
     - -
     - -
     - 177,196
     - ``top_host_region.rst``
   * - t6
     - top
     - placement
     - -156.5
     - -8,712
     - 24.5
     - -
     - -
     - 177,152
     - ``top_end_channels.rst``
   * - t7
     - top
     - placement
     - -129.7
     - -2,071
     - 28.7
     - -
     - -
     - 177,356
     - ``top_config_stage.rst``
   * - t8
     - top
     - placement
     - -726.2
     - -4,323
     - 24.3
     - -
     - -
     - 177,464
     - ``top_config_stage.rst``
   * - t9
     - top
     - placement
     - 23.4
     - 0
     - 24.2
     - -
     - -
     - 177,357
     - ``top_config_stage.rst``
   * - t10
     - top
     - final
     - 22.8
     - 0
     - 2.9
     - 0
     - 0
     - 178,401
     - ``top_route.rst``
   * - t11
     - top
     - final
     - 14.9
     - 0
     - 10.1
     - 0
     - 0
     - 178,759
     - ``top_route.rst``
   * - t12
     - top
     - final
     - 5.1
     - 0
     - 0.9
     - 0
     - 0
     - 178,049
     - ``top_route.rst``
   * - t13
     - top
     - final
     - 32.2
     - 0
     - -0.8
     - 0
     - 0
     - 177,940
     - ``top_route.rst``
   * - t14
     - top
     - final
     - 23.2
     - 0
     - 6.3
     - 0
     - 0
     - 178,073
     - ``header_hold.rst``
   * - t15
     - top
     - route
     - -
     - -
     - -
     - 458
     - -
     - -
     - ``header_hold.rst``
   * - t16
     - top
     - route
     - -
     - -
     - -
     - 499
     - -
     - -
     - ``header_hold.rst``
   * - t17
     - top
     - final
     - 16.0
     - 0
     - 5.7
     - 0
     - 0
     - 177,931
     - ``header_hold.rst``
   * - s19
     - slice
     - final
     - 7.1
     - 0
     - 12.2
     - 0
     - 0
     - 23,965
     - ``port_buffers_and_grid.rst``
   * - s20
     - slice
     - final
     - 3.6
     - 0
     - 8.4
     - 0
     - 0
     - 24,022
     - ``port_buffers_and_grid.rst``
   * - t18
     - top
     - final
     - -17.5
     - -44.1
     - 10.6
     - 0
     - 0
     - 177,824
     - ``port_buffers_and_grid.rst``
   * - t19
     - top
     - final
     - 18.6
     - 0
     - 7.1
     - 0
     - 0
     - 177,984
     - ``port_buffers_and_grid.rst``
   * - t20
     - top
     - final
     - 21.2
     - 0
     - 12.3
     - 0
     - 0
     - 177,794
     - ``port_buffers_and_grid.rst``
   * - t21
     - top
     - final
     - -24.4
     - -31.5
     - 9.6
     - 0
     - 0
     - 177,738
     - ``port_buffers_and_grid.rst``
   * - t22
     - top
     - final
     - -31.9
     - -85.0
     - 7.1
     - 0
     - 0
     - 177,925
     - ``config_paths_and_grid.rst``
   * - t23
     - top
     - detailed routing, stopped
     - -252.1
     - -
     - -
     - 0
     - -
     - -
     - ``config_paths_and_grid.rst``
   * - t24
     - top
     - final
     - -126.7
     - -335.9
     - 10.2
     - 0
     - 0
     - 177,899
     - ``config_paths_and_grid.rst``
   * - t25
     - top
     - final
     - -4.1
     - -6.6
     - 11.7
     - 0
     - 0
     - 177,903
     - ``config_paths_and_grid.rst``
   * - t26
     - top
     - final
     - 9.6
     - 0
     - 9.8
     - 0
     - 0
     - 177,936
     - ``config_paths_and_grid.rst``
   * - t27
     - top
     - final
     - 22.5
     - 0
     - 12.4
     - 0
     - 0
     - 177,875
     - ``west_m7.rst``
   * - t28
     - top
     - final
     - 22.4
     - 0
     - 12.4
     - 0
     - 0
     - 177,875
     - ``top_signoff.rst``

Runs s20 and t28 are the flow as committed: the slice with its output port buffers on
their pins and its port buffers kept through repair (s20), and the top with two-cycle
configuration paths, M7 straps 2.7 um apart, a second set of M7 straps between them over
the slices' west part (t27, ``west_m7.rst``), and its rows filled with decoupling cells
before the narrow fillers (t28), which cut the fill from 2.12 million instances to 257,744
and gave the top's first whole sign-off run that reached its verdict in under six hours
(SIGNOFF OPEN, the drop check's 'tool:' row alone, ``top_signoff.rst``). Run t27 is the
same top with narrow fillers only. Run t26, the same top without the
second set, had the latest whole sign-off run of the top, on the slice of s20, whose
whole run passed; a clean build of that flow gave the same DEF as those runs. Runs t22 to t25 led there, as ``config_paths_and_grid.rst``
says. Runs s18 and t19 were the flow of commit b8ade7a, whose layout had the latest
whole sign-off runs of both levels; t19 is the top's denser M5 and M6 grid on the slice
of s18. Runs s19 and s20 moved the slice's output port buffers onto their pins and kept
them through repair, and t18, t20 and t21 put the top on those slices, as
``port_buffers_and_grid.rst`` says. Runs s18 and t17 were the flow of commit 62149f5,
whose layout had the whole sign-off runs. Runs s16 and s17 changed the slice's
power grid, and t14 to t16 the top's hold repair and clock balancing, as their records
say; t15 and t16 stopped at global route with the overflow given. Earlier, runs s15 and
t13 were the flow as committed. Runs s14 and t11 were built together from
a clean build, which gave the build times in ``flow/README.rst``. The top's area
includes its four slices. ``slice_signoff.rst`` and ``top_signoff.rst`` record the whole sign-off runs of
both levels. ``flow_checks.rst`` records the flow's own
constraint checks failing on bad inputs, ``handoff_views.rst`` the hand-off views of both
levels and their check, and ``early_signoff.rst`` the sign-off command's
early verdicts. The pictures ``slice_place.png`` and ``top_place.png`` show the placed
layouts of s11 and t9, and ``slice_route.png`` and ``top_route.png`` the routed layouts of
s20 and t28, drawn by ``make -C flow slice-route-picture top-route-picture`` (the top's
M7 straps and fill are not drawn, so t26 and t27 look the same).
