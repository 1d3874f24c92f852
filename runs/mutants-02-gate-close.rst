Mutant run 2: gate-close check in the idle run
==============================================

The sign-off mutant check passed at both levels after mutant run 1, with
slice 29 of 30 and 17 of 20 and top 29 of 30 and 17 of 20 caught. The
runs were ``signoff run signoff/tmr_slice.toml --only mutants --out
build/so_mut_slice_before -j 4`` and the same on ``signoff/wabash_tmr.toml``
with ``--out build/so_mut_top_before``. Four of the survivors were busy
terms of a slice's root-gate enable stuck at 1: ``in0_valid`` in the
ingress's busy (slice), the first three stage flags of the update
pipeline's busy in slice 0, ``w_valid`` in that of slice 2 and ``owed !=
0`` in the ingress's busy of slice 4 (top). Each keeps the root gate open
and changes no port, as the gated-against-free miters show, so only a
check on the gate itself can see them.

Such a check cannot go into the design's own bench. Sign-off's design check
refuses a bench that refers into the design, and the mutant check
simulates a flattened copy of the design, in which a reference such as the
slice's ``slice_enable`` no longer resolves (Yosys does not even keep that
name). The gate cells stay instances, and Verilator prints their paths the
same way in the hierarchical and the flattened design. The gate-watch bench
therefore adds a model of the kit's gate cell to the design's bench: the
cell's Liberty function, as sign-off models it, which also enrols the gate
by its path and notes the time of each edge that it passes. Both sign-off
configurations list it as an extra bench that runs ``+test=idle``. An extra
bench counts for the coverage and mutant checks but not at a release, and
sign-off's gate-level runs do not use it. The design's own bench finds no
gate, says so and skips the check.

The check sits in the ``idle`` run. Through its 5,000 cycles with the
timestamp still, after 300 cycles to settle, neither any slice's root gate
nor any of the seven edge-unit gates (``ingress0/ingress_gate``,
``ingress1/ingress_gate``, ``steer/steer_gate``,
``config_registers/config_gate``, ``merge/merge_gate``,
``egress0/egress_gate``, ``egress1/egress_gate``) may pass an edge. The 300
cycles exceed what the specification's tables give a unit to go idle after
its last word with nothing due, 182 cycles at ``BUCKETS`` = 64. Through
the 5,000 cycles that tick once every 50 cycles, the edge-unit gates stay closed, and
each root gate may pass no edge later than 24 cycles after the top's
``ts_value`` takes the tick. The 24 are the five cycles to ``now_s``
(specification, Expiry delay) and the ``BUCKETS`` + 3 cycles that a slice
runs per tick (Idle power, Sweep wait). Every root gate must also have
opened for the ticks, so a watch that sees no edge cannot pass. The real
RTL gives 23 cycles (``FIGURE root_gate_open_after_tick_cycles 23``)::

    cycle 37401: watching 15 of 280 enrolled gates
    cycle 47401: root gates closed at most 23 cycles after each tick (bound 24), edge-unit gates closed throughout

Each mutant was first applied by hand to a copy of the RTL under
``build/``, and the gate-watch bench was built with Verilator and run with
``+test=idle``. By hand a mutant is in every slice, where sign-off's top
check puts it in one.

===============================================  ==========================================================================
Mutant applied by hand                           Gate-watch ``idle`` run
===============================================  ==========================================================================
``in0_valid`` stuck at 1 in the ingress's busy   fails: ``gen_slice[0].slice.root_gate passed an edge 1 cycles into an idle spell``
Update pipeline's busy, first terms stuck at 1   fails, the same
``w_valid`` stuck at 1 in the pipeline's busy    fails, the same
``owed != 0`` stuck at 1 in the ingress's busy   fails, the same
``ts_now[0]`` stuck at 0 in ``now_change``       fails at the first odd tick: ``passed an edge 25 cycles after a tick, bound 24``
None (real RTL)                                  passes, 23 cycles
None, design's own bench                         passes: ``no gate reports in this build, so the gate-close checks do not run``
===============================================  ==========================================================================

The ``ts_now[0]`` mutant (slice, number 8) was caught only by one
trial of ``words_at_gate_close`` in the ``cases`` run. The gate-watch bench
now catches it at every odd tick. The design's own bench still has only
that trial, since the mutant shows at the ports only there.

==========================================  ==============  ==============
Mutants caught, all / control               Before          After
==========================================  ==============  ==============
Slice (``tmr_slice``)                       29/30, 17/20    29/30, 18/20
Top (``wabash_tmr``)                        29/30, 17/20    30/30, 19/20
==========================================  ==============  ==============

The after figures are from ``--only mutants --out build/so_mut_slice`` and
``--only mutants --out build/so_mut_top``, each at ``-j 4``. By the
design's own bench alone, which is what binds at a release, both levels
stay at 29 of 30 and 17 of 20.

Four survivors are left, each with the reason that no case catches it:

- ``!clear_active`` stuck at 1 in bank 2's drain enable (slice, number 16)
  is equivalent. No operation issues during the post-reset clear and the
  reset empties every write buffer, so the buffer is empty throughout the
  clear and the drain enable is low either way.
- ``!clear_active`` stuck at 1 in the sweep pointer's enable (top, slice
  4, number 106) is equivalent. The pointer then moves through the 256
  cycles of the clear, a whole number of 16-bucket passes, so it ends the
  clear where it would have stayed, and no compare uses it in between,
  since the compare stage is invalid during the clear.
- ``rearm_issued`` stuck at 0 in the sweep's busy term (slice, number 93)
  is equivalent. ``rearm_issued`` and the arbiter's ``issue_valid`` load at
  the same edge from this cycle's rearm issue and from any issue, so
  ``issue_valid`` is set whenever ``rearm_issued`` is, and the root gate's
  enable is the same in every cycle.
- The urgent-scan rule stuck open for rearm operations (slice, number 104)
  changes ports but no specified bound. It lets a queued rearm operation
  take its bank ahead of a scan read that has waited 64 cycles. Rearm
  operations take the issue slot at least once every four cycles, so one
  is still queued when a read of its bank turns urgent only if something
  else, such as a full expiry queue, has held it back that long. Its word
  then comes a cycle or so earlier and the read a cycle or so later for
  each such rearm, eight at most, which stays within the "little over
  1,024 cycles" that the specification's Expiry delay section gives the
  flood case.

The bench and coverage checks pass at both levels (``--only
bench,coverage``, ``--out build/so_bc_slice`` and ``build/so_bc_top``),
with coverage unchanged: slice 99.8% of lines and 99.2% of branches, top
99.9% and 99.5%. The design check still passes at both levels, since the
design's own bench refers to no part of the design.

The design's own bench is not slower. On the busy machine of this run its
twelve runs took 22.9 s of processor time at the commit before the change
and 23.0 s after it (``--only bench`` on the slice, the two one after the
other). Mutant run 1 gave 10.7 s; the difference is the machine's load,
since both figures here come from the same hour. The gate-watch bench adds one ``idle`` run, about 2.5 s, to the coverage check
and to each survivor of the mutant check.

``make eco-src`` still applies the late change's patch with no fuzz and no
rejects; its two hunks in the bench move by 41 lines. The late change's
bench (``make eco-bench``) was not run, nor ``make test`` as a whole.
Sign-off's gatesim and its other checks were not run either; the
gate-level runs use the design's own bench, in which the gate-close check
does not run.
