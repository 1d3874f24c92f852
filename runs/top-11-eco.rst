Top run 11: threshold-voltage ECO on the routed top
===================================================

The routed top of run 10 missed setup at SS and hold at FF by a few ps on
the flow's own extraction, and sign-off read one pin 1.6 ps over the slew
limit. A repair that adds or moves cells needs the detailed router again,
and that stopped on ``DRT-1231`` at the top (run 10) and ran away at the
slice (slice run 09). The ECO stage therefore changes no wire: it swaps
cells for their twins of another threshold voltage, which share the
layout but for the implant, so the routes and the extracted parasitics
stay as they are.

The stage (``make top-eco``, ``flow/wabash_tmr/eco.tcl``) reads
``route.odb`` and ``route.spef`` with ``scan_en`` at 0, then:

* speeds up each data cell of the paths below 2 ps of setup slack at SS
  (RVT to LVT, LVT to SLVT), skipping cells with under 5 ps of hold slack,
  for up to 20 rounds;
* speeds up the driver of each pin over its slew limit;
* slows down each data cell of the paths that miss hold at FF, skipping
  cells with under 50 ps of setup slack.

It made 61 swaps in 37 s: 54 for setup (the port buffers and wire
repeaters from ``rst_n`` and ``scan_in[75]`` along the spine, and the
AO21 cells of the merge buffer), one for slew (the INVx1 that drives
``gen_pair[1].station/_1806_/A``) and six for hold (the reset AND gates at
the south edge and one port buffer)::

   top-eco: wire1622 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L (setup -18.4 ps)
   top-eco: gen_pair[0].station/_0849_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L (slew at gen_pair[1].station/_1806_/A)
   top-eco: input64 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (hold -4.5 ps)

==========================================  ==========  ==========
Figure (functional mode, flow extraction)   Before      After
==========================================  ==========  ==========
SS setup WNS (ps)                           -23.5       8.9
SS setup TNS (ps)                           -699.8      0
FF hold WNS (ps)                            -17.1       -17.5
FF hold TNS (ps)                            -37.4       -19.5
==========================================  ==========  ==========

Hold is not closed. The worst hold paths start at ``slice_rst_n`` at the
south edge, clocked about 127 ps before the north station's registers,
and already run through chains of RVT hold buffers, the slowest twin. The
port-input holds at the ingress are short paths into registers clocked
about 94 ps after the mean arrival, and only one of their cells had a
slower twin. Both need new cells or a changed clock tree, which is left to
a later run. Sign-off's figures for the ECO'd top are in run 12.
