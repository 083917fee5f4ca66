Configuration port and jitter bin of the top
============================================

After run t3 the top missed by 253 ps at placement, and after t4, on the slice with the
wider channel, by 166 ps. Nearly every failing endpoint is in one of two groups, both
in the RTL rather than in the layout. The rest are 9 endpoints of the host registers'
snapshot path (``snap_word_data``, -40 ps, and ``snap_request``, -16 ps), mostly wire
and buffers within the strip. The figures below are those of t4.

Configuration port
------------------

The host registers that drive ``cfg_*`` serve all four slices, and the placer puts them
near the middle of the strip, between the slices they feed. Slice 3's pins are still
440 to 620 um away, and the slice's own decode needs up to 410 ps after its pin, so
both halves of the path do not fit in one cycle. The layout tool's failing-path list
(``tools/logs/top_place_failing.tsv``) gives the split:

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack (ps)
     - Setup at pin (ps)
     - Wire and buffers (ps)
     - Distance (um)
   * - ``u_slice3/cfg_wdata``
     - ``u_host_regs.cfg_wdata``
     - -166.0
     - 331
     - 503
     - 620
   * - ``u_host_regs.response_rdata``
     - ``u_slice3/cfg_rdata``
     - -119.9
     - 38
     - 462
     - 574
   * - ``u_slice3/cfg_addr``
     - ``u_host_regs.cfg_word``
     - -111.9
     - 404
     - 374
     - 444
   * - ``u_slice0/cfg_addr``
     - ``u_host_regs.cfg_word``
     - -94.0
     - 410
     - 348
     - 500

The fix is a register stage for the configuration port and its read data beside each
slice, in the top's RTL, or one at the slice's pins. The bridge waits for the
acknowledge, so neither changes what the host sees. With it the slice's ``cfg_*``
budget can rise from 35%.

Jitter bin
----------

Each port's ``u_jitter.bin`` misses by 111 to 128 ps from ``u_arrival.write_words``
(86 to 127 ps in t3). The path is 21 or 22 gates and up to 695 ps of logic within 18 to
29 um, so it is depth and not wire. The gap difference, its absolute value and the log2 bin
search sit in one cycle. The synthesis estimate names the same path. It needs the RTL to move the
absolute value or the bin search a stage later, as the plan did for the gap itself.

Not yet judged
--------------

The top is timed on the slice's placed Liberty view, with ideal clocks. Paths inside the
slice, the clock tree's latency and hold after repair are not in these figures.

The RTL owners have since added the register stage and moved the bin search, and
``top_config_stage.rst`` follows the top on that RTL.
