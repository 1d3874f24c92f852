Release run 8: make signoff with both late changes, in one go from a clean checkout
===================================================================================

A clean clone of main at commit 9dab053, with ``build/`` a link to an empty
folder under ``/var/cache``, ran ``make signoff THREADS=8`` from 14:58:22
UTC on 2026-12-24. This is the first run of the chain that builds and signs
off the frozen design, the late change E1 and the metal-only change E2 in
one go. It ended at 19:17 (4 h 19 min) with 40 of 43 steps passing. The
three flat-timing steps failed, each at -1.6 ps of setup at SS on one path
into slice 0 (below). Every sign-off verdict was the one expected, so
release 1.1 is not made by this run. Beside it ran only the CI command on a
second clean clone (16:24 to 16:44, at nice 10) and, from 18:13, the
rebuild of the top described at the end.

Its summary, ``build/signoff/summary.txt``, reads in full::

   signoff_all: 2026-12-24 14:58:22, scope all, commit 9dab053, THREADS=8, ROUTE_THREADS=14
   check-idle-miter                pass     PASS: outputs and state equal in every cycle
   check-idle-miter-top            pass     PASS: gated and free tops agree on every output in every cycle
   check-idle-miter-selftest       pass     PASS: check-idle-miter fails on its bad input
   check-idle-miter-top-selftest   pass     PASS: check-idle-miter-top fails on its bad input
   eco-bench                       pass     make eco-bench (28 min)
   slice-build                     pass     make slice-final slice-final-views (66 min)
   slice-signoff                   PASS     SIGNOFF PASS tmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (14 min)
   eco2-bench                      pass     make eco2-bench (58 min)
   top-build                       pass     make top-final (47 min)
   check-databases                 pass     PASS: every database and view that the checks read is there
   check-reset-x                   pass     PASS: four-state reset check, no control output unknown in 400 cycles after reset
   check-reset-x-netlist           pass     PASS: four-state reset check, no control output unknown in 400 cycles after reset
   check-scan-shift                pass     PASS: scan shift check, every chain of tmr_slice, wabash_tmr shifts its full length
   check-vt-mix                    pass     PASS: SLVT share check, at most 32% of cells at every level
   check-clock-skew                pass     PASS: port-register clock check, a built tree clocks every port register at every level and corner
   check-slice-floorplan           pass     PASS: slice floorplan and scan check
   check-top-floorplan             pass     PASS: top floorplan check
   check-reset-x-selftest          pass     PASS: check-reset-x fails on its bad input
   check-reset-x-netlist-selftest  pass     PASS: check-reset-x-netlist fails on its bad input
   check-scan-shift-selftest       pass     PASS: check-scan-shift fails on its bad input
   check-vt-mix-selftest           pass     PASS: check-vt-mix fails on its bad input
   check-clock-skew-selftest       pass     PASS: check-clock-skew fails on its bad input
   check-slice-floorplan-selftest  pass     PASS: check-slice-floorplan fails on its bad input
   check-top-floorplan-selftest    pass     PASS: check-top-floorplan fails on its bad input
   eco-slice-build                 pass     make slice-eco (42 min)
   top-signoff                     PASS     SIGNOFF PASS wabash_tmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults (43 min)
   eco-top-build                   pass     make top-eco-layout (3 min)
   check-eco-top-frozen            pass     PASS: build/wabash_tmr_eco/final.odb is build/wabash_tmr/final.odb byte for byte: no cell added, removed, resized or moved, and no net rerouted
   check-eco-top-frozen-selftest   pass     PASS: check-eco-top-frozen fails on its bad input
   eco-slice-signoff               PASS     SIGNOFF PASS tmr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (17 min)
   flat-timing                     FAIL     FAIL
       func SS: scan_in setup off at 87 SI pins, setup WNS -1.6 ps (top 9.4, slices -1.6) TNS -1.6 ps (1 failing), hold WNS 19.8 ps (top 19.8, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 244 s: FAIL
       func FF: scan_in setup off at 87 SI pins, setup WNS 162.6 ps (top 162.6, slices 405.1) TNS 0.0 ps (0 failing), hold WNS 4.9 ps (top 4.9, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 280 s: PASS
       shift SS: setup WNS 6526.7 ps (top 6676.9, slices 6526.7) TNS 0.0 ps (0 failing), hold WNS 19.8 ps (top 19.8, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 264 s: PASS
       shift FF: setup WNS 6832.9 ps (top 6938.5, slices 6832.9) TNS 0.0 ps (0 failing), hold WNS 4.9 ps (top 4.9, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 264 s: PASS
       FAIL
   eco2-slice-build                pass     make slice-eco2 (23 min)
   eco2-top-build                  pass     make top-eco2-layout (3 min)
   check-eco2-top-frozen           pass     PASS: build/wabash_tmr_eco2/final.odb is build/wabash_tmr_eco/final.odb byte for byte: no cell added, removed, resized or moved, and no net rerouted
   check-eco2-top-frozen-selftest  pass     PASS: check-eco2-top-frozen fails on its bad input
   check-idle-power                pass     PASS: idle power check, 11.5% of full load
   check-idle-power-selftest       pass     PASS: check-idle-power fails on its bad input
   eco2-slice-signoff              PASS     SIGNOFF PASS tmr_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults (18 min)
   eco-top-signoff                 OPEN     SIGNOFF OPEN wabash_tmr_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults (43 min)
   flat-timing-eco                 FAIL     FAIL
       func SS: scan_in setup off at 87 SI pins, setup WNS -1.6 ps (top 9.4, slices -1.6) TNS -1.6 ps (1 failing), hold WNS 19.8 ps (top 19.8, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 193 s: FAIL
       func FF: scan_in setup off at 87 SI pins, setup WNS 162.6 ps (top 162.6, slices 405.1) TNS 0.0 ps (0 failing), hold WNS 4.9 ps (top 4.9, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 252 s: PASS
       shift SS: setup WNS 6526.7 ps (top 6676.9, slices 6526.7) TNS 0.0 ps (0 failing), hold WNS 19.8 ps (top 19.8, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 281 s: PASS
       shift FF: setup WNS 6832.9 ps (top 6938.5, slices 6832.9) TNS 0.0 ps (0 failing), hold WNS 4.9 ps (top 4.9, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 305 s: PASS
       FAIL
   eco2-top-signoff                OPEN     SIGNOFF OPEN wabash_tmr_eco2 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults (46 min)
   flat-timing-eco2                FAIL     FAIL
       func SS: scan_in setup off at 87 SI pins, setup WNS -1.6 ps (top 9.4, slices -1.6) TNS -1.6 ps (1 failing), hold WNS 19.8 ps (top 19.8, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 226 s: FAIL
       func FF: scan_in setup off at 87 SI pins, setup WNS 162.6 ps (top 162.6, slices 405.2) TNS 0.0 ps (0 failing), hold WNS 4.9 ps (top 4.9, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 226 s: PASS
       shift SS: setup WNS 6526.7 ps (top 6676.9, slices 6526.7) TNS 0.0 ps (0 failing), hold WNS 19.8 ps (top 19.8, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 192 s: PASS
       shift FF: setup WNS 6832.9 ps (top 6938.5, slices 6832.9) TNS 0.0 ps (0 failing), hold WNS 4.9 ps (top 4.9, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 201 s: PASS
       FAIL
   handoff                         pass     make handoff (3 min)
   make signoff (all)              FAIL     3 of 43 steps failed: flat-timing flat-timing-eco flat-timing-eco2

Verdicts
--------

=====================  ==========================================  =========================================
Level                  Slice                                       Top
=====================  ==========================================  =========================================
Frozen design          SIGNOFF PASS, ``--release``, 29 passed      SIGNOFF PASS, ``--release``, 30 passed
E1 (zero echo)         SIGNOFF PASS, ``--release``, 30 passed      SIGNOFF OPEN, 29 passed; open: frozen
                                                                   and goals, the tool rows in
                                                                   ``signoff/pending``
E2 (probe, metal)      SIGNOFF PASS, ``--release``, 30 passed:     SIGNOFF OPEN, 29 passed; open: frozen
                       0 cells added, removed, resized or moved    and goals, the tool rows
=====================  ==========================================  =========================================

The E1 top's database is the frozen top's byte for byte and the E2 top's
the E1 top's (``check-eco-top-frozen`` and ``check-eco2-top-frozen`` passed,
and each failed on its bad input).

Figures from the runs' ``report.json``: slice setup at SS +47.4 ps, hold
+0.86 ps (FF), port-register skew 21.3 ps, IR drop 0.65%, 15.03 mW; E1 slice
+47.5 / +0.85 ps; E2 slice +47.5 / +1.04 ps, 15.02 mW. The top: setup +9.4
ps (SS), hold +4.9 ps (FF) and +12.5 ps (TT), port-register skew 38.7 ps, IR
drop 1.16%, 129.73 mW, the same figures as top run 17, whose flow it
repeated. Idle power 11.5% of full load.

Step times and peak memory
--------------------------

From ``build/signoff/summary_times.txt``: the start, the minutes and the
peak resident memory of the largest process of each step, as
``/usr/bin/time`` reports it::

   check-idle-miter                14:58:22     0 min  0.0 GiB
   check-idle-miter-top            14:58:39     0 min  0.3 GiB
   check-idle-miter-selftest       14:58:59     0 min  0.0 GiB
   check-idle-miter-top-selftest   14:59:25     0 min  0.3 GiB
   eco-bench                       14:58:22    28 min  1.9 GiB
   slice-build                     14:58:22    66 min  18.6 GiB
   slice-signoff                   16:04:09    14 min  6.8 GiB
   eco2-bench                      15:26:28    58 min  2.1 GiB
   top-build                       16:04:23    47 min  21.7 GiB
   check-databases                 16:51:23     0 min  0.0 GiB
   check-reset-x                   16:51:23     0 min  0.1 GiB
   check-reset-x-netlist           16:51:25     1 min  4.9 GiB
   check-scan-shift                16:52:53     3 min  1.2 GiB
   check-vt-mix                    16:55:52     0 min  0.8 GiB
   check-clock-skew                16:55:59     2 min  1.5 GiB
   check-slice-floorplan           16:57:53     0 min  0.6 GiB
   check-top-floorplan             16:58:04     0 min  0.8 GiB
   check-reset-x-selftest          16:58:11     0 min  0.1 GiB
   check-reset-x-netlist-selftest  16:58:13     2 min  4.9 GiB
   check-scan-shift-selftest       17:00:11     2 min  0.7 GiB
   check-vt-mix-selftest           17:01:48     0 min  0.1 GiB
   check-clock-skew-selftest       17:01:49     1 min  1.0 GiB
   check-slice-floorplan-selftest  17:02:26     0 min  0.6 GiB
   check-top-floorplan-selftest    17:02:41     0 min  0.8 GiB
   eco-slice-build                 16:51:23    42 min  17.7 GiB
   top-signoff                     16:51:14    43 min  11.3 GiB
   eco-top-build                   17:33:44     3 min  2.2 GiB
   check-eco-top-frozen            17:36:15     0 min  0.0 GiB
   check-eco-top-frozen-selftest   17:36:15     0 min  0.0 GiB
   eco-slice-signoff               17:33:24    17 min  6.8 GiB
   flat-timing                     17:34:24    18 min  4.4 GiB
   eco2-slice-build                17:33:44    23 min  16.7 GiB
   eco2-top-build                  17:56:44     3 min  2.2 GiB
   check-eco2-top-frozen           17:59:27     0 min  0.0 GiB
   check-eco2-top-frozen-selftest  17:59:28     0 min  0.0 GiB
   check-idle-power                16:51:23    69 min  8.6 GiB
   check-idle-power-selftest       18:00:41     3 min  1.7 GiB
   eco2-slice-signoff              17:56:35    18 min  7.0 GiB
   eco-top-signoff                 17:50:56    43 min  11.3 GiB
   flat-timing-eco                 18:33:28    17 min  4.4 GiB
   eco2-top-signoff                18:15:08    46 min  11.3 GiB
   flat-timing-eco2                19:00:38    14 min  4.4 GiB
   handoff                         19:14:43     3 min  1.2 GiB

The machine's used memory, sampled once a minute by ``free`` beside the run,
peaked at 42.7 GB of 48 (5.6 GB available) at 17:14, while the E1 slice's
round (17.7 GB), the top's sign-off (11.3 GB) and the idle-power check's two
bench builds (8.6 and 2.5 GB) ran together. No tool was killed. That margin
is too small to add a step beside them.

The flat-timing miss
--------------------

The one failing path, in ``build/flat/func/SS/setup.rpt``, runs from the
top's register ``slice_rst_n$_DFF_P_`` (clocked at 932 ps) through five
repeaters down the spine to slice 0's ``rst_n`` pin, and inside the slice
through ``hold5289``, ``input132`` and an OR3 to the enable of
``ingress/in0_gate/icg``, which sits early on the slice's tree (694 ps). Flat
timing reads -1.6 ps. The top's sign-off, which sees the slice through its
timing model, reads +46.0 ps at ``gen_slice[0].slice/rst_n``: a gap of 47.6
ps.

The cause is the slice's timing model. Its setup and hold constraints are
scalars, written at zero input slew, while the top delivers the reset to
slice 0's pin with a 112 ps slew (the top's sign-off database, SS). Writing
the SS model again from the same slice with ``set_input_transition`` on the
inputs gave for ``rst_n`` (rise / fall setup, ps):

=============  =================  =================
Input slew     Setup              Hold
=============  =================  =================
0 ps           -40.0 / -45.8      217.1 / 221.1
50 ps          -23.2 / -28.8      200.2 / 204.1
100 ps         -11.5 / -15.9      188.5 / 191.2
200 ps         +4.9 / +1.3        172.1 / 174.0
=============  =================  =================

So the model is optimistic for setup by about 32 ps at that pin and
pessimistic for hold; the rest of the gap lies in the wire inside the slice,
which the flat run drives from the top's repeater. Of the slice's 1,328
input pins, most see 80 to 270 ps of slew at the top, but on paths with 600
ps or more to spare.

The slew came with top run 17: its copies of the shared gates beside the
root take their inputs from the heads of the buffer chains, so the reset
net was buffered again, and its trip to slice 0 now ends in a long wire.
Release run 7's top, without the copies, passed flat timing with this path
inside its 47.4 ps. The copies gained 7 ps of setup in the top's sign-off
and lost at least 49 ps on this path in flat timing, so they come out (commit 728382e: the tree
stage makes them only with ``TOP_ROOT_COPIES=1``).

Top run 18: the top without the copies
--------------------------------------

A second clean clone at commit 728382e, with a copy of release run 8's
build folder but for its sign-off, check and ECO folders, ran ``make
top-final THREADS=8 ROUTE_THREADS=14`` from 18:13. Only the top's stages
from the clock tree on ran again (the slice, its views and the top's
earlier stages had the same inputs). The build ended at 19:20; it ran
beside the end of release run 8, hence its 67 minutes. Its tree stage made
no copy, and its threshold-voltage ECO swapped 23 clock cells as in release
run 7, with the flow's setup at SS +2.5 ps and hold at FF +1.1 ps.

``signoff run signoff/wabash_tmr.toml --release -j 14`` on it:
``SIGNOFF PASS wabash_tmr: 30 passed`` (19:21 to 19:49). Setup at SS +2.5
ps, hold +1.19 ps (FF) and +1.17 ps (TT), port-register skew 48.7 ps, IR
drop 1.16%, 129.75 mW, 35,531 placed cells: release run 7's figures.

``make flat-timing`` on this top's and release run 8's slice sign-off
folders: PASS in every mode and corner::

   func SS: setup WNS 2.5 ps (top 2.5, slices 47.4), hold WNS 7.2 ps (top 7.2, slices 24.0): PASS
   func FF: setup WNS 171.5 ps (top 171.5, slices 524.1), hold WNS 1.2 ps (top 1.2, slices 9.6): PASS
   shift SS: setup WNS 6538.1 ps (top 6642.7, slices 6538.1), hold WNS 7.2 ps (top 7.2, slices 24.0): PASS
   shift FF: setup WNS 6828.7 ps (top 6913.5, slices 6828.7), hold WNS 1.2 ps (top 1.2, slices 9.6): PASS

The path of the miss has at least 47.4 ps again. The E1 and E2 tops were
not built again on this top, and ``make signoff`` has not run in one go on
commit 728382e; that run is what release 1.1 still needs.

The E2 top on top run 18
------------------------

In the same clone, with release run 8's E1 and E2 slices copied in, ``make
top-eco2-layout THREADS=8`` (19:53 to 19:57) built the E1 and E2 tops on
top run 18's top. ``check-eco-top-frozen`` and ``check-eco2-top-frozen``
passed: each top is the one that it starts from byte for byte.
``signoff run signoff/wabash_tmr_eco2.toml -j 8`` (19:57 to 20:39):
``SIGNOFF OPEN wabash_tmr_eco2: 29 passed; open: frozen, goals``, the tool
rows alone, with setup +2.5 ps, hold +1.17 ps and 129.69 mW. ``make
flat-timing`` on it and release run 8's E2 slice sign-off folder: PASS in
every mode and corner (func SS setup +2.5 ps, slices +47.5; hold at FF +1.2
ps at the top, +9.6 ps in the slices). The E1 top was built but not signed
off or timed flat on this top.
