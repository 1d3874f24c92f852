# Wabash-TMR

Wabash-TMR is the TCP retransmission and connection timer engine of a
full-offload storage NIC. It keeps the retransmission, delayed-ACK, persist
and keepalive timers of 8,192 connections, updates smoothed RTT and
variance per RFC 6298 from the events of the receive pipeline, and tells the
transmit scheduler when a timer expires. It is built in ASAP7 for 850 MHz as
a top level, `wabash_tmr`, around eight copies of a hardened slice,
`tmr_slice`, each holding 1,024 connections in four 256x128 SRAM banks.

![Routed top level: eight slices in mirrored pairs around the spine](doc/images/wabash_tmr_routed.png)

## Targets and results

The figures are from release run 10, which built release 1.2 (commit
2204be7, record runs/release-10-scan-en-timed.rst), unless a cell names
another run and its commit. `runs/table.csv` lists every run. Power rests on the SRAM's
stated 1.8 mW and its typical-only timing view, so it is an estimate.

| Target | Required | Slice | Top |
| --- | --- | --- | --- |
| Events per cycle, uniform random connections | at least 1.98 | | 2.00 |
| Slice rate, random banks / one bank / one connection | 1 / 0.5 / 1/6 | 1.00 / 0.50 / 0.167 | |
| Expiry delay of a lone timer | specification, "Expiry delay" | | 93 cycles |
| Setup slack at SS, func, extracted | met | +47.4 ps | +10.5 ps |
| Hold slack, worst of every mode and corner | met | +0.86 ps (FF) | +1.37 ps (FF), +3.25 ps (TT) |
| Paths from `scan_en` in shift mode, setup at SS / hold at FF | met | +3,281.4 / +9.0 ps, 5,868 endpoints | +2,632.0 / +30.2 ps, 4,713 endpoints; flat +2,630.2 / +30.7 ps |
| Flat timing of both levels, func and shift, SS and FF | met | | setup +10.5 ps (slices +47.4), hold +1.4 ps (slices +9.6) |
| Port-register skew from the mean | at most 58.8 ps | 27.8 ps | 36.7 ps |
| Static IR drop | 1.0% / 1.5% | 0.65% | 1.16% |
| Power with the workload | estimate | 15.03 mW | 129.75 mW |
| Idle standard-cell power | at most 15% of full load | | 11.4% |
| Line and branch coverage | 90% | 99.8% and 99.2% | 99.9% and 99.5% |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 |
| DRC and LVS | clean | clean | clean |
| Channels between slices | at most 10 um | | 5.13 um (top run 1, 09ecb09) |
| E1 and E2 slices, sign-off with `--release` | SIGNOFF PASS | SIGNOFF PASS (30 passed each) | |
| E2 in metal alone | no cell added, removed or moved | 9 spare gates rewired, 26 nets (slice run 16, a246f50) | |
| Slice timing views against flat timing, 200 pins, setup SS / hold FF | | | views over input slew +0.7 to +1.5 / -0.5 to +0.9 ps; scalar models +27.4 to +77.7 / +5.6 to +14.5 ps |

## Releases

Each release is one `make signoff` from a clean checkout with `build/`
empty. The verdicts are sign-off's, with the release bars (`--release`)
except for the E1 and E2 tops. runs/releases.rst tells what led to each.

| Release | Commit built | Record | Run | Frozen slice / top | E1 slice / top | E2 slice / top |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | ad307c8 | 19fc0ee, runs/release-07-one-go.rst | release run 7 | PASS / PASS | PASS / OPEN (tool row) | not made |
| 1.1 | 93f5d6c | d9a9f40, runs/release-09-one-go.rst | release run 9 | PASS / PASS, flat timing PASS | PASS / OPEN (tool rows), flat timing PASS | PASS / OPEN (tool rows), flat timing PASS |
| 1.2 | 2204be7 | a9754e8, runs/release-10-scan-en-timed.rst | release run 10 | PASS / PASS, flat timing PASS | PASS / OPEN (tool rows), flat timing PASS | PASS / OPEN (tool rows), flat timing PASS |

## Open items

`signoff/pending` lists each open item with its figure.

- **The ECO tops' frozen checks** (tool rows). The E1 top is byte for byte
  the frozen top, and the E2 top the E1 top, so sign-off's frozen check
  stops with "frozen.start is the final layout itself" (signoff 1.6d,
  again in release run 10).
  `make check-eco-top-frozen` and `make check-eco2-top-frozen` stand in,
  and the ECO tops cannot pass `--release` while these rows stand.
- **Top margins.** Setup at SS is +10.5 ps and hold +1.37 ps at FF. The
  shared-gate copies beside the clock root stay off, since they lose 4.6 ps
  of setup and miss hold by 0.2 ps on the views over input slew (top run
  20).
- **The E1 round and the router's tapered pieces.** The E1 round
  (`flow/tmr_slice/eco_round.tcl`) still stops after two router passes on
  the pieces of non-default-rule nets that the router tapered. The
  metal-only round takes the rules off for the router. The E1 slice's
  layout does not change in this work, so the round was left as it is.
- **Mutant survivors.** The design's bench catches 29 of 30 mutants and
  17 of 20 control mutants at both levels. Of the four survivors, `make
  survivor-proofs` proves three equivalent from reset; the fourth
  (the urgent-scan rule stuck open for rearm operations) delays but loses
  no expiry, which the specification allows (runs/mutants-03-survivor-proofs.rst).
  The clear-finish condition inverted in the arbiter is caught when it is in
  every slice (ports ready after 264 cycles, not 281), but in one slice
  alone, where the top's mutant check would put it, it changes no port of
  the top: its extra credits all come while the ports are closed and add up
  to the right count (runs/mutants-04-reset-ready.rst).
- **Model counterexample replay.** The scan-forwarding replay never reaches
  its condition in this RTL; the directed case `scan_meets_write` does
  (runs/models.rst).
- **DRC markers and LVS.** DRC leaves out markers in rules that stock
  blocks break too. ASAP7 has no LVS deck, so LVS traces metal to cell
  pins, and the SRAM is taken as its LEF pins.

## Using the repository

The project needs the machine's tools as installed: OpenROAD-flow-scripts
in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD, OpenSTA, Yosys,
KLayout, Verilator, Icarus Verilog, and the `signoff` command, which is the
project's sign-off. Where `signoff` cannot judge an item (the ECO tops'
frozen checks), an own check stands in, as Open items says. `make model`
needs Debian's `rumur`, and `make test` needs `python3-docutils`.

| Command | What it does |
| --- | --- |
| `make test` | The CI checks: sign-off's function checks on both levels, both gated-against-free miters, the slice view merge with its bad inputs, the slice flow through global placement with its checks, and the early sign-off of both levels |
| `make signoff` | Every level from a clean checkout to GDS (frozen, E1 and E2), their sign-off runs, flat timing and the views' comparison with it for each pair of levels, the own checks with their bad inputs and the hand-off package, with a summary in `build/signoff/summary.txt` |
| `make signoff-design`, `make signoff-eco`, `make signoff-eco2` | One scope of the chain alone |
| `make slice-final slice-final-views` | The slice to its routed database, GDS and timing views over input slew |
| `make top-final` | The top to its routed database and GDS, on the routed slice's views |
| `make flat-timing`, `make model-error` | Flat timing of both levels, and the slice views' error against it with the largest slew into each kind of slice pin |
| `make scan-en-paths` | Figures of the paths from `scan_en` in shift mode (setup SS, hold FF) for the slice, the top and both levels flat, on the sign-off folders |
| `make own-checks` | The project's own checks |
| `make eco-layout`, `make eco2-layout` | The E1 and E2 layouts at both levels |
| `make handoff` | The hand-off package under `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF and SDC by mode, with a manifest) |
| `make model`, `make survivor-proofs` | The Murphi models, and the proofs of the mutant survivors |

Stages rerun only when the content of their inputs changes, and `build/`
is not committed. doc/integration.rst is the integrator's guide.

| Folder | Contents |
| --- | --- |
| `rtl/`, `tb/` | RTL, one module per file, and the testbench with its reference model |
| `constraints/` | SDC for each level, with scan ports in a second file |
| `flow/`, `scripts/` | ORFS settings, the OpenROAD stages, the own checks and flat timing |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/`, `runs/` | Specification and integration notes; run records and the run table |
| `eco/`, `model/`, `tests/cases/` | Late-change patches, Murphi models, bad inputs for the own checks |
