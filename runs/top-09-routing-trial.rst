Top run 09: a first routed top and its sign-off trial
=====================================================

The first routed top was built on the views of the older routed slice
(commit 9b2b658), from
a clock stage that still had the slices on the stock tree (run 08, trial A)
and the station gates' enables at their stations. It went through global
routing and repair (``flow/wabash_tmr/route.tcl``), detailed routing, the
final stage and the GDS, and then through ``signoff run
signoff/wabash_tmr.toml --only timing,layout --out build/signoff/top_try -j
6``. Its purpose was to find the faults of the new stages early.

Global and detailed routing
---------------------------

With the platform's adjustment of 0.25 on every layer, the global route
ended without overflow after its first pass, at 14% of the resources. Its
usage table shows the spine's vertical layers carrying the load and M6 and
M7 almost empty, so no layer adjustment was changed. No congestion map was
drawn::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1060173         66173            6.24%             0 /  0 /  0
   M3             1320610        468456           35.47%             0 /  0 /  0
   M4              992897         42727            4.30%             0 /  0 /  0
   M5              973315        210132           21.59%             0 /  0 /  0
   M6              648360           500            0.08%             0 /  0 /  0
   M7              643501         12504            1.94%             0 /  0 /  0

The detailed router ended without violations after 1,964 s on 6 threads,
most of it in its first pass, with a peak of 16.6 GB. It laid 456 mm of
wire, 269 mm of it on M3 and 118 mm on M5. ``detailed_route
-bottom_routing_layer`` is refused by this OpenROAD (``DRT-0509 ... is
deprecated``), so the router takes its layers from ``set_routing_layers``.

The final stage placed 567,334 fillers in 12 s. The GDS merge replaced the
empty slice cell by the slice's layout in 26 s, with 221 cells in all and
the SRAM's empty cell the only empty one.

Sign-off trial
--------------

Placement, macros, grid, power, parasitics, corners, routing, sdc,
constrained and exceptions passed. Four checks failed:

===============  ==========================================================  ===================================
Check            Finding                                                     Cause and fix
===============  ==========================================================  ===================================
slack            SS setup -114.2 ps, ``rst_n`` to station 3's gate enable;   enable cones moved with the gates
                 FF hold -20.5 ps at 399 endpoints, station 3 to the merge   (run 08); hold margin at global
                                                                             route raised from 10 to 25 ps
electrical       490 ps of slew on the station gates' SE pins at SS          SE fed from the ``scan_en``
                                                                             buffer (run 08), slew margin 20
clocks           ``ts_middle_change`` 92 ps from the mean at SS, and 153 ps  sinks far from their leaf
                 of clock slew at TT                                         re-hung (run 08)
ir               1.70% on VDD and 1.79% on VSS against 1.5%                  M5 at 5.4 um, M7 at 10.8 um
===============  ==========================================================  ===================================

The two worst drops were at the spine's west edge, a merge register at
(117.4, 625.1) on VDD and a clock leaf buffer at (119.9, 61.0) on VSS. The
solver's currents near the buffer ran from the M7 strap along M6 to the one
M5 pair 6.8 um away and down the rails. With M5 pairs every 5.4 um and a
second M7 pair in the spine, OpenROAD's own solver, fed at the same 180
points a net with sign-off's sheet resistances, read 0.49 mV of VDD drop
per mW of the top's own power on the new grid against 1.0 mV before (14.1
mV at 28.8 mW against 20.8 mV at 20.7 mW, each from the solver's default
activity, with the slices drawing nothing). The new grid has not yet been
through sign-off's drop check.

=================================  ================
Figure of the trial                Value
=================================  ================
Die                                261.1 x 727.7 um
Cell area (no fill or taps)        4,517.5 um2
Wire length                        456 mm
Router violations                  0
Power (slices 14.91 mW each)       130.8 mW
SS setup WNS                       -114.2 ps
FF hold WNS                        -20.5 ps
Worst port register skew at SS     92.1 ps
IR drop VDD, VSS                   1.70%, 1.79%
=================================  ================

DRC and LVS of the GDS were not run in the trial.
