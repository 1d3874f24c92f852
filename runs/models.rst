Protocol model runs
===================

This record covers the runs of the two Murphi models described in the
protocol models document: the final configuration, the plan as first written,
the injected faults that show each check failing once, and the bench runs
that replay each counterexample at the top's ports. Rumur 2025.02.02
generated every verifier with four threads, and ``cc -O2 -mcx16 -pthread``
compiled it. Times are wall-clock on the build machine.

Final configuration
-------------------

Command: ``make -C model model``. All nine runs passed, every cover was hit,
and the target took 7 min 24 s including generation and compilation.

==========================  =========  ===========  ======  ======
Run                         States     Rules fired  Time    Result
==========================  =========  ===========  ======  ======
``timer-protocol``          166,016    6,146,046    5 s     pass
``pipeline-forwarding``     3,804,768  12,684,224   68 s    pass
``pipeline-progress``       5,728,619  16,229,037   87 s    pass
``pipeline-sweep``          1,136,227  4,782,762    24 s    pass
``pipeline-liveness``       120,344    360,168      9 s     pass
``drain-first-forwarding``  4,276,216  14,408,960   81 s    pass
``drain-first-progress``    5,736,530  16,069,112   87 s    pass
``drain-first-sweep``       1,062,661  4,572,936    23 s    pass
``drain-first-liveness``    118,808    362,172      9 s     pass
==========================  =========  ===========  ======  ======

The ``drain-first-`` runs set ``SCAN_YIELDS_TO_DRAIN``, so a scan read that
has not aged waits until its bank's write buffer is empty.

The limits of the progress run are the longest waits that the model
reaches. With each limit one lower, the run fails: the FIFO head at 15
(4,996,787 states, 68 s), the rearm queue head at 15 (4,113,839 states,
49 s) and the scan read at 9 (4,099,628 states, 45 s).

Plan before and after
---------------------

Command: ``make -C model model-variants``. The target took 9 min 43 s and
all 27 runs failed with the property expected of them. The state count of a
failing run differs from one run to the next, because four threads explore
in no fixed order. The traces below come from the same configurations run
with one thread, which gives a shortest trace, except where noted.

==============================  =================================  ==============
Check                           Plan as first written              With the change
==============================  =================================  ==============
No lost update                  fails (spacing seven)              passes, with the
                                                                   drained-row
                                                                   register
Summary not later than the      fails (scan drops a newly armed    passes, with
earliest armed deadline         deadline)                          scan forwarding
A scan read issues within       fails, waits past 24 cycles        passes, longest
the bound                                                          wait 10 cycles,
                                                                   with scan read
                                                                   aging
==============================  =================================  ==============

The plan runs (``plan-forwarding``, ``plan-sweep``, ``plan-progress``) turn
off all three changes, and the runs ``no-drained-row-forward``,
``no-scan-forward`` and ``no-scan-aging`` turn off one each. Both sets fail
with the same property. The runs ``drain-first-no-scan-forward`` and
``drain-first-no-scan-aging`` turn off one change with drains ahead of scan
reads, and fail the same way.

Cycle numbers below count from the first cycle of the trace. An operation
"issues" in its I cycle. Rows 0 and 1 are in bank 0 and row 2 in bank 1.

Lost update at a spacing of seven
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   Assertion failed: plan-forwarding.m:555.7-556.43: no lost update:
   U1 reads the last write of its row

==========  ==============================================================
Cycle       Event
==========  ==============================================================
1           Event A for row 0 enters the FIFO
2           A issues
8           Event B for row 0 enters the FIFO
9           A is in the W register. B issues, seven cycles after A, and
            reads bank 0. At the end of the cycle A's row enters the
            write buffer
10          Bank 0 has no read, and A's row drains into the bank
11          B is in U1. A's row is no longer in the W register or the
            write buffer, and B's bank word was read in cycle 9, before
            the drain. B takes version 0 where A wrote version 1
==========  ==============================================================

Cause: the row leaves every forwarding source in the cycle between B's read
and B's U1. Fix: the drained-row register of each bank holds the row written
in the previous cycle, and U1 takes it after the write buffer and before the
bank word. With it the run passes. By the same timing a spacing of eight
loses the update when bank 0 is busy in the cycle after A's W and free in
the next, because B then reads in the cycle before the drain. The bench
replay runs both spacings, but only with the bank free.

Bench replay (``+test=cases``, part "replay of the lost update at spacings
6 to 10"): with ``DACK`` = 4 and ``KEEPALIVE`` = 60, ``OPEN`` (``TS`` = 0)
is accepted on ``evt0`` and a ``SEGMENT`` with ``DATA`` for the same
connection k cycles later on the same stream, for k = 6 to 10, each on a
fresh connection in a slice of its own. Nothing else contends, so the two
operations issue k cycles apart in the slice. Each connection must report
its delayed ACK and a keepalive, since a lost update leaves it closed and
silent. The part then repeats the pairs in every slice with a
``TRANSMIT``, whose keepalive deadline comes from the forwarded row and
must expire exactly.

Scan drops a newly armed deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   invariant "summary is never later than the earliest armed deadline" failed

The trace is from the four-thread run, because the shortest trace puts B on
A's row, where B's own write would restore the summary a cycle later.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
3, 4        Event A for row 1 enters the FIFO and issues
10          A's U5 arms a deadline that is already due
11          A is in the W register. The bucket is not pending, so A
            lowers the summary to its due deadline, and A's row enters
            bank 0's write buffer. Event B for row 0 enters the FIFO
12          The sweep finds the summary due and sets the pending bit. B
            issues and reads bank 0, so A's row stays in the buffer
13          The scan reads row 0
14          The scan reads row 1 from bank 0, taking the free cycle ahead
            of the drain, and gets the old word (disarmed)
15          The scan reads row 2 from bank 1. Bank 0 drains A's row
16          The compare stage sees row 1 as disarmed and leaves it out
18          The scan ends and writes an empty summary, while row 1 is
            armed and due. No later visit finds it
==========  ==============================================================

Cause: A lowered the summary before the scan began, and the scan then
replaced the summary with a value computed from a stale word. Fix: the
compare stage uses the forwarding select of U1. In cycle 16 it takes A's row
from the drained-row register, finds it due and queues a rearm operation.
With it the run passes.

Bench replay (``+test=cases``, part "replay of the scan that dropped a
newly armed deadline, 128 phases"): with ``DACK`` = 0, so that a
delayed-ACK deadline is due when it is written, a ``SEGMENT`` with ``DATA``
for X is followed eight cycles later by a ``SEGMENT`` for Y, in the same
slice and bank but another bucket. Each round sends such a pair to every
slice, and 16 rounds 504 cycles apart give 128 phases of the sweep. Every X
must report exactly one delayed-ACK expiry. In the RTL a scan read that has
not aged takes its bank only when the bank's write buffer is empty, so the
scan cannot read X's row ahead of its drain as it does in this trace, and
no scan read of this part took a forwarded row (see Bench replays).

Scan starved by reads to one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   Assertion failed: plan-progress.m:750.5-71: a scan read issues within
   the bound

Here the limit was raised to 24 cycles, and the trace is from the
four-thread run. The scan starts in cycle 2 and from cycle 3 waits to read
row 0 in bank 0. Events for rows of bank 0 outside the bucket reach the FIFO
in almost every cycle, and two events for row 0 use the same bank. Bank 0
is read in every cycle from 3 to 11. Its buffer is then full and stays full
while the writes of those reads arrive one a cycle, so cycles 12 to 18 are
forced drains. From cycle 20 the reads start again. The scan's read never
finds a free cycle, and when the check stops it the read has waited 24
cycles, with the pattern repeating for as long as the events come.

Cause: events have priority over scan reads, and at one event every two
cycles they and their writes use every cycle of the bank. Fix: a scan read
that has waited its age (64 cycles in the design, 2 in the model) takes its
bank's next read slot ahead of events. The longest scan read wait is then
10 cycles in the model.

Bench replay (``+test=cases``, part "replay of the scan starved by reads to
one bank"): connection X (slice 4, bank 1, row 9) arms its delayed ACK with
``DACK`` = 10, and both streams then send ``SEGMENT`` with no flags to 64
other open rows of X's bank every cycle for 2,000 cycles. X's delayed-ACK
expiry must arrive while the flood lasts. Without aging it would arrive
only after the flood ends.

Scan forwarding when drains go first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With drains ahead of scan reads, the sweep configuration without scan
forwarding passes, because a scan read that has not aged never finds a row
in the buffer. With events for rows outside the bucket and one bucket event,
``drain-first-no-scan-forward`` fails (888,636 states, 12 s). A run with one
thread gives this trace:

==========  ==============================================================
Cycle       Event
==========  ==============================================================
1, 2        Event A for row 0 enters the FIFO and issues
9           A is in the W register with a due deadline. The summary is
            lowered, and A's row enters bank 0's buffer
10          The sweep sets the pending bit. An event for another row of
            bank 0 issues, so the buffer does not drain
11, 12      Events for row 1 and for another row of bank 0 issue. The
            scan read waits
13          The scan read has waited two cycles and takes bank 0 ahead of
            events. The buffer is not full, so the read goes ahead and
            gets the old word of row 0
14          Bank 0 drains A's row
15          The compare stage sees row 0 as disarmed
19          The scan ends and writes an empty summary while row 0 is armed
            and due
==========  ==============================================================

The same configuration with scan forwarding did not finish within 300 s, so
it has no result.

The model shows this with a scan age of two cycles. With the design's 64,
A's row must stay in the write buffer for 64 cycles while the bank is read
in every one of them. That happens only if the flood's own rows do not fill
the buffer, for example if events that change nothing write no row.

The RTL writes no row for an event on a closed connection, so such events
can keep a bank busy while a row waits in its write buffer. No bench part
replays this trace by itself. The last part of ``+test=cases`` ("one bank
saturated while other rows of the slice are due") sends events to closed
rows of one bank on both streams while two delayed ACKs of the slice are
due, one of them in the flooded bank, and every one of them must expire
while the flood lasts. In the run, one aged scan read of that bank found
the due row in the write buffer, which is the state of this trace.

Timer protocol cases from the design review
-------------------------------------------

The variants below restore rules of the plan that the design review changed,
or drop the rule that a rearm operation reads its row again.

``fault-fast-retx-keeps-flag``: ``OPEN`` (``TS`` = 0), a ``TRANSMIT`` with
``RETX`` that leaves the flag clear, then a ``SEGMENT`` with ``ACK_NEW`` and
a non-zero echo takes a sample from an ambiguous ACK (``Karn: no sample
from an ambiguous ACK``). Fix: ``RETX`` sets the flag for every
retransmission. Bench replay (``+test=karn``, part "fast retransmit on a
fresh connection, then an ACK of the timed segment"): ``OPEN`` without
``TS``, ``TRANSMIT`` with ``DATA_SENT`` and ``NEW_TIMED`` at t0,
``TRANSMIT`` with ``RETX`` five ticks later, then ``SEGMENT`` with
``ACK_NEW`` and echo t0 five ticks after that. No sample may be taken, so
the retransmission timer is rearmed with ``RTO_INIT`` and must expire
``RTO_INIT`` ticks later.

``fault-flag-cleared-by-sample``: ``OPEN`` (``TS`` = 0), ``TRANSMIT``
``RETX``, ``TRANSMIT`` ``NEW_TIMED``, then ``SEGMENT`` ``ACK_NEW`` with a
non-zero echo takes no sample although the ACK is not ambiguous (``an
unambiguous ACK gives a sample``). Fix: ``NEW_TIMED`` clears the flag. Bench
replay (``+test=karn``, part "timeout, retransmission, new data timed, then
its ACK"): ``OPEN`` without ``TS``, ``TRANSMIT`` with ``DATA_SENT``, the
retransmission timeout, ``TRANSMIT`` with ``RETX``, ``TRANSMIT`` with
``NEW_TIMED`` at t, then ``SEGMENT`` with ``ACK_NEW`` and echo t nine ticks
later. The sample of 9 must be taken and the backoff cleared, and the next
retransmission expiry must come 27 ticks later. The first part of the run
("timeout, then an ACK of the retransmission" and "new data timed, and its
ACK") covers the same rule with a sampled RTT of 7.

``fault-keepalive-disarms``: ``OPEN``, the keepalive deadline passes, and
the rearm operation disarms the timer (``a keepalive expiry rearms its
timer``). Fix: a keepalive expiry rearms its timer at ``now_s +
KEEPALIVE``. Bench replay (``+test=idle``, part "keepalive of an idle
connection every KEEPALIVE ticks"): with ``KEEPALIVE`` = 3 and one tick
every 150 cycles, an open connection with no traffic must report six
keepalive expiries in a row, each with ``now_s`` three ticks after the one
before. ``+test=cases`` ("keepalive expires again after its rearm") does
the same with ``KEEPALIVE`` = 10 and asks for at least four.

``fault-stale-mask``: ``OPEN`` (``TS`` = 0), a ``SEGMENT`` with
``ZERO_WINDOW`` arms the persist timer, its deadline passes, the sweep
queues a rearm operation, a ``SEGMENT`` without ``ZERO_WINDOW`` disarms the
timer, and the rearm operation reports it from what the sweep saw (``an
expiry reports only armed, due timers``). An earlier run of the same variant
found the same sequence with the retransmission timer and ``ALL_ACKED``.
Fix: the rearm operation finds the due timers again from its row. Bench
replay (``+test=cases``, part "replay of the rearm that must read its row
again, 115 offsets"): the retransmission timers of 115 fresh connections
share one deadline, and a ``SEGMENT`` with ``ALL_ACKED`` for each lands at
an offset from 10 cycles before to 104 cycles after the cycle in which
``ts_value`` reaches it (104 is the largest ``BUCKETS`` plus 40). The order
of the ACK and the rearm operation is free, so zero or one retransmission
expiry is right. A second one for a connection is an error.

Injected faults
---------------

These runs break one rule on purpose to show that the check meant for it
fails. They are not faults of the design.

===============================  ==========================================  =========
Run                              Property that failed                        States
===============================  ==========================================  =========
``fault-spacing-five``           U1 never finds its row in the W register    2,477
``fault-window-reorders``        events of one row issue in acceptance       7,560
                                 order
``fault-window-starves-head``    the FIFO head issues within the bound       8,794,297
``fault-read-ignores-full``      write buffer never overflows                41,889
``fault-no-rearm-slot``          a rearm operation issues within the bound   3,899,818
``fault-stale-report``           no spurious expiry                          316,549
``fault-summary-early``          summary is never later than the earliest    9,739
                                 armed deadline
``fault-scan-ignores-writes``    summary is never later than the earliest    71,500
                                 armed deadline
``fault-compare-misses-due``     every due timer is reported or rearmed      71,308
                                 (liveness)
``fault-dack-rearms``            a delayed-ACK expiry disarms its timer      1,026
``fault-no-ceiling``             an expiry leaves the backoff within the     21,151
                                 ceiling
``fault-sample-keeps-backoff``   a valid sample clears the backoff           1,595
``fault-closed-applies``         an event on a closed connection changes     1
                                 nothing
``fault-credit-leak``            deadlock                                    20,220
``fault-skips-keepalive``        every due timer expires or is rearmed       166,016
                                 (liveness)
===============================  ==========================================  =========

Spacing of five
---------------

``fault-spacing-five`` lets an operation issue five cycles after the last one
on its row. It fails only the invariant that U1 never takes its row from the
W register. A separate run of the forwarding configuration with the fault
and without that invariant passed with 5,082,624 states in 96 s, so a
spacing of five keeps every update when the W register feeds U1. The
specification keeps six.

Bench replays
-------------

The testbench was built with Verilator 5.046 from the design's file list,
the project's SRAM and clock gate models and the bench files, and run with
the default seed. Each run below ended in ``BENCH PASS``.

=================  =======  ==================================================
Run                Cycles   Counterexamples replayed
=================  =======  ==================================================
``+test=cases``    99,992   lost update, dropped deadline, starved scan, scan
                            forwarding when drains go first, stale mask,
                            keepalive rearm
``+test=karn``     11,201   fast retransmit keeps the flag, flag cleared by a
                            sample
``+test=idle``     53,301   keepalive rearm
=================  =======  ==================================================

A passing replay shows that the RTL keeps the rule, but not that the replay
reaches the state of its trace. To check that, a monitor compiled beside
the bench for this purpose, and not kept, printed the forwarding source
that U1 and the scan's compare stage used, every scan read that took its
bank after the 64-cycle wait, and every rearm operation that found no due
timer. In the ``+test=cases`` run it showed the following.

================================  =============================================
Replay                            What the monitor saw
================================  =============================================
Lost update at a spacing of       The operations issued 6, 7, 8, 9 and 10
seven                             cycles apart. U1 took the row from the
                                  drained-row register at spacings 7 and 8,
                                  and 16 times in the round with
                                  ``TRANSMIT``.
Scan drops a newly armed          No scan read of this part took a forwarded
deadline                          row. Forwarded scan reads happened elsewhere
                                  in the run: 25 from a W register with a due
                                  timer, in the two parts that keep sending
                                  ``DATA`` segments to one connection.
Scan starved by reads to one      16 scan reads of slice 4, bank 1 took the
bank                              bank after the 64-cycle wait, and X expired
                                  once during the flood.
Scan forwarding when drains go    One aged scan read (slice 2, bank 0, row
first                             100) took the row, with its timer due, from
                                  the write buffer.
Stale mask                        11 rearm operations found no due timer
                                  because the ``ALL_ACKED`` segment reached
                                  the row first. No connection expired twice.
================================  =============================================

The two replays in ``+test=karn`` check the reference model's row after
their sequence (no sample and the retransmission timer at ``RTO_INIT``, or
a sample of 9 and the backoff cleared), so a replay that did not reach the
state of its trace would stop with a bench error. The keepalive replay
checks the ``now_s`` of each expiry word at the port.

Not checked
-----------

* Every replay passed on the present RTL, and none was run on an RTL with
  its fix taken out, so no replay has been seen to fail on the fault it
  stands for. The monitor's figures above are the only evidence that each
  replay reaches its state.
* The replay of the dropped deadline does not reach a forwarded scan read,
  and the trace of scan forwarding when drains go first and the spacing of
  eight with a busy bank have no replay of their own. Each replay ran with
  one seed.
* The bounded waits hold in the model's scale (four FIFO entries, scan age
  2, three rows). They are not the design's figures.
* Each pipeline configuration leaves out parts of the slice, as the protocol
  models document lists. No run combines the version check with row values,
  or events for rows outside the bucket with more than one bucket event in
  flight.
* A first version of the pipeline model with every part enabled at once had
  not finished after ten minutes and 76 million states. It was not kept.
* The sweep configuration with events for rows outside the bucket, drains
  first and scan forwarding had no result within 300 s.
