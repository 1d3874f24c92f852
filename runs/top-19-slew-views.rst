Top run 19: the top on the slice's views over input slew
=========================================================

The slice's timing views that the top's flow and sign-off read were
``write_timing_model`` scalars at zero input slew and without derates. At
the 200 slice input pins with the least slack in release run 9's top they
read 29 to 79 ps more setup slack (SS) and 3.5 to 15 ps more hold slack
(FF) than flat timing (views run 1). This run builds the top on the views
over input slew and judges it at sign-off, in flat timing and against the
views.

The change
----------

The slice's views stage (``flow/tmr_slice/views.sh``, ``make
slice-final-views``) now writes the views over input slew as the slice's
views, ``views/tmr_slice_SS.lib``, ``_TT`` and ``_FF``, for the frozen
slice and both ECO slices. The grid is views run 1's: clock slews of 0,
20, 40 and 80 ps, data slews of 0, 40, 80, 160 and 320 ps, with setup and
hold measured under the derates. ``merge_views.py`` gives every input pin a
``max_transition`` at the grid's edge (320 ps on data and scan inputs, 80
ps on ``clk``), so that the top's repair keeps each slice pin inside the
tables and sign-off's electrical check reports one that is not. The
scalar models stay in ``views/scalar`` for ``make model-error``. The top's
tree stage reads the slice's insertion from the table's zero-slew point,
which is the scalar view's value, so the slices' clock target did not
change (529.5 ps at SS).

Against release run 9's slice views, the new ones differ only in the
``max_transition`` lines from views run 1's grid views, and the scalar
models and the abstract are byte for byte release run 9's. The views stage
took 3 min 17 s at ``THREADS=4`` for the frozen slice and 3 min 20 s at
``THREADS=2`` for the E1 slice, with five sessions of about 1 GB each side by side.

How it was run
--------------

In a worktree at commit 0456cd0 with release run 9's slice (the slice's
database is unchanged by this work), ``make top-final THREADS=6
ROUTE_THREADS=7``, beside top run 20, 02:37 to 03:30 (53 min), then
``signoff run signoff/wabash_tmr.toml --release -j 6`` (46 min), ``make
flat-timing`` and ``make model-error`` (commit 0c55996, 20 and 5 min). The
two detailed routes side by side peaked at 20.5 GB each and 40.1 GB used
in all.

Results
-------

==============================================  ==============  ==============
Figure                                          Release run 9   Top run 19
==============================================  ==============  ==============
Tree stage, setup WNS at SS (ps)                -9.4            -9.4
Global route before repair, setup WNS / TNS     -24.1 / -63.4   -21.0 / -49.4
Global route, setup at SS (ps)                  +3.5            +4.3
Global route, hold at SS / FF (ps)              +25.5 / +19.6   +25.2 / +19.8
Routed, before the ECO, func setup SS (ps)      -21.7           -3.8
Routed, before the ECO, func hold FF (ps)       -11.3           -5.4
Cells swapped for hold by the ECO               103             11
Clock cells swapped by the clock-branch step    23              3
Sign-off setup, func SS (ps)                    +2.5            +10.5
Sign-off hold, FF / TT (ps)                     +1.19 / +1.17   +1.37 / +3.25
Sign-off port-register skew (ps)                48.7            36.7
Sign-off IR drop (%)                            1.16            1.16
Sign-off power with the workload (mW)           129.75          129.75
Placed cells                                    35,531          36,145
Sign-off verdict, ``--release``                 SIGNOFF PASS    SIGNOFF PASS
Flat timing, func SS setup, top / slices (ps)   +2.5 / +47.4    +10.5 / +47.4
Flat timing, func FF hold, top / slices (ps)    +1.2 / +9.6     +1.4 / +9.6
==============================================  ==============  ==============

Sign-off ended with ``SIGNOFF PASS wabash_tmr: 30 passed; not
applicable: frozen, antenna, rebuilt, faults``. Flat timing passed in func
and shift at SS and FF, and its top figures equal sign-off's.

Before the ECO, the worst func setup path is in both builds the enable of
station 3's clock gate from the merge's count registers, at -3.8 ps here
against -21.7 ps in release run 9. The placement's hold repair read 25 ps
more hold need at FF through the new views (-56.2 against -30.5 ps before
repair) and the build has 614 more cells, but which change of the repair
gave the routed top its 18 ps was not traced path by path. The worst
sign-off setup path is now from the ``rst_n`` port to the ``evt1_ready``
port.

The views against flat timing
-----------------------------

``make model-error`` on this run's sign-off folders, with release run 9's
slice sign-off (the same slice). Its summary::

   SS largest slew into slice pins: data 261.8 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 152.0 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 23.2 ps at gen_slice[6].slice/clk (8 pins, limit 80)
   TT largest slew into slice pins: data 166.7 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 146.6 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 17.7 ps at gen_slice[6].slice/clk (8 pins, limit 80)
   FF largest slew into slice pins: data 117.4 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 144.1 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 15.7 ps at gen_slice[1].slice/clk (8 pins, limit 80)
   SS setup scalar: 200 pins, error (view - flat) from +27.4 to +77.7 ps, mean +67.2 ps; most optimistic at gen_slice[7].slice/lane0_data[53]
   SS setup grid  : 200 pins, error (view - flat) from +0.7 to +1.5 ps, mean +1.2 ps; most optimistic at gen_slice[6].slice/lane1_data[31]
   SS setup worst slack over these pins: scalar 271.8, grid 230.9, flat 230.0 ps
   FF hold scalar: 200 pins, error (view - flat) from +5.6 to +14.5 ps, mean +10.5 ps; most optimistic at gen_slice[4].slice/exp_credit
   FF hold grid  : 200 pins, error (view - flat) from -0.5 to +0.9 ps, mean -0.0 ps; most optimistic at gen_slice[4].slice/ts_value[21]
   FF hold worst slack over these pins: scalar 75.7, grid 63.0, flat 63.2 ps

"grid" is the shipped views. No slice pin is driven beyond the tables at
any corner: the largest data slew is 261.8 ps at SS against 320, and the
largest clock slew 23.2 ps against 80, so the grid did not need widening.

The "Usage: help" exits of views run 1
--------------------------------------

Views run 1's first flat sessions, which asked for the worst path through
each pin, exited with status 1 after "Usage: help [pattern]". In this
session the same query (``MODEL_THROUGH=1``, ``scripts/model_error.tcl`` as
committed) over release run 9's 200 SS pins exited with status 0 in 337 s
(4.2 GB) and gave the leaf-load method's slacks within 0.01 ps at every
pin. The failure did not come back, and its cause is not known: the script
that those first sessions ran was not kept. ``make model-error`` fails on
any session that exits non-zero or whose result lacks its end line.

The ECO tops on this top
------------------------

With release run 9's E1 and E2 slices and their views written again by
the new views stage (3 min 20 s each at ``THREADS=2``), ``make
top-eco-layout`` and ``make top-eco2-layout`` ran on this run's top. Each
timing ECO swapped no cell, so the E1 top is byte for byte this run's top
and the E2 top the E1 top (``cmp``), and the E1 and E2 slices' views
differ from the frozen slice's only in their timing values. Sign-off's
frozen check stopped as before (``--only frozen``, 15 s, signoff 1.6d), so
the ECO tops' tool rows stay.

``signoff run signoff/wabash_tmr_eco.toml -j 6`` (48 min) ended with
``SIGNOFF OPEN wabash_tmr_eco (not signed off): 29 passed; open: frozen,
goals``, on the tool rows alone. Flat timing of the E1 pair passed with
the frozen pair's figures (func SS top +10.5 ps, slices +47.5 ps; hold FF
+1.4 and +9.6 ps), and ``make model-error`` on it gave the frozen pair's
summary within 0.1 ps.

``signoff run signoff/wabash_tmr_eco2.toml -j 6`` (47 min) ended with
``SIGNOFF OPEN wabash_tmr_eco2 (not signed off): 29 passed; open: frozen,
goals``, again on the tool rows alone. Flat timing of the E2 pair passed
with the same figures, and ``make model-error`` on it gave the E1 pair's
summary. The hand-off (``make handoff``, 148 s, 55 files) packed the views
over input slew of all three slices and names them in its README, and
``make handoff-selftest`` showed it refusing the scalar models.

Open
----

This run is not a release: the release run builds the same top from a
clean checkout.
