Release run 7: make signoff in one go from a clean checkout
===========================================================

A clean clone of main at commit ad307c8, with ``build/`` a link to an empty
folder, ran ``make signoff THREADS=8`` from 17:27:49 UTC. The machine was
new to this session and faster than release runs 3 and 5's. Nothing else
ran beside it but the CI command on a second clean clone in its first 18
minutes. The run ended at 20:47 with every step passing, 3 hours 19
minutes in all. This is the first ``make signoff`` to go through in one go.

Its summary, ``build/signoff/summary.txt``, reads in full::

   signoff_all: 2026-12-23 17:27:49, scope design, commit ad307c8, THREADS=8, ROUTE_THREADS=14
   check-idle-miter                pass     PASS: outputs and state equal in every cycle
   check-idle-miter-top            pass     PASS: gated and free tops agree on every output in every cycle
   check-idle-miter-selftest       pass     PASS: check-idle-miter fails on its bad input
   check-idle-miter-top-selftest   pass     PASS: check-idle-miter-top fails on its bad input
   slice-build                     pass     make slice-final slice-final-views (70 min)
   slice-signoff                   PASS     SIGNOFF PASS tmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (14 min)
   top-build                       pass     make top-final (44 min)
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
   top-signoff                     PASS     SIGNOFF PASS wabash_tmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults (38 min)
   flat-timing                     pass     PASS
       func SS: scan_in setup off at 87 SI pins, setup WNS 2.5 ps (top 2.5, slices 47.4) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 210 s: PASS
       func FF: scan_in setup off at 87 SI pins, setup WNS 171.5 ps (top 171.5, slices 524.1) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 228 s: PASS
       shift SS: setup WNS 6538.1 ps (top 6642.7, slices 6538.1) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 205 s: PASS
       shift FF: setup WNS 6828.7 ps (top 6913.5, slices 6828.7) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 218 s: PASS
       PASS
   check-idle-power                pass     PASS: idle power check, 11.4% of full load
   check-idle-power-selftest       pass     PASS: check-idle-power fails on its bad input
   handoff                         pass     make handoff (1 min)
   make signoff (design)           pass     27 steps, every sign-off verdict PASS or OPEN, every own check passed or pending

Both sign-off runs ran with ``--release``, so both are release verdicts:
the slice's and the top's ``SIGNOFF PASS`` admit no open item and passed
the record check.

Figures
-------

From ``build/signoff/tmr_slice/report.json`` and
``build/signoff/wabash_tmr/report.json`` of this run:

=============================  ==================  ==================
Figure                         Slice               Top with slices
=============================  ==================  ==================
Setup at SS, func              +47.4 ps            +2.5 ps
Hold, worst corner             +0.86 ps (FF)       +1.17 ps (TT)
Port-register skew             21.3 ps             48.7 ps
Clock latency at SS            367 ps              849 ps
Static IR drop                 0.65%               1.16%
Power with the workload        15.03 mW            129.75 mW
Die                            110.43 x 175.5 um   261.144 x 727.65 um
Placed cells                   43,588              35,531 (271,843 with
                                                   the slices' logic)
Router violations              0                   0
=============================  ==================  ==================

Idle standard-cell power is 6.181 mW against 54.035 mW with the
workload, 11.4% (limit 15%), with 99.8% of the slice's and 99.4% of the
top's pins annotated from the activity files. Every figure repeats slice
run 14, top run 15 and release runs 2, 3 and 5.

Step times
----------

=======================  ===========  ==========================================
Step                     Time         Note
=======================  ===========  ==========================================
slice-build              70 min       detailed route at 14 threads
slice-signoff            14 min       ``--release``, beside the top's build
top-build                44 min       detailed route at 14 threads
top-signoff              38 min       ``--release``
idle-power check         82 min       two bench builds in Verilator, on the
                                      slices' netlist (40 min, beside the
                                      top's sign-off) and on the top's
                                      (26 min), one after the other, then
                                      eight runs of the bench and the power
                                      reports
flat timing              14 min       four runs of 205 to 228 s
=======================  ===========  ==========================================

The idle-power check, not the top's sign-off, ended the chain: it began
with the top's sign-off at 19:22 and ended at 20:44. Its two bench builds
are independent of each other and could run side by side; this was not
tried.

The late change: make signoff-eco
---------------------------------

Once ``make signoff`` had ended, ``make signoff-eco THREADS=8`` ran in the
same checkout from 20:57:17 on its databases, and ended at 23:04 with
every step passing and the ECO top's sign-off open on its tool items.
Its summary, ``build/signoff/summary_eco.txt``::

   signoff_all: 2026-12-23 20:57:17, scope eco, commit ad307c8, THREADS=8, ROUTE_THREADS=14
   eco-bench                       pass     make eco-bench (28 min)
   eco-slice-build                 pass     make slice-eco (33 min)
   eco-top-build                   pass     make top-eco-layout (2 min)
   check-eco-top-frozen            pass     PASS: build/wabash_tmr_eco/final.odb is build/wabash_tmr/final.odb byte for byte: no cell added, removed, resized or moved, and no net rerouted
   check-eco-top-frozen-selftest   pass     PASS: check-eco-top-frozen fails on its bad input
   eco-slice-signoff               PASS     SIGNOFF PASS tmr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (15 min)
   eco-top-signoff                 OPEN     SIGNOFF OPEN wabash_tmr_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults (36 min)
   flat-timing-eco                 pass     PASS
       func SS: scan_in setup off at 87 SI pins, setup WNS 2.5 ps (top 2.5, slices 47.5) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 200 s: PASS
       func FF: scan_in setup off at 87 SI pins, setup WNS 171.5 ps (top 171.5, slices 524.1) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 214 s: PASS
       shift SS: setup WNS 6538.1 ps (top 6642.7, slices 6538.1) TNS 0.0 ps (0 failing), hold WNS 7.2 ps (top 7.2, slices 24.0) TNS 0.0 ps (0 failing), 0 nets without parasitics, 212 s: PASS
       shift FF: setup WNS 6828.7 ps (top 6913.5, slices 6828.7) TNS 0.0 ps (0 failing), hold WNS 1.2 ps (top 1.2, slices 9.6) TNS 0.0 ps (0 failing), 0 nets without parasitics, 196 s: PASS
       PASS
   handoff                         pass     make handoff (2 min)
   make signoff (eco)              pass     9 steps, every sign-off verdict PASS or OPEN, every own check passed or pending

The ECO slice's sign-off ran with ``--release`` and passed: setup +47.5
ps, hold +0.85 ps, 15.02 mW, the die unchanged at 19,380 um2, 2 cells
added and 72 nets routed again. The ECO top's sign-off ran without the
release bars: every check passed but ``frozen`` and the goals that rest on
it, which sign-off 1.6d still stops with "frozen.start is the final layout
itself", the ECO top's database being byte for byte the frozen top's.
``make check-eco-top-frozen`` stands in and passed, with its bad input
refused. Its setup (+2.5 ps), hold (+1.17 ps) and power (129.68 mW)
are the frozen top's, the power 0.07 mW lower with the ECO slices' views. ``signoff run
--release`` on the ECO top was not run in this go; on release run 5's
databases it failed on the same two items (release run 6). The hand-off
package now holds both the frozen design and the ECO.

Thus the frozen design is signed off at both levels under the release
bars, and the late change is signed off at the slice under the release
bars and open at the top on a tool item.
