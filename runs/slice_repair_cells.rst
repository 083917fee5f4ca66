Cells kept out of the slice's repairs
=====================================

After run s2 the worst slice paths went through hold buffers and the smallest gates::

    156.31  396.70 ^ rebuffer1356/Y (HB1xp67_ASAP7_75t_L)
    145.15  718.40 ^ rebuffer2110/Y (HB1xp67_ASAP7_75t_L)

Synthesis kept the kit's congestion list (``*x1p*``, ``*xp*``) out of the netlist, but
the layout stages had no such list, so the placer's repairs used them. The flow now
sets its own list before any repair. It is the synthesis list without the scan flops
and clock gates, which the repairs may resize.

The next run (s3) was worse, at -374.5 ps and -840 ns, but its failing paths changed
kind. They are the subject of ``slice_scan_enable.rst``.
