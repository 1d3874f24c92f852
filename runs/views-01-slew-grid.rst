Views run 1: the slice's timing views over a grid of input slews, against flat timing
=====================================================================================

Question: how far is the top's timing through the slice's timing views from
flat timing, and do views written over a grid of input slews come closer?
Release run 8 found the scalar views 47.6 ps optimistic on one reset path
into slice 0, where the reset arrived with a 112 ps slew.

All figures below are from release run 9's databases and sign-off folders
(commit 93f5d6c): the routed slice, its views, and both sign-off runs'
netlists and parasitics. Nothing here changes a layout, and neither the
top's flow nor sign-off reads the new views.

Method
------

``make slice-grid-views`` (``flow/tmr_slice/views_grid.tcl``, one session a
corner, three side by side) reads the routed slice, the parasitics that the
views stage extracted and its clock-only constraints, and writes for each
pair of a clock slew at ``clk`` (0, 20, 40, 80 ps) and a data slew at every
other input (0, 40, 80, 160, 320 ps):

- the model that ``write_timing_model`` gives, which at zero slews is the
  view that sign-off reads, byte for byte but for the comment line;
- each data input's setup and hold constraints, rising and falling,
  measured with the top's derates on cells and nets (0.95 early, 1.05 late)
  and the SRAM's (0.90 and 1.10), under on-chip variation: with the input
  arriving at 0 ps and the clock's edge at 0 ps at its pin, the setup
  constraint is the period less the input's setup slack, and the hold
  constraint the negative of its hold slack. Without the derates this
  measure gave the model's own scalars within 0.001 ps at every input tried
  (``rst_n``, ``lane0_valid``, ``exp_credit`` at SS).

``flow/tmr_slice/merge_views.py`` joins them into one Liberty view a corner:
setup and hold as tables over the constrained pin's slew and the clock's
slew, clock-to-output arcs over the clock's slew and the load, and the
clock-tree paths over the clock's slew. It stops on any model that differs
from the zero-slew one outside its tables, any missing point or measured
constraint, and any unparsed line; ``make merge-views-selftest`` (in CI)
shows it taking a good grid and refusing five spoilt ones.

``make model-error`` (``scripts/model_error.sh``) times release run 9's top
in func mode with the slices as blocks, once through the scalar views and
once through the grid views, at SS for setup and FF for hold, and reads the
slack at every slice input pin but the scan inputs. For the 200 pins with
the least slack through either view it then times both levels flat, as
flat timing does, and takes the worst slack through each pin: the least
slack at the pin's leaf loads inside the slice. On 41 pins at SS, this gave
the slack of the worst path through the pin (``find_timing_paths -through``)
within 0.01 ps, in seconds for all of them against about 14 s a pin. Through both views the top's own
worst slacks are sign-off's: setup +2.5 ps at SS, hold +1.19 ps at FF.

Result
------

``make slice-grid-views model-error THREADS=4`` in release run 9's clone at
commit 1338596, from 01:27 to 01:35 on 2026-12-25, beside CI. Its summary,
``build/model_error/summary.txt``, reads in full::

   SS setup scalar: 200 pins, error (view - flat) from +29.1 to +79.0 ps, mean +68.5 ps; most optimistic at gen_slice[7].slice/ts_value[4]
   SS setup grid  : 200 pins, error (view - flat) from +0.9 to +1.5 ps, mean +1.2 ps; most optimistic at gen_slice[6].slice/lane1_data[4]
   SS setup worst slack over these pins: scalar 255.4, grid 214.1, flat 213.1 ps
   FF hold scalar: 200 pins, error (view - flat) from +3.5 to +15.0 ps, mean +7.4 ps; most optimistic at gen_slice[4].slice/exp_credit
   FF hold grid  : 200 pins, error (view - flat) from -0.5 to +0.9 ps, mean +0.4 ps; most optimistic at gen_slice[4].slice/ts_value[21]
   FF hold worst slack over these pins: scalar 72.3, grid 60.0, flat 59.7 ps

An error above zero means the view reads more slack than flat timing. The
views that sign-off reads are optimistic at every one of these pins, by up
to 79 ps for setup (at pins with 240 to 280 ps of slew) and 15 ps for hold.
On slice 0's ``rst_n``, the path of release run 8's miss, the scalar view
reads 255.4 ps, the grid view 214.1 and flat timing 213.1. At these pins
flat timing leaves at least 213.1 ps of setup and 59.7 ps of hold, and
flat timing of the whole design passed in release run 9.

Steps to the result
-------------------

Before the derated constraints, a first grid of the models alone (the same
slews, written from 22:21 beside release run 9) took the setup error at SS
from +29.1..+79.0 to +19.9..+33.3 ps, and left hold at FF +14.5..+17.1 ps,
worse than the scalar views' +2.8..+15.0, whose zero-slew hold constraints
are pessimistic. What was left is about what the derates that flat timing
applies inside the slice give: 5% of the slice's clock insertion (283 to
440 ps) and of the data path from the pin. ``write_timing_model`` wrote the same models,
byte for byte, with the derates set, so the grid measures the constraints
itself.

The first flat sessions, which asked for the worst path through each pin,
wrote their results in full and then exited with status 1 after the line
"Usage: help [pattern]"; the cause was not found. The sessions that read
the leaf loads, which ``make model-error`` runs, did not show it.

Sign-off through the grid views
-------------------------------

``signoff run signoff/wabash_tmr.toml --only timing -D
views=build/gridviews_for_signoff --out build/signoff/wabash_tmr_gridviews
-j 4`` on release run 9's top, with that folder holding the slice's LEF and
the three grid views (01:35 to 01:41): all 8 timing checks passed, with
``setup_slack_ns=0.002548 hold_slack_ns=0.001172 timed_endpoints=21699``,
the figures of the release run's sign-off through the scalar views. Sign-off
reads the tables, and the top's worst paths do not end at a slice pin.

Open
----

The top's flow (its timing repair after the tree) and sign-off read the
scalar views. Switching both to the grid views changes the top's build and
needs a release run of its own; it was not done in this session. The grid
covers clock slews to 80 ps and data slews to 320 ps: beyond them the
tables are extrapolated. The clock-to-output arcs and clock-tree paths
carry no derate of their own; at the top, sign-off's global derate on cell
delays applies to them, and the hold and setup errors above include that.
