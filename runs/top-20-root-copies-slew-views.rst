Top run 20: the shared-gate copies again, on the views over input slew
=======================================================================

Top run 17 copied the shared gates that feed a moved clock-gate enable
cone into the root column (``TOP_ROOT_COPIES=1``). The top's sign-off
setup rose from +2.5 to +9.4 ps, but in release run 8 the reset then
reached slice 0's ``rst_n`` with a 112 ps slew that the scalar slice views
did not see, and flat timing read -1.6 ps into slice 0's input gate. With
the slice's views over input slew in the flow (top run 19), the copies
were built again to see whether the repair now holds that path and
whether they still gain.

How it was run
--------------

The same worktree setup as top run 19, at the same commit, with
``TOP_ROOT_COPIES=1`` in the environment: ``make top-final THREADS=6
ROUTE_THREADS=7`` side by side with top run 19 (02:37 to 03:30), then
sign-off with ``--release``, ``make flat-timing`` and ``make model-error``.
The tree stage copied the same ten gates as in top run 17, four of them
for station 0.

Results
-------

==============================================  ==============  ==============
Figure                                          Top run 19      Top run 20
                                                (no copies)     (copies)
==============================================  ==============  ==============
Tree stage, setup WNS at SS (ps)                -9.4            +4.5
Global route before repair, setup WNS / TNS     -21.0 / -49.4   -15.0 / -25.5
Global route, setup at SS (ps)                  +4.3            +5.6
Global route, setup into slice 0's ``rst_n``    at least +29.9  +29.5
Global route, hold at SS / FF (ps)              +25.2 / +19.8   +26.0 / +19.9
Routed, before the ECO, func setup SS (ps)      -3.8            -3.3
Routed, before the ECO, func hold FF (ps)       -5.4            -14.6
Cells swapped for hold by the ECO               11              15
Clock cells swapped by the clock-branch step    3               4
Flow after the ECO, hold at FF (ps)             +1.4            -1.6
Sign-off setup, func SS (ps)                    +10.5           +5.9
Sign-off hold, FF / TT (ps)                     +1.37 / +3.25   -0.20 / +3.75
Sign-off port-register skew (ps)                36.7            52.2
Sign-off verdict, ``--release``                 SIGNOFF PASS    SIGNOFF FAIL
Flat timing, func SS setup, top / slices (ps)   +10.5 / +47.4   +5.9 / +26.1
Flat timing, func FF hold, top / slices (ps)    +1.4 / +9.6     -0.2 / +9.6
==============================================  ==============  ==============

The path of release run 8's miss is held. Through the views over input
slew the repair after global route sees the reset's slew at slice 0's pin,
which read +29.5 ps there, and in flat timing the worst path into a slice
is ``slice_rst_n`` to slice 0's ``ingress/in0_gate`` at +26.1 ps, against
-1.6 ps in release run 8. No fix at the slice's end of the trip was
needed.

The copies no longer gain, though. Without them the routed top of top run
19 already reaches +10.5 ps of setup at sign-off, and with them the worst
path is again station 3's clock-gate enable from the merge's count
registers, at +5.9 ps. Sign-off failed hold at FF by 0.2 ps on one
endpoint, in func and shift mode::

   fail hold/func/FF: -0.000201 ns (at least 0), gen_pair[2].station/out_exp_word[175]$_SDFF_PN0_/QN to slice_rst_n$_DFF_P_/SI; 1 of 10706 endpoints miss, by 0.000201 ns in all

Flat timing failed on the same endpoint. The flow's last figure after its
ECO was -1.6 ps at FF, on ``scan_in[0]`` into slice 0, which the flow reads
with 15 ps of hold margin beyond the specification's budget, so the
clock-branch step stopped with three flow misses and did not look further.

``make model-error`` on this layout gave views within +1.5 ps of flat
timing for setup at SS at 199 of the 200 pins, and within -0.5 to +0.9 ps
for hold at FF. At the 200th, ``gen_slice[4].slice/lane0_valid``, the view
reads 518.1 ps where flat timing reads 536.4 ps, 18.4 ps pessimistic; the
cause was not traced. The largest slews into slice pins were 261.4 ps
(data), 152.9 ps (scan) and 24.0 ps (clock) at SS, inside the tables.

Decision
--------

The copies stay off (``TOP_ROOT_COPIES`` unset), since sign-off and flat
timing both lose with them: setup 4.6 ps, hold 1.6 ps at FF, and a hold
miss. Release 1.2 builds the top of top run 19.
