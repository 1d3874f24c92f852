Release run 10: make signoff with scan_en timed in shift mode, in one go from a clean checkout
==============================================================================================

A new checkout of main, with ``build/`` a link to an empty folder under
``/var/cache`` on a machine whose ``/var/cache`` held no build of this
project, ran ``make signoff THREADS=8`` at commit 2204be7 from 16:05:37 UTC
on 2026-12-25. The chain builds and signs off the frozen design, the late
change E1 and the metal-only change E2 in one go. It ended at 21:07 (5 h
2 min) with every one of its 46 steps passing: release 1.2 is this run's
build.

Commit 2204be7 is the first build on the slice's views over input slew
(top run 19, runs/top-19-slew-views.rst) in a release run, and it is the
first in which sign-off times ``scan_en``: the sign-off constraints of
both levels leave it free in shift mode, where they held it at 1, and
keep it at 0 in func mode.

What changed beside the chain
-----------------------------

- The record check compares each level's main figures with
  ``runs/signoff.csv``. With ``scan_en`` free in shift mode its paths to
  every SE pin and clock gate add endpoints: an early sign-off of the
  slice's placement counted 24,608 timed endpoints with the constraints
  of ad20381 and 30,476 with those of 2204be7, over the check's 2%. For
  each level, as soon as the chain had built it, ``signoff run CONFIG
  --only timing --record -j 4`` (its own ``--out`` under ``/var/cache``)
  renewed that level's six timing figures in ``runs/signoff.csv``, before
  the chain's sign-off of the level reached its record check: slice 17:42
  to 17:49, top 18:41 to 18:47, E1 slice to 19:31, E1 top to 19:38, E2
  slice to 19:58, E2 top to 20:05. Each timing group passed (36 and 30
  slack items). The renewed rows: timed endpoints 24,628 to 30,496 at each
  slice and 21,699 to 26,412 at each top; at each top exceptions 3 to 2
  (the case analysis in shift mode is gone) and setup and hold from
  release run 9's +2.5 and +1.17 ps (E2 top +9.4 and +4.9) to +10.5 and
  +1.37 ps, the figures of the views over input slew. The chain's sign-off
  runs read this file, so the release is commit 2204be7 with the
  ``runs/signoff.csv`` of the record's commit.
- Commits 4207e89 to 6c29d58 landed in the same checkout during the run:
  documents, and ``make scan-en-paths`` (``flow/scan_en.mk``,
  ``scripts/scan_en_paths.*``), which no step of the chain reads. The
  hand-off package therefore names commit 6c29d58 "with uncommitted
  changes" (``runs/signoff.csv`` and the README).
- ``make scan-en-paths`` ran on the sign-off folders of each pair of levels
  once they were written (below).

Its summary, ``build/signoff/summary.txt``, reads in full::

   signoff_all: 2026-12-25 16:05:37, scope all, commit 2204be7, THREADS=8, ROUTE_THREADS=14
   check-idle-miter                pass     PASS: outputs and state equal in every cycle
   check-idle-miter-top            pass     PASS: gated and free tops agree on every output in every cycle
   check-idle-miter-selftest       pass     PASS: check-idle-miter fails on its bad input
   check-idle-miter-top-selftest   pass     PASS: check-idle-miter-top fails on its bad input
   eco-bench                       pass     make eco-bench (37 min)
   slice-build                     pass     make slice-final slice-final-views (101 min)
   eco2-bench                      pass     make eco2-bench (69 min)
   slice-signoff                   PASS     SIGNOFF PASS tmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (19 min)
   top-build                       pass     make top-final (55 min)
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
   top-signoff                     PASS     SIGNOFF PASS wabash_tmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults (43 min)
   eco-slice-build                 pass     make slice-eco (44 min)
   eco-top-build                   pass     make top-eco-layout (3 min)
   check-eco-top-frozen            pass     PASS: build/wabash_tmr_eco/final.odb is build/wabash_tmr/final.odb byte for byte: no cell added, removed, resized or moved, and no net rerouted
   check-eco-top-frozen-selftest   pass     PASS: check-eco-top-frozen fails on its bad input
   flat-timing                     pass     PASS
       func SS: scan_in setup off at 87 SI pins, setup WNS 10.5 ps (top 10.5, slices 47.4) TNS 0.0 ps (0 failing), hold WNS 12.3 ps (top 12.3, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 262 s: PASS
       func FF: scan_in setup off at 87 SI pins, setup WNS 163.5 ps (top 163.5, slices 526.6) TNS 0.0 ps (0 failing), hold WNS 1.4 ps (top 1.4, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 260 s: PASS
       shift SS: setup WNS 2630.2 ps (top 2630.2, slices 2646.5) TNS 0.0 ps (0 failing), hold WNS 12.3 ps (top 12.3, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 311 s: PASS
       shift FF: setup WNS 4138.8 ps (top 4138.8, slices 4198.0) TNS 0.0 ps (0 failing), hold WNS 1.4 ps (top 1.4, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 250 s: PASS
       PASS
   eco-slice-signoff               PASS     SIGNOFF PASS tmr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (18 min)
   check-idle-power                pass     PASS: idle power check, 11.4% of full load
   model-error                     pass     PASS: model-error: views of build/tmr_slice/views against flat timing of build/signoff/tmr_slice and build/signoff/wabash_tmr, every slice pin inside the views' tables
       SS largest slew into slice pins: data 261.8 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 152.0 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 23.2 ps at gen_slice[6].slice/clk (8 pins, limit 80)
       TT largest slew into slice pins: data 166.7 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 146.6 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 17.7 ps at gen_slice[6].slice/clk (8 pins, limit 80)
       FF largest slew into slice pins: data 117.4 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 144.1 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 15.7 ps at gen_slice[1].slice/clk (8 pins, limit 80)
       SS setup scalar: 200 pins, error (view - flat) from +27.4 to +77.7 ps, mean +67.2 ps; most optimistic at gen_slice[7].slice/lane0_data[53]
       SS setup grid  : 200 pins, error (view - flat) from +0.7 to +1.5 ps, mean +1.2 ps; most optimistic at gen_slice[6].slice/lane1_data[31]
       SS setup worst slack over these pins: scalar 271.8, grid 230.9, flat 230.0 ps
       FF hold scalar: 200 pins, error (view - flat) from +5.6 to +14.5 ps, mean +10.5 ps; most optimistic at gen_slice[4].slice/exp_credit
       FF hold grid  : 200 pins, error (view - flat) from -0.5 to +0.9 ps, mean -0.0 ps; most optimistic at gen_slice[4].slice/ts_value[21]
       FF hold worst slack over these pins: scalar 75.7, grid 63.0, flat 63.2 ps
   check-idle-power-selftest       pass     PASS: check-idle-power fails on its bad input
   eco2-slice-build                pass     make slice-eco2 (26 min)
   eco2-top-build                  pass     make top-eco2-layout (4 min)
   check-eco2-top-frozen           pass     PASS: build/wabash_tmr_eco2/final.odb is build/wabash_tmr_eco/final.odb byte for byte: no cell added, removed, resized or moved, and no net rerouted
   check-eco2-top-frozen-selftest  pass     PASS: check-eco2-top-frozen fails on its bad input
   eco2-slice-signoff              PASS     SIGNOFF PASS tmr_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults (19 min)
   eco-top-signoff                 OPEN     SIGNOFF OPEN wabash_tmr_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults (40 min)
   flat-timing-eco                 pass     PASS
       func SS: scan_in setup off at 87 SI pins, setup WNS 10.5 ps (top 10.5, slices 47.5) TNS 0.0 ps (0 failing), hold WNS 12.3 ps (top 12.3, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 211 s: PASS
       func FF: scan_in setup off at 87 SI pins, setup WNS 163.5 ps (top 163.5, slices 526.6) TNS 0.0 ps (0 failing), hold WNS 1.4 ps (top 1.4, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 201 s: PASS
       shift SS: setup WNS 2630.2 ps (top 2630.2, slices 2646.5) TNS 0.0 ps (0 failing), hold WNS 12.3 ps (top 12.3, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 205 s: PASS
       shift FF: setup WNS 4138.8 ps (top 4138.8, slices 4198.0) TNS 0.0 ps (0 failing), hold WNS 1.4 ps (top 1.4, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 190 s: PASS
       PASS
   model-error-eco                 pass     PASS: model-error: views of build/tmr_slice_eco/views against flat timing of build/signoff/tmr_slice_eco and build/signoff/wabash_tmr_eco, every slice pin inside the views' tables
       SS largest slew into slice pins: data 261.8 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 152.0 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 23.2 ps at gen_slice[6].slice/clk (8 pins, limit 80)
       TT largest slew into slice pins: data 166.7 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 146.6 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 17.7 ps at gen_slice[6].slice/clk (8 pins, limit 80)
       FF largest slew into slice pins: data 117.4 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 144.1 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 15.7 ps at gen_slice[1].slice/clk (8 pins, limit 80)
       SS setup scalar: 200 pins, error (view - flat) from +27.4 to +77.7 ps, mean +67.1 ps; most optimistic at gen_slice[7].slice/lane0_data[53]
       SS setup grid  : 200 pins, error (view - flat) from +0.7 to +1.5 ps, mean +1.2 ps; most optimistic at gen_slice[6].slice/lane1_data[31]
       SS setup worst slack over these pins: scalar 271.8, grid 230.9, flat 230.0 ps
       FF hold scalar: 200 pins, error (view - flat) from +5.6 to +14.5 ps, mean +10.5 ps; most optimistic at gen_slice[4].slice/exp_credit
       FF hold grid  : 200 pins, error (view - flat) from -0.5 to +0.9 ps, mean -0.0 ps; most optimistic at gen_slice[4].slice/ts_value[21]
       FF hold worst slack over these pins: scalar 75.7, grid 63.1, flat 63.2 ps
   eco2-top-signoff                OPEN     SIGNOFF OPEN wabash_tmr_eco2 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults (35 min)
   flat-timing-eco2                pass     PASS
       func SS: scan_in setup off at 87 SI pins, setup WNS 10.5 ps (top 10.5, slices 47.5) TNS 0.0 ps (0 failing), hold WNS 12.3 ps (top 12.3, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 190 s: PASS
       func FF: scan_in setup off at 87 SI pins, setup WNS 163.5 ps (top 163.5, slices 526.6) TNS 0.0 ps (0 failing), hold WNS 1.4 ps (top 1.4, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 196 s: PASS
       shift SS: setup WNS 2630.2 ps (top 2630.2, slices 2646.5) TNS 0.0 ps (0 failing), hold WNS 12.3 ps (top 12.3, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 195 s: PASS
       shift FF: setup WNS 4138.8 ps (top 4138.8, slices 4197.9) TNS 0.0 ps (0 failing), hold WNS 1.4 ps (top 1.4, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 224 s: PASS
       PASS
   model-error-eco2                pass     PASS: model-error: views of build/tmr_slice_eco2/views against flat timing of build/signoff/tmr_slice_eco2 and build/signoff/wabash_tmr_eco2, every slice pin inside the views' tables
       SS largest slew into slice pins: data 261.8 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 152.0 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 23.2 ps at gen_slice[6].slice/clk (8 pins, limit 80)
       TT largest slew into slice pins: data 166.7 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 146.6 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 17.7 ps at gen_slice[6].slice/clk (8 pins, limit 80)
       FF largest slew into slice pins: data 117.4 ps at gen_slice[6].slice/lane0_data[53] (1232 pins, limit 320); scan 144.1 ps at gen_slice[6].slice/scan_in[2] (88 pins, limit 320); clock 15.7 ps at gen_slice[1].slice/clk (8 pins, limit 80)
       SS setup scalar: 200 pins, error (view - flat) from +27.4 to +77.7 ps, mean +67.1 ps; most optimistic at gen_slice[7].slice/lane0_data[53]
       SS setup grid  : 200 pins, error (view - flat) from +0.7 to +1.5 ps, mean +1.2 ps; most optimistic at gen_slice[6].slice/lane1_data[31]
       SS setup worst slack over these pins: scalar 271.8, grid 230.9, flat 230.0 ps
       FF hold scalar: 200 pins, error (view - flat) from +5.6 to +14.5 ps, mean +10.5 ps; most optimistic at gen_slice[4].slice/exp_credit
       FF hold grid  : 200 pins, error (view - flat) from -0.5 to +0.9 ps, mean -0.0 ps; most optimistic at gen_slice[4].slice/ts_value[21]
       FF hold worst slack over these pins: scalar 75.7, grid 63.1, flat 63.2 ps
   handoff                         pass     make handoff (3 min)
   make signoff (all)              pass     46 steps, every sign-off verdict PASS or OPEN, every own check passed or pending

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
the E1 top's (``check-eco-top-frozen`` and ``check-eco2-top-frozen``
passed, and each failed on its bad input). Sign-off's frozen check on both
ECO tops stopped again with "frozen.start is the final layout itself"
(signoff 1.6d), so the tool rows stand. Flat timing passed at all three
pairs of levels, in func and shift mode at SS and FF, and ``make
model-error`` passed at all three.

Figures from the runs' ``report.json`` (setup at SS in func mode; hold is
the least over modes and corners):

==================  ==========  =========  =========  =========  =======  =========  ============
Level               Setup (ps)  Hold (ps)  Hold TT    Port skew  IR drop  Power      Placed cells
==================  ==========  =========  =========  =========  =======  =========  ============
Slice               +47.4       +0.86      +6.54      27.8 ps    0.65%    15.03 mW   43,588
Top                 +10.5       +1.37      +3.25      36.7 ps    1.16%    129.75 mW  36,145
E1 slice            +47.5       +0.85      +6.27      27.8 ps    0.65%    15.02 mW   43,586
E1 top              +10.5       +1.37      +3.25      36.7 ps    1.15%    129.68 mW  36,145
E2 slice            +47.5       +1.04      +6.17      28.0 ps    0.65%    15.02 mW   43,586
E2 top              +10.5       +1.37      +3.25      36.7 ps    1.15%    129.69 mW  36,145
==================  ==========  =========  =========  =========  =======  =========  ============

Hold at FF is the least at every level. The frozen slice reads the setup
and hold of release run 9 (+47.404 and +0.859 ps in ``runs/signoff.csv``
before and after), and the tops those of top run 19, whose
threshold-voltage ECO swapped the same 3 clock cells. The slice's port
skew reads 27.8 ps against 21.3 ps in release run 9 on the same layout; in
shift mode ``scan_en`` now puts every register on a port path, which is
the one change in what sign-off measures there (not traced further; the
limit in shift mode is 5% of 10 ns). Sign-off's shift-mode setup at SS
reads +3,281.6 ps at the slice and +2,630.2 ps at the top, where the
``scan_en`` paths now bind; flat timing's fell from +6,538.1 ps in
release run 9 to +2,630.2 ps.

The paths from scan_en
----------------------

``make scan-en-paths`` (``SCAN_*_DIR`` set for the ECO pairs) on the
sign-off folders: the endpoints that ``scan_en`` reaches in shift mode and
the least slack among them, setup at SS and hold at FF, with the slice's
own constraints, at the top through the slice's views, and flat::

   frozen   slice  SS setup   5868 endpoints, worst +3281.4 ps, 0 below zero
   frozen   slice  FF hold    5868 endpoints, worst +9.0 ps, 0 below zero
   frozen   top    SS setup   4713 endpoints, worst +2632.0 ps, 0 below zero
   frozen   top    FF hold    4713 endpoints, worst +30.2 ps, 0 below zero
   frozen   flat   SS setup  51649 endpoints, worst +2630.2 ps, 0 below zero
   frozen   flat   FF hold   51649 endpoints, worst +30.7 ps, 0 below zero
   E1       slice  SS setup   5868 endpoints, worst +3281.8 ps, 0 below zero
   E1       slice  FF hold    5868 endpoints, worst +8.8 ps, 0 below zero
   E1       top    SS setup   4713 endpoints, worst +2632.0 ps, 0 below zero
   E1       top    FF hold    4713 endpoints, worst +30.2 ps, 0 below zero
   E1       flat   SS setup  51649 endpoints, worst +2630.2 ps, 0 below zero
   E1       flat   FF hold   51649 endpoints, worst +30.7 ps, 0 below zero
   E2       slice  SS setup   5868 endpoints, worst +3281.7 ps, 0 below zero
   E2       slice  FF hold    5868 endpoints, worst +9.0 ps, 0 below zero
   E2       top    SS setup   4713 endpoints, worst +2632.0 ps, 0 below zero
   E2       top    FF hold    4713 endpoints, worst +30.2 ps, 0 below zero
   E2       flat   SS setup  51649 endpoints, worst +2630.2 ps, 0 below zero
   E2       flat   FF hold   51649 endpoints, worst +30.7 ps, 0 below zero

The slice's worst setup ends at the root gate's test enable
(``root_gate/icg/SE``) and its worst hold at an ingress flop's SE pin
(``ingress/in1_data[11]``, +9.0 ps); the top's worst setup ends at
``egress0/out_data[33]`` and its worst hold at ``ingress1/entry1[86]``
(+30.2 ps through the views, +30.7 ps flat). The 51,649 flat endpoints are
the top's 4,705 and 8 x 5,868 in the slices. The self-test
(``make scan-en-paths-selftest``) ran the slice in func mode, where
``scan_en`` is held at 0: both sessions failed with "scan_en reaches no
timing endpoint", as they must. No path from ``scan_en`` needed a repair,
so no cell moved.

Step times and peak memory
--------------------------

From ``build/signoff/summary_times.txt``: the start, the minutes and the
peak resident memory of the largest process of each step, as
``/usr/bin/time`` reports it::

   check-idle-miter                16:05:37     0 min  0.0 GiB
   check-idle-miter-top            16:06:03     0 min  0.3 GiB
   check-idle-miter-selftest       16:06:24     1 min  0.0 GiB
   check-idle-miter-top-selftest   16:06:56     0 min  0.3 GiB
   eco-bench                       16:05:37    37 min  1.9 GiB
   slice-build                     16:05:37   101 min  18.6 GiB
   eco2-bench                      16:42:29    69 min  2.1 GiB
   slice-signoff                   17:46:29    19 min  6.8 GiB
   top-build                       17:46:39    55 min  22.1 GiB
   check-databases                 18:41:39     0 min  0.0 GiB
   check-reset-x                   18:41:40     0 min  0.1 GiB
   check-reset-x-netlist           18:41:41     2 min  4.9 GiB
   check-scan-shift                18:43:30     4 min  1.2 GiB
   check-vt-mix                    18:47:05     0 min  0.8 GiB
   check-clock-skew                18:47:14     2 min  1.5 GiB
   check-slice-floorplan           18:49:13     0 min  0.6 GiB
   check-top-floorplan             18:49:23     0 min  0.8 GiB
   check-reset-x-selftest          18:49:30     0 min  0.1 GiB
   check-reset-x-netlist-selftest  18:49:31     2 min  4.9 GiB
   check-scan-shift-selftest       18:51:19     2 min  0.7 GiB
   check-vt-mix-selftest           18:52:59     0 min  0.1 GiB
   check-clock-skew-selftest       18:53:00     1 min  1.0 GiB
   check-slice-floorplan-selftest  18:53:36     0 min  0.6 GiB
   check-top-floorplan-selftest    18:53:47     0 min  0.8 GiB
   top-signoff                     18:41:29    43 min  11.3 GiB
   eco-slice-build                 18:41:39    44 min  17.9 GiB
   eco-top-build                   19:25:20     3 min  2.2 GiB
   check-eco-top-frozen            19:28:18     0 min  0.0 GiB
   check-eco-top-frozen-selftest   19:28:18     0 min  0.0 GiB
   flat-timing                     19:24:14    18 min  4.4 GiB
   eco-slice-signoff               19:25:14    18 min  6.8 GiB
   check-idle-power                18:41:39    65 min  8.6 GiB
   model-error                     19:42:17     5 min  4.1 GiB
   check-idle-power-selftest       19:46:20     3 min  1.7 GiB
   eco2-slice-build                19:25:20    26 min  16.8 GiB
   eco2-top-build                  19:51:41     4 min  2.2 GiB
   check-eco2-top-frozen           19:55:13     0 min  0.0 GiB
   check-eco2-top-frozen-selftest  19:55:14     0 min  0.0 GiB
   eco2-slice-signoff              19:51:29    19 min  6.8 GiB
   eco-top-signoff                 19:43:18    40 min  11.3 GiB
   flat-timing-eco                 20:23:24    13 min  4.4 GiB
   model-error-eco                 20:36:52     4 min  4.1 GiB
   eco2-top-signoff                20:10:34    35 min  11.4 GiB
   flat-timing-eco2                20:45:05    13 min  4.4 GiB
   model-error-eco2                20:58:32     5 min  4.1 GiB
   handoff                         21:03:49     3 min  1.2 GiB

The machine's used memory, sampled every 30 s by ``free`` beside the run,
peaked at 42.0 GB of 48 at 19:11, while the E1 slice's round, the top's
sign-off, the idle-power check and the record runs beside the chain ran
together. No tool was killed. The slice's build took 101 minutes here
against 70 in release run 9, 84 of them in its routing stage, while both
ECO benches ran beside it.
