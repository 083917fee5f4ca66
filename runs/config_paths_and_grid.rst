Configuration paths, grid and port buffers
==========================================

The top's whole run of the layout of commit 62149f5 left two items open: slew at the
slices' ``cfg_rdata`` pins (455 ps against 320 ps) and the static drop at the slices
(6.22% on VDD against 1.5%). A slice with its output buffers on their pins (run s20)
and a denser top grid each fix one, but the configuration read data from the stage
beside slice 0 to the host's response register, about 380 um apart, has no margin of
its own, so every change of the top's placement moved its slack between -24 and +21 ps
(record "Slice port buffers and the top's grid"). Runs t22 to t26 took the grid, the
configuration paths and the slice together. Each ran with four threads beside the
top's whole sign-off run, on the slice of s18 (t22, t23) or s20 (t24 to t26).

.. list-table::
   :header-rows: 1

   * - Run
     - Slice
     - Change to the flow of commit b8ade7a
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - t22
     - s18
     - top M7 straps 2.7 um apart (5.4 before)
     - -31.9
     - -85.0
     - 7.1
   * - t23
     - s18
     - t22, and the host registers that meet the four stages fenced halfway between
       the northmost and southmost stage (y = 644 um)
     - -190.1 after placement, -252.1 after global route; stopped in detailed routing
     - 
     - 
   * - t24
     - s20
     - t23, and slice 0 flipped north to south (MX), so that its configuration pins
       face the host; the host fence then at y = 518 um
     - -126.7
     - -335.9
     - 10.2
   * - t25
     - s20
     - t22, the RTL and constraints of two-cycle configuration paths, and every port
       buffer kept through repair at both levels
     - -4.1
     - -6.6
     - 11.7
   * - t26
     - s20
     - t25, with port buffers kept through repair in the slice only
     - 9.6
     - 0
     - 9.8

Every run that reached the end routed with no overflow and no router markers.

Grid
----

M7 straps can be no wider than 0.544 um in the kit's width table, so the grid gains
by more straps: at 2.7 um apart the top has 88 straps a net, and a feed point on each
every 40 um in y, 2,288 a net. The top's signal routing used 3.4% of M7 in t19 and 6.9%
of all layers in t22.

The partial runs of t22 and t26 (``--only ir``) found no whole run of the slice in
their build folders, so they counted each slice only by its Liberty (0.303 W for the
whole top, against 1.08 W with each slice at its own run's 195.1 mW). Like for like,
without the slices' power:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Worst place
   * - t19
     - M7 straps 5.4 um apart
     - 1.31%
     - not read
     - statistics strip
   * - t22
     - M7 straps 2.7 um apart
     - 1.10%
     - 1.05%
     - statistics strip
   * - t26
     - M7 straps 2.7 um apart
     - 0.96%
     - 1.01%
     - statistics strip: VDD at regfile ``u_stats1.u_word2``, VSS at a clock buffer
       of port 2's statistics logic

In t26 the VSS voltage file in the command's folder is six minutes older than the
VSS solver log, and its worst node (12.0 mV at regfile ``u_stats0.u_word5``) does not
match the log or the check's figure (7.06 mV), so that file was not used. The
command's check with the slices at 195.1 mW has not run on the new grid. The record "Flat static drop of the top with its slices" gives the drop
with every slice cell drawing its own current.

Placement of the host registers
-------------------------------

The host's response register takes the read data of all four stages, and the host's
bus registers drive all four. The stages lie at y = 1024, 768, 515 and 260 um, one in
the channel above each slice, and the placer put the host registers at y = 690 um
(t19 and t22), 430 um from the stage of slice 3. Fencing them halfway (t23) left the
longest wire at about 380 um, which is still a full cycle: after placement the read
data from the stage of slice 0 took 28 buffers and about 780 ps.

Flipping slice 0 (t24) brings the stages within about 255 um of a host at y = 518 um,
but the bridge's core half then lies between the host and the AHB pins at the north
edge, and its read register missed by 126.7 ps::

    u_bridge.u_core.acknowledge_rdata[20]   required 1089.96   arrival 1216.64   -126.69

So no place of the host registers serves both the four stages and the bridge in single
cycles: the stages span 510 to 760 um of the strip, and the bridge sits at its north
end.

Two-cycle configuration paths
-----------------------------

The host registers now raise ``cfg_valid`` a cycle after they set the bus, and take a
stage's read data a cycle after the stage registered it; a slice access takes two
edges more. ``constraints/top_func.sdc`` gives the bus into the stages and the read data
into the response register two cycles (setup 2, hold 1); the scan modes run at the
tester's 10 ns and need none. ``arborg_host_regs`` checks in simulation that the bus is
steady in the cycle before the stages take it and that the read data is steady in the
cycle before the response takes it. Each check was seen to fail the bench once, with
the old timing of its path put back:

- ``slice_returned`` taken from ``slice_pending[3]``: every bench run stopped with
  "the read data changed in the cycle before the response took it";
- ``cfg_valid`` raised with the bus: every bench run stopped with "the configuration
  bus changed in the cycle before the stages took it".

With the change, bench and coverage pass at the top (``--only design,bench,coverage``).

Run t25 then missed by 4.1 ps on two header inputs of slices 0 and 1. Its flow kept
every port buffer through repair at both levels, so the top's header buffers could not
be sized. Run t26 keeps them at the slice only, as the slice needs (repair had removed
an input's buffer there), and meets setup by 9.6 ps and hold by 9.8 ps.

The scan stage reads the constraints before it swaps the flops, so the layout tool
drops the four two-cycle exceptions there with a warning (STA-3294, "instance ... is
gone"); the stages after it read the constraints again and keep them.

From a clean clone of commit 76e42a2, which holds these changes, ``make test`` passed in
41 minutes with eight threads, beside the top's whole sign-off run. Its flow built the
slice and the top with the same DEF, byte for byte, as runs s20 and t26, and its flat
timing of both levels passed in every mode at SS and FF (worst +3.56 ps).
