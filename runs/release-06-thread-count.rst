Release run 6: the detailed route's thread count, and the split of make signoff
================================================================================

Release run 5 showed that on the slower machine one ``make signoff`` takes
well over six hours. Its longest chain was the slice's build (159 minutes,
106 of them in detailed route), the top's build (105 minutes, 56 in detailed
route), the top's sign-off (73 minutes) and then the ECO top's sign-off
after it. This run measured whether the detailed route can take more
threads without changing the layout, and the ``make signoff`` script was
split so that the frozen design's chain holds no late-change step.

Thread count of the slice's detailed route
------------------------------------------

The globally routed slice of release run 5 (``build/tmr_slice/9_groute.odb``,
commit c266a43) was read into a new OpenROAD session and routed in detail
with 14 threads, where the flow routes it in the routing stage's own session
with 8. Nothing else ran on the machine.

=====================  ========================  ========================
                       Release run 5, 8 threads  This run, 14 threads
=====================  ========================  ========================
Violations by pass     15,335 / 2,745 / 2,133 /  15,335 / 2,745 / 2,133 /
                       70 / 21 / 10 / 10 / 0     70 / 21 / 10 / 10 / 0
First pass             23.5 min                  about 12.5 min
Detailed route         106 min                   64 min (3,855 s)
Peak memory            17.1 GB                   17.7 GB
=====================  ========================  ========================

The violation table by layer and kind after the first pass is the same line
for line. ``write_def`` of the two routed databases gives files equal byte
for byte (49,918,939 bytes), so the routed slice does not depend on the
router's thread count, nor on whether the router starts in the global
route's session or from the written database. The routing stage now sets
``ROUTE_THREADS`` (by default ``THREADS``) for the detailed route alone.

Thread count of the top's detailed route
----------------------------------------

The globally routed top of the same run (``build/wabash_tmr/groute.odb``)
was read into a new session with the top's routing layers (signals M2 to
M7, clock M4 to M7) and routed in detail with 7 threads, where the flow
uses 6. A ``--release`` sign-off run of the top shared the machine, so the
time says little (55 minutes, against 51 in release run 5).

=====================  ========================  ========================
                       Release run 5, 6 threads  This run, 7 threads
=====================  ========================  ========================
Violations by pass     8,220 / 765 / 325 / 4 / 0  8,220 / 765 / 325 / 4 / 0
=====================  ========================  ========================

``write_def`` of the two routed tops gives files equal byte for byte
(44,267,178 bytes). The top's routing stage now takes ``TOP_ROUTE_THREADS``
for the detailed route alone: ``ROUTE_THREADS`` where make is given it,
else the top's own count.

Release sign-off of release run 5's levels
------------------------------------------

In the same session, ``signoff run --release`` ran on release run 5's
databases (commit c266a43's layout, commit c1b3424's configurations), each
with its own ``--out`` folder:

==================  =====  ===================  ========================================
Level               -j     Time                 Verdict
==================  =====  ===================  ========================================
Top                 8      67 min               SIGNOFF PASS, 30 passed, record check
                                                passing; setup +2.548 ps, hold
                                                +1.172 ps, 129.75 mW
Slice               4      about 55 min         SIGNOFF PASS, 29 passed; setup
                                                +47.4 ps, hold +0.859 ps, 15.032 mW
ECO top             7      not timed            SIGNOFF FAIL, 29 passed; failed:
                                                ``frozen`` and ``goals``
==================  =====  ===================  ========================================

This is the top's first release verdict. The ECO top fails because the
release bars admit no open item, and its frozen check is an open tool item:
sign-off 1.6d still reads ``frozen.start is the final layout itself`` for
the frozen top's database, also in a run with ``--only frozen`` alone, and
the goals that rest on it fail with it (the rows stay in the pending list,
with ``make check-eco-top-frozen`` standing in). The top's sign-off and a
detailed route of the top side by side peaked at about 36 GB.

The idle-power check started on the same databases at ``THREADS=8`` beside
these runs. After 72 minutes it was still building its first bench (the
slices' netlist under the top's RTL) in Verilator, with one C++ file
compiling alone for most of that time; the session ended before it did, so
its time on a machine of its own is not measured.

Changes to make signoff
-----------------------

``make signoff`` now covers the frozen design alone, and ``make
signoff-eco`` the late change:

- ``make signoff`` builds the slice and then the top with ``ROUTE_THREADS``
  of 14 in both detailed routes, runs the slice's and the top's sign-off
  with ``--release``, flat timing of both, the own checks with their bad
  inputs (the idle-power check in a branch of its own once the top is built,
  both gated-against-free miters beside the slice's build) and the hand-off
  package, which leaves out the ECO's levels with a note when they are not
  built.
- ``make signoff-eco`` runs the late change's bench, the ECO slice and its
  sign-off with ``--release``, the ECO top, its frozen comparison with the
  bad input, its sign-off without the release bars (its frozen check is an
  open tool item), flat timing of the ECO and the hand-off package with
  the ECO's levels.

The script's order of steps, its verdicts and its summary were run once
each scope with a stand-in ``make`` and ``signoff`` that print a pass, and
once with the stand-in top sign-off printing ``SIGNOFF FAIL``, which gave
``make signoff (design) FAIL ... 1 of 27 steps failed: top-signoff`` and
exit status 1. Neither target has yet run in full.

From release run 5's step times, the slower machine should take about 105
minutes for the slice's build, 80 for the top's and 70 for the top's
sign-off, with the own checks beside it: about four and a half hours for
``make signoff``. This is an estimate, not a measurement.
