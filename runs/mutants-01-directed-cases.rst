Mutant run 1: directed cases for the survivors
==============================================

The sign-off mutant check passed at both levels on the bench of commit
e0d05ee, but left survivors in the sweep's forwarding match, its
earliest-of-four, the arbiter and the clock-gate enables. The runs were
``signoff run signoff/tmr_slice.toml --only mutants --out build/so_slice_mut
-j 4`` and the same on ``signoff/wabash_tmr.toml`` (17 minutes at ``-j 3``).

Three directed cases were added at the end of the ``cases`` run, each
checked first against a copy of the RTL with the mutant applied by hand:

- ``writes_before_tick`` (in each slice): a write of a deadline that is not
  yet due, aimed so that its deadline sets bits 5 to 15, must not start a
  scan that holds up a lone timer due at the next tick. It catches the
  bit 11 of the earliest-of-four's selected deadline stuck at 0 (top, slice 6: 146 cycles against
  the bound of 103) and `lower_old_valid` stuck at 1 (top, slice 0: 144
  against 106).
- ``deadlines_without_earliest``: a row whose three armed deadlines have no
  earliest modulo 2^22 after a timestamp jump of 2^20 ticks. It catches
  ``win[1]`` stuck at 1 in the earliest-of-four (148 cycles against 106).
- ``scan_meets_write``: a write to the row that the scan reads next, timed
  over six trials to land on the 29-cycle boundary of the event-latency
  and expiry-delay tables. It catches the forwarding match stuck off
  (``hit_next`` at 0), whose word then came 81 cycles late instead of 1.

The whole bench takes 10.7 s in sign-off's build, and the ``cases`` run
4.1 s (158,287 cycles). The late change's patch still applies without fuzz.

====================================  =============  =============
Mutants caught, all / control         Before         After
====================================  =============  =============
Slice (``tmr_slice``)                 27/30, 17/20   29/30, 17/20
Top (``wabash_tmr``)                  28/30, 16/20   29/30, 17/20
====================================  =============  =============

The after figures are from ``--only bench,mutants --out
build/so_helper_mut`` on the slice and ``--only mutants --out
build/so_helper_top_mut`` on the top. The survivors left and the reason
that no case catches each are listed in the README (Open items). One
control mutant, ``ts_now[0]`` stuck at 0 in the sweep's ``now_change``, is
caught by a single trial of the gate-close case only, so a change earlier
in the ``cases`` run may lose it.
