Release run 5: make signoff from a clean checkout (stopped at the session's end)
===============================================================================

A clean clone of main at commit c266a43, with ``build/`` empty, ran ``make
signoff THREADS=8`` from 06:56 UTC on a machine as slow as release run 3's.
The run was stopped with the working session at about 12:50, while the
ECO top's sign-off and the idle-power check were still running, so it
gives no summary verdict. Every layout figure that it reached repeats
slice run 14, top run 15 and release runs 2 and 3. The top's sign-off
failed, because the kernel killed one of its tools for want of memory.

=================  ========  ========  =================================================
Step               Run 3     Run 5     Result in run 5
=================  ========  ========  =================================================
eco-bench          47 min    48 min    pass, beside the slice's build
slice-build        167 min   159 min   pass; detailed route 15,335 / 2,745 / 2,133 / ...
                                       / 10 / 0 violations
slice-signoff      24 min    24 min    SIGNOFF PASS, 29 passed
eco-slice-build    66 min    63 min    pass
top-build          119 min   105 min   pass; detailed route 8,220 / 765 / 325 / 4 / 0
                                       violations; 103 hold swaps, then the same 23
                                       clock-cell swaps (worst SS setup, FF and TT hold
                                       all +1.0 ps on the flow's own extraction)
eco-slice-signoff  36 min    22 min    SIGNOFF PASS, 30 passed
eco-top-build      6 min     3 min     pass
top-signoff        68 min    73 min    SIGNOFF FAIL, 29 passed, failed: routing. The
                                       rules item's openroad on tile 17 exited with -9
                                       (the kernel's out-of-memory kill of a 10 GB
                                       openroad process at about 11:30); every other
                                       routing item passed (0 opens, 0 shorts,
                                       502,385 um of wire, as in run 3)
own checks         \-        \-        pass: databases, four-state reset on RTL and
                                       netlists, scan shift, SLVT share, port-register
                                       clock, slice and top floorplans; the idle-power
                                       check was running when the run was stopped
=================  ========  ========  =================================================

``signoff run signoff/tmr_slice_eco.toml --release --out
build/signoff/rel_tmr_slice_eco -j 4``, started at 11:24 once the ECO
slice's sign-off had passed, is the first release run of the ECO slice.
It took 42 minutes and passed with the record check::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS tmr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +47.5 ps, hold +0.85 ps, 15.02 mW and a die of 19,380 um2, as
in release runs 2 and 3.

At the time of the kill the top's and the ECO top's sign-off runs (each
at ``-j 8``), the idle-power check and the ECO slice's ``--release`` run
(started by hand beside the script) shared the machine's 47 GB. The
failure is the run's and not the layout's, but it stands as this run's
verdict for the top. Running the two top sign-off runs one after the
other, and nothing beside them, would avoid it, at the cost of about an
hour on this machine.

The longest chain of this run is the slice's build (159 minutes), the
top's build (105 minutes), then the top's sign-off beside the ECO top's
and the own checks, which began at 11:20 and had not ended 90 minutes
later with the machine's 15 cores loaded about 20 deep. On this machine one
``make signoff`` therefore needs well over six hours, more than a working
session leaves before it must stop.

Not run in this go: the end of the ECO top's sign-off, the
idle-power check and the checks after it, flat timing, the hand-off
package, and ``--release`` on the slice, the top and the ECO top.
