Top run 08: the clock trunk, the gates at the root and the slices' branches
==========================================================================

The clock stage (``make top-cts``) builds a trunk of BUFx12 cells from the
``clk`` pin up the spine to the root, midway between pairs 1 and 2: one
beside the pin and one every 90 um or less, six in all. It moves the nine
clock gates (a station gate and a timestamp gate in each station, and the
timestamp's middle stage) into a column beside the root, gives each a
BUFx12 at its output, and builds the tree below the root with
``clock_tree_synthesis``, the clock wires estimated on M5 and LVT buffers.
Trials A to C ran on the views of the older routed slice (commits 9b2b658
to 34a8788, whose RTL and constraints equal those of the freeze at
8d12ad7). The last run is the one built for sign-off, on the views of the
newly routed slice (commit a19d09b), through ``make top-cts``.

Trial A: the slices on the stock tree
-------------------------------------

With the slices' clock pins on the root net, the tree builder put the eight
slices on a macro tree and balanced them by the insertion delay of their
Liberty view (about 265 ps at SS). It did balance them, but it drove two
slices 90 um apart from one buffer, and repair then added SLVT wire buffers
into the clock nets::

   cts_tree slice clock pin gen_slice[1].slice/clk arrival latest 593.2 earliest 346.5 ps
   cts_tree slowest register clock pin gen_slice[6].slice/clk, 221.7 ps

The balance also pushed the top's registers to a mean arrival of 856 ps at
SS. The stage stopped once with ``CTS-0118 No phyiscal master cell found
for dummy cell INVx4_ASAP7_75t_R``, so the tree is built with
``-dont_use_dummy_load``.

Trial B: a branch of its own for each pair
------------------------------------------

The slices' clock pins are now taken off the clock before the tree is
built. Afterwards each pair gets a chain from the root: a repeater every
90 um or less up or down the spine, and a BUFx12 between the pair's two
clock pins. The target for the pins is the top's mean register arrival at
SS less the slice's own insertion delay, the mean of the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` (227.6 and 302.9 ps at
SS). The top's registers came down to 639 ps, so the target was 369 ps, but
the far pairs are 640 um of buffered wire from the ``clk`` pin and their
pins were clocked at 506 to 526 ps. Their registers were then about 150 ps
later than the station's, and hold repair added 2,468 buffers.

Trial C: the top's tree delayed to meet the far pairs
-----------------------------------------------------

The stage now puts delay buffers between the root and the top's own tree,
one at a time, until no pair's pins are later than the target by more than
12 ps, and then delays each pair at the root until its pins are no earlier
than 12 ps before the target::

   top-cts: 7 delay buffers ahead of the top's tree, whose registers are clocked at 790.1 ps at SS
   top-cts: pair 0 clocked at 528.0 ps at SS, against 524.9, with 2 delay buffers
   top-cts: pair 3 clocked at 522.1 ps at SS, against 524.9, with 1 delay buffers

Enables of the gates at the root
--------------------------------

With the gates at the root, an enable has the difference between the gate's
clock and its registers' clock less to reach the gate, about 300 ps at SS.
Two kinds of path failed:

- The enable cone of station 3's gate stayed at station 3, and took
  ``rst_n`` up the spine and back down to the root (-174.5 ps in trial A).
  The stage now moves each gate's enable cone, the cells that drive nothing
  else, with its gate, and feeds each cone cell that reads a port through
  buffers from the port's buffer directly (``top-cts: fed
  gen_pair\[3\].station/_1911_/A from net183``).
- Slice 6's ``exp_valid`` ran to a top-module AND gate at the south end and
  back to station 3 (-93.9 ps). The top module's cells are now placed by
  their connections (run 07).

Clock sinks far from their leaf
-------------------------------

A sign-off trial on the first routed top (run 10) failed the clock checks on
one register alone::

   fail port_skew/func/SS/clk: 0.09209 ns (at most 0.0588), ts_broadcast/ts_middle_change$_SDFF_PN0_/CLK at 0.9105, mean 0.8184
   fail slew/func/TT: 153.35 ps (at most 60), ts_broadcast/ts_middle_change$_SDFF_PN0_/CLK

That register is the only free-running one in the middle of the spine, and
the tree builder put it on a leaf at the south end, 204 um away, whose long
wire its own repair then buffered with SLVT cells. Every register of the
top counts as a port register at sign-off, because the scan chains reach
the ports. The stage now moves each clock sink that lies 40 um or more from
its leaf buffer to the nearest leaf of the same tree, and takes a sink with
no such leaf off the tree and clocks it through delay buffers from the root
until it meets the registers' mean arrival::

   top-cts: took ts_broadcast/ts_middle_change$_SDFF_PN0_ off the tree, 204.4 um from its nearest leaf
   top-cts: ts_broadcast/ts_middle_change$_SDFF_PN0_ clocked at 780.8 ps at SS, against a mean of 792.0, with 20 delay buffers

``slice_rst_n`` (46 um from its leaf) went the same way. The gates' scan
enable pins are now fed from the ``scan_en`` port buffer like the enable
cones, since the trial had left them on the stations' buffers, with 490 ps
of slew at SS.

Repair
------

Setup is repaired with ``scan_en`` at 0 and hold with it free, at SS and
FF together, as in the slice. The crossing figures come from the stage's
report (``build/wabash_tmr/reports/cts_clocks.txt``)::

   cts ss top register mean arrival 796.7 ps
   cts ff hold slack into slices 17.4 ps (gen_slice[1].slice/scan_in[1]), out of slices 26.4 ps (gen_pair[3].station/out_exp_word[293]$_SDFF_PN0_/D)

=============================================  ==========  ==========  ==========
Figure (estimated parasitics)                   Trial A     Trial B     Last run
=============================================  ==========  ==========  ==========
Top register mean arrival, SS (ps)              856         639         797
Top register mean arrival, FF (ps)              547         416         511
Slice clock pins, SS latest (ps)                528 - 612   395 - 526   511 - 533
Slowest clock pin at SS (ps)                    222         92          47.5
SS setup WNS after repair (ps)                  -174.5      -244.3      +5.1
FF hold WNS after repair (ps)                   +7.3        +10.0       +9.8
Hold buffers added                                          2,468       1,810
Stage time on 6 threads (s)                     205                     600
=============================================  ==========  ==========  ==========

The slices are balanced at SS, against the new view's insertion delay of
272 ps (241.6 and 303.1 ps). At FF their pins come about 30 ps earlier than
the balance point, because the slice's insertion delay shrinks less from
SS to FF (272 to 164 ps) than the top's tree does (797 to 511 ps). Of the
1,678 cells named ``hold*`` in the last run's database, 518 drive a flop's
scan input, 438 a data input and 21 a scan enable, and most of the rest
drive other hold buffers. Flat timing across both levels, which judges the
crossings with the slices' own registers, was not run here. The clock pin
slews were read at SS, not at the typical corner that sign-off judges.
