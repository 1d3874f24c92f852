Release run 9: make signoff with both late changes, in one go from a clean checkout
===================================================================================

A clean clone of main at commit 93f5d6c, with ``build/`` a link to an empty
folder under ``/var/cache`` on a machine whose ``/var/cache`` held no build of
this project, ran ``make signoff THREADS=8`` from 21:01:53 UTC on
2026-12-24. The chain builds and signs off the frozen design, the late
change E1 and the metal-only change E2 in one go. It ended at 01:20 on
2026-12-25 (4 h 18 min) with every one of its 43 steps passing: release 1.1
is this run's build. Beside it ran only sessions of one or two threads that read the
chain's finished slice and sign-off folders (from 22:21, at nice 10 or 19:
the slice views over a grid of input slews, runs/views-01-slew-grid.rst);
none of them wrote into the chain's build folder.

Commit 93f5d6c differs from release run 8's commit 9dab053 in the top's
clock-tree stage alone (commit 728382e: the copies of the shared gates beside
the root are made only with ``TOP_ROOT_COPIES=1``), and in records.

Its summary, ``build/signoff/summary.txt``, reads in full::

   signoff_all: 2026-12-24 21:01:53, scope all, commit 93f5d6c, THREADS=8, ROUTE_THREADS=14
   check-idle-miter                pass     PASS: outputs and state equal in every cycle
   check-idle-miter-top            pass     PASS: gated and free tops agree on every output in every cycle
   check-idle-miter-selftest       pass     PASS: check-idle-miter fails on its bad input
   check-idle-miter-top-selftest   pass     PASS: check-idle-miter-top fails on its bad input
   eco-bench                       pass     make eco-bench (30 min)
   slice-build                     pass     make slice-final slice-final-views (70 min)
   slice-signoff                   PASS     SIGNOFF PASS tmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (15 min)
   eco2-bench                      pass     make eco2-bench (59 min)
   top-build                       pass     make top-final (49 min)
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
   eco-slice-build                 pass     make slice-eco (41 min)
   top-signoff                     PASS     SIGNOFF PASS wabash_tmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults (44 min)
   eco-top-build                   pass     make top-eco-layout (3 min)
   check-eco-top-frozen            pass     PASS: build/wabash_tmr_eco/final.odb is build/wabash_tmr/final.odb byte for byte: no cell added, removed, resized or moved, and no net rerouted
   check-eco-top-frozen-selftest   pass     PASS: check-eco-top-frozen fails on its bad input
   eco-slice-signoff               PASS     SIGNOFF PASS tmr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (19 min)
   flat-timing                     pass     PASS
       func SS: scan_in setup off at 87 SI pins, setup WNS 2.5 ps (top 2.5, slices 47.4) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 288 s: PASS
       func FF: scan_in setup off at 87 SI pins, setup WNS 171.5 ps (top 171.5, slices 524.1) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 312 s: PASS
       shift SS: setup WNS 6538.1 ps (top 6642.7, slices 6538.1) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 286 s: PASS
       shift FF: setup WNS 6828.7 ps (top 6913.5, slices 6828.7) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 269 s: PASS
       PASS
   check-idle-power                pass     PASS: idle power check, 11.4% of full load
   eco2-slice-build                pass     make slice-eco2 (25 min)
   check-idle-power-selftest       pass     PASS: check-idle-power fails on its bad input
   eco2-top-build                  pass     make top-eco2-layout (3 min)
   check-eco2-top-frozen           pass     PASS: build/wabash_tmr_eco2/final.odb is build/wabash_tmr_eco/final.odb byte for byte: no cell added, removed, resized or moved, and no net rerouted
   check-eco2-top-frozen-selftest  pass     PASS: check-eco2-top-frozen fails on its bad input
   eco2-slice-signoff              PASS     SIGNOFF PASS tmr_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults (17 min)
   eco-top-signoff                 OPEN     SIGNOFF OPEN wabash_tmr_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults (41 min)
   flat-timing-eco                 pass     PASS
       func SS: scan_in setup off at 87 SI pins, setup WNS 2.5 ps (top 2.5, slices 47.5) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 194 s: PASS
       func FF: scan_in setup off at 87 SI pins, setup WNS 171.5 ps (top 171.5, slices 524.1) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 184 s: PASS
       shift SS: setup WNS 6538.1 ps (top 6642.7, slices 6538.1) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 191 s: PASS
       shift FF: setup WNS 6828.7 ps (top 6913.5, slices 6828.7) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 236 s: PASS
       PASS
   eco2-top-signoff                OPEN     SIGNOFF OPEN wabash_tmr_eco2 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults (38 min)
   flat-timing-eco2                pass     PASS
       func SS: scan_in setup off at 87 SI pins, setup WNS 2.5 ps (top 2.5, slices 47.5) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 219 s: PASS
       func FF: scan_in setup off at 87 SI pins, setup WNS 171.5 ps (top 171.5, slices 524.1) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 203 s: PASS
       shift SS: setup WNS 6538.1 ps (top 6642.7, slices 6538.1) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 194 s: PASS
       shift FF: setup WNS 6828.7 ps (top 6913.5, slices 6828.7) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 213 s: PASS
       PASS
   handoff                         pass     make handoff (3 min)
   make signoff (all)              pass     43 steps, every sign-off verdict PASS or OPEN, every own check passed or pending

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
and each failed on its bad input). Sign-off's frozen check on both ECO tops
stopped again with "frozen.start is the final layout itself" (signoff
1.6d), so the tool rows stand as they are. Flat timing passed at all three
pairs of levels, in func and shift mode at SS and FF.

Figures from the runs' ``report.json`` (setup at SS in func mode; hold is
the least of FF and TT):

==================  ==========  =========  ==========  ==========  ========  ========  =============
Level               Setup (ps)  Hold (ps)  Hold FF     Port skew   IR drop   Power     Placed cells
==================  ==========  =========  ==========  ==========  ========  ========  =============
Slice               +47.4       +0.86      +0.86       21.3 ps     0.65%     15.03 mW  43,588
Top                 +2.5        +1.17      +1.19       48.7 ps     1.16%     129.75 mW 35,531
E1 slice            +47.5       +0.85      +0.85       21.4 ps     0.65%     15.02 mW  43,586
E1 top              +2.5        +1.17      +1.19       48.7 ps     1.15%     129.68 mW 35,531
E2 slice            +47.5       +1.04      +1.04       21.5 ps     0.65%     15.02 mW  43,586
E2 top              +2.5        +1.17      +1.19       48.7 ps     1.15%     129.69 mW 35,531
==================  ==========  =========  ==========  ==========  ========  ========  =============

The top's threshold-voltage ECO swapped 23 clock cells, with the flow's own
figures after it at setup +2.5 ps (SS) and hold +1.1 ps (FF), as in top run
18. Idle power: 11.4% of full load. The hand-off package
(``build/handoff/README.txt``) names commit 93f5d6c and the sign-off verdict
of each database that it packs.

Step times and peak memory
--------------------------

From ``build/signoff/summary_times.txt``: the start, the minutes and the
peak resident memory of the largest process of each step, as
``/usr/bin/time`` reports it::

   check-idle-miter                21:01:53     0 min  0.0 GiB
   check-idle-miter-top            21:02:14     0 min  0.3 GiB
   check-idle-miter-selftest       21:02:31     0 min  0.0 GiB
   check-idle-miter-top-selftest   21:02:58     0 min  0.3 GiB
   eco-bench                       21:01:53    30 min  1.9 GiB
   slice-build                     21:01:53    70 min  18.6 GiB
   slice-signoff                   22:12:01    15 min  6.8 GiB
   eco2-bench                      21:31:46    59 min  2.1 GiB
   top-build                       22:12:14    49 min  21.7 GiB
   check-databases                 23:00:54     0 min  0.0 GiB
   check-reset-x                   23:00:54     0 min  0.1 GiB
   check-reset-x-netlist           23:00:56     2 min  4.9 GiB
   check-scan-shift                23:02:28     3 min  1.2 GiB
   check-vt-mix                    23:05:44     0 min  0.8 GiB
   check-clock-skew                23:05:51     2 min  1.5 GiB
   check-slice-floorplan           23:07:50     0 min  0.6 GiB
   check-top-floorplan             23:08:00     0 min  0.8 GiB
   check-reset-x-selftest          23:08:08     0 min  0.1 GiB
   check-reset-x-netlist-selftest  23:08:09     2 min  4.9 GiB
   check-scan-shift-selftest       23:09:58     2 min  0.7 GiB
   check-vt-mix-selftest           23:11:36     0 min  0.1 GiB
   check-clock-skew-selftest       23:11:37     1 min  1.0 GiB
   check-slice-floorplan-selftest  23:12:09     0 min  0.6 GiB
   check-top-floorplan-selftest    23:12:21     0 min  0.8 GiB
   eco-slice-build                 23:00:54    41 min  17.8 GiB
   top-signoff                     23:00:53    44 min  11.3 GiB
   eco-top-build                   23:42:35     3 min  2.2 GiB
   check-eco-top-frozen            23:45:42     0 min  0.0 GiB
   check-eco-top-frozen-selftest   23:45:43     0 min  0.0 GiB
   eco-slice-signoff               23:42:16    19 min  6.8 GiB
   flat-timing                     23:44:24    19 min  4.4 GiB
   check-idle-power                23:00:54    65 min  8.6 GiB
   eco2-slice-build                23:42:35    25 min  16.9 GiB
   check-idle-power-selftest       00:05:32     3 min  1.7 GiB
   eco2-top-build                  00:08:15     3 min  2.2 GiB
   check-eco2-top-frozen           00:10:52     0 min  0.0 GiB
   check-eco2-top-frozen-selftest  00:10:53     0 min  0.0 GiB
   eco2-slice-signoff              00:08:00    17 min  6.8 GiB
   eco-top-signoff                 00:01:43    41 min  11.3 GiB
   flat-timing-eco                 00:42:42    13 min  4.4 GiB
   eco2-top-signoff                00:24:53    38 min  11.3 GiB
   flat-timing-eco2                01:03:06    14 min  4.4 GiB
   handoff                         01:16:56     3 min  1.2 GiB

The machine's used memory, sampled every 10 s by ``free`` beside the run,
peaked at 42.3 GB of 48 at 23:26, while the E1 slice's round (17.8 GiB),
the top's sign-off (11.3 GiB) and the idle-power check's bench builds (8.6
GiB) ran together, as in release run 8 (42.7 GB). No tool was killed.
