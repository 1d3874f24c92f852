Slice run 16: the metal-only change E2
======================================

E2 (specification, ECO E2) makes a ``TRANSMIT`` with ``PROBE`` disarm the
delayed-ACK timer. It was laid out in metal alone on the E1 slice's final
database (``build/tmr_slice_eco/11_final.odb``) with ``make slice-eco2``,
whose stage is ``flow/tmr_slice/eco_metal.tcl``.

The router's markers on read-back
---------------------------------

Earlier ECO rounds found about 350 markers in the frozen routing once it
was read back, where the routing stage had ended with none (runs,
slice-11 and slice-15), and the E1 round stopped after two passes because
of them. They were studied on this session's ``10_route.odb`` in runs of
their own (4 threads, at most 16.6 GB).

All 353 markers are Metal Spacing, 158 on M1 and 195 on M2, and each names
one of the 89 clock nets that the tree builder gave a non-default rule
(``CTS_NDR_*``: the default width and twice the default spacing, 36 nm on
M1 to M3). Each gap lies between 18 and 35 nm, so it meets the layer's own
spacing and not the rule's, and each lies within 40 nm of a piece of the
net that the router tapered near a pin: the via onto the pin, the via
above it and short M2 stubs. The router checks tapered pieces at the
default spacing, but it writes them to the database as paths without a
rule and does not mark them tapered when it reads them back, so a new
session checks them at the rule's spacing.

=============================================  ===================
Marker                                         Count
=============================================  ===================
M2, against the VDD and VSS rails              93 and 74
M2, against signal nets                        23
M2, against clock leaf nets without the rule   5
M1, against the net's own pin shapes           79
M1, against the VDD and VSS rails              44 and 35
=============================================  ===================

None involves a spare gate, an SRAM, a strap, a supply via or fill. A DEF
round trip gives the same 353 markers one for one. With the rules taken
off the 89 nets before the router runs, the read-back gives 0 markers, and
an edit of 3 hold buffers routes to 0 violations in two passes with no
``DRT-1231``. ``drt::check_drc`` on windows, which the earlier records
used, reports markers on the edges of its own work tiles and does not see
this class at all, so its counts say nothing about the router's.

The metal-only stage therefore takes the rules off while the router runs
and puts them back before the database is written. The router then writes
the 89 nets back without the rule's marks in their wires, which sign-off
counted as 89 rerouted nets in a first try although no shape moved (below),
so the stage keeps a copy of each of those wires in a wire of no net,
checks after routing that the net's paths and vias are unchanged, and puts
the copy back. The comparison covers layers, points and vias, and takes
patch rectangles by count only.

The edit
--------

The comparison of the E1 database with the E1+E2 synthesis found one
register whose input differs, ``update.w_data[5]``. Its new cone, 15 cells
of the synthesis, maps onto 9 of the 31 free spare gates
(``scripts/eco_spare_map.py``, ABC on a library of the spare types)::

   eco-spare-map: 1 x AND2x2_ASAP7_75t_R of 4 free
   eco-spare-map: 1 x AO21x1_ASAP7_75t_R of 4 free
   eco-spare-map: 1 x INVx2_ASAP7_75t_R of 3 free
   eco-spare-map: 1 x NAND2x1_ASAP7_75t_R of 4 free
   eco-spare-map: 2 x NOR2x1_ASAP7_75t_R of 4 free
   eco-spare-map: 3 x OA21x2_ASAP7_75t_R of 4 free
   eco-metal: 9 spare gates wired, no cell added, removed, resized or moved
   eco-equiv: 11758 compare points, 0 not shown equal
   PASS: build/tmr_slice_eco2/eco_edit/edited.v is equivalent to build/tmr_slice_eco2/1_synth.v
   eco-metal: 26 nets changed

The spares lie 37 to 60 um from the centre of the pins that each one
joins. The old cone stays in place and drives nothing. The 26 changed nets
are the 9 spare outputs, the 9 tie nets that the spares leave, the 7
register outputs and named nets that the cone reads, and the old input net
of ``w_data[5]``, which is the bound that the configuration's goal sets.

Tries
-----

#. The router limited to two passes, with the rules on: 475 and then 286
   markers, 12 of them on changed nets, so the stage stopped.
#. The rules off for the whole run: 228, 13, 1 and 0 violations in four
   passes (17 min, 16.9 GB). Sign-off's frozen check found no change in
   the base layers, outline and pins, and no cell added, removed, resized
   or moved, but 115 nets rerouted against 28: the 26 of the edit and the
   89 clock nets, whose wires had lost the rule's marks. A digest of every
   net's paths and vias found only the edit's nets changed.
#. The same with a copy of each clock wire kept in a net of its own: the
   copies were routed nets to the router, which found 8,484 violations on
   them, and the run was stopped.
#. The same with the copies in wires of no net (``make slice-eco2
   THREADS=8``, 16 min, 17.4 GB at most): 228, 13, 1 and 0 violations,
   no antenna violation, and the 89 nets' wires put back as they were::

      eco-metal: non-default rules taken off 89 nets for the router
      eco-metal: 0 violations after detailed routing
      eco-metal: wires and rules of 89 nets put back as they were

Sign-off
--------

``signoff run signoff/tmr_slice_eco2.toml --release --out
build/signoff/tmr_slice_eco2 -j 8`` (13 min) passed every check but the
record, which asks for the run to be recorded first::

   PASS  frozen       3 of 3 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  routing      6 of 6 items passed, 556 s
   PASS  drc          3 of 3 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 799 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tmr_slice_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A run with ``--record`` wrote the slice's row of ``runs/signoff.csv``
(``SIGNOFF PASS``, 29 passed), and the run with ``--release`` after it
ended ``SIGNOFF PASS tmr_slice_eco2: 30 passed``. The E2 top
(``signoff/wabash_tmr_eco2.toml --record``), byte for byte the E1 top,
ended ``SIGNOFF OPEN wabash_tmr_eco2: 28 passed; open: frozen, goals``,
the tool rows of ``signoff/pending``.

==========================================  ============  ============
Figure                                      E1 slice      E2 slice
==========================================  ============  ============
Cells added, removed, resized, moved        (E1: 2 new)   0, 0, 0, 0
Nets rerouted (goal at most 26)             72            26
Setup at SS, func (ps)                      +47.5         +47.5
Hold at FF (ps)                             +0.8          +1.0
Port-register skew (ps)                                   21.5
Static IR drop (%)                                        0.655
Power with the workload (mW)                15.02         15.02
Wire (um)                                                 320,814
==========================================  ============  ============

The E1 column is release run 7's. What was not run: E2's flat timing with
the top.
