Top run 12: whole sign-off
==========================

The top of run 11 (``final.odb`` and ``wabash_tmr.gds``, made by ``make
top-final`` after the threshold-voltage ECO) was signed off whole in both
modes, on the routed slice's views and with the slice's own run of slice
run 10 under ``build/signoff/tmr_slice``::

   signoff run signoff/wabash_tmr.toml --out build/signoff/wabash_tmr -j 12 --record

It took 29 minutes on 12 cores, most of it in DRC, and ended::

   SIGNOFF OPEN wabash_tmr (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv``.

Three runs were made. The first, on the top before the ECO, failed
structure (14 reserved event bits unread, now listed under ``[[allow]]``
with the interface's reason), electrical (one pin at 321.6 ps against
320), slack (SS setup -11.0 ps, FF hold -13.0 ps) and clocks. The second,
after the ECO, passed structure and electrical, but found no judged run of
the slice, because a second slice run had emptied and was rewriting
``build/signoff/tmr_slice`` when it started. The third is the one
recorded here.

===========================================  ===================  =======
Figure                                       Value                Limit
===========================================  ===================  =======
Setup slack, func, SS (ps)                   -8.8                 0
Hold slack, func and shift, FF (ps)          -9.6                 0
Setup slack, shift, SS (ps)                  6,637.2              0
Clock arrival at SS, mean of registers (ps)  753.6
Port-register skew, from the mean, SS (ps)   69.6                 58.8
Clock-pin slew at TT (ps)                    38.4                 60
Static IR drop, VDD / VSS (%)                1.20 / 1.15          1.5
Power with the workload's activity (mW)      131.1
DRC violations outside the stock classes     0                    0
Lines / branches covered (%)                 99.9 / 99.5          90
Mutants caught, all / control                28 of 30 / 18 of 20  26 / 14
===========================================  ===================  =======

The IR drop is the top's own, with VDD and VSS fed at the 180 points of
``power.sources`` each, one every 50 um along each M9 strap. With the
slice's 0.62% it comes to 1.82% of the supply, within the 2.5% of the
specification. Power counts each slice with the 14.91 mW of its own run,
so 119.3 mW of the 131.1 mW are the slices'. The DRC deck ran on 395 of
the die's 1,971 windows, and 170,471 markers fall in 18 rules that stock
blocks also break. LVS traced the top's metal to the cells' and the
slices' pins and did not look inside the slices, which their own run
covers.

The failing items are listed in ``signoff/pending`` with their figures:

* ``slack`` setup/func/SS: the enable of ``gen_pair[0].station``'s clock
  gate from ``slice_rst_n``, -8.8 ps. The flow's own extraction read
  +8.9 ps after the ECO, so the ECO's setup margin of 2 ps was too small.
* ``slack`` hold/func/FF and hold/shift/FF: 33 short paths from the event
  ports into the ingress registers, which are clocked about 94 ps after
  the mean arrival that the port budgets count from.
* ``clocks`` port_skew/func/SS/clk: ``gen_pair[3].station/out_exp_word[20]``
  is clocked 69.6 ps before the mean.
