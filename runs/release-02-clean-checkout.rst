Release run 2: make signoff from a clean checkout (stopped in the own checks)
============================================================================

A clean clone of main at commit e0d05ee, with ``build/`` empty, ran ``make
signoff THREADS=8`` from 16:13 UTC. This was the first run of the script
with its branches side by side: the top's build beside the slice's
sign-off, the late change's bench and its slice layout, and flat timing of
the frozen levels beside the ECO top. The machine was stopped at about
20:40, while the project's own checks were running, so the run has no
summary verdict. Its logs were lost with the machine. The figures below
were read from the logs and sign-off reports during the run.

Every layout and sign-off figure repeated slice run 14 and top run 15
exactly, so the build is repeatable from the committed files at 8 threads.

=============================  ========  =====================================================
Step                           Minutes   Result
=============================  ========  =====================================================
slice-build                    83        pass; detailed route 15,335 / 2,745 / 2,133 / 70 / 21
                                         violations in its first passes, as in run 14 (55 min)
slice-signoff                  12        SIGNOFF PASS, 29 passed: setup +47.4 ps, hold +0.9 ps,
                                         15.03 mW, die 19,380 um2
eco-bench                      24        pass
top-build                      55        pass; detailed route 2,796 s; clock-cell Vt ECO of 23
                                         cells
eco-slice-build                34        pass
eco-slice-signoff              14        SIGNOFF PASS, 30 passed: setup +47.5 ps, hold +0.85 ps
top-signoff                    36        SIGNOFF PASS, 30 passed: setup +2.5 ps, hold +1.2 ps,
                                         129.75 mW, 502,390 um of wire
eco-top-build                  2         pass; no swap, so ``final.odb`` is byte for byte the
                                         frozen top's
eco-top-signoff                \-        SIGNOFF FAIL, 29 passed: frozen ("frozen.start is the
                                         final layout itself") and goals (not measured)
flat-timing, flat-timing-eco   \-        pass: func SS setup +2.5 ps, FF hold +1.2 ps at the top
                                         and +9.6 ps inside the slices; shift pass
own checks                     \-        pass up to the clock-skew and both floorplan checks;
                                         stopped in the idle-power check
=============================  ========  =====================================================

``signoff run signoff/tmr_slice.toml --release`` on the slice of this run
gave SIGNOFF PASS with 29 passed. The other ``--release`` runs were
started on a second clone and stopped with the machine.

The ECO top's crossings check, which failed in top run 16, now passes with
the static entry for the chain inputs. Its frozen check stops on the start
being the final layout, since the late change lies inside the slice, whose
abstract is unchanged, and the top's timing ECO swapped no cell.
``make check-eco-top-frozen`` was written to stand in: it compares the two
top databases byte for byte, and fails on the routed top before its ECO.
The frozen check and the three goals that it measures are listed in
``signoff/pending`` with reasons that begin with "tool:".

Not run: the idle-power check and the checks after it, the hand-off
package, and ``--release`` on the top and both ECO levels.
