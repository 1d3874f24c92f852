# Wabash-TMR

Wabash-TMR is the TCP retransmission and connection timer engine of a
full-offload storage NIC. It keeps the retransmission, delayed-ACK, persist
and keepalive timers of 8,192 connections, updates smoothed RTT and
variance per RFC 6298 from the events of the receive pipeline, and tells the
transmit scheduler when a timer expires. It is built in ASAP7 for 850 MHz as
a top level, `wabash_tmr`, around eight copies of a hardened slice,
`tmr_slice`, each holding 1,024 connections in four 256x128 SRAM banks.

![Routed top level: eight slices in mirrored pairs around the spine](doc/images/wabash_tmr_routed.png)

## Status

The RTL was frozen at commit 8d12ad7 (specification, "RTL freeze"). One
change was made after the freeze, for the idle-power report, which had read
34.7% of full load against 15%: a clock gate at each slice's root fed by pin
registers, a sweep that waits when nothing can come due, and gates on the
top's edge units (specification, "Clock gating and idle", change A12). It
was reviewed as the plan was (design review, rows 43 to 50), and both levels
were laid out again from it.

Release 1.0 (commit ad307c8, release run 7) signed off the frozen design
under the release bars at both levels, and the late change E1 at the
slice; the E1 top is `SIGNOFF OPEN` on sign-off's frozen check alone, an
open tool item (Open items).

Release 1.1 is commit 93f5d6c, built and signed off by release run 9
(runs/release-09-one-go.rst): `make signoff` from a clean checkout with
`build/` empty built and signed off the frozen design, E1 and E2 in one go
in 4 h 18 min, and all 43 of its steps passed.

- The frozen slice and top, the E1 slice and the E2 slice are `SIGNOFF
  PASS` under the release bars (29, 30, 30 and 30 passed). The E1 and E2
  tops are `SIGNOFF OPEN` (29 passed) on the frozen tool rows alone: each
  is byte for byte the top that it starts from, which the stand-in checks
  show, and sign-off's frozen check stops on such a start.
- The second late change, E2 (a zero-window probe answers a delayed ACK,
  specification ECO E2), is a patch in `eco/` applied after E1's. It is
  laid out in metal alone on the E1 slice: its cone sits on 9 of the free
  spare gates, no cell, filler or tap is added, removed or moved, and
  sign-off's frozen check finds no change in the base layers.
- Flat timing of both levels passes for the frozen design, E1 and E2, in
  func and shift mode at SS and FF (func SS: top +2.5 ps, slices +47.4 ps;
  hold at FF +1.2 ps at the top and +9.6 ps in the slices).
- The detailed router's markers on a routed database read back, which
  stopped the E1 round after two passes, all came from the clock tree's
  non-default rules on the pin pieces that the router had tapered; with
  the rules taken off for the router, the frozen routing reads back with
  none, and the E2 round routed to zero violations (slice run 16).
- The top's worst setup path, `slice_rst_n` to station 0's gate, was taken
  at its cause by copies of the shared gates beside the clock root (top
  run 17). The top's sign-off then read +9.4 ps against +2.5, but flat
  timing read -1.6 ps on the reset's path into slice 0 (release run 8),
  since the reset reached that slice with a 112 ps slew that the slice's
  timing views did not see. The copies are off (`TOP_ROOT_COPIES=1` makes
  them), and the top keeps +2.5 ps.

After release 1.1, the slice's timing views were written again over a
grid of input slews with the constraints measured under the derates
(`make slice-grid-views`, runs/views-01-slew-grid.rst). At the 200 slice
input pins of release run 9's top with the least setup slack (SS) and the
200 with the least hold slack (FF), they agree with flat timing within
about 1.5 ps, where the views that sign-off reads are up to 79 ps
optimistic for setup and 15 ps for hold. Sign-off's timing checks of release run 9's top
through them gave its figures again (+2.5 ps, +1.17 ps). Neither the top's
flow nor sign-off reads them yet.

The late changes are patches in `eco/` with their benches and sign-off
configurations. `signoff/pending` lists every open item with its figure.

## Releases

Each release names the commit that its run built from a clean checkout and
the commit that holds the run's record. The verdicts are sign-off's, with
the release bars (`--release`) where the table says so.

| Release | Commit built | Record | Run | Frozen slice / top | E1 slice / top | E2 slice / top |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | ad307c8 | 19fc0ee, runs/release-07-one-go.rst | release run 7 | SIGNOFF PASS / SIGNOFF PASS, both `--release` | SIGNOFF PASS `--release` / SIGNOFF OPEN on the frozen tool item | not made |
| 1.1, tried | 9dab053 | a582ced, runs/release-08-one-go.rst | release run 8 | SIGNOFF PASS / SIGNOFF PASS, both `--release`; flat timing FAIL (-1.6 ps) | SIGNOFF PASS `--release` / SIGNOFF OPEN on the frozen tool rows; flat timing FAIL | SIGNOFF PASS `--release` / SIGNOFF OPEN on the frozen tool rows; flat timing FAIL |
| 1.1 | 93f5d6c | d9a9f40, runs/release-09-one-go.rst | release run 9 | SIGNOFF PASS / SIGNOFF PASS, both `--release`; flat timing PASS | SIGNOFF PASS `--release` / SIGNOFF OPEN on the frozen tool rows; flat timing PASS | SIGNOFF PASS `--release` / SIGNOFF OPEN on the frozen tool rows; flat timing PASS |

## Targets and results

Each figure names the run that made it and its commit. `runs/table.csv` lists every run, the records are in `runs/`, and
`runs/signoff.csv` holds the sign-off figures that the record check compares. Figures that rest on
the SRAM's typical-only timing view or on its stated 1.8 mW are estimates.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Events per cycle, uniform random connections | at least 1.98 | 2.00 | sign-off bench, `+test=workload` |
| Slice rate, random banks / one bank / one connection | 1 / 0.5 / 1/6 | 1.00 / 0.50 / 0.167 | sign-off bench, slice runs |
| Expiry delay, lone timer and tick while the sweep waits | specification, "Expiry delay": 106 cycles less one a pair | 93 (lone), 104 / 104 / 104 / 103 by pair | bench `+test=idle`, `+test=cases`, default seed |
| Mutants caught, slice / top | 26 of 30 and 14 of 20 | 29 and 18 / 30 and 19 (design bench alone: 29 and 17 at both) | mutant run 2 (commit 4e77643), runs/mutants-02-gate-close.rst |
| Line and branch coverage, slice / top | 90% | 99.8% and 99.2% / 99.9% and 99.5% | slice-14 (701e735) / top-15s (908f6b8) sign-off |
| Setup at SS, func, extracted, slice / top | met | +47.4 ps / +2.5 ps | release run 9 (93f5d6c) sign-off with `--release` |
| Hold at FF and TT, func and shift, extracted, slice / top | met | +0.86 ps (FF) / +1.19 ps (FF) and +1.17 ps (TT) | release run 9 (93f5d6c) sign-off |
| Port-register skew from the mean, slice / top | at most 58.8 ps | 21.3 ps / 48.7 ps | release run 9 (93f5d6c) sign-off |
| Static IR drop, slice / top | 1.0% / 1.5% (2.5% in all) | 0.65% / 1.16% (VSS; VDD 1.00%), so 1.81% in all | slice-14 (701e735) / top-15s (908f6b8) |
| DRC and LVS, slice / top | no class beyond a stock block's | clean / clean (DRC on 395 sampled windows of the top) | slice-14 (701e735) / top-15s (908f6b8) |
| Power with the workload, top with slices | estimate | 129.75 mW (32 SRAMs at 1.8 mW each) | top-15s (908f6b8) sign-off |
| Flat timing, both levels, func and shift, SS and FF | met | setup +2.5 ps (SS; slices +47.4), hold +1.2 ps at the top and +9.6 ps inside the slices (FF), the same for E1 and E2; on top run 17's top, -1.6 ps of setup (SS) into slice 0 | release run 9 (93f5d6c), runs/release-09-one-go.rst; the miss: release run 8 (9dab053) |
| Channels between slices | at most 10 um | 5.13 um | top-01 (09ecb09) |
| Idle standard-cell power | at most 15% of full load | 11.4% (6.18 of 54.04 mW) | own check on the final databases of slice-14 (701e735) and top-15s (908f6b8), runs/own-checks.rst |
| Late change, slice: cells changed, nets routed again | spare gates used where they fit | 2 new cells, 1 spare gate, 4 removed; 12 nets | slice-15 (commit 9a5585b), runs/slice-15-eco-layout.rst |
| Late change, sign-off slice / top | SIGNOFF PASS | SIGNOFF PASS with `--release` (30 passed) / SIGNOFF OPEN on frozen and goals (29 passed), a tool item | release run 9 (commit 93f5d6c), runs/release-09-one-go.rst |
| Release bars (`--release`), slice / top / E1 slice / E2 slice / ECO top | SIGNOFF PASS | SIGNOFF PASS (29 passed) / SIGNOFF PASS (30 passed) / SIGNOFF PASS (30 passed) / SIGNOFF PASS (30 passed) / SIGNOFF FAIL on frozen and goals (29 passed), a tool item | release run 9 (commit 93f5d6c); ECO top: release run 6 on release run 5's databases (commit c266a43), runs/release-06-thread-count.rst; the chain signs off the ECO tops without `--release` |
| E2, slice: cells changed, nets routed again | metal alone, no cell added, removed, resized or moved | 9 spare gates rewired, no cell touched, base layers unchanged; 26 nets (goal at most 26) | slice-16 (a246f50), runs/slice-16-eco2-metal.rst |
| E2, sign-off slice / top | SIGNOFF PASS | SIGNOFF PASS with `--release` (30 passed) / SIGNOFF OPEN on frozen and goals (29 passed), tool rows | release run 9 (93f5d6c), runs/release-09-one-go.rst |
| `make signoff-eco` after it, same checkout | the late change signed off at both levels | every step passed: ECO slice SIGNOFF PASS with `--release`, ECO top SIGNOFF OPEN on the frozen tool item, its stand-in check passing, flat timing of the ECO, hand-off of both designs (2 h 7 min) | release run 7 (commit ad307c8) |
| `make signoff` with E1 and E2, from a clean checkout | every level signed off in one go | all 43 steps passed in one go (4 h 18 min, peak 42.3 GB used of 48): frozen, E1 and E2 slices and the frozen top SIGNOFF PASS with `--release`, both ECO tops SIGNOFF OPEN on their tool rows, flat timing PASS at all three pairs, every own check and its bad input, hand-off | release run 9 (commit 93f5d6c), runs/release-09-one-go.rst |
| Earlier try of the same | | 40 of 43 steps passed in one go (4 h 19 min): frozen, E1 and E2 slices and the frozen top SIGNOFF PASS with `--release`, both ECO tops SIGNOFF OPEN on their tool rows; flat timing FAILED at all three pairs (-1.6 ps, top run 17's copies) | release run 8 (commit 9dab053), runs/release-08-one-go.rst |
| `make signoff` (frozen design only) from a clean checkout | both levels signed off in one go | every step passed in one go: slice and top SIGNOFF PASS with `--release`, flat timing, every own check and its bad input, hand-off (3 h 19 min) | release run 7 (commit ad307c8), runs/release-07-one-go.rst |
| Earlier tries of the same | | stopped in the own checks / in the ECO top's sign-off / top SIGNOFF FAIL on routing (tool killed out of memory), stopped in the ECO top's sign-off | release runs 2 (e0d05ee), 3 (15ca16e) and 5 (c266a43) |

## Using the repository

The project needs the machine's tools as installed: OpenROAD-flow-scripts
in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD, OpenSTA, Yosys,
KLayout, Verilator, Icarus Verilog, and the `signoff` command, which is the
project's sign-off. `make model` needs Debian's `rumur`, and `make test`
needs `python3-docutils`.

| Command | What it does |
| --- | --- |
| `make test` | The CI checks: sign-off's function checks (lock, design, bench, coverage, mutants) on both levels, both gated-against-free miters, the slice view merge with its bad inputs, the slice flow through global placement with its checks, the floorplan check and its bad inputs, and the early sign-off of both levels |
| `make signoff` | Every level from a clean checkout to GDS: the frozen design, the late change E1 and the metal-only change E2, their sign-off runs (with the release bars, `--release`, but for the two ECO tops), flat timing of each pair of levels, the project's own checks with their bad inputs and the hand-off package, in one chain with a summary in `build/signoff/summary.txt` and each step's time and peak memory in `build/signoff/summary_times.txt` |
| `make signoff-design`, `make signoff-eco`, `make signoff-eco2` | One scope of the chain alone: the frozen design, E1 or E2, each with a summary of its own (`summary_design.txt`, `summary_eco.txt`, `summary_eco2.txt`); an ECO scope builds what it starts from where `build/` lacks it |
| `make slice-final slice-final-views` | The slice from synthesis to its routed database, GDS and views for the top |
| `make top-final` | The top from synthesis through its ECO to its routed database and GDS, on the routed slice's views (run the slice's targets first) |
| `make flat-timing` | Flat timing of both levels in sta, from the sign-off runs' netlists and parasitics |
| `make slice-grid-views`, `make model-error` | The slice's timing views over a grid of input slews, with setup and hold measured under the derates (`build/tmr_slice/views_grid`, not yet read by the top or sign-off), and the top's slack at the slices' input pins through the scalar views and the grid views against flat timing, on the sign-off folders of both levels (`build/model_error/summary.txt`, about 10 minutes) |
| `make own-checks` | The project's own checks (scan shift, four-state reset, SLVT share, idle power, clock insertion, both floorplans, both gated-against-free miters) |
| `make eco-src`, `make eco-bench` | The late change: a copy of `rtl/` and `tb/` under `build/eco/src` with `eco/zero_echo.patch` applied, and its bench |
| `make slice-eco-synth slice-eco-edit` | The late change's functional edit on the routed slice, up to the placed edit and its equivalence proof (`SLICE_ECO_STOP=placed`) |
| `make slice-eco-round` | An ECO round on the routed slice: an edit (hold repair by default), then only the changed nets routed again |
| `make eco-layout` | The late change's layouts: `make slice-eco` (the edit, its proof, the changed nets routed, fill, GDS and views in `build/tmr_slice_eco`) and `make top-eco-layout` (the frozen top on the ECO slice's views, in `build/wabash_tmr_eco`) |
| `make eco2-src`, `make eco2-bench` | The metal-only change E2: a copy under `build/eco2/src` with `eco/zero_echo.patch` and then `eco/probe_ack.patch` applied, and its bench |
| `make eco2-layout` | E2's layouts: `make slice-eco2` (the changed cone on free spare gates of the E1 slice, its proof, the changed nets routed, GDS and views in `build/tmr_slice_eco2`, with no cell added, removed or moved) and `make top-eco2-layout` (the E1 top on the E2 slice's views, in `build/wabash_tmr_eco2`) |
| `make handoff` | The hand-off package under `build/handoff/`: for each design built (frozen, E1, E2) the GDS, the slice's LEF and Liberty, netlists, SPEF and SDC by mode, with a manifest and the sign-off verdict of each database |
| `make model` | The two Murphi models (about eight minutes) |
| `make survivor-proofs` | Equivalence proofs of three mutant survivors and the bench measurement of the fourth, each beside a bad input (about 30 minutes beside a chip build) |

Stages rerun only when the content of their inputs changes. The build
folder `build/` is not committed.

`make signoff` starts each step as soon as the files that it reads exist,
and records each step's start, minutes and peak memory (of its largest
process) in `build/signoff/summary_times.txt`. Both gated-against-free
miters and both ECO benches run beside the slice's build. Once the slice is
built, the top's build and the slice's sign-off run side by side; the
top's sign-off follows both, and flat timing follows it. The detailed
routers never run two at a time, since the slice's took 19.4 GB, the
top's 22.7 GB and the ECO rounds' 17 GB (this repository's runs of
90e9aa3), and two of them beside the rest filled the machine's 48 GB: so
E1's round waits for the top's build, and E2's for E1's. The two ECO tops
follow their slices, and their sign-off runs wait for the frozen top's,
so that at most two top sign-off runs (11.9 GB each, top run 17) run at
once. The idle-power check runs in a branch of its own once the top is
built. The detailed routes take `ROUTE_THREADS` threads (14 in `make
signoff`, `THREADS` otherwise), since their result does not depend on the
count (release run 6). Release run 8 took 4 h 19 min in all; its machine's
used memory peaked at 42.7 GB of 48, while the E1 round, the top's sign-off
and the idle-power check's bench builds ran together.

## Open items

Each item below is either a row in `signoff/pending` or a known gap.

- **The slice's timing views that the top reads are optimistic.**
  `write_timing_model` writes the slice's setup and hold constraints as
  scalars at zero input slew and without the derates, and its
  clock-to-output arcs at zero clock slew. At the 200 slice input pins with
  the least slack in release run 9's top, the top reads through them setup
  slack 29 to 79 ps better than flat timing at SS, and hold slack 3 to 15
  ps better at FF (runs/views-01-slew-grid.rst). The top's sign-off and its
  flow therefore read paths into a slice too well, most where the top's
  slew at the pin is high; flat timing (`make flat-timing`, in the chain)
  times both levels together and is the check that catches it (release run
  8 is the case). In release 1.1 the 200 slice pins with the least slack
  through the views keep at least 213 ps of setup and 59.7 ps of hold in
  flat timing. Views over a grid of input
  slews with constraints measured under the derates (`make
  slice-grid-views`) agree with flat timing within 1.5 ps there, but the
  top's flow and sign-off do not read them yet: that changes the top's
  build, which needs a release run of its own.
- **The ECO tops' frozen checks (`signoff/pending`, tool).** The late
  changes lie inside the slice, whose abstract is unchanged, and the top's
  timing ECO swaps no cell, so the E1 top's database is byte for byte the
  frozen top's and the E2 top's the E1 top's. Sign-off's frozen check then
  stops with "frozen.start is the final layout itself" and measures none of
  the three frozen goals; signoff 1.6d gives the same error for a
  byte-for-byte copy of the slice's final database at another path.
  `make check-eco-top-frozen` and `make check-eco2-top-frozen` stand in:
  each compares the two top databases and fails on the routed top before
  its ECO. The ECO tops cannot pass `--release` while these rows stand.
- **Margins at the top.** Setup at SS is +2.5 ps and hold +1.17 ps (TT)
  and +1.19 ps (FF) (release run 9, as in top run 18 and release run 7). Top run 17's copies
  of the shared gates beside the root raised the top's sign-off setup to
  +9.4 ps but cost at least 49 ps in flat timing on the reset's path into
  slice 0 (release run 8), so they are off. The threshold-voltage ECO's
  clock-branch step swaps 23 clock cells, and the flow's own figures after
  it are setup +2.5 ps (SS) and hold +1.1 ps (FF).
- **The router's tapered pieces.** The detailed router writes the pieces
  of a net with a non-default rule that it tapered near the pins without
  the rule, and does not mark them tapered when it reads them back, so it
  then checks them at the rule's doubled spacing (353 markers on the frozen
  slice, runs, slice-16). The metal-only round takes the rules off for the
  router and puts the nets' own wires back; the E1 round
  (`flow/tmr_slice/eco_round.tcl`) was not changed and still stops after
  two passes.
- **Mutant survivors.** The sign-off mutant check passes at both levels
  (slice 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20). The busy terms of a slice's
  root-gate enable stuck at 1 keep the gate open and change no port, so
  only the gate-watch bench catches them: an extra bench that models the
  kit's gate cell so that the `idle` run can hold every root gate and the
  top's edge-unit gates closed while the design is idle
  (runs, mutant run 2). An extra bench does not count at a
  release, where the design's own bench alone gives 29 of 30 and 17 of 20
  at both levels. Of the four survivors left, `make survivor-proofs`
  proves three equivalent to the original from reset, each by a miter in
  SBY with a bad input that it rejects (runs, mutant run 3):
  `!clear_active` stuck at 1 in bank 2's drain enable, the same in the
  sweep pointer's enable, and `rearm_issued` stuck at 0 in the sweep's busy
  term. The fourth, the urgent-scan rule stuck open for rearm operations,
  changes nothing in the specification's bank-flood case. With the expiry
  path backed up it moves expiry words by hundreds of cycles either way but
  loses none, and the specification bounds that case only as late but not
  lost, so it stays a survivor. The `ts_now[0]` mutant in
  `now_change` is caught by the gate-watch bench at every odd tick, and by
  the design's own bench still only in one trial of `words_at_gate_close`.
- **Coverage of the model counterexamples.** The bench replays each Murphi
  counterexample, but the scan-forwarding replay never reaches its
  condition in this RTL, and no replay was run against RTL with its fix
  removed (runs/models.rst). The directed case `scan_meets_write` reaches
  the condition by timing a write to the row that the scan reads next,
  and catches the forwarding match stuck off.
- **Stock DRC markers.** DRC ran on sampled windows and left out markers in
  rules that stock blocks break too. ASAP7 has no LVS deck, so LVS traced
  metal to cell pins. The SRAM has no layout and was taken as its LEF pins.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file |
| `tb/` | The top-level testbench, its reference model, the gate-watch bench's model of the clock gate cell, and the project's models of the SRAM macro and clock gate cell |
| `model/` | The Murphi models of the timer protocol and the slice pipeline |
| `constraints/` | SDC for each level, with scan ports in a second file |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | The project's own checks and flat timing |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, models |
| `runs/` | The run table and a record of each run that decided something |
| `eco/` | The late change as a patch against the repository, applied to a copy under `build/` |
| `tests/cases/` | Bad inputs that show each own check failing |
