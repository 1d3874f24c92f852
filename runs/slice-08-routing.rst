Slice run 08: global and detailed routing
=========================================

The routing stage routes the slice globally on M2 to M6, with clock nets on
M4 to M6, repairs timing on the global routes, and then routes in detail.
The layer adjustments were judged at global route, first on a copy of the
RTL taken before run 06 and then on the RTL of run 06, each time from the
congestion map of a global route in the OpenROAD GUI and its congestion
report.

Layer adjustments
-----------------

On the older RTL the platform's adjustment of 0.25 on every layer left 80
overflowing gcells after three congestion iterations, 74 of them
horizontal, all in the logic band north of the banks (y from 130 to
175 um). The map showed that band at 80 to 100% in both directions and the
mouths of the two bank channels as the vertical hot spot, while M6 was 35%
used. The full route needed 30 extra iterations and took 10 min 52 s.

Keeping more room on the lower layers for pin access and giving the band
horizontal tracks on M4 and M6 and vertical ones on M5 gave 6 overflowing
gcells after three iterations, in 72 s instead of 126 s:

=====  ==========  ==========
Layer  Platform    This flow
=====  ==========  ==========
M2     0.25        0.30
M3     0.25        0.25
M4     0.25        0.15
M5     0.25        0.15
M6     0.25        0.10
=====  ==========  ==========

The RTL of run 06 routes far more easily. In the last run (``make
slice-route`` at commit 9b2b658, 8 threads) the global route ended without
overflow at 26.5% use with the flow's adjustments, and the map shows the
vertical hot spot at the channel mouths and in the band just above the
banks, where the update pipeline sits, at 80 to 100%, and the horizontal
direction at about 60%::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              320391        112641           35.16%             0 /  0 /  0
   M3              473266        223278           47.18%             0 /  0 /  0
   M4              403480         74295           18.41%             0 /  0 /  0
   M5              465140        112228           24.13%             0 /  0 /  0
   M6              405008         23926            5.91%             0 /  0 /  0

Timing on the global routes
---------------------------

Global-route parasitics read much worse than the placement estimate on the
older RTL: the functional WNS at SS went from +3.0 to -229 ps, with 1,382
failing endpoints. One repair round brought it to +5.3 ps, the incremental
reroute of the cells it moved to -59.5 ps, and a second round to +5.5 ps.
The stage keeps both rounds. On the RTL of run 06 only the window gate's enable failed after global
route, and repair closed it. The last run:

==========================================  ==========  ==========
Figure                                      Before      After
                                            repair      repair
==========================================  ==========  ==========
SS WNS, functional (ps)                     -18.7       9.2
SS TNS, functional (ps)                     -18.7       0
FF hold WNS (ps)                            -0.7        10.1
Hold buffers added                                      151
==========================================  ==========  ==========

Detailed routing
----------------

In the last run the detailed router started from 14,218 violations and
reached none at its eighth iteration (2,272, 529 and 73 on the way). It
took 80 min of the stage's 87 min on 8 threads, on a machine shared with
other runs, with a peak of 19.5 GB, and laid 314,723 um of wire and
432,649 vias. On the older RTL its first iteration ended with 28,854
violations, and that run was stopped there.

After detailed routing the stage extracts the parasitics with OpenRCX and
reads them into both corners:

==========================================  ==========  ==========
Figure (functional mode)                    SS          FF
==========================================  ==========  ==========
Setup WNS (ps)                              24.6        172.0
Setup TNS (ps)                              0           0
Hold WNS (ps)                               14.1        3.2
==========================================  ==========  ==========

With ``scan_en`` free, the SS report also holds the paths from
``scan_en`` to the clock gates' test enables at the functional period,
which do not exist in either mode (-164.5 ps). The hold slack of 3.2 ps at
FF leaves less than the few ps that flat timing reads worse inside a
block, so the ECO stage that follows repairs hold with a 6 ps margin
(run slice-09).

The SPEF that OpenROAD writes names the eight clock nets of the bank
buffers added in the clock stage with their module prefix twice, so
reading it back leaves those nets without parasitics (``STA-1650 ... net
bank\[0\].sram/bank\[0\].sram/macro_clock4436 not found``). The figures
above and the slice's views carry that gap.
