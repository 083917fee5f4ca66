Slice port buffers and the top's grid
=====================================

The top's first sign-off runs on the layout of commit 62149f5 left two items open:
slew at the slices' ``cfg_rdata`` pins (455 ps against 320 ps) and the static drop at
the statistics regfiles (3.06% on VDD against 1.5%). Runs s19 to s20 and t18 to t21
tried a fix for each. The top's grid change is in the flow; the slice's port buffer
change is not, for the reason at the end.

Slice output buffers at their pins
----------------------------------

The placer put each output port buffer of the slice next to the register that it
repeats, up to 165 um from its pin, and the hand-off view lumps the wire from buffer to
pin onto the pin. Run s19 moved every output port buffer onto its pin after the
incremental placement and before repair. The view of ``cfg_rdata[5]`` at SS changed as
follows:

.. list-table::
   :header-rows: 1

   * - View
     - Pin capacitance (fF)
     - Output slew at the smallest load (ps)
   * - s18, buffers where the placer put them
     - 35.0
     - 298
   * - s19, buffers on their pins
     - 0.2
     - 11

The whole sign-off of s19 (``signoff run signoff/slice.toml -j 6``) failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_wdata[3]

Timing repair had removed the input buffer of ``cfg_wdata[3]`` while it rebuffered the
net. Run s20 keeps every port buffer through repair by marking it do-not-touch right
after it is inserted, at both levels. Its whole run passed::

    SIGNOFF PASS slice-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=195.09 setup_slack_ns=0.004084 hold_slack_ns=0.008453

The top's grid
--------------

In the partial run of t17 the lowest voltages lay in the statistics strip, east of
x = 180 um, with 21,157 cell pins below 98.5% of the supply. The strip draws about as
much power per area as a slice but had half the slice's M5 straps, and the regfiles'
M4 rails reached M6 through M5 straps 2.7 um apart. The grid of runs t19 to t21 has
M5 and M6 straps 2.7 um apart, M7 straps 5.4 um apart, and M5 straps 1.35 um apart
over the regfiles; t18 kept M6 at 5.4 um. The feed points follow the M7 straps, every
40 um in y, so there are 1,144 for each net instead of 572.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice
     - Grid
     - WNS (ps)
     - Hold WNS (ps)
     - VDD drop
   * - t17
     - s18
     - as committed in 62149f5
     - +16.0
     - +5.7
     - 3.06%, slices by Liberty only
   * - t18
     - s19
     - M6 at 5.4 um
     - -17.5
     - +10.6
     - not run
   * - t19
     - s18
     - new
     - +18.6
     - +7.1
     - 1.31%, slices by Liberty only; 4.61% with each slice at 195.1 mW
   * - t20
     - s19
     - new
     - +21.2
     - +12.3
     - not run
   * - t21
     - s20
     - new
     - -24.4
     - +9.6
     - not run

Run t18 ran with four threads, the others with eight. The drops are from partial runs
(``--only power,ir``) of each layout. The run of t19
that counted the slices at 195.1 mW used the GDS of s18 that the slice's own run
recorded, since s18's layout was restreamed in t19's build. Its VSS solve was not read.

With each slice at 195.1 mW, the lowest voltage is no longer in the strip but at the
four slices, 32.3 mV (4.61%) below the supply. The solver gives the slice's current to
points on its M6 supply pins at the middle of the slice, so the largest currents,
about 11 mA a segment, run in the one M7 strap over that line (x = 90.2 um). The
slice's own cells draw that current through all of its M6 pins, so this figure mostly
measures where the solver puts the current, not the grid. The item stays open.

Setup of the configuration read data
------------------------------------

Runs t18 and t21 missed setup on the same paths, from the read data stage beside
slice 0 (``cfg_stage0_rdata``, at the north end of the strip) to the host's response
register (``u_host_regs.response_rdata``, near the middle), about 380 um apart. In t21
the data takes 27 buffers and 627 ps, and the capture clock arrives 49 ps before the
launch clock::

    431.77  ^ cfg_stage0_rdata[13]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   1051.91  v load_slew30579/Y (BUFx12f_ASAP7_75t_SL)
   1108.88  ^ u_host_regs.response_rdata[13]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
    382.96    clock network delay (propagated), capture
    -24.35    slack (VIOLATED)

The top's worst slack moved between -24 ps and +21 ps over runs t17 to t21, which
differ in the slice's views and in the grid, not in this path's logic. In t21 it was
already -98 ps after the first global route, so the miss comes from placement and the
clock tree, not from the repairs after routing. The port buffer change of s20 is therefore left out of
the flow until this path has margin of its own, and the slice of the flow stays that
of s18.

In t21 the path has about 545 ps for its wire once the 740.7 ps period loses the
clock-to-output (51 ps), the response multiplexer's two gates (57 ps), setup (31 ps),
uncertainty (25 ps) and the skew less its pessimism removal (32 ps). Its buffered wire
costs about 1.4 ps a micron (570 ps for some 415 um of Manhattan length), so the
wire can be about 400 um long, and this one is longer. Two changes would give it margin:
mirroring slices 0 and 1 (MX) so that their configuration pins face the host
registers, which brings every stage within about 260 um of them with the host
registers at y = 516 um, or one more register on the read data's way back in the RTL.
Neither has been tried.
