Flat timing of both levels
==========================

The top holds eight hardened copies of ``tmr_slice``, from
``gen_slice[0].slice`` to ``gen_slice[7].slice``. Sign-off times the top
against the slice's Liberty view alone, so it never times a path inside a
slice together with the top's clock tree, and it takes each slice's own
clock tree from that view. Flat timing reads the final netlist and the
extracted parasitics of both levels into one ``sta`` session, with each
slice's parasitics below its own instance, and times the whole design under
the top's constraints.

Running it
----------

Once both levels have a sign-off run, you run:

.. code-block:: console

   make flat-timing            # func and shift, SS and FF
   make flat-timing-selftest   # two bad inputs, each of which must fail

``make flat-timing`` runs ``scripts/flat_timing.sh`` from the repository's
root (run the script from there too if you call it directly). It starts one
``sta`` session (``scripts/flat_timing.tcl``) for each mode and corner in
turn, with four threads at most. A session holds one corner only, because
generated clocks and latencies mix when several corners are loaded. It
reads these files:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - Source
   * - ``build/signoff/tmr_slice/layout/final.v``
     - slice sign-off run
   * - ``build/signoff/tmr_slice/parasitics/{SS,FF}.spef``
     - slice sign-off run, read once for each instance
   * - ``build/signoff/wabash_tmr/layout/final.v``
     - top sign-off run
   * - ``build/signoff/wabash_tmr/parasitics/{SS,FF}.spef``
     - top sign-off run
   * - ``asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_*``
     - the kit, as the top's flow reads them (SEQ through an edited copy)
   * - ``fakeram_256x128.lib``
     - the kit (typical view only)
   * - ``constraints/wabash_tmr.sdc``, ``constraints/wabash_tmr_scan.sdc``
     - the repository, with ``SIGNOFF_MODE`` set to the mode

The driver refuses to start while any of these is missing, and it fails
every mode and corner in that case. You can point it at other files with
``FLAT_SLICE_DIR`` and ``FLAT_TOP_DIR``, or file by file with
``FLAT_SLICE_NETLIST``, ``FLAT_SLICE_SPEF``, ``FLAT_TOP_NETLIST`` and
``FLAT_TOP_SPEF`` (a ``%`` stands for the corner). ``FLAT_SPEF_OVERRIDE``
(``INSTANCE=FILE`` pairs) gives single slices other parasitics. ``FLAT_MODES``,
``FLAT_CORNERS``, ``FLAT_TIMEOUT`` (1,800 s a session) and
``FLAT_UNANNOTATED_LIMIT`` (5 nets) are the other settings.

Each session writes ``build/flat/MODE/CORNER/``: ``sta.log``,
``result.txt`` (the figures the driver reads), ``setup.rpt`` and
``hold.rpt`` (the ten worst paths), ``setup_by_level.rpt`` and
``hold_by_level.rpt`` (the worst path ending in the top and in each slice),
``setup_endpoints.txt`` and ``hold_endpoints.txt`` (the twenty worst
endpoints), ``check_setup.txt`` and ``unannotated.txt``. The driver writes
``build/flat/summary.txt``, one line for each mode and corner, then
``PASS`` or ``FAIL``.

A mode and corner fails on any of the following:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Why
   * - negative setup or hold slack
     - the design misses timing
   * - more than 5 loaded nets without full parasitics
     - a netlist and its SPEF don't match, or a SPEF is missing
   * - any warning from ``check_setup``
     - an endpoint is untimed, a clock is missing, or there is a loop
   * - a connected cell without a timing model
     - paths through it go untimed
   * - a warning while reading a SPEF
     - a net or pin of the SPEF is not in the netlist
   * - a top netlist without all eight slice instances
     - a slice goes untimed
   * - port budgets measured from every register, not from the top's own
     - the budgets would no longer be sign-off's
   * - worst slack by level that differs from the overall worst slack
     - some endpoints were not sorted into a level
   * - a missing figure, an error in the log, a crash or a time-out
     - the check did not run to its end

How a session reads the design
------------------------------

The steps are plain ``sta`` commands. Four of them depart from a simple
reading, and each has its reason.

*Parasitics go in top first.* OpenSTA joins the slice's part of a boundary
net (from the slice's port to its first cell) to the top's network of the
same net only when the top's SPEF was read before the slice's, and only
while no timing has been computed. The other way round, the top's network
replaces the slice's part without a message. On the lane net
``lane_data[1][5]`` into slice 0, the wire capacitance was 2.07 fF with the
top's SPEF alone, 3.38 fF with the top's and then the slice's, and 2.07 fF
again with the slice's first. The SDC is read after every SPEF, because its
``at_mean_arrival`` computes arrivals.

*The clock gates' Liberty is edited.* In the kit's SEQ files each ICG cell
has two conditional fall arcs from CLK to GCLK besides the plain arc. With
SE held at 1 (shift mode), OpenSTA then passes no rising edge through the
gate, and every register behind a gate goes untimed. The driver writes a
copy of the three SEQ files under ``build/flat/liberty/`` in which the first
conditional fall arc (``when : "(ENA) + (!ENA * SE)"``) of each of the ten
ICG cells has lost its condition. It fails unless the number of lines it
removes equals the number of ICG cells in the file. The copies that the
slice's sign-off run keeps under its ``liberty`` folder differ from the kit
in the same ten lines. The effect is shown below under *The slice alone*.

*Port budgets count from the top's registers.* The top's SDC sources the
sign-off procedure ``at_mean_arrival``, which picks the register nearest the
mean clock arrival of all registers. Sign-off times the top with the slices
as blocks and leaves their registers out. Flat, the slices' 46,480 registers
would outweigh the top's 4,689 and move every port budget by the depth of
the slices' trees. While the SDC is read, the session hides the slices'
registers from that procedure alone, and it records how many it counted.

*The SRAM is derated.* ``fakeram_256x128`` ships only a typical view, so its
delays take 10% each way, as in the slice's constraints. The top's SDC does
not reach inside the slice.

Otherwise the session follows sign-off: clocks propagated, on-chip
variation, recovery, removal and clock-gating checks on, and the derates and
uncertainties of the SDC.

The slice alone
---------------

To test the Liberty edit and the reading of the SDC, the slice of the full
sign-off run (``build/signoff/tmr_slice.full``) was timed alone in ``sta``
with its own constraints, the same way, and compared with that run's
sign-off report (with scratch scripts, not kept in the repository):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ``sta``
     - Setup, sign-off
     - Hold, ``sta``
     - Hold, sign-off
   * - func SS
     - 33.8 ps
     - 33.8 ps
     - 14.7 ps
     - 14.7 ps
   * - func FF
     - 184.8 ps
     - 185.0 ps
     - 3.8 ps
     - 3.8 ps
   * - shift SS
     - 3,588.2 ps
     - 3,587.6 ps
     - 14.7 ps
     - 14.7 ps
   * - shift FF
     - 3,714.4 ps
     - 3,714.6 ps
     - 3.8 ps
     - 3.8 ps
   * - shift SS, kit's SEQ files
     - 3,828.9 ps
     - 3,587.6 ps
     - 29.0 ps
     - 14.7 ps

With the kit's own SEQ files, ``check_setup`` found 7,640 unconstrained
endpoints in shift mode, and both slacks came out too good. With the edited
copy it found none, and the figures agree with sign-off's within 0.6 ps.

Results on the final layouts
----------------------------

The last run read the slice of slice run 10 and the top of top run 12,
after the top's threshold-voltage ECO (``make flat-timing``, 4 threads,
12 minutes for the four sessions)::

   func SS: setup WNS -34.8 ps (top -8.8, slices -34.8) TNS -114.4 ps (7 failing), hold WNS 14.1 ps (top 23.5, slices 14.1), 0 nets without parasitics: FAIL
   func FF: setup WNS 170.5 ps (top 170.5, slices 258.1), hold WNS -9.6 ps (top -9.6, slices 3.2) TNS -101.7 ps (33 failing), 0 nets without parasitics: FAIL
   shift SS: setup WNS 6583.2 ps (top 6707.4, slices 6583.2), hold WNS 14.1 ps (top 23.5, slices 14.1): PASS
   shift FF: hold WNS -9.6 ps (top -9.6, slices 3.2) TNS -101.7 ps (33 failing): FAIL

The setup misses are the functional-mode paths from ``scan_in`` ports to
the first flops of the chains in slices 6 and 7, which run the length of
the spine. The hold misses are the top's 33 port-input paths into the
ingress registers that sign-off also reports. Inside the slices, hold is
+3.2 ps at FF, as in the slice's own run. Before the ECO the same run read
-57.8 ps of setup at SS and -13.0 ps of hold at FF. The misses stand in
``signoff/pending`` under ``flat_timing``. The section below is the first
run, on a trial top balanced against older slice views.

Results on the routed layouts
-----------------------------

No top run exists yet under ``build/signoff/wabash_tmr``, so
``make flat-timing`` fails at once::

   FAIL: missing top netlist: build/signoff/wabash_tmr/layout/final.v
   FAIL: missing top parasitics at SS: build/signoff/wabash_tmr/parasitics/SS.spef
   FAIL: missing top parasitics at FF: build/signoff/wabash_tmr/parasitics/FF.spef
   func SS: not run, inputs missing: FAIL

The figures below come from the nearest inputs there were, copied to
``build/flat/try_inputs/`` so that they could not change during the run:

- the slice from ``build/signoff/tmr_slice``, a sign-off run of
  ``build/tmr_slice/11_final.odb`` that was still running its later checks
  (39,835 cells with its four SRAMs);
- the top from ``build/signoff/top_try``, a trial sign-off run of the routed
  ``build/wabash_tmr/final.odb`` (32,324 cells).

That top was built and balanced against slice views written before the
slice was last rebuilt, so the two layouts are **not from the same round**.
The whole design has about 351,000 cells. The command was:

.. code-block:: console

   FLAT_DIR=build/flat/try_run FLAT_SLICE_NETLIST=build/flat/try_inputs/tmr_slice.v \
     FLAT_SLICE_SPEF=build/flat/try_inputs/tmr_slice_%.spef \
     FLAT_TOP_NETLIST=build/flat/try_inputs/wabash_tmr.v \
     FLAT_TOP_SPEF=build/flat/try_inputs/wabash_tmr_%.spef THREADS=4 scripts/flat_timing.sh

The first column is the trial run's own sign-off of the top, against the
slice's views. "Top" and "slices" give the worst slack at endpoints in the
top and in any slice, whichever level the path starts in.

.. list-table:: Routed top (trial run) and slice, both extracted
   :header-rows: 1

   * - Check
     - Sign-off, top with views
     - Flat, worst
     - Flat, top
     - Flat, slices
   * - func SS setup
     - -114.2 ps
     - -114.2 ps (116 fail)
     - -114.2 ps
     - -65.6 ps
   * - func SS hold
     - -4.7 ps
     - -4.7 ps (4 fail)
     - -4.7 ps
     - +12.5 ps
   * - func FF setup
     - +165.8 ps
     - +165.8 ps
     - +165.8 ps
     - +235.6 ps
   * - func FF hold
     - -20.5 ps
     - -20.5 ps (414 fail)
     - -20.5 ps
     - -13.9 ps
   * - shift SS setup
     - +6,576.7 ps
     - +6,552.4 ps
     - +6,728.8 ps
     - +6,552.4 ps
   * - shift FF setup
     - +6,877.1 ps
     - +6,853.6 ps
     - +6,961.7 ps
     - +6,853.6 ps

Hold in shift mode equals hold in func mode at both corners. Every session
found 0 loaded nets without parasitics (5,822 drivers have no load, such as
spare cells and the tree's dummy loads), a clean ``check_setup``, and the
port budgets measured from a top register (4,689 of 51,169 registers). All
four fail.

Where a path stays in the top, flat timing gives sign-off's figure to the
tenth of a picosecond, which confirms that the constraints are read the same
way. The paths that end in a slice add three things:

- Inside slices 1 to 7 the worst hold at FF was -2.3 to +3.2 ps, against
  +3.2 ps for the slice's own sign-off, and inside slices 0 to 5 the worst
  setup at SS was +18.1 to +26.3 ps, against +24.6 ps alone. In slice 2,
  for example, the clock port is driven by a top leaf buffer with 36 ps of
  slew, and the slice's tree splits at its port, so the clock reconvergence
  credit stops at the top's buffer::

     276.3  clkbuf_leaf_3_clock_trunk_5_net4269/Y   (top leaf, 51.6 fF, slew 36.3)
     340.8  gen_slice[2].slice/clkbuf_0_clk/Y        launch branch
     383.7  gen_slice[2].slice/delaybuf_22_clk/Y     capture branch (late)
     -33.9  clock reconvergence pessimism
      -2.3  slack (VIOLATED), update/w_expiry_word[6] to sweep/rearm_place[6].entry[3]/SI

- The scan inputs of slices 6 and 7 miss setup at SS in func mode by up to
  65.6 ps (``scan_in[66]`` to ``gen_slice[6].slice/expiry/exp_data[18]``),
  and ``scan_in[1]`` misses hold at FF by 13.9 ps into slice 0.
- In shift mode the worst setup lies 23.5 to 24.3 ps below sign-off's, on
  paths into the slices. It has more than 6.5 ns to spare.

Each session took 235 to 265 s on four threads, most of it reading the
eight slice SPEFs and the SDC's arrival measurement. The four sessions took
16 min 31 s in all, and ``sta`` used 4.3 GB at most.

Development run
---------------

Before the routed layouts existed, the script was developed on the older
slice layout of ``build/signoff/tmr_slice.full`` and a copy of the top's
``cts.odb`` (placed, with a tree, **not routed**), written out by
``make flat-dev-inputs`` with parasitics estimated from the placement:

.. list-table:: Older slice layout, unrouted top with estimated parasitics
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (top, slices)
     - Hold WNS (top, slices)
     - Result
   * - func SS
     - -301.6 ps (-301.6, +34.4)
     - +2.0 ps (+2.0, +14.7)
     - fail
   * - func FF
     - +130.8 ps (+130.8, +374.2)
     - -53.9 ps (-53.9, -17.5)
     - fail
   * - shift SS
     - +6,610.9 ps (+6,610.9, +6,772.9)
     - +2.0 ps (+2.0, +14.7)
     - pass
   * - shift FF
     - +6,909.3 ps (+6,909.3, +6,992.2)
     - -53.9 ps (-53.9, -17.5)
     - fail

These figures describe neither layout as it now stands. A first run at func
FF on ``repair.odb``, which has no clock tree, gave -15.0 ns of setup and
-17.4 ns of hold slack from the unbuffered clock net.

Self-test
---------

``make flat-timing-selftest`` feeds two bad inputs, each of which must make
the driver fail with a given line:

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Case
     - Input
     - Result
   * - ``missing_slice``
     - ``tests/cases/flat_top_missing_slice.v``, a top netlist with slices
       0 to 6 only
     - fails: ``gen_slice[7].slice is not in ...``
   * - ``blank_slice_spef``
     - ``tests/cases/flat_blank_slice.spef`` for ``gen_slice[3].slice``,
       at func FF
     - fails: 39,675 nets of slice 3 and 166 boundary nets of the top
       without parasitics

The second case runs on the development top, which ``flat-dev-inputs``
writes from the newest database under ``build/wabash_tmr`` (it was given
the copy of ``cts.odb``), and on the slice's sign-off run, or on
``build/signoff/tmr_slice.full`` while there is none. It took 3 min 57 s.
An earlier run of it, on ``build/signoff/tmr_slice.full``, failed in the
same way with 39,410 nets.

Open items
----------

- ``make flat-timing`` has not run on a top sign-off run: it fails until
  ``build/signoff/wabash_tmr`` exists. The routed figures come from a
  trial top run and a slice of a later round, and the development figures
  from an unrouted top with estimated parasitics.
- On the routed layouts every mode and corner fails. Besides the top's own
  misses, which sign-off shows too, flat timing finds hold misses of up to
  2.3 ps inside slices that pass alone with +3.2 ps, and scan-input paths
  into slices 0, 6 and 7 that miss by up to 65.6 ps.
- The SEQ edit and the register filter depart from a plain reading. The
  filter hooks into the sign-off file ``/opt/signoff/sdc.tcl``
  (``::clock_arrival::latencies`` calling ``sta::all_registers``), so a
  change to that file can break it. The driver then fails rather than
  using the wrong budgets.
- The stitching of boundary nets rests on OpenSTA's reading order, checked
  on one net by hand. A SPEF that annotates only part of a boundary net is
  counted as "partially unannotated" (166 nets in the self-test).
- TT is not timed, and neither are pulse width, slew, capacitance and
  fanout, which sign-off checks at each level.
- The driver also looks for the slice instances in the top netlist as text,
  in the form ``write_verilog`` gives them. Another writer's form would fail
  that check even with every slice present.
