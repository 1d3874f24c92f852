Release run 3: make signoff from a clean checkout on a slower machine (stopped)
==============================================================================

A clean clone of main at commit 15ca16e, with ``build/`` empty, ran ``make
signoff THREADS=8`` from 21:22 UTC. Each step took about twice as long as in
release run 2 on the machine of the earlier session, and the run was stopped
with the working session after the top's sign-off and the ECO slice's, in
the ECO top's sign-off. It gives no summary verdict.

Where it got to, every figure repeated release run 2 and slice run 14:

=================  ========  ========  =================================================
Step               Run 2     Run 3     Result in run 3
=================  ========  ========  =================================================
slice-build        83 min    167 min   pass; detailed route 15,335 / 2,745 / 2,133 / ...
                                       / 10 / 0 violations, 115 minutes
slice-signoff      12 min    24 min    SIGNOFF PASS, 29 passed: setup +47.4 ps, hold
                                       +0.86 ps, 15.03 mW, die 19,380.5 um2
eco-bench          24 min    47 min    pass, all 12 runs of the patched bench
top-build          55 min    119 min   pass; detailed route 8,220 / 765 / 325 / 4 / 0
                                       violations; the clock-cell Vt ECO swapped the same
                                       23 cells (SS +2.5 ps, FF hold +1.1 ps)
eco-slice-build    34 min    66 min    pass
eco-slice-signoff  14 min    36 min    SIGNOFF PASS, 30 passed: setup +47.5 ps, hold
                                       +0.85 ps, 15.02 mW
top-signoff        36 min    68 min    SIGNOFF PASS, 30 passed: setup +2.5 ps, hold
                                       +1.2 ps, 129.75 mW, 502,385 um of wire
=================  ========  ========  =================================================

The slice's detailed route took 20 minutes for its first pass and 28 for its
second, with the router at about seven cores' worth of processor time. A
mutant run and a CI run shared the machine during part of the slice's
route, but steps that ran alone were as slow, so most of the slowdown comes
from the machine.

``signoff run signoff/tmr_slice.toml --release --out
build/signoff/rel_tmr_slice -j 3`` on this run's slice, started beside the
top's build, gave the release verdict with the same figures (setup +47.4 ps,
hold +0.86 ps, 15.03 mW) and the record check passing::

    SIGNOFF PASS tmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's frozen check on the ECO top was tried again with signoff 1.6d.
A configuration that points ``files.odb`` at a copy of the slice's final
database and ``frozen.start`` at the original (``--only frozen,goals``)
stops with the same error as before::

    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself

so the check refuses two equal databases whatever their paths, and the
ECO top's rows in ``signoff/pending`` stay as tool items.

The real ECO top was then built by hand in the same build folder (``make
top-eco-layout``, 6 minutes, ahead of the script's own step). Its database
is again equal byte for byte to the frozen top's, and ``signoff run
signoff/wabash_tmr_eco.toml --only frozen,goals`` gives the same error,
now shown as open against its pending row::

    OPEN  frozen       0 of 1 items passed, 30 s
            error run: frozen.start is the final layout itself [open: tool: ...]

Not run in this go: the ECO top's sign-off, flat timing, the own checks,
the hand-off package, and ``--release`` on the top and the ECO levels.
