Mutant run 4: the event ports' ready cycle after reset
======================================================

One mutant of the post-reset clear passed every test of CI at commit
190497c::

    rtl/tmr_bank_arbiter.v, line 92
    old: assign clear_finish = clear_active && (clear_row == 8'hff);
    new: assign clear_finish = clear_active && (clear_row != 8'hff);

What it does
------------

``clear_finish`` adds 16 to the ingress's count of owed lane credits. The
mutant adds 16 in each of the first 255 cycles of the clear and nothing at
its last row. The count is five bits wide, so it wraps: from zero it runs
16, 31, 14, 29, ... 2, 17 and is back at zero after 17 cycles. The slice
therefore returns a credit in 16 of every 17 cycles of the clear, 240 in
all, and since 255 = 15 x 17 its count stands at zero when the clear ends,
where the design's stands at 16. The top's count of each slice's credits is
also five bits, and 240 is 16 modulo 32, so a slice with the mutant ends
its clear with the top holding 16 of its credits, the state that the
design reaches 16 cycles later. The ports stay closed through the clear,
since the steering opens them only when every slice's count is exactly 16
with nothing claimed.

With the mutant in every slice, as the line in the module's file puts it,
the last slice's 16th credit arrives 17 cycles early and both
``evtN_ready`` rise 264 cycles after the first cycle with ``rst_n`` high,
where the specification (section Reset) states 281. The bench checked only
that the ports stay closed for the 256-cycle clear, so every run passed:
``signoff run signoff/wabash_tmr.toml --only design,bench`` on a copy of
the checkout at 190497c with the line changed gave bench PASS, 15 of 15
items, and ``bench_reset_ready_cycles=264``.

The new check
-------------

After every reset in every run, the bench now requires both ``evtN_ready``
to rise in the same cycle, 281 cycles after the first cycle with ``rst_n``
high (``READY_CYCLES``, with the 256-cycle test beside it). The
specification's Verification section says so.

.. list-table::
   :header-rows: 1

   * - Design, bench of commit 261bde2
     - ``signoff run signoff/wabash_tmr.toml --only design,bench``
   * - As committed
     - bench PASS, 12 of 12 runs, 60 s, ``bench_reset_ready_cycles=281``
       (out folder ``build/so_bench``)
   * - Mutant in every slice, applied by hand to a copy of the checkout
     - bench FAIL, 12 of 12 runs, each with ``cycle 269: event ports ready
       264 cycles after reset, not 281``
   * - Mutant in slice 0 alone (a parameter added by hand to the copy's
       arbiter, slice and top, set for that slice)
     - bench PASS, 12 of 12 runs, ``bench_reset_ready_cycles=281``
   * - Mutant in slice 7 alone, the same way
     - bench PASS, 12 of 12 runs, ``bench_reset_ready_cycles=281``

The mutant in one slice alone
-----------------------------

No port of ``wabash_tmr`` can show the mutant when it is in one slice
only. That slice's extra credits all arrive while both event ports are
closed, no packet can be accepted then, and the slice ends its clear with
its owed count at zero and the top's count of its credits at 16, as above.
The other seven slices, which return their credits after the clear, decide
the cycle at which the ports open, so it stays at 281, and from the cycle
that the last normal credit arrives the state of the slice and of the top's
steering is the design's. A reset during the clear resets both counts. This
is reasoning, backed by the two one-slice simulations above; no proof was
run. Sign-off's mutant check at the top puts a mutant into one slice (Mutant
run 2), so if it ever draws this one there it would survive there. Its
help text says that at the slice level every copy of the block is tested,
which is the case that the new check catches; that was read, not run with
this mutant drawn.

Sign-off's function checks after the change
--------------------------------------------

``signoff run signoff/wabash_tmr.toml --only lock,design,bench,coverage,mutants
-j 10 --out build/so_top_mut`` and ``signoff run signoff/tmr_slice.toml
--only lock,design,bench,coverage,mutants -j 4 --out build/so_slice_mut``,
side by side as CI runs them, 18:11 to 18:20 UTC on 2026-12-26:

==============================  ===============  ===============
Check                           Slice            Top
==============================  ===============  ===============
Lock, design, bench, coverage   PASS             PASS
Lines / branches, own bench     99.8% / 99.2%    99.9% / 99.5%
Mutants caught, all / control   29/30, 17/20     29/30, 17/20
Mutant check time               418 s            468 s
==============================  ===============  ===============

The figures match the README's; the draw of neither level holds this
mutant, and the survivors are the four that the README lists.
