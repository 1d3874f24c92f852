Top run 10: the routed top on the routed slice's views
======================================================

This is the top built for sign-off, on the views of the newly routed slice
(commit a19d09b plus the flow of runs 07 and 08), through ``make top-cts``,
``make top-route`` and ``make top-final``. The placement, repair and clock
stages are those of runs 07 and 08.

Global routing
--------------

With the platform's adjustment of 0.25 on every layer the global route ended
without overflow, at 15.6% of the resources. Its usage table, like the
trial's (run 09), has the load on the spine's vertical layers, so the
adjustments stayed as they are::

   M2             1059995         72276            6.82%             0 /  0 /  0
   M3             1300729        508050           39.06%             0 /  0 /  0
   M5              951850        214130           22.50%             0 /  0 /  0
   M7              621937         24928            4.01%             0 /  0 /  0
   Total          5565009        867762           15.59%             0 /  0 /  0

Repair on the global routes took setup from -12.3 ps (station 3's gate
enable) to +5.1 ps at SS. Hold repair, with a margin of 25 ps after the
trial, found 3,852 endpoints under the margin but stopped after 29 buffers,
at +13.5 ps at FF.

Detailed routing and extraction
-------------------------------

The router reached zero violations in 25 min 54 s on 6 threads (7,139,
645 and 386 violations after its first three passes), with a peak of
19.8 GB, and laid 500 mm of wire: 290 mm on M3, 122 mm on M5 and 15 mm on
M7. The whole stage took 2,746 s. On OpenRCX parasitics the flow read::

   route ss wns_ps -23.5 tns_ps -699.8 hold_ps 20.0 hold_tns_ps 0.0
   route ff wns_ps 163.7 tns_ps 0.0 hold_ps -17.1 hold_tns_ps -37.4

The slices' clock pins came to 456 to 486 ps at SS against a top register
mean of 747 ps, so they stay balanced within about 20 ps of the view's
272 ps of insertion.

Sign-off trial
--------------

``signoff run signoff/wabash_tmr.toml --only timing,layout --out
build/signoff/top_try2 -j 6`` on the final database and GDS of this run:

=================  ========  ======================================================
Check              Verdict   Finding
=================  ========  ======================================================
placement, grid,   pass
macros, power,
parasitics,
corners, sdc,
constrained,
exceptions,
routing
ir                 pass      1.20% on VDD, 1.15% on VSS (at most 1.5%)
slack              fail      SS setup -11.0 ps, ``scan_in[75]`` to slice 7, 7
                             endpoints; FF hold -13.0 ps, ``evt0_data[67]`` to
                             the ingress, 33 endpoints
clocks             fail      station 3's ``out_exp_word[20]`` 69.6 ps before the
                             mean at SS (at most 58.8), 1 of 4,689 registers
electrical         fail      one pin 321.6 ps of slew at SS (at most 320)
=================  ========  ======================================================

Figures from the trial: die 261.1 x 727.7 um, 33,321 placed cells,
4,444.9 um2 of cells, 500,345 um of wire and 325,957 vias, 131.1 mW of
which the slices take 119.3 mW.

The grid change of run 09 brought the drop from 1.70% and 1.79% to 1.20%
and 1.15%. DRC and LVS of the GDS were not run.

A repair round on the routed database
-------------------------------------

A stage that repaired the routed database on its extracted parasitics was
tried three times, after the ECO recipe of the sign-off notes: a buffer at
the clock pin of each register more than 45 ps before the mean
(``out_exp_word[20]``, ``slice_rst_n`` and ``ts_middle_change`` by the
flow's extraction), ``repair_design``, setup and hold repair, legalization,
the wires taken off the 100 to 840 changed nets and their neighbours, and
an incremental global and detailed route. Every try stopped in the
router's first pass on a net it had not been asked to touch::

   [ERROR DRT-1231] Pin egress0/out_data\[14\]$_SDFFE_PN0P_/SE does not have access point

Taking the wires off the neighbours' nets and padding the 43 new cells by a
site did not change that. The stage is not part of the flow, so the final
database and GDS are this run's, with the three failing items above still
open.
