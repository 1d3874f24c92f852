Wabash-TMR integration notes
============================

Wabash-TMR is delivered as one hard block, ``wabash_tmr``, in ASAP7, built
around eight copies of the hardened slice ``tmr_slice``. Its planned
outline is 248 x 681 um, and the first synthesis fixes the final one
(Wabash-TMR specification, Floorplan). It
takes segment events from the receive offload pipeline on its south edge
and sends timer expiries to the transmit scheduler from its north edge. The
port list, the word layouts and the ordering rules are in the Wabash-TMR
interface, and how the block is built is in the Wabash-TMR specification.
These notes give what you need to place it in the chip.

Ports and budgets
-----------------

The event ports, ``ts_value``, ``clk``, ``rst_n`` and the scan ports are on
the south edge, centred on the spine. The expiry ports are on the north
edge. Both streams use the valid/ready rules of the Wabash-TMR interface,
Conventions.

Budgets are given at the block's pins and count from the mean clock
arrival at the block's port registers, so your timing model should treat
the block's clock insertion delay as its latency (see Clocking).

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - Ports
     - Edge
     - Budget in ``func``
     - Source
   * - ``evtN_valid``, ``evtN_data``
     - south
     - 530 ps input delay
     - requirement
   * - ``ts_value``
     - south
     - 470 ps input delay
     - requirement
   * - ``expN_valid``, ``expN_data``
     - north
     - 590 ps output delay
     - requirement
   * - ``evtN_ready``
     - south
     - 530 ps output delay
     - assumed, as the event inputs
   * - ``expN_ready``
     - north
     - 590 ps input delay
     - assumed, as the expiry outputs
   * - ``rst_n``
     - south
     - 250 ps input delay, 400 ps at most
     - derived in the Wabash-TMR specification, Clocks and port budgets
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 2.5 ns each side in ``shift``
     - assumed, a quarter of the shift period

If your figures for the assumed ports differ, tell the block's owners, as
they go into the block's SDC. ``rst_n`` drives ``evtN_ready`` and
``expN_valid`` through a gate and crosses the die to do so, which is why
its input delay is tighter than that of the other inputs.

With both streams busy and random connections the block accepts at least
1.98 events a cycle (Wabash-TMR interface, Rate).

Clocking
--------

The block has one clock, ``clk``. Its pin is on the south edge, and the
block builds its own tree. A trunk of six BUFx12 buffers runs up the spine
to the root, between pairs 1 and 2, where the top's nine clock gates sit.
Each slice pair gets its own branch, delayed so that the slices' own
insertion (about 290 ps at SS) lines up with the top's registers. The mean
insertion delay to the top's registers is 754 ps at SS and 476 ps at FF
(top run 12). The port registers must lie within 59 ps (5% of the period)
of their mean arrival. In the current layout one station register is
69.6 ps early, which is an open item.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Mode
     - ``clk``
     - ``scan_en``
     - Use
   * - ``func``
     - 1.176 ns (850 MHz)
     - 0
     - Normal operation, timed at SS (0.63 V, 100 C, 5% OCV) for setup
       and also at FF for hold
   * - ``shift``
     - 10 ns (100 MHz)
     - 1
     - Scan shift, every clock gate open

The block gates its own clocks, so you need not stop ``clk`` while it is
idle. The specification holds standard-cell power with no events to at
most 15% of that at full load. The current layout reads 34.7%, which is an
open item (see the README).

Reset
-----

``rst_n`` is synchronous and active low, and resets the whole block at
every edge at which it is low, even for a single cycle. While it is low no
transfer is made on any stream, and words in flight are dropped, responses
and expiries included. The configuration registers return to their reset
values.

After ``rst_n`` rises the slices clear their rows, and ``evtN_ready`` stays
low for about 280 cycles. The first event accepted after that is handled
like any other. See the Wabash-TMR interface, Reset, and the Wabash-TMR
specification, Reset.

Power
-----

The block's supply nets are ``VDD`` and ``VSS``. Its grid is on M8 and M9
and reaches the slices' M6 supply pins through stacked vias. The block
routes signals on M1 to M7 only, so M8 and M9 above it belong to the
supply.

Connect your grid to the block's M9 rails at points at most 50 um apart on
each rail. The block's static drop figures assume feeds at that spacing.
Within the block the 2.5% per rail is shared as 1.0% for each slice and
1.5% for the top. Each of the 32 SRAMs is taken at 1.8 mW, 57.6 mW in all.

The SRAM is the kit's ``fakeram_256x128``, whose Liberty is a generated
model, so every timing and power figure that passes through a macro is an
estimate.

Scan
----

Every flop is a mux-scan flop in chains of at most 800 flops. The scan
ports are 8K + T bits wide in each direction, slice s on bits
[K(s+1)-1:Ks] and the top's own chains above them. K and T are fixed by
the first synthesis at K = 10 and T = 7, giving 87 bits. Each slice has
ten chains of 577 to 581 flops, and the top seven chains of up to 670
flops. Every chain inverts once per SDFH flop, so a chain of odd length
shifts out its pattern inverted.

Hand-off views
--------------

No hand-off package is built yet. The views that exist come from the flow
and the sign-off runs in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ``wabash_tmr``
     - ``tmr_slice``
   * - GDS
     - ``build/wabash_tmr/wabash_tmr.gds``, slices included
     - ``build/tmr_slice/tmr_slice.gds``
   * - LEF
     - not written
     - ``build/tmr_slice/views/tmr_slice.lef``
   * - Liberty
     - not written
     - ``build/tmr_slice/views/tmr_slice_{SS,TT,FF}.lib``
   * - Netlist
     - ``build/signoff/wabash_tmr/layout/final.v``
     - ``build/signoff/tmr_slice/layout/final.v``
   * - SPEF
     - ``build/signoff/wabash_tmr/parasitics/{SS,TT,FF}.spef``
     - ``build/signoff/tmr_slice/parasitics/{SS,TT,FF}.spef``
   * - SDC
     - ``constraints/wabash_tmr.sdc`` and ``wabash_tmr_scan.sdc``
     - ``constraints/tmr_slice.sdc`` and ``tmr_slice_scan.sdc``

The SDC files take the mode from the environment variable
``SIGNOFF_MODE`` (``func`` or ``shift``). The late change that takes a
zero echo as absent is to be delivered as an ECO on the frozen database,
moving no instance and no pin, so the outline and pin positions above will
not change.
