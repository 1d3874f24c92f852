Top run 17: shared gates copied to the clock root
=================================================

The top signs off at +2.5 ps of setup at SS only after the clock-branch
step of its threshold-voltage ECO slowed the leaf that clocks station 0's
gate (runs, top-15). The path runs from ``slice_rst_n`` to the enable of
that gate, which sits in the column beside the clock root. The AND of the
reset with slice 0's expiry valid (``_15_``) drives both slice 0 and the
gate's enable cone, so the tree stage left it at slice 0's pin, and the
reset went about 400 um down the spine to it and its output back up to
the root.

The change
----------

The tree stage (``flow/wabash_tmr/cts.tcl``) now copies a shared gate
that feeds a moved enable cone into the root column, fed from the heads of
its inputs' buffer chains, where that shortens the longest trip through
the gate by 100 um or more. A gate whose far input is as far from the root
as the gate itself (the merge's gates that feed station 3) gains nothing
and is left alone. In this run the stage copied ten gates, four of them
for station 0::

   top-cts: copied _15_ (AND2x4_ASAP7_75t_SL) to the root for gen_pair[0].station/_1145_/A, longest trip 478 um instead of 640
   top-cts: copied _21_ (AND2x2_ASAP7_75t_SL) to the root for gen_pair[0].station/_1141_/A, longest trip 380 um instead of 722

A first version copied every shared gate more than 50 um from the root
(28 gates, the merge's included), and a second one only gates whose inputs
all came from nearer the root, which copied none because the reset's
register lies 170 um north of the root. Both were stopped in the tree
stage, before any timing was taken, for those reasons.

It was judged in a worktree of its own on the frozen top's repaired
placement (``build/wabash_tmr/repair.odb`` of this session's build, the
same as release run 7's), through the tree stage and the global route
(4 threads), and then built through detailed routing, the ECO and the
final stage (``make top-final``, 8 threads, 14 in the detailed route).

Results
-------

The frozen top before the change is this session's build of release run
7's commit, whose ECO log repeats top run 15 line for line (23 clock cells
swapped, the same worst figures before and after them), so its sign-off
figures are those of release run 7. The tree and global-route figures are
the flow's, func mode, on estimated and global-route parasitics.

==============================================  ==============  ==============
Figure                                          Before          After
==============================================  ==============  ==============
Tree stage, setup WNS at SS (ps)                -9.4            +4.5
Tree stage, hold WNS at SS / FF (ps)            +10.6 / +9.7    +10.6 / +9.7
Global route before repair, setup WNS / TNS     -24.1 / -63.4   -19.1 / -32.9
Global route, setup WNS at SS (ps)              +3.5            +3.1
Global route, station 0's gate (ps)             +16.1           above +25.5
Global route, station 3's gate (ps)             +5.2            +18.4
Global route, hold at SS / FF (ps)              +25.5 / +19.6   +25.0 / +19.6
Routed, before the clock branches: setup SS     -7.7 (1)        met (0)
Routed, before the clock branches: hold FF      -11.3 (17)      -13.0 (12)
Routed, before the clock branches: hold TT      -1.1 (1)        met (0)
Clock cells swapped by the clock-branch step    23              4
Flow after the ECO, hold at FF (ps)             +1.0            -1.7
Sign-off setup, func SS (ps)                    +2.5            +9.4
Sign-off hold, FF / TT (ps)                     +1.2 / +1.2     +4.9 / +12.5
Sign-off port-register skew (ps)                48.7            38.7
Sign-off IR drop (%)                            1.16            1.16
Sign-off power with the workload (mW)           129.75          129.73
Sign-off verdict                                SIGNOFF PASS    SIGNOFF PASS
==============================================  ==============  ==============

At global route the worst path of the top is an input port into
``ingress1`` in both builds (+3.5 and +3.1 ps). The gates' enable paths,
which the change is about, gained 10 to 13 ps there, and the worst hold
path did not move.

After routing, the clock-branch step needed 4 swaps instead of 23 and
stopped with one flow hold miss, -1.7 ps at FF from ``scan_in[0]`` into
slice 0. The flow reads scan inputs with 15 ps of hold margin beyond the
specification's budget (runs, top-15), so that path has +13.3 ps against
the budget that sign-off uses, and sign-off did not report it.

Sign-off (``signoff run signoff/wabash_tmr.toml --out
build/signoff/wabash_tmr_copies -j 6``, 41 min, 11.9 GB at most) ended::

   PASS  slack        30 of 30 items passed, 278 s
   PASS  drc          3 of 3 items passed, 2474 s
   SIGNOFF PASS wabash_tmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults


What it gives
-------------

The copies remove the reset's detour at its cause: the worst setup path at
sign-off is no longer the reset into station 0's gate, setup at SS rose
from +2.5 to +9.4 ps and hold at FF from +1.2 to +4.9 ps, and the
clock-branch step swaps 4 clock cells instead of 23. The change stays in
the tree stage, and the frozen top is built with it from this run on.
This run was not made with ``--release``; the release run makes that
check.
