Wabash-TMR integration notes
============================

Wabash-TMR is delivered as one hard block, ``wabash_tmr``, in ASAP7, built
around eight copies of the hardened slice ``tmr_slice``. Its outline
is 261.144 x 727.650 um (Wabash-TMR specification, Top-level outline). It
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
the block's clock insertion delay as its latency (see Clocking). The
minimum delay of every port is 0. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 9 15 15 11 24

   * - Ports
     - Edge
     - ``func``
     - ``shift``
     - Left inside in ``func``
     - Source
   * - ``evtN_valid``, ``evtN_data``
     - south
     - 530 ps input delay
     - 530 ps input delay
     - 611 ps
     - requirement
   * - ``ts_value``
     - south
     - 470 ps input delay
     - 470 ps input delay
     - 671 ps
     - requirement
   * - ``expN_valid``, ``expN_data``
     - north
     - 590 ps output delay
     - 590 ps output delay
     - 551 ps
     - requirement
   * - ``evtN_ready``
     - south
     - 530 ps output delay
     - 530 ps output delay
     - 611 ps
     - assumed, as the event inputs
   * - ``expN_ready``
     - north
     - 590 ps input delay
     - 590 ps input delay
     - 551 ps
     - assumed, as the expiry outputs
   * - ``rst_n``
     - south
     - 250 ps input delay
     - 250 ps input delay
     - 891 ps
     - derived in the Wabash-TMR specification, Clocks and port budgets
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 294 ps each side, ``scan_en`` held at 0
     - 2.5 ns each side, ``scan_en`` timed
     - 847 ps
     - assumed, a quarter of the period

What is left inside is the period less the external delay and the 35 ps
setup uncertainty. In ``shift`` the functional ports keep their ``func``
delays against the 10 ns period. The figures are set in
``constraints/wabash_tmr.sdc`` and ``constraints/wabash_tmr_scan.sdc``,
and sign-off is given the same figures as the ``[[timing.port]]`` entries
of ``signoff/wabash_tmr.toml``, which also name the driver and the load.
Each ready port takes the budget of its stream, in the other direction.

If your figures for the assumed ports differ, tell the block's owners, as
they go into the block's SDC. ``rst_n`` drives ``evtN_ready`` and
``expN_valid`` through a gate and crosses the die to do so, which is why
its input delay is tighter than that of the other inputs.

Slice budgets
~~~~~~~~~~~~~

You need the slice's budgets only if you time the slice on its own or
place it in another top. Every slice port is registered beside its pin,
and the spine station of the top registers it on the other side, so each
crossing is one path from register to register in a full period. The
station's side holds its register's clock-to-output (66 ps for
``DFFHQNx2`` at SS), up to about 100 um of buffered wire (about 120 ps)
and the 59 ps spread of clock arrival between the two levels, about
250 ps in all. The slice's side holds a ``BUFx4`` port buffer (36 ps), a
few um of wire and the register's setup (under 60 ps), under 100 ps. The
station therefore takes 60% of the period as every port's external delay,
and the slice keeps the other 40% less the 35 ps setup uncertainty
(435 ps in ``func``).

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Direction
     - ``func`` (1,176 ps)
     - ``shift`` (10 ns)
   * - ``lane0_valid``, ``lane0_data``, ``lane1_valid``, ``lane1_data``
     - input
     - 705.6 ps
     - 6,000 ps
   * - ``lane_credit``
     - output
     - 705.6 ps
     - 6,000 ps
   * - ``ts_value``
     - input
     - 705.6 ps
     - 6,000 ps
   * - ``exp_valid``, ``exp_data``
     - output
     - 705.6 ps
     - 6,000 ps
   * - ``exp_credit``
     - input
     - 705.6 ps
     - 6,000 ps
   * - ``rst_n``
     - input
     - 705.6 ps
     - 6,000 ps
   * - ``scan_en``, ``scan_in``
     - input
     - 705.6 ps, ``scan_en`` held at 0
     - 6,000 ps, ``scan_en`` timed
   * - ``scan_out``
     - output
     - 705.6 ps
     - 6,000 ps

The minimum delays are 0. A station register changes its output no
earlier than its clock-to-output at FF (33 ps) after its own clock, which
covers that clock's lead over the mean, and the slice must hold its
outputs until the mean arrival plus the 8 ps hold uncertainty. Every
input is driven by ``BUFx4_ASAP7_75t_R``, and every output carries 10 fF,
the input of a station buffer behind about 50 um of wire. The figures are
set in ``constraints/tmr_slice.sdc`` and ``constraints/tmr_slice_scan.sdc``
as 0.6 of the period, and sign-off is given the same share in the one
``[[timing.port]]`` entry of ``signoff/tmr_slice.toml`` (``input_pct`` and
``output_pct`` of 0 to 60 on every port).

With both streams busy and random connections the block accepts at least
1.98 events a cycle (Wabash-TMR interface, Rate).

Clocking
--------

The block has one clock, ``clk``. Its pin is on the south edge, and the
block builds its own tree. A trunk of six BUFx12 buffers runs up the spine
to the root, between pairs 1 and 2, where the top's nine clock gates sit.
Each slice pair gets its own branch, delayed so that the slices' own
insertion (about 335 ps at SS) lines up with the top's registers. The mean
insertion delay to the top's registers is 849 ps at SS, 651 ps at TT and
537 ps at FF (top run 15). The port registers must lie within 59 ps (5% of
the period) of their mean arrival; in release 1.2 they lie within 36.7 ps
of it at the worst corner (release run 10).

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
     - 1, timed
     - Scan shift, every clock gate open. ``scan_en`` is timed as a
       signal at 10 ns, setup at SS and hold at FF, to every scan flop's
       SE pin and every clock gate's test enable: the turns from shift
       to capture and back

The block gates its own clocks, so you need not stop ``clk`` while it is
idle. The specification holds standard-cell power with no events to at
most 15% of that at full load (see the README for the measured figure).

The slice's timing models give its own insertion from the ``clk`` pin to
its registers as the pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. Every register takes the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Rise, min
     - Rise, max
     - Fall, min
     - Fall, max
   * - SS
     - 283.3 ps
     - 387.3 ps
     - 305.7 ps
     - 439.9 ps
   * - TT
     - 206.4 ps
     - 287.5 ps
     - 214.5 ps
     - 305.0 ps
   * - FF
     - 163.0 ps
     - 231.0 ps
     - 165.1 ps
     - 238.7 ps

These figures are of the clock-gated slice signed off in slice run 14,
read from its views (``make slice-final-views``), which pass the clock
through the gate at the slice's root. They are the views' values at zero
clock slew. The views give each as a table over the ``clk`` pin's slew,
and at 80 ps the SS rise figures become 303.6 ps and 407.5 ps.

Slice timing views
------------------

The slice's timing views, ``tmr_slice_SS.lib``, ``tmr_slice_TT.lib`` and
``tmr_slice_FF.lib``, are written from the routed slice and its extracted
parasitics, one corner to a session. OpenSTA's ``write_timing_model`` gives
setup and hold only as scalars at the input slews set when it runs, and
it ignores derates. The views stage (``flow/tmr_slice/views.sh``) therefore
writes a model for each pair of a clock slew and a data slew and measures
each input's setup and hold again under the block's derates (cells and
nets 0.95 early and 1.05 late, the SRAM 0.90 and 1.10). The views hold:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Arc
     - Table
   * - Setup and hold of every input
     - Over the input's slew (0, 40, 80, 160 and 320 ps) and the ``clk``
       pin's slew (0, 20, 40 and 80 ps), derated
   * - Clock to output
     - Over the ``clk`` pin's slew and the output load, not derated
   * - Clock insertion (``min_clock_tree_path``, ``max_clock_tree_path``)
     - Over the ``clk`` pin's slew, not derated

Time the block with a 5% derate on cell delays, as its constraints set,
so that the clock-to-output and insertion arcs get it as the slice's own
cells do. Do not derate timing checks, because the setup and hold tables
already hold the slice's derates.

Every input pin has a ``max_transition`` at the edge of its tables: 320 ps
on data and scan inputs, 80 ps on ``clk``. Your repair then keeps each
slice pin inside the tables, and a slew check reports a pin that is
driven beyond them.

``make model-error`` measures how far the views are from timing both
levels flat. It times the block through the views and through the scalar
models that ``write_timing_model`` gives alone, takes the 200 slice input
pins with the least slack through either, and times them again flat. An
error above zero means that the view reads more slack than flat timing.
On the layouts of release 1.2 (release run 10; the E1 and E2 pairs read
the same ranges):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check, 200 pins
     - Views (shipped)
     - Scalar models
     - Least flat slack
   * - Setup at SS
     - +0.7 to +1.5 ps
     - +27.4 to +77.7 ps
     - 230.0 ps
   * - Hold at FF
     - -0.5 to +0.9 ps
     - +5.6 to +14.5 ps
     - 63.2 ps

In those layouts the block drives the slices' data pins with at most
261.8 ps at SS, 166.7 ps at TT and 117.4 ps at FF, the scan pins with at
most 152.0 ps, and the ``clk`` pins with at most 23.2 ps, all inside the
tables.

Reset
-----

``rst_n`` is synchronous and active low, and resets the whole block at
every edge at which it is low, even for a single cycle. While it is low no
transfer is made on any stream, and words in flight are dropped, responses
and expiries included. The configuration registers return to their reset
values.

After ``rst_n`` rises the slices clear their rows, and both ``evtN_ready``
are first high together 281 cycles after the first cycle with ``rst_n``
high. The first event accepted after that is handled
like any other. See the Wabash-TMR interface, Reset, and the Wabash-TMR
specification, Reset.

Inside the block the slices reset from a copy of ``rst_n`` registered at
the south edge, one cycle after the block, because the raw reset could
not reach the far slices within its budget. A slice's ``rst_n`` pin is
therefore driven by a register and has the budget of the other slice
ports.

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

The supply pins of both levels are ``VDD`` and ``VSS``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Layer
     - Shapes
   * - ``wabash_tmr``
     - M9
     - Twelve straps of each net, running north to south in pairs of
       ``VSS`` and ``VDD`` 3.2 um apart, at a pitch of 21.6 um. These are
       the rails that your grid feeds.
   * - ``tmr_slice``
     - M6
     - 32 ``VDD`` and 33 ``VSS`` straps across the slice's width, at a
       pitch of 5.4 um. The top's grid reaches them with stacked vias
       from M9, so you need not connect to them yourself.

The block's own static drop, 1.00% on ``VDD`` and 1.16% on ``VSS`` (top
run 15), was taken with feeds at the 180 points of each net that the
``[power]`` table of ``signoff/wabash_tmr.toml`` lists, one every 50 um
along each M9 strap. Added to the slice's 0.65% (slice run 14), that is
1.81%, within the 2.5%.

The SRAM is the kit's ``fakeram_256x128``, whose Liberty is a generated
model, so every timing and power figure that passes through a macro is an
estimate (see Estimates).

Scan
----

Every flop is a mux-scan flop in chains of at most 800 flops. The scan
ports are 8K + T bits wide in each direction, slice s on bits
[K(s+1)-1:Ks] and the top's own chains above them. K and T are fixed by
the first synthesis at K = 10 and T = 7, giving 87 bits. Each slice has
ten chains of 577 to 581 flops, and the top seven chains of up to 670
flops. Every chain inverts once per SDFH flop, so a chain of odd length
shifts out its pattern inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 10s + k, bits 0 to 79
     - Chain k of slice s (s from 0 to 7, k from 0 to 9), on bit k of the
       slice's own ``scan_in`` and ``scan_out``
   * - 80 to 86
     - The top's own seven chains

``scan_en`` is common to every chain and both levels. Hold it at 1 to
shift, at 100 MHz, and at 0 for capture and normal operation. In
``shift`` it is timed against ``clk`` like ``scan_in``: a change of
``scan_en`` must reach the pin within 2.5 ns of the clock edge that
launches it. The
chains are stitched by location after placement, so the order of the
flops in a chain is that of the layout. The layout's netlist in the
hand-off package gives it.

Hand-off package
----------------

``make handoff`` collects the views of both levels into one folder,
``build/handoff`` (``HANDOFF_DIR`` names another). It reads the final
databases, the GDS files and the slice's views as they stand and builds
none of them, so run the flow first. It fails, and names the file, if
any input is missing, and it lists every file that it writes. On the
frozen layouts it runs in about 40 s on two threads and writes 524 MB.
``make handoff-selftest`` runs it on a missing database and on
constraints that name a missing port, and fails unless both runs fail on
their fault.

Each level's files are in a folder of its own, ``frozen/tmr_slice`` and
``frozen/wabash_tmr``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - File
     - What it is
     - How it was made
   * - ``tmr_slice.gds``
     - Slice layout
     - ``make slice-final``, copied from ``build/tmr_slice``
   * - ``wabash_tmr.gds``
     - Block layout, the eight slices included
     - ``make top-final``, copied from ``build/wabash_tmr``
   * - ``tmr_slice.lef``
     - Slice abstract, with its pins and its blockages on the layers it
       uses
     - ``write_abstract_lef`` on ``11_final.odb`` in the flow's views
       stage (``make slice-final-views``), copied
   * - ``tmr_slice_SS.lib``, ``tmr_slice_TT.lib``, ``tmr_slice_FF.lib``
     - Slice timing views over input slew, with the clock insertion of
       Clocking and a max_transition on every input pin (Slice timing
       views)
     - ``write_timing_model`` on ``11_final.odb`` at each corner and each
       pair of input slews, with the flow's extraction, and setup and hold
       measured under the derates, merged by ``flow/tmr_slice/merge_views.py``
       in the same stage, copied
   * - ``tmr_slice.v``, ``wabash_tmr.v``
     - Netlist of each level. The block's instantiates ``tmr_slice``,
       and the slice's the kit's SRAM macro
     - ``write_verilog`` on the final database (``11_final.odb``,
       ``final.odb``). Fill, tap, end-cap and antenna cells are left out,
       as in the project's other netlists
   * - ``<level>_SS.spef``, ``<level>_FF.spef``
     - Parasitics of each level
     - ``extract_parasitics`` on the final database with the platform's
       ``rcx_patterns.rules`` and the via resistances that sign-off sets
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of each level in each mode
     - The mode's files as the level's sign-off configuration lists them,
       in that order, behind ``set ::SIGNOFF_MODE`` and the mode
   * - ``README.txt``
     - What each file is, the database it came from, the commit that
       built it and the verdict of that database's last sign-off run
     - Written by ``make handoff`` from ``build/signoff/<name>/report.json``
   * - ``MANIFEST.sha256``
     - Every file with its size and SHA-256
     - Written by ``make handoff``
   * - ``logs/``
     - The openroad logs of the netlist, SPEF and constraint steps
     - Written by ``make handoff``

ASAP7 has one set of extraction rules, so the SS and FF SPEF files hold
the same extraction under both names. On the frozen layouts it matched the
sign-off runs' own extraction line for line, apart from the header. Each SDC file is read against its level's database, with an
ideal clock, before the package is written, and any warning fails the
target. The files source the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival``, which counts each budget from the register nearest
the mean clock arrival. Sign-off sets ``::clock_tree_built`` to 1 before
it reads them, so that the tree is propagated. Without that setting the
budgets count from the ideal clock edge.

The package's layouts are those of the clock-gated RTL (Wabash-TMR
specification, Clock gating and idle). For each level the package's
``README.txt`` gives the verdict of the last sign-off run in
``build/signoff`` and says whether that run is newer than the database it
packs, so a package written from a layout that was not judged again shows
it.

Late change
-----------

The late change that takes a zero echo as absent (Wabash-TMR
specification, ECO E1. Zero echo takes Karn's path) is delivered as an
ECO on the frozen layout. It changes only the gates in front of one
register of the slice's update pipeline: two new cells and one of the
spare gates among its cells take the new rule, and the four gates of the
old rule are removed. No port, pin, outline or other placed cell moves, the
slice's abstract is the frozen one byte for byte, and the budgets and pins
above hold for it.

The frozen sources stay as they are. The change is the patch
``eco/zero_echo.patch``, and ``make eco-src`` copies ``rtl/`` and
``tb/`` to ``build/eco/src`` and applies the patch there, refusing any
hunk that needs fuzz. The ECO's sign-off configurations,
``signoff/tmr_slice_eco.toml`` and ``signoff/wabash_tmr_eco.toml``, read
that copy, expect the ECO's layouts in ``build/tmr_slice_eco`` and
``build/wabash_tmr_eco``, and hold the outline, the pins and the placement
of every cell against the frozen final database of each level.

``make eco-layout`` builds the ECO's layouts from the frozen ones
(Wabash-TMR specification, ECO E1, Layout), and ``make handoff`` adds
``eco/tmr_slice`` and ``eco/wabash_tmr`` to the package with the same
files. A level whose ECO folder does not exist is left out, with a note in
the target's output and in the package's ``README.txt``.

Second late change
------------------

The second change, in which a zero-window probe disarms the delayed-ACK
timer (Wabash-TMR specification, ECO E2. A zero-window probe answers a
delayed ACK), was made in metal alone on the E1 slice. Spare gates that
were already placed among the update pipeline's cells take the new rule
in front of the register of the ``arm_ack`` bit, and no cell, filler or
tap is added, removed or moved. The slice's abstract is the E1 slice's,
and so the frozen one, byte for byte.

Its database is ``build/tmr_slice_eco2/final.odb``, built from the
sources with both patches, ``eco/zero_echo.patch`` and then
``eco/probe_ack.patch`` (``make eco2-src`` writes that copy to
``build/eco2/src``). The block on it is ``build/wabash_tmr_eco2/final.odb``.
``make eco2-layout`` builds both from the E1 layouts, their sign-off
configurations are ``signoff/tmr_slice_eco2.toml`` and
``signoff/wabash_tmr_eco2.toml``, and ``make handoff`` adds
``eco2/tmr_slice`` and ``eco2/wabash_tmr`` to the package. These are the
views to integrate, since they carry both changes.

Estimates
---------

The SRAM has a typical timing view only, and its power is taken at the
specification's 1.8 mW. These figures therefore rest on the SRAM's model
and are estimates:

* the slack of every path to or from an SRAM, at every corner, which the
  constraints derate by 10% each way;
* the power of a slice (15.03 mW, slice run 14) and of the block
  (129.75 mW, top run 15), of which the 32 SRAMs take 57.6 mW;
* the static IR drop of both levels, which follows that power.

The slice's port arcs start or end at registers beside the pins and pass
through no SRAM, so the port budgets do not rest on its model.
