Top: configuration port and jitter bin
======================================

After run t3 the top misses by 253 ps at placement. Every failing endpoint is in one
of two groups, both in the RTL rather than in the layout.

Configuration port
------------------

The host registers that drive ``cfg_*`` serve all four slices, and the placer puts them
near the middle of the strip, between the slices they feed. Slice 3's pins are still
400 to 660 um away, and the slice's own decode needs up to 484 ps after its pin, so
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
     - -252.8
     - 302
     - 620
     - 660
   * - ``u_slice3/cfg_addr``
     - ``u_host_regs.cfg_word``
     - -206.0
     - 474
     - 395
     - 403
   * - ``u_slice0/cfg_addr``
     - ``u_host_regs.cfg_word``
     - -195.9
     - 484
     - 375
     - 533
   * - ``u_host_regs.response_rdata``
     - ``u_slice0/cfg_rdata``
     - -177.5
     - 31
     - 553
     - 436

The fix is a register stage for the configuration port and its read data beside each
slice, in the top's RTL, or one at the slice's pins. The bridge waits for the
acknowledge, so neither changes what the host sees. With it the slice's ``cfg_*``
budget can rise from 35%.

Jitter bin
----------

Each port's ``u_jitter.bin`` misses by 86 to 127 ps from ``u_arrival.write_words`` and
``u_arrival.previous_gap``. The path is 23 gates and 685 ps of logic within 18 um, so it
is depth and not wire: the gap difference, its absolute value and the log2 bin search
in one cycle. The synthesis estimate names the same path. It needs the RTL to move the
absolute value or the bin search a stage later, as the plan did for the gap itself.

Not yet judged
--------------

The top is timed on the slice's placed Liberty view, with ideal clocks. Paths inside the
slice, the clock tree's latency and hold after repair are not in these figures.
