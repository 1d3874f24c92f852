Idle-power check: the two bench builds side by side
===================================================

In release run 7 the idle-power check ended the chain of ``make signoff``:
it took 82 minutes, of which its two Verilator builds, on the slices'
netlist and on the top's, took 40 and 26 minutes one after the other,
while the top's sign-off beside it took 38. The two builds and their bench
runs are independent, so the check now builds and runs each level in a
thread of its own, each Verilator build with half the check's threads.

The changed check ran once on release run 7's final databases
(``build/tmr_slice/11_final.odb``, ``build/wabash_tmr/final.odb`` and the
slice's TT view, commit ad307c8's layout) at ``THREADS=4``, as ``make
signoff`` gives it, in a folder of its own, beside the ECO slice's build
and sign-off of the same run:

==========================  ===================  ===================
                            Release run 7        This run
==========================  ===================  ===================
Builds                      40 + 26 min, serial  about 29 min (top)
                                                 and 45 min (slices),
                                                 side by side
Whole check                 82 min               53 min
Idle / workload, mW         6.181 / 54.035       6.181 / 54.035
Ratio                       11.4%                11.4%
Pins annotated, slice/top   99.8% / 99.4%        99.8% / 99.4%
==========================  ===================  ===================

Every line of the two reports below the bench's progress lines is the same
(a ``diff`` of the two logs, with the folder names made equal, is empty).
The check's bad input was not run again with this change: it gives the
activity files itself and so builds no bench.
