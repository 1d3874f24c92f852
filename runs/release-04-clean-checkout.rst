Release run 4: make signoff with the reordered script (stopped with the machine)
================================================================================

``make signoff`` was reordered at commit c266a43 so that each step waits
only for the files that it reads. The late change's bench runs beside the
slice's build, the ECO top is built as soon as the frozen top and the ECO
slice exist, flat timing follows each pair of sign-off runs, and the own
checks start once the top is built. Each step waits on a flag file that the
step it reads from raises when it ends. A dry run with stand-ins for make
and ``signoff`` gave the intended order and all 35 steps. The steps, their
settings and their verdicts are the same as before, so the figures should
repeat.

A clean clone at c266a43, with ``build/`` empty, ran ``make signoff
THREADS=8`` from 04:26 UTC on the slow machine of release run 3. The
late change's bench passed after 44 minutes. The slice's detailed route
gave 15,335, 2,745 and 2,133 violations in its first three passes, exactly
as in slice run 14 and release runs 2 and 3, and its third pass took 26
minutes. The machine was stopped about two hours into the slice's build,
and the run's logs and databases were lost with it.

At release run 3's pace the longest chain of steps (the slice's build,
the top's build, the top's sign-off and flat timing) takes more than six
hours, so on that machine one ``make signoff`` cannot end within a working
session. On the machine of release run 2 the same chain takes about three
hours.

On the same machine, with release run 3's databases (commit 15ca16e, whose
RTL, constraints and flow equal c266a43's) and c266a43's scripts:

- ``signoff run signoff/wabash_tmr_eco.toml --only frozen,goals`` again
  stopped with "frozen.start is the final layout itself" and measured no
  goal, so the ECO top's rows in ``signoff/pending`` stay as tool items.
- ``make handoff THREADS=2`` collected the frozen and ECO views:
  "PASS: hand-off package in build/handoff, 37 files, 1084 MB, 211 s",
  with 43,610 nets in the slice's SPEF, 43,608 in the ECO slice's and
  35,723 in the top's.
- ``signoff run signoff/wabash_tmr.toml --release -j 4`` passed its lock,
  size, design, structure, equiv, crossings, grid, power and bench checks
  (the bench at 1,058 s) before the machine stopped. It gave no verdict.

Not run: every step after the slice's third detailed-route pass, and
``--release`` on the ECO levels.
