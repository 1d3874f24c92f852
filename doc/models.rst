Protocol models
===============

Two Murphi models check the rules by which a slice keeps its timers. The
timer protocol model follows one connection at the level of events, rearm
operations and expiry words. The slice pipeline model follows the bank
arbiter, the update pipeline, the write buffers and the sweep cycle by
cycle, at the smallest size at which requests collide. The rules that the
models had to settle are listed at the end of this document.

Running the models
------------------

You need the ``rumur`` package (Debian, version 2025.02.02 was used). The
models live in ``model/`` and build into ``build/model/``.

====================================  =========================================
Command                               What it does
====================================  =========================================
``make -C model model``               Runs the timer protocol model and the
                                      four configurations of the pipeline
                                      model, each with both orders of scan
                                      reads and drains. Fails if any run
                                      reports an error, leaves a cover unhit,
                                      or has no result within 300 s
``make -C model model-variants``      Runs the plan as first written and a set
                                      of injected faults. Each run must fail
                                      with the property named for it, and the
                                      target fails if one passes or fails for
                                      another reason
====================================  =========================================

Each run is generated with ``rumur --threads 4``, compiled with
``cc -O2 -mcx16 -pthread`` and run with a 300 s limit. The verifier returns
status 0 even when a cover is not hit, so the Makefile decides from the log
(``No error found.`` and the state count). The log of a run named ``NAME`` is
``build/model/NAME.log``, and its error trace, if any, is at the end of it.
The runs and their counterexamples are recorded in the run record of the
models.

Timer protocol model
--------------------

``model/timer_protocol.m`` holds one connection. Its row is abstracted to
the open, timestamp, retransmitted and no-sample flags, a backoff count
(field 0 to 3) and, for each of the four timers, an armed bit and a due bit.
Time is abstract: an armed timer can become due at any step, and arming a
timer clears its due bit. The host sends ``SEGMENT`` and ``TRANSMIT`` with
every combination of flags and of echo zero, ``OPEN`` with and without
``TS``, ``CLOSE`` and writes of ``BACKOFF_MAX`` (1 or 2). The sweep queues a
rearm operation when it sees a due timer, and events may be applied between
that moment and the rearm operation. The expiry path has one credit, which
the scheduler returns when it takes the word.

The model checks the following.

===========================================  ==================================
Property                                     Kind
===========================================  ==================================
An expiry reports only armed, due timers     assertion, rearm operation
A delayed-ACK expiry disarms its timer       assertion, rearm operation
A keepalive expiry rearms its timer          assertion, rearm operation
An expiry leaves the backoff within the      assertion, rearm operation
ceiling
Karn: no sample from an ambiguous ACK        assertion, ``SEGMENT``
An unambiguous ACK gives a sample            assertion, ``SEGMENT``
A valid sample clears the backoff            assertion, ``SEGMENT``
An event on a closed connection changes      assertion, ``SEGMENT`` and
nothing                                      ``TRANSMIT``
A closed row is zero                         invariant
The backoff stays within the largest         invariant
ceiling
The keepalive timer is armed while the       invariant
connection is open
Every due timer expires or is rearmed        liveness
No deadlock                                  stuck-state detection
===========================================  ==================================

An ACK is ambiguous when a retransmission has gone out (a ``TRANSMIT`` with
``RETX`` or a retransmission expiry) since the last ``TRANSMIT`` with
``NEW_TIMED``. The model tracks this in a variable of its own, apart from the
row's retransmitted flag, so the two Karn properties test the flag against
what it stands for.

Rumur's liveness means that from every reachable state a state satisfying
the property can be reached. So that the host cannot satisfy it by rearming
timers itself, the host may stop sending for good, after which only time,
the sweep, rearm operations and the scheduler act. An ``idle`` rule that
changes nothing is enabled only when the host has stopped and nothing is
armed or in flight, and deadlock detection is set to ``stuck``, so a state
with work left and no enabled rule is an error.

The model leaves out numeric values (SRTT, RTTVAR, RTO and the deadlines
themselves), the configuration registers other than ``BACKOFF_MAX``, the
difference between an event's ``now`` and a rearm operation's ``now_s``, a
second connection, and the expiry merge at the top beyond one credit. The
change that makes a zero echo count as absent is not modelled.

The run explores 166,016 states of 47 bits in about 5 s.

Slice pipeline model
--------------------

``model/slice_pipeline.m`` follows one slice clock by clock. It holds three
rows, rows 0 and 1 in bank 0 and row 2 in bank 1, all in one bucket, and an
event FIFO of four entries, all of which form the issue window. Each cycle
the environment may deliver one event (to a bucket row, or, where enabled,
to a row of bank 0 outside the bucket), may let one tick pass, and chooses
the outcome of the operation in U5. The model contains the stages I, R, U1
to U5 and W as one slot each, the table of rows in flight (stages I to U4),
the two-row write buffer and the drained-row register of each bank, the
forwarding select into U1 and into the sweep's compare stage, the bucket
summary with its valid and pending bits, the scan with its next row, its
read and compare slots and its running value, the queue of rearm operations
and the wait counters behind the rearm guarantee and scan read aging.

A row word is an armed bit, a deadline of 0 (due) or 1 tick from now, and
a version. A tick lowers every stored deadline, the summary and the running
value by one, saturating at 0. U2 to U4 carry only the operation and its
row. An event writes any outcome (disarmed, due, not yet due). A rearm
operation that finds a due timer reports it and writes any outcome, and one
that finds none writes nothing. Rows outside the bucket are represented by
events that carry no data and only occupy bank 0 cycles and write buffer
entries.

The model checks the following.

=============================================  ================================
Property                                       Kind
=============================================  ================================
No lost update: U1 reads the last write of     assertion, U1 (versions)
its row
Events of one row issue in acceptance order    assertion, issue
U1 never finds its row in the W register       invariant
No spurious expiry: the reported timer is      assertion, U5
armed and due
Summary is never later than the earliest       invariant, while the bucket is
armed deadline                                 not pending
Write buffer never overflows                   assertion, W
The FIFO head issues within the bound          assertion, bounded wait
A rearm operation issues within the bound      assertion, bounded wait
A scan read issues within the bound            assertion, bounded wait
Every due timer is reported or rearmed         liveness, after the host stops
No deadlock                                    stuttering-state detection
=============================================  ================================

The version check works as follows. Each operation that will write its row
must find, at U1, the version written by the previous writing operation on
that row, and it writes the next version. A version that is one behind shows
that an earlier write was missed. With two versions a read that misses
exactly two writes is not seen.

Rumur cannot state that something happens on every path, so the model counts
the cycles that the FIFO head, the head of the rearm queue and the scan's
next read have waited and fails when a wait passes its limit. The limits
are the longest waits that the model reaches: 16 cycles for the FIFO head,
16 for a rearm operation and 10 for a scan read (with the scan read age
scaled down from 64 to 2). A limit one lower fails. A starvation would exceed
any limit, and the plan as first written does exceed the scan limit (see
the run record).

Covers show that the interesting cases occur: U1 and the compare stage take
rows from the write buffer and the drained-row register, the compare stage
takes one from the W register, a full write buffer, an aged scan read, a
rearm operation that takes the slot ahead of an eligible event, and rearm
operations that report an expiry or find their row changed.

Configurations
~~~~~~~~~~~~~~

A first version with every part enabled at once had not finished after ten
minutes and 76 million states, so the model runs in four configurations,
selected by its constants. Each leaves out what the others check.

=================  ========================================  =========  ====  ============
Run                Constants                                 States     Time  Checks
=================  ========================================  =========  ====  ============
``pipeline-``      no row values, 2 versions, no ticks,      3,804,768  68 s  lost update,
``forwarding``     up to 4 bucket events in flight, sweep                     order, W
                   decisions (bucket due, row due, rearm                      register,
                   finds a due timer) left to the                             overflow,
                   environment                                                deadlock
``pipeline-``      no row values, 1 version, events to rows  5,728,619  87 s  the three
``progress``       outside the bucket, 1 bucket event in                      bounded
                   flight, sweep decisions left to the                        waits,
                   environment                                                overflow
``pipeline-``      row values, ticks, 1 version, up to 2     1,136,227  24 s  summary,
``sweep``          bucket events in flight                                    spurious
                                                                              expiry,
                                                                              overflow
``pipeline-``      as sweep with 1 bucket event in flight,   120,344    9 s   liveness of
``liveness``       and the host may stop                                      expiries
=================  ========================================  =========  ====  ============

Times are wall-clock seconds for the verifier on four threads on the
build machine. A state is 250 to 271 bits. Each configuration also runs with
``SCAN_YIELDS_TO_DRAIN`` set (runs named ``drain-first-``), in which a scan
read that has not aged waits until its bank's write buffer is empty. Those
runs give 4,276,216, 5,736,530, 1,062,661 and 118,808 states in 81 s, 87 s,
23 s and 9 s, and pass with the same limits. The liveness run has deadlock
detection off, because once the host has stopped an idle slice stays in the
same state by design.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* More than one bucket. The single bucket is visited every cycle, so the
  visit pointer's period of ``BUCKETS`` cycles is not modelled.
* The lanes, two arrivals in one cycle, credits, configuration writes (the
  issue barrier) and the post-reset clear.
* The expiry queue and its credits. The timer protocol model settles how a
  rearm operation holds a credit.
* Row contents other than one deadline and one armed bit, and the modulo
  2^22 arithmetic. A rearm operation tests due timers against the clock of
  its U1 cycle, where the design uses ``now_s`` from its issue cycle. The two
  differ only when a tick falls in those two cycles, and a timer that
  becomes due then is found at the next visit.
* The 16-entry FIFO (the model has four entries) and the 64-cycle scan age
  (two in the model). The bounded waits above are in the model's scale.
* The real scan order and bucket size, 64 connections of a slice at
  ``BUCKETS`` = 16.
* In each configuration, what the table above does not list. The version
  check runs only in the forwarding configuration, values and the summary
  only in the sweep and liveness configurations.

Rules the models settle
-----------------------

The models use the rules below. Where the plan was silent or loose, the rule
is the one that the models checked, and the RTL must follow it.

Timer protocol:

#. A rearm operation finds the set of due timers again from the row as it
   stands when it is applied, not from what the sweep saw. Otherwise a timer
   that an event disarmed in between is reported.
#. A rearm operation is applied only with an expiry credit in hand, because
   it cannot know before U5 whether it will send a word. It returns the
   credit when it finds no due timer. If it keeps the credit, the slice runs
   out and deadlocks.
#. The retransmitted flag is set by every ``TRANSMIT`` with ``RETX``
   (together with ``NEW_TIMED`` as well) and by a retransmission expiry, and
   cleared by a ``TRANSMIT`` with ``NEW_TIMED`` alone, by ``OPEN`` and by
   ``CLOSE``. Then the flag is set exactly while the next ACK is ambiguous.
#. A write of ``BACKOFF_MAX`` leaves stored backoff counts as they are. The
   next retransmission or persist expiry of a row above the new ceiling sets
   its count to the ceiling.
#. The keepalive timer is armed whenever the connection is open. ``OPEN``
   and every ``SEGMENT`` arm it, and its expiry rearms it.

Slice pipeline:

#. I presents the read to the bank, the word is captured at the end of R,
   and U1 selects the row. U5 produces the row, the W register holds it
   during the W cycle, and at the end of that cycle the row enters its
   bank's write buffer and lowers the summary (or the scan's running value)
   at the same edge.
#. A row is in flight from I to U4. An operation may issue only when every
   earlier operation on its row has reached U5, so operations on one row
   issue at least six cycles apart.
#. The forwarding select of U1 and of the compare stage is, newest first:
   the W register, the write buffer (newer entry first), the drained-row
   register, the bank word. At a spacing of six the W register never holds
   the row that U1 needs, which the model proves. The compare stage does
   use the W register, because scan reads are not held back by the table of
   rows in flight.
#. In each cycle a bank does the first of these: drain a full write buffer
   (and take no read), serve a scan read that has waited its age, serve the
   read of the issued operation, serve a scan read, drain the oldest buffer
   entry. A scan read thus takes a bank cycle that events leave free before
   a drain that is not forced, as the plan reads. The models also pass with
   the last two swapped, so that a scan read that has not aged waits for an
   empty buffer. Either order is safe with all three plan changes, and the
   specification must name one. With drains first, only an aged scan read
   can find a row whose write still waits in the buffer, so scan forwarding
   is still needed (see the run record).
#. One operation issues a cycle. Events are eligible when their row is not
   in flight, no older entry of the window has the same row, their bank's
   buffer is not full and their bank is not taken by an aged scan read. The
   oldest eligible event issues. The rearm operation at the head of its
   queue issues instead when it is eligible by the same tests and either no
   event is eligible or it has waited three cycles.
#. A rearm operation that finds no due timer writes nothing and lowers
   nothing. The event that changed its row has already lowered the summary
   or the running value.
#. The scan reads one row a cycle, in row order, and compares it two cycles
   later through the same forwarding select as U1. A due row goes to the
   rearm queue and is left out of the running value, and an armed row that
   is not due lowers it. Row writes during the scan lower the running value.
#. The scan writes its running value to the summary only when every rearm
   operation that it queued has passed W. A row write in that same cycle is
   merged into the value written. Writing the summary earlier leaves it later
   than the deadline of a row whose rearm is still on its way.
#. The sweep visits the summary as it stands at the start of the cycle. A
   due summary sets the pending bit, and the bucket is not visited again
   until its scan has written its summary.

Findings for the specification
------------------------------

* The plan's "a rearm operation takes the issue slot at least once in every
  four cycles while it waits" holds only while its row is free and its bank
  can take a read. With its row in flight and its bank's buffer kept full by
  back-to-back writes, a rearm operation waited 16 cycles in the model. The
  wait stays bounded.
* The FIFO head waited at most 16 cycles, so every entry issues.
* A spacing of five would also be safe, because U1 would then take the row
  from the W register. The model with a spacing of five fails only the
  invariant that the W register is not used at U1 (see the run record). The
  specification keeps six.
* Without the drained-row register, scan forwarding and scan read aging the
  plan loses updates, drops armed deadlines from the summary and starves the
  scan. The run record gives the traces and the bench cases that replay
  them.
