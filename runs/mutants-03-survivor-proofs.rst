Mutant run 3: proofs of the survivors
=====================================

Mutant run 2 left four survivors of the sign-off mutant check, each with a
reason that no case catches it. ``make survivor-proofs`` now checks those
reasons. Survivors 1 to 3 are proven equivalent to the original from reset
by a miter in SBY, and survivor 4, which changes ports, is run on the bench
against the flood bound of the Wabash-TMR specification (section Expiry
delay). Every check is also run on a bad input that it must reject.

Each miter holds the original unit and the mutated unit, flattened with
every clock gate turned into a register enable and every enable and reset
unmapped into logic. Both copies start from one free state, the reset is
held low in the first cycle and every input, the reset among them, is free
after it, and all outputs of the two copies are compared in every later
cycle. Inputs are free where the slice drives them from units outside the
miter, which allows more than the slice does. The proofs use k-induction
in yices at depth 2 with lemmas, or PDR in ABC where no lemma is needed.

==================================  ==================================================  ====================
Survivor                            Unit and lemmas                                     Proof
==================================  ==================================================  ====================
1. ``!clear_active`` stuck at 1 in  The original arbiter and the mutant beside one      k-induction, proven
bank 2's drain enable (slice, 16)   update pipeline driven by the original. Every
                                    register equal, and while ``clear_active`` is high
                                    the stages I to W and bank 2's buffer empty
2. ``!clear_active`` stuck at 1 in  The sweep behind the arbiter's clear. The mutant's  k-induction, proven
the sweep pointer's enable (top,    pointer ahead by ``clear_row`` during the clear
slice 4, 106)                       and equal after it, the compare stage invalid
                                    during the clear and equal when valid
3. ``rearm_issued`` stuck at 0 in   The arbiter and the sweep, comparing the OR of      PDR, proven
the sweep's busy term (slice, 93)   their busy terms as the root gate takes it
==================================  ==================================================  ====================

Survivor 1 shares the pipeline because its outputs are all registered, so
while the two arbiters agree the mutant's own pipeline would hold the same
state. Duplicating it left the induction step unsolved after 10 minutes.
Survivor 1 also starts both copies from the state that the original
reaches at its first reset edge. From a free state with ``clear_active``
high and bank 2's buffer not empty, the mutant drains the buffer in that
first cycle, which no later read uses but the arbiter's forwarding outputs
show.

For survivor 2 the mutant copy reads the original's value of every
register outside the pointer and the compare stage, and an assertion holds
each such pair to the same next value (973 bits), so that the solver sees
the shared logic once. The sweep is built with ``BUCKETS`` = 16, as the
slice is, and the arbiter's operation inputs are tied low, since its clear
reads only the reset.

Each bad input is a second mutant of the same line, run from a power-up
state of zeros with the reset in the first cycle only:

======================  ===========================================================  ==========================
Survivor                Bad input                                                    Counterexample
======================  ===========================================================  ==========================
1. Drain enable         ``occupancy != 2'd0`` stuck at 1 as well, so bank 2 drains    step 1, BMC in ABC
                        an empty buffer during the clear
2. Pointer enable       the enable stuck at 0, so the pointer never moves             step 261, BMC in yices
3. Busy term            ``rearm_issued`` stuck at 1, so the root gate never closes    step 276, random simulation
======================  ===========================================================  ==========================

Every counterexample replays on the model as a failed assertion.

Survivor 4 lets a rearm operation take its bank ahead of a scan read that
has waited 64 cycles. In trials with the scheduler ready, a copy of the
arbiter with a display line showed each rearm of a flooded bank issuing
about eight cycles after its read, and the rearm queue empty whenever a
read turned urgent, so the rule was not met. A new bench run,
``flood_rearms``, is added by ``formal/survivors/flood_rearms.patch`` to a
copy of the bench under ``build/survivors``, so that the design's bench
stays as it is. It takes the specification's bank-flood case first
and then floods bank 3 of slice 2 while the bank's 48 due rows wait for an
expiry path that is held back for 1,500 cycles and then takes words in 2%
of cycles. The same copy showed the rule met five times in the 16 trials
of the original. The run is built for the RTL, the survivor and a bad
input (the same rule stuck open for events) and compared word by word::

    urgent-bench: bank flood, scheduler ready: RTL 924, survivor 924 cycles from the deadline to the word, bound 1300
    urgent-bench: flood beside waiting rearms: 675 of 768 words moved, at most 1938 cycles later and 738 earlier
    urgent-bench: flood beside waiting rearms: a trial's last word at most 185 cycles later and 105 earlier
    urgent-bench: bad input caught: cycle 1984: lost expiry: connection 2490 (slice 2 bank 3 row 77) timer 1 due at ts 7040 (cycle 655) not reported by cycle 1984 (bound 1300 cycles)

The 1,300 cycles are the bench's reading of the flood bound, as in
``bank_flood``, and the 924 cycles come from a run that starts the case
just after reset, where the ``cases`` run gave 1,053. With the expiry path
backed up, a read delayed by a cycle shifts the scan against the
scheduler's ready cycles and the scan's pauses, so single words move by
hundreds of cycles either way. The specification bounds that case only by
"late but not lost", and the survivor loses no expiry. Survivor 4 is
therefore not settled: it is neither equivalent nor caught, and no
specified bound is tight enough to see it. The check passes when the
survivor keeps the flood bound, loses no expiry and moves at least one
word, and when the bad input breaks the bound.

==========================  ====================================  =========
Check                       Result                                Time
==========================  ====================================  =========
Survivor 1 proof            proven                                272 s
Survivor 1 bad input        counterexample                        70 s
Survivor 2 proof            proven                                133 s
Survivor 2 bad input        counterexample                        906 s
Survivor 3 proof            proven                                34 s
Survivor 3 bad input        counterexample                        39 s
Survivor 4 on the bench     bound kept, no expiry lost            446 s
Survivor 4 bad input        bound broken                          (same run)
==========================  ====================================  =========

The times are from ``make survivor-proofs`` on a clean clone of commit
b227ccc, with every solver and simulator at ``nice -n 19`` and at most two
at a time, beside a chip build. Survivor 4's time includes building its
three benches. The whole target took 1,945 s and closed with::

    survivors: summary after 1945 s
      drain_enable: proven equivalent (272 s), bad input fails at step 1 (70 s)
      sweep_pointer: proven equivalent (133 s), bad input fails at step 261 (906 s)
      sweep_busy: proven equivalent (34 s), bad input fails at step 276 (39 s)
      urgent_scan: bank flood within its bound, no expiry lost, bad input breaks the bound (446 s)
    PASS: survivors 1 to 3 proven equivalent from reset, survivor 4 within the bank flood's bound, every bad input caught

Several attempts failed first. PDR on a miter of the arbiter, the pipeline
and the sweep, duplicated, gave no answer in 21 minutes and was stopped.
The first start-state model let a register with an enable that held in the
reset cycle keep zero instead of its start value, and a bad input then
failed at step 2 for that reason alone. Unmapping enables into logic fixed
it, and every proof was run again. Survivor 1's first bad input, bank 2
never draining, shows only after the 256-cycle clear. BMC on it reached
frame 27 in its 30 minutes, and random simulation found no counterexample
for it or for survivor 2's bad input within a few minutes. That led to the
zero start with a single reset, to BMC in yices for survivor 2 and to the
bad input of survivor 1 that acts during the clear.

Since the units' other inputs are free, each proof holds for any
behaviour of the rest of the slice. Survivor 2 was found at the top, in
slice 4, and is proven on the sweep, which every slice uses unchanged.

An earlier run of the target on a clean clone of c2b2e38, with the
bench run added to the design's bench itself, gave the same results in
1,303 s. The commands were ``make survivor-proofs`` on the clean clones and, while
the checks were written, ``formal/survivors/run.sh NAME`` for one survivor
and ``formal/survivors/urgent_bench.sh`` alone. The sign-off mutant check
was not run again, nor ``make test``, the gate-watch bench or the late
change's bench.
