Slice run 10: whole sign-off
============================

The routed slice of run 08 (``11_final.odb`` and ``tmr_slice.gds``, made
by ``make slice-final`` from ``10_route.odb``) was signed off whole in both
modes::

   signoff run signoff/tmr_slice.toml --out build/signoff/tmr_slice -j 8 --record

It took 16 minutes on 8 cores and ended::

   SIGNOFF PASS tmr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run wrote its figures to ``runs/signoff.csv`` for later runs to be
compared with.

========================================  ====================  =======
Figure                                    Value                 Limit
========================================  ====================  =======
Setup slack, func, SS / TT / FF (ps)      24.6 / 138.2 / 181.2  0
Hold slack, func, SS / TT / FF (ps)       14.1 / 8.3 / 3.2      0
Setup slack, shift, SS (ps)               3,589.6               0
Clock arrival at SS, mean (ps)            287.3
Port-register skew, from the mean (ps)    27.9                  58.8
Clock-pin slew at TT (ps)                 40.1                  60
Static IR drop (%)                        0.62                  1.0
Power with the workload's activity (mW)   14.9
DRC violations outside the stock classes  0                     0
Lines / branches covered (%)              99.8 / 99.1           90
Mutants caught, all / control (%)         90 / 95               85 / 70
========================================  ====================  =======

Power includes the four SRAMs at the specification's 1.8 mW each
(9.7 mW), so the standard cells take 5.3 mW. The IR drop is the slice's
own, with the supplies held ideal at its 32 VDD and 33 VSS pin shapes on
M6. The DRC deck ran on 44 of the die's 216 windows, and 14,669 markers
fall in 14 rules that the kit's stock blocks also break, which sign-off
does not judge. ASAP7 has no LVS deck, so LVS traced the GDS's metal and
vias to the cells' pins and extracted no device. The SRAM has no layout
in the kit and was taken as its LEF pins by DRC and LVS. Paths through
the SRAM rest on its typical-only timing view, so their slack is an
estimate.

The three mutants that survived are in the forwarding match of the scan
(``sr_match.hit_next`` stuck at 0), in the earliest-of-four (``win[1]``
stuck at 1) and in the arbiter's drain enable (``!clear_active`` stuck at
1).
