Releases
========

A release is one ``make signoff`` from a clean checkout with ``build/``
empty, which builds and signs off the frozen design and both late changes
(E1 and E2) in one chain. Each release names the commit that it built and
the commit that holds its run record. The table of releases is in the
README; this page keeps what led to each one.

The design
----------

The RTL was frozen at commit 8d12ad7 (specification, "RTL freeze"). One
change was made after the freeze, for the idle-power report, which had read
34.7% of full load against 15%: a clock gate at each slice's root fed by pin
registers, a sweep that waits when nothing can come due, and gates on the
top's edge units (specification, "Clock gating and idle", change A12). It
was reviewed as the plan was (design review, rows 43 to 50), and both
levels were laid out again from it.

The late changes are patches in ``eco/`` with their benches and sign-off
configurations. E1 (the zero-echo change) is laid out as an ECO round on
the routed slice: the changed registers' cones are copied from the patched
synthesis, proved equal to it, and only the changed nets are routed again
(slice run 15). E2 (a zero-window probe answers a delayed ACK,
specification ECO E2) is applied after E1 and laid out in metal alone on
the E1 slice: its cone sits on 9 of the free spare gates, no cell, filler
or tap is added, removed or moved, and sign-off's frozen check finds no
change in the base layers (slice run 16). The late changes lie inside the
slice, whose abstract is unchanged, so the E1 and E2 tops keep the frozen
top's instances and wires on their slices' views.

Release 1.0
-----------

Commit ad307c8, release run 7 (runs/release-07-one-go.rst). ``make
signoff`` of the frozen design and E1 passed every step in one go (3 h
19 min for the frozen scope). The frozen slice and top were ``SIGNOFF
PASS`` with ``--release``, the E1 slice too, and the E1 top ``SIGNOFF OPEN``
on sign-off's frozen check alone, an open tool item. Earlier tries stopped
in the own checks (release run 2, e0d05ee), in the ECO top's sign-off
(release run 3, 15ca16e), and on routing with the tool killed out of memory
(release run 5, c266a43). Release run 6 showed that the detailed route's
result does not depend on its thread count.

Release 1.1
-----------

Commit 93f5d6c, release run 9 (runs/release-09-one-go.rst). All 43 steps
passed in one go in 4 h 18 min, with a peak of 42.3 GB used of 48. The
frozen slice and top and the E1 and E2 slices were ``SIGNOFF PASS`` with
``--release``, the E1 and E2 tops ``SIGNOFF OPEN`` on their frozen tool rows
alone, and flat timing passed at all three pairs of levels.

The first try, release run 8 (9dab053, runs/release-08-one-go.rst), passed
40 of 43 steps. It carried top run 17's copies of the shared gates beside
the clock root, which had taken the top's worst setup path
(``slice_rst_n`` to station 0's clock gate) at its cause and raised the
top's sign-off setup from +2.5 to +9.4 ps. Flat timing then read -1.6 ps
on the reset's path into slice 0 at all three pairs of levels, since the
reset reached that slice with a 112 ps slew that the slice's scalar timing
views did not see. Release 1.1 was built with the copies off
(``TOP_ROOT_COPIES`` unset).

Release 1.1 also settled the detailed router's markers on a routed
database read back, which had stopped the E1 round after two passes: they
all came from the clock tree's non-default rules on pin pieces that the
router had tapered. With the rules taken off for the router, the frozen
routing reads back with none, and the E2 round routed to zero violations
(slice run 16). The E1 round was not changed.

After release 1.1, views run 1 (runs/views-01-slew-grid.rst) wrote the
slice's timing views over a grid of input slews with the constraints
measured under the derates. At the 200 slice input pins of release run 9's
top with the least slack, the scalar views read 29 to 79 ps more setup
slack (SS) and 3.5 to 15 ps more hold slack (FF) than flat timing, and the
grid views agreed with flat timing within 1.5 ps.

Release 1.2
-----------

Release 1.2 makes the views over input slew the slice's views: the top's
flow, the three top sign-off configurations and the hand-off read them,
and every slice input pin carries a max_transition at the tables' edge.
``make model-error`` runs in the chain for each pair of levels. Top run
19 (runs/top-19-slew-views.rst) built the top on these views and signed
it off with ``--release`` at +10.5 ps of setup and +1.37 ps of hold, with
3 clock cells swapped by the threshold-voltage ECO instead of 23, and flat
timing passed. Top run 20 (runs/top-20-root-copies-slew-views.rst) built
top run 17's shared-gate copies again on the same views: the reset's path
into slice 0 held (+26.1 ps in flat timing), but sign-off lost 4.6 ps of
setup and missed hold by 0.2 ps, so the copies stay off. The E1 and E2
tops built on top run 19 swapped no cell and are again byte for byte the
frozen top, so their frozen tool rows stay.

Release 1.2 also times ``scan_en``. Until then the sign-off constraints of
both levels held it at 1 in shift mode, so no sign-off run timed its paths
to the SE pins and clock gates, which carry every pattern's turn from
shift to capture and back. Now shift mode leaves it free, and func mode
keeps it at 0. Release run 10 (runs/release-10-scan-en-timed.rst) built
commit 2204be7 in one go, 46 of 46 steps passing in 5 h 2 min: the frozen
slice and top and the E1 and E2 slices SIGNOFF PASS with ``--release``,
the ECO tops OPEN on their frozen tool rows alone, flat timing and the
views' comparison PASS at all three pairs. The paths from ``scan_en``
needed no repair: setup +3,281.4 ps and hold +9.0 ps at the slice, +2,632.0
and +30.2 ps at the top. Their endpoints moved the record check's timed
endpoints by 24%, so ``signoff run --only timing --record`` renewed each
level's timing figures beside the chain, before its sign-off reached the
record check.

How the chain is scheduled
--------------------------

``make signoff`` starts each step as soon as the files that it reads exist,
and records each step's start, minutes and peak memory (of its largest
process) in ``build/signoff/summary_times.txt``. Both gated-against-free
miters and both ECO benches run beside the slice's build. Once the slice is
built, the top's build and the slice's sign-off run side by side; the top's
sign-off follows both, then flat timing and the views' comparison with
flat timing. The detailed routers never run two at a time, since the
slice's took 19.4 GB, the top's 22.7 GB and the ECO rounds' 17 GB (runs of
90e9aa3), and two of them beside the rest filled the machine's 48 GB. E1's
round therefore waits for the top's build, and E2's for E1's. The two ECO
tops follow their slices, and their sign-off runs wait for the frozen
top's, so that at most two top sign-off runs (11.9 GB each, top run 17) run
at once. The idle-power check runs in a branch of its own once the top is
built. The detailed routes take ``ROUTE_THREADS`` threads (14 in ``make
signoff``, ``THREADS`` otherwise).

The slice's views stage (``flow/tmr_slice/views.sh``) runs five sessions
side by side after the SS session that extracts the parasitics: two scalar
models and three grids of one thread each, about 1 GB apiece, in
3 min 17 s for the frozen slice at ``THREADS=4`` (views run 2).
