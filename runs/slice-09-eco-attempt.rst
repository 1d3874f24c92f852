Slice run 09: an ECO on the routed database, stopped
====================================================

The routed slice of run 08 has 3.2 ps of hold slack at FF. Flat timing
across both levels can read hold inside a block a few ps worse than the
block alone, so an ECO stage was written to repair hold with a 6 ps margin
and slew with a 10% margin on the extracted wires of ``10_route.odb``,
then reroute only the touched nets.

The stage read the routed database, extracted it, and found the same
figures as the routing stage::

   10_eco_before slow wns_ps -164.5 tns_ps -3115.3 hold_ps 14.1
   10_eco_before fast wns_ps 80.8 tns_ps 0.0 hold_ps 3.2

``repair_design`` inserted 3 buffers on 2 nets (neither over the Liberty
limit, only inside the margin) and ``repair_timing -hold`` 17 hold
buffers, so 39 nets changed. Their wires were destroyed and
``global_route -start_incremental`` / ``-end_incremental`` routed them
again. The detailed router then counted no violation for the first 20% of
its first iteration and 929,710 at 60%, with 18.7 GB in use::

   Completing 20% with 0 violations.
   Completing 30% with 579340 violations.
   Completing 60% with 929710 violations.

A database read back in a new session has no global-routing state, so the
incremental global route most likely produced guides for the changed nets
alone, and the router did not take the other nets' wires as routed. The run
was stopped after 8 minutes of detailed routing. The stage is not part of
the flow, and the slice's final database is made from ``10_route.odb``
with its 3.2 ps of hold at FF. Closing hold with margin is left to the
routing stage's hold margin in a later run, or to an ECO that keeps the
guides of every net.
