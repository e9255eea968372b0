Sizing the bank queues
======================

The queue depth was chosen from placed cell counts, as the Marimba-STC plan
says in its Sizing section. We placed the design three times with the same
flow and settings, changing only ``QUEUE_DEPTH`` in ``stc_pkg``. Depths 14 and
16 ran on copies of the tree at commit 6607558, depth 12 at 62ddaeb. Cell
counts are from the flow's own count of the placed DEF, without taps, and the
slack is the placed worst slack at SS with ideal clocks.

=====  ===============  ============  ======  ==========  ===========
depth  synthesis cells  placed cells  taps    func slack  shift slack
=====  ===============  ============  ======  ==========  ===========
12     32,326           45,242        10,202  +73.5 ps    +682.8 ps
14     34,656           47,858        10,202  +55.5 ps    +643.6 ps
16     37,032           50,360        10,202  -138.6 ps   +613.9 ps
=====  ===============  ============  ======  ==========  ===========

Each entry of the eight queues costs about 1,300 placed cells, most of them
the 35 flops of an entry in every bank with their scan muxes, write enables
and read multiplexer.

We count without taps, as the sign-off's placement figure does. The tap
count comes from the row pieces beside the macros, each of which carries its
own end caps, and does not move with the logic.

The workload run gives ``FIGURE updates_per_cycle 2.000`` at depths 12 and 14
(sign-off bench runs on bec51ed and its parent), so 14 is not below the depth
that sustains 2.0. Depth 14 lands nearest 48,000 placed instances and keeps
placed slack positive, so ``QUEUE_DEPTH`` is 14.

Not checked: the workload figure at 16.

The placed counts above still hold one tie cell on the scan input of every
scan flop (8,464 at depth 14), which the stitch stage removes when it builds
the chains, so they overstate the final count. The routed layout at depth
14 (runs/back_end_d14.rst) has 42,418 cells without taps and fill and
52,620 with taps, about 12% under and 10% over 48,000. Depth 16 would add
about 2,600 cells, and it missed placed timing by 138.6 ps, so the depth
stays at 14.
