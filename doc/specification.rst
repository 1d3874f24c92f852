Wabash-TMR specification
========================

Wabash-TMR keeps the retransmission, delayed-ACK, persist and keepalive
timers of 8,192 offloaded TCP connections and tells the transmit scheduler
when one of them expires. It is built in ASAP7 for 850 MHz (a period of
1.176 ns) as a top level, ``wabash_tmr``, around eight copies of one
hardened slice, ``tmr_slice``. Each slice owns 1,024 connections, one
128-bit row each, in four single-port 256x128 SRAM banks, so the design
holds 32 macros.

This document describes how the design is built. What you can observe at
the ports (port lists, word layouts, the row, every event outcome and the
order rules) is given in the Wabash-TMR interface, and the sections below
refer to it instead of repeating it.

The design has one clock, ``clk``, and one synchronous reset, ``rst_n``,
active low. No ASAP7 scan flop has an asynchronous reset, so every register
has a synchronous reset or none. With one clock domain the design needs no
synchronizer.

Units and data flow
-------------------

Top level
~~~~~~~~~

The eight slices sit in four mirrored pairs either side of a vertical
spine. Events and the timestamp enter at the south edge and expiries leave
at the north edge, so event words, the timestamp, expiry words and
responses all move north along the spine, and only credits move south.

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Unit
     - Count
     - Job
   * - ``tmr_event_ingress``
     - 2
     - Skid register at each event port. It captures the event word and
       ``ts_value`` at the edge that accepts the word, which gives the
       event its time ``now``.
   * - ``tmr_event_steer``
     - 1
     - Computes the RTT sample and the echo-zero bit, builds the 64-bit
       lane word, keeps one credit counter per slice and grants lane slots.
   * - ``tmr_config``
     - 1
     - Decodes register reads and writes, holds the configuration
       registers and builds the responses.
   * - ``tmr_spine_station``
     - 4
     - One per pair (S0 to S3). Registers the two lanes, the timestamp,
       the credits going south, the expiry words of every slice south of it
       together with its own pair's, and the responses.
   * - ``tmr_ts_broadcast``
     - 1
     - Captures ``ts_value`` in an ungated register and delivers its low
       22 bits to every slice with the same latency.
   * - ``tmr_expiry_merge``
     - 1
     - Buffers expiry words and responses at the north edge and merges
       them onto the two expiry streams.
   * - ``tmr_expiry_egress``
     - 2
     - Skid register at each expiry port.

An event accepted on ``evtN`` carries the ``now`` of its acceptance cycle.
In the next cycle the steering computes the sample from ``now - echo`` by
the rule of the Wabash-TMR interface, Event time and RTT sample, notes
whether the echo is zero, and packs the lane
word given in the Wabash-TMR interface, Slice ports. Bits [2:0] of the
connection identifier select the slice. Two lanes run up the spine, so two
words can reach one slice in the same cycle, the older one on lane 0. A
word passes one station per pair until it reaches its pair, and the slice
writes it into its event FIFO.

A register write is applied at the top and, when accepted, sent up the
lanes to all eight slices. A register read is answered at the top alone. Words
with an unknown type are accepted and dropped at the top.

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Unit
     - Count
     - Job
   * - ``tmr_slice_ingress``
     - 1
     - 16-entry event FIFO with two writes and one read a cycle. It returns
       one lane credit for every entry read.
   * - ``tmr_bank_arbiter``
     - 1
     - Picks one operation a cycle from the FIFO, the sweep and the
       post-reset clear, gives each bank its read and write slots, and
       holds the table of rows in flight, the write buffers and the
       drained-row registers.
   * - ``tmr_sram_256x128``
     - 4
     - The banks, wrapping ``fakeram_256x128``.
   * - ``tmr_update_pipe``
     - 1
     - Read-modify-write pipeline for events, rearm operations and
       register writes.
   * - ``tmr_sweep``
     - 1
     - ``BUCKETS`` earliest-deadline summaries with their pending bits,
       the visiting pointer and the scan compare stage.
   * - ``tmr_expiry_queue``
     - 1
     - Holds expiry words and sends them north against expiry credits.
   * - ``tmr_clock_gate``
     - one at the root, one per gated group behind it, and one for each
       lane's input register
     - Wraps the kit's ``ICGx1_ASAP7_75t_R``, with its test enable on
       ``scan_en``.

Bits [4:3] of the connection identifier select the bank and bits [12:5]
the row. Every operation on a row passes the update pipeline, and the row
then goes back to its bank through the bank's write buffer. Rearm
operations that find due timers put one expiry word each into the expiry
queue.

Event latency and credits
-------------------------

The requirements bound the latency from acceptance at the top to the row
write at 16 cycles when nothing contends. The table counts the cycles for
the far pair, from the handshake cycle up to the edge at which the new row
is loaded into the W register.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Step
     - Cycles
     - Register at the end
   * - Handshake at the port
     - 1
     - ingress register
   * - Sample, lane word and grant
     - 1
     - steering register
   * - Stations S0 to S3
     - 4
     - station lane registers
   * - Slice input
     - 1
     - slice input register
   * - I, the read is presented to the bank
     - 1
     - SRAM address
   * - R, SRAM access and bank select
     - 1
     - R register
   * - U1 to U5
     - 5
     - stage registers
   * - W
     - 1
     - W register
   * - Total
     - 15
     -

The arbiter can issue a word in the cycle after the slice's input register
takes it, so the slice input costs one cycle. From the W register on, every
later operation on the row already takes the new row, and the row enters
the write buffer one edge later, at 16. A slice of a nearer pair is up to
three cycles faster.

Lanes never stall, so the steering sends a word only when its target slice
has a free FIFO entry. It makes one grant decision a cycle for the heads of
both streams. The head accepted first is granted first, stream 0 when both
were accepted in the same cycle, and the other head sees the entries that
are left. A head is granted only if no older word held on the other stream,
its head or the word behind it in the skid, blocks it: a register write
blocks everything younger, and an event blocks a younger event for its
slice. This keeps acceptance order across the streams. A register write
needs an entry in all eight slices and claims them all at once. A head that
waits is older than every word accepted after it, so it gets its slice's
next entry and a flood on one stream cannot starve the other.

The FIFO depth follows from the credit round trip to the far pair. The
table follows one credit from the cycle in which the steering spends it
until it can spend it again.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Steering register
     - 1
   * - Stations S0 to S3, northbound
     - 4
   * - Slice input register
     - 1
   * - Entry issued, credit register in the slice
     - 1
   * - Stations S3 to S0, southbound
     - 4
   * - Credit counter in the steering
     - 1
   * - Round trip
     - 12

To take one event a cycle a slice needs 12 credits in circulation. The
arbiter picks from the four oldest entries, so the FIFO must also be able
to hold four entries while the loop stays full. That gives 12 + 4 = 16
entries of 64 bits.

Update pipeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I
     - The arbiter presents the read to one bank (address and chip
       enable).
   * - R
     - SRAM access, four-to-one bank select, capture.
   * - U1
     - Forwarding select, path choice (timestamp, Karn's or none),
       difference of the sample and ``srtt / 8``.
   * - U2
     - Absolute difference, ``srtt`` and ``rttvar`` updates.
   * - U3
     - RTO and its clamp to ``RTO_MIN`` and ``RTO_MAX``.
   * - U4
     - Backoff count, the shift and the clamp to ``RTO_MAX``.
   * - U5
     - Four deadline sums, the due set of a rearm operation, row assembly.
   * - W
     - The row is held in the W register and enters its bank's write
       buffer at the end of the cycle.

Each stage is budgeted at about 900 ps of logic at the SS corner, which leaves
room for the derate, the 35 ps setup uncertainty and the flops within the
1,176 ps period. U1 chooses the path from ``ACK_NEW``, ``ts``, ``retx`` and
the echo-zero bit of the lane word. A timestamp echo of zero is a real echo
in this design. The planned change that makes it count as absent alters
only this choice, and spare gates are placed among the U1 cells for it.

The arithmetic of each operation is given in the Wabash-TMR interface,
sections RTO, RTT update, Event outcomes and Expiry. The marker
``rttvar`` = 0x3FFF means that the connection has no sample yet.

Banks and write buffers
~~~~~~~~~~~~~~~~~~~~~~~

A bank does one read or one write a cycle, and reads have priority. Each
bank has a write buffer of two rows. A row in the buffer is written to the
SRAM in the bank's next cycle without a read, oldest first. A read waits
only when its bank's buffer is full. This lets a slice take one event a
cycle spread over its banks, and distinct rows of one bank at one every two
cycles.

Each bank also keeps the row that it wrote to the SRAM in the previous
cycle in a drained-row register.

Same-row order and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Operations on one row take effect in the order in which they issue, and
events issue in acceptance order within a row. A later operation on a row
may issue while an earlier one is in the pipeline only if its U1 falls
after the earlier one's W. I to W is seven cycles, so operations on one row
issue at least six cycles apart. The table of rows in flight holds the rows
issued in the last five cycles, and the arbiter issues nothing for them.

U1 does not trust the SRAM data. It takes the row from the newest of these
sources that holds it:

1. the W register of the row's bank,
2. the bank's write buffer, newest entry first,
3. the bank's drained-row register,
4. the SRAM data read at R.

So a written row reaches the next operation on that row in the following
cycle. The drained-row register covers the case in which the earlier row
leaves the buffer for the SRAM between the later operation's read and its
U1.

Issue rules
~~~~~~~~~~~

The arbiter issues at most one operation a cycle. It may issue any of the
four oldest FIFO entries whose row is free and whose bank can take a read,
keeping the order within a row. A register write is a barrier. It issues
only when every older event has passed U5, it updates the slice's copy of
the registers when it issues, and no younger entry issues before it.

Sweep operations compete for the same slots. A rearm operation that waits
takes the issue slot at least once in every four cycles, and a scan read
that has waited 64 cycles takes its bank's next read slot ahead of events.
So a flood of events can delay expiries but never hold them off.

Sweep and summaries
-------------------

A bucket is a run of 256/``BUCKETS`` consecutive rows, the same rows in
each of the four banks, so it holds 1024/``BUCKETS`` connections. The slice
is built with ``BUCKETS`` = 16, which gives buckets of 16 rows and 64
connections. The table maps a connection identifier c to its place.
Divisions round down.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Field
     - Rule
     - Bits of c
   * - Slice
     - c mod 8
     - [2:0]
   * - Bank
     - (c / 8) mod 4
     - [4:3]
   * - Row
     - c / 32
     - [12:5]
   * - Bucket
     - row x ``BUCKETS`` / 256, equal to c x ``BUCKETS`` / 8192
     - [12:13 - log2 ``BUCKETS``], [12:9] at 16

At ``BUCKETS`` = 16, bucket k of a slice holds rows 16k to 16k + 15 of
every bank, which are the slice's connections with identifiers from 512k
to 512k + 511. Each bucket has a summary that holds the earliest armed
deadline in the bucket, a valid bit and a pending bit. A summary is never
later than the earliest armed deadline of its bucket. It may be earlier,
for instance after a timer is disarmed, which costs one scan and nothing
else.

While the sweep runs, its pointer visits one summary a cycle, so every
summary is visited once per ``BUCKETS`` cycles (16 cycles, 18.8 ns, at
``BUCKETS`` = 16). When a full pass can find nothing new, the sweep waits
with its pointer stopped until ``now_s`` changes or a summary is written
(section Clock gating and idle). A summary is read in one cycle and
compared with ``now_s`` in the next. A
valid summary that is due at ``now_s`` sets its bucket's pending bit, and a
pending bucket is not compared again until its scan has written its
summary. When no scan is running, the sweep starts one on the next pending
bucket after the one it scanned last.

A scan reads one row a cycle while its banks are free, 1024/``BUCKETS``
reads in all. Read i of bucket k goes to bank i mod 4, row k x
256/``BUCKETS`` + i/4, so the scan reads a row in banks 0 to 3 before it
moves to the next row, which is the order of the connection identifiers. A
read takes its bank in a cycle that the issued operation leaves free and
only when the bank's write buffer will be empty, so drains go ahead of scan
reads. A read that has waited 64 cycles takes its bank ahead of events and
rearm operations and needs only room in the write buffer. The scan pauses
while the rearm queue (eight rows) could not take every row that the scan
has in flight.

Each read passes the bank access, a capture stage and the compare stage.
The compare stage sits at the position of U1 and uses the same forwarding
select as U1, so it sees a row that is still in a W register, a write
buffer or a drained-row register. A row with a due timer enters the rearm
queue and is sent through the update pipeline as a rearm operation, which
reads the row again and so never undoes an event that changed the row in
between. The rearm operation issues only when the expiry queue can take its
word. The scan's new summary is the earliest armed deadline that it found
not yet due, lowered by any row write to the bucket during the scan. It is
written, and the pending bit cleared, once the last read has left the scan
pipeline. A due timer is left out of it because its rearm operation writes
the row again and lowers the summary then.

Every row write lowers its bucket's summary, or the scan's running value
while that bucket is being scanned, to the earliest armed deadline of the
new row when that is earlier, and sets the valid bit. Deadlines are
compared by their distance from ``now_s`` modulo 2^22, due ones first.

``now_s`` is the slice's copy of its ``ts_value`` port, taken from a
register at the pins that runs on the free clock (``ts_pin``), one cycle
later. The timestamp is captured in the ungated register of ``tmr_ts_broadcast`` at
the south edge, passes one stage at the middle of the spine, and from there
one stage in each station. Every slice therefore sees the same latency.
The slice's ``ts_value`` port carries the top's ``ts_value`` delayed by
three cycles, and ``now_s`` is five cycles behind the top's port.

Expiry delay
~~~~~~~~~~~~

The table gives the longest time from the first cycle in which the top's
``ts_value`` holds a due tick to the cycle in which the expiry word is
taken at the port. It holds for a timer alone in an idle design, whose
bucket is the only due bucket of its slice, and a scheduler that holds
``expN_ready`` high. For a timer that an event arms less than 16 cycles
before its due tick, or after it (a delayed ACK with ``DACK`` = 0 is due
as it is armed), the time counts from 16 cycles after the event's
acceptance, the event latency of the Wabash-TMR interface, Rate. Each step
starts in the cycle in which the one before it ends. Steps 2 and 4 are the
only waits, and each can be zero.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Step
     - Rule
     - Cycles at 16
   * - 1. Timestamp to ``now_s``
     - 5
     - 5
   * - 2. Wait for the sweep pointer, summary compared
     - ``BUCKETS`` - 1
     - 15
   * - 3. Pending bit set, scan started, first read granted
     - 2
     - 2
   * - 4. Reads ahead of the timer's row, one a cycle
     - 1024/``BUCKETS`` - 1
     - 63
   * - 5. Bank access, capture, compare, row in the rearm queue
     - 4
     - 4
   * - 6. Rearm operation picked, then I to W
     - 9
     - 9
   * - 7. Expiry queue and the slice's output register
     - 2
     - 2
   * - 8. Stations, northbound (pair 0)
     - 4
     - 4
   * - 9. Merge buffer and egress register
     - 2
     - 2
   * - Total
     - ``BUCKETS`` + 1024/``BUCKETS`` + 26
     - 106

That is 106 cycles (125 ns) at ``BUCKETS`` = 16, and 90 and 106 cycles at
32 and 64. Step 2 holds for a waiting sweep as well, because the sweep
restarts in the cycle in which ``ts_pin`` differs from ``now_s``, so the
first compare with the new ``now_s`` falls in the cycle in which ``now_s``
takes it, and the pass visits every summary within the next
``BUCKETS`` - 1 cycles. A slice of pair k (slices 2k and 2k + 1) passes
4 - k stations, so pair 3 is three cycles faster. When the bucket is
compared as soon as ``now_s`` reaches the tick and the timer is in the
first row read, the delay is 28 cycles for pair 0.

The ``idle`` bench run (``+test=idle``) times 32 lone timers at random
phases of the sweep and 32 more beside freshly written rows, and prints the
worst of each as ``FIGURE lone_timer_delay_cycles`` and
``FIGURE lone_timer_pairs_delay_cycles``, each timer held to the table's
bound for its pair (106 to 103 cycles). With the clock-gated RTL the
default seed gave 93 and 102 cycles under Verilator 5.046, and the
``cases`` run's ticks while the sweep waits gave 104, 104, 104 and 103
cycles for pairs 0 to 3. Before the change, with ``now_s`` four cycles
behind the port, seeds 1 to 40 (``+verilator+seed+N``) gave worst figures
from 89 to 105, the worst case of that table. That sweep of seeds was not
repeated for the clock-gated RTL.

Under a flood of events to one bank, each scan read of that bank can wait
64 cycles before it takes the bank ahead of events, and a cycle or two more
for room in the write buffer. That adds a little over 64 x 256/``BUCKETS``
cycles (1,024 at 16). The bank-flood case of the ``cases`` bench run
measured 1,053 cycles from the deadline to the word
(``FIGURE bank_flood_expiry_delay_cycles``). When several buckets of a
slice are due, their scans run one after another, in the order of section
Sweep and summaries. Each scan that comes before the timer's adds
1024/``BUCKETS`` + 7 cycles (71 at 16) while nothing holds its reads
back: its reads, the five stages of the scan pipeline and the start of the
next scan. A bucket whose summary stayed early, because a deadline in it
was disarmed or moved later, falls due at that old deadline and costs such
a scan, although it finds nothing due. When the expiry path backs up,
rearm operations wait for room in the expiry queue, and scans pause while
the rearm queue is full. In each case the expiry is late but not lost.

Expiry path
-----------

Expiry words and the responses of ``tmr_config`` each travel north through
the stations on a path of their own, so no slot is ever contended on the
way. Each station registers the expiry words of every slice south of it and
adds those of its own pair, so station Sk carries 2(k + 1) words of 48
bits.

``tmr_expiry_merge`` holds a 4-entry buffer for each slice and a 2-entry
response buffer for each stream. Even slices and stream-0 responses feed
``exp0``, odd slices and stream-1 responses feed ``exp1``. For each stream
the merge takes a response first and otherwise goes round robin over its
four slices. It writes the slice index into bits [2:0] of the connection
identifier, which the slice sends as zero.

Both paths are credit controlled. A slice sends a word only against an
expiry credit and starts with four, the depth of its buffer in the merge.
The merge returns one credit for each word it pops, south through the
stations. ``tmr_config`` holds two response credits a stream, takes a
configuration packet only when it holds one for the packet's stream, and
gets it back when the merge pops the response.

A rearm operation sends one expiry word. The word carries the mask of every
timer of the row that is due at ``now_s``, the backoff after the expiry and
``now_s[21:0]``, as given in the Wabash-TMR interface, Expiry and response
words.

Configuration
-------------

The configuration registers live in ``tmr_config`` and are listed in the
Wabash-TMR interface, Configuration registers. A write of an interval above
2^20 ticks is refused with an error response, because a longer interval
would make a new deadline look already due modulo 2^22. At the nominal tick
of 1 ms the limit is about 17 minutes, and the host counts a longer
keepalive idle time over several keepalive expiries.

An accepted write is applied at the top at once, answered with a write
ack, and sent up the lanes to every slice, which keeps its own copy. It
claims one FIFO entry in each of the eight slices and waits at the steering
until all eight are free. Each slice applies it as a barrier in its event
stream, so events on either stream see the values in force when they were
accepted. Rearm operations use the slice's copy as they pass the pipeline.

Reset
-----

The design has one clock domain, so a reset always resets all of it.
``rst_n`` reaches every register of the top level directly, so each of
them takes its reset value at every edge at which ``rst_n`` is low, even
for a single cycle. The slices get a copy of ``rst_n`` registered at the
south edge, one cycle later, because the raw reset could not reach the far
pair within its budget: at placement it arrived 42 ps late at slice 6's pin
(runs, top-04). A slice therefore runs for one cycle after the top has
reset, and the top ignores its credits and expiry words while the slice's
copy is low. Inside the slice the copy is registered once more at the
pins, so the slice's own registers reset a further cycle later, and its
``lane_credit`` and ``exp_valid`` registers also clear at the first edge of
the copy (section Clock gating and idle, Reset and scan). Its credit and
expiry counts then start from their reset values on both sides, and
nothing that a slice sent before its reset reaches the top.

While ``rst_n`` is low, ``evtN_ready`` is low, because it is a register
ANDed with ``rst_n`` at the port, so no event is accepted in a cycle in which
``rst_n`` is low, not even the first. ``expN_valid`` comes from its register
alone and falls one cycle after ``rst_n``. A word shown in that first cycle
is no transfer, and the design keeps no copy of it (change A11).

After its reset ends, each slice writes zero to its 1,024 rows, one row in
every bank a cycle for 256 cycles, and clears its summaries in the same
window. It then returns its 16 lane credits, one a cycle. The clear starts
two cycles after ``rst_n`` rises at the top, one for the south-edge copy
and one for ``rst_pin_n``. The steering raises both ``evtN_ready`` in
the same cycle, once every slice has returned all 16: 281 cycles after the
first cycle with ``rst_n`` high (256 + 16 cycles, the two reset registers
and the credit path of the far pair). A slice starts with four expiry credits, and
``tmr_config`` with two response credits a stream. The configuration
registers return to their reset values in the top and in every slice.

Clocks and port budgets
-----------------------

The clock enters at the south edge of the top, beside the event ports. Its
trunk runs up the spine to the middle of the die, where the tree is rooted,
so the port registers at the south and north edges are each about 330 um
from the root. The spread of clock arrival over the port registers of a
level must stay within 5% of the period, 59 ps. The station-to-slice
crossings are register to register and carry the difference between the
top's and the slices' insertion delays. Their hold is checked at the FF
corner.

Every port budget, at both levels, counts from the mean clock arrival at
that level's port registers. The insertion delay then cancels, and only the
spread of the arrivals uses the budget. The budget left inside the top is
the period less the external delay and the 35 ps setup uncertainty, and
the register's setup and half the arrival spread come out of it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Ports
     - External delay
     - Inside
     - Path inside
   * - ``evtN_valid``, ``evtN_data``
     - 530 ps input
     - 611 ps
     - to the ingress register
   * - ``ts_value``
     - 470 ps input
     - 671 ps
     - to the ingress and capture registers
   * - ``expN_valid``, ``expN_data``
     - 590 ps output
     - 551 ps
     - from the egress register
   * - ``evtN_ready``
     - 530 ps output
     - 611 ps
     - from the ready register
   * - ``expN_ready``
     - 590 ps input
     - 551 ps
     - to the egress register
   * - ``rst_n``
     - 250 ps input
     - 891 ps
     - to every register
   * - ``rst_n`` to ``evtN_ready``
     - 250 ps in, 530 ps out
     - 361 ps
     - through the AND at the south edge

The requirements give no budgets for ``evtN_ready``, ``expN_ready`` and
``rst_n``. Each ready port takes the figure of the other ports of its
stream. With an input delay of 250 ps, ``rst_n`` has 891 ps to reach every
register of both levels, including the egress registers at the north edge
some 700 um from its pin and the far registers of slices 6 and 7. That far
trip is the tightest reset path: at placement the reset reached slice 6's
pin 6.4 ps late against its share of the budget (runs, top-04), and flat
timing after routing decides whether the reset must be pipelined to every
register with equal depth, as the timestamp is.

Every other slice port is registered on both sides of the crossing. The
slice's budgets give the top side 60% of the period (706 ps) as the
external delay and keep the rest inside the slice, because the slice side
is a register beside the pin while the top side also runs along the slice
edge from the station. The slice's ``rst_n`` gets the same 706 ps, which
leaves the top 456 ps from its pin to the slice pins. In the shift mode
the slice uses the same shares of the 10 ns period, and the top's scan
ports get a quarter of it (2.5 ns) outside.

Clock gating and idle
---------------------

Each slice has one clock gate at its clock root, and every register of the
slice except its pin registers is clocked through it, its group gates and
its four SRAM gates included. The group gates of the FIFO, the update
pipeline, the summaries and the banks stay behind the root gate and go on
saving power under load. The root gate is closed whenever the slice has
nothing to do, so an idle slice draws only the leakage of its cells, the
clock up to the root gate and the clock of its pin registers.

Slice root gate
~~~~~~~~~~~~~~~

The root gate is a ``tmr_clock_gate`` on the slice's ``clk`` pin. Its
enable, ``slice_enable``, is the OR of the terms below, and its test enable
is ``scan_en``. Every term is a register or is decoded from registers.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Term
     - Signals
     - Reason
   * - Reset
     - ``rst_pin_n`` low
     - Every register behind the gate has a synchronous reset, which needs
       the edge.
   * - Timestamp
     - ``ts_pin`` differs from ``now_s``
     - ``now_s`` must follow the port, and a waiting sweep restarts.
   * - Lane words and FIFO
     - ``in0_valid`` or ``in1_valid``, an entry held, a removal pending
     - A word in an input register enters the FIFO, and the FIFO fills,
       shifts and is read by the arbiter.
   * - Lane credits
     - credits owed, ``lane_credit`` high
     - The credit counter and the credit register change.
   * - Post-reset clear
     - clear running
     - The clear writes one row a cycle.
   * - Pipeline
     - stage I and R to W valid, a register write leaving the FIFO
     - Every stage moves on each cycle.
   * - Write buffers
     - any bank's buffer not empty
     - A drain is due.
   * - Sweep
     - pass not finished, compare stage valid, scan running, a scan read
       in SI to MG, a row write in the ordering or lowering stage
     - The pointer, the compare, the scan and the summaries change.
   * - Rearm queue
     - entries held, an issue in the last cycle
     - The arbiter issues rearm operations, and the head registers follow.
   * - Expiry queue
     - places claimed (words held and rearm operations in flight), an
       expiry word at the output register, ``credit_pin`` set
     - Words are sent and the credit count changes.

In RTL the enable is a flat OR of seven flags: ``rst_pin_n`` low, the
timestamp compare and the busy outputs of the ingress, the arbiter, the
update pipeline, the sweep and the expiry queue. After synthesis its
longest path is six gates deep behind the launching flop (an AND tree in
the arbiter's busy flag and two OR4 gates), 297 ps from the flop's clock at
SS with an ideal clock.

The terms follow one rule: whenever ``slice_enable`` is low, the next state
of every register behind the gate equals its present state, so the idle
state is a fixed point and the edge that the gate removes would have
changed nothing. Registers that load in every cycle without an enable, such
as the sweep's compare stage and the scan's read address, take the same
value again once their sources are still, and the terms keep the gate open
until they have. A pending bucket needs no term, because it ends the
sweep's wait and keeps the sweep from waiting until its scan has written
the summary. Each bank's drained-row register keeps the last row that the bank wrote to
its SRAM while the gate is closed. That row equals the SRAM's word, so a
later forward from it gives the same data as the SRAM. A counter that runs while its unit is idle would break the
rule. The sweep's pointer is the only one, and it stops while the sweep
waits. The scan's wait count, the rearm wait count and the credit counts
are still whenever their units are idle. A register added to the slice
needs a new term whenever its next state can differ from its present state
with every term low.

Pin registers
~~~~~~~~~~~~~

No port may reach the root gate's enable. The gate is placed at the clock
pin, so its latch sees the clock a whole tree earlier than the registers
behind it, while a port arrives 706 ps after the mean clock arrival of the
slice's registers (the external delay of the slice budgets). A layout run
of the first gated RTL, in which the lane valids, ``exp_credit`` and
``rst_n`` fed the enable through one OR gate, put the gate's clock at 51 ps
against a mean of 391 ps at SS, and ``lane1_valid`` missed the gate's setup
by 115 ps through one buffer and three OR gates. No logic can fit a port
into that window, so every port that must wake the slice is first taken by
a register that is not behind the root gate, and the enable reads that
register.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Register
     - Bits
     - Clock
     - Loads
   * - ``rst_pin_n``
     - 1
     - free clock
     - ``rst_n`` in every cycle, with no reset of its own
   * - ``ts_pin``
     - 22
     - free clock
     - ``ts_value`` in every cycle
   * - ``credit_pin``
     - 1
     - free clock
     - ``exp_credit`` in every cycle
   * - ``in0_valid``, ``in0_data``, ``window_lane0``
     - 69
     - ``in0_gate``
     - lane 0, and where its word lands in the window
   * - ``in1_valid``, ``in1_data``
     - 65
     - ``in1_gate``
     - lane 1

That is 158 bits, 24 on the free clock and 134 behind the two lane gates,
as counted in the synthesized netlist. The lane gates run on the free clock
with the enable ``laneN_valid`` or ``inN_valid`` or ``rst_n`` low, so each
opens for every word and for one more edge that clears the valid flag.
The flow clocks the pin registers and the lane gates at the slice's mean
arrival, as for any port register, so a port meets their setup within its
budget.

``credit_pin`` replaces the credit register that the expiry queue held
behind the gate, and the queue's credit count takes it in the next cycle,
as before, so the expiry credit loop is unchanged. ``ts_pin`` costs
``now_s`` one cycle (section Expiry delay). The lane input registers are
the slice input stage of the event latency table, which is unchanged.

Sweep wait
~~~~~~~~~~

A cycle is quiet for the sweep when ``ts_pin`` equals ``now_s``, no
lowering reaches a summary or the scan's running value, no bucket is
pending, no scan runs, the compare finds no due summary and the post-reset
clear is over. The sweep counts the compares made in quiet cycles in a
row. After ``BUCKETS`` + 1 of them it waits: the pointer stops, and the
compare stage empties in the next cycle. The extra compare covers a
summary that was written in the cycle in which its copy was read, which the
next compare of that bucket sees stale.

Any cycle that is not quiet ends the wait at once and starts the count
again, and the pointer moves on from where it stopped. The wait misses no
due row, because a row can become due only when ``now_s`` changes or when a
row write lowers a summary, and each of them ends the wait before it takes
effect. A timestamp change is seen in ``ts_pin`` a cycle before ``now_s``
takes it, so the expiry delay keeps the bound of the section Expiry delay.
A write restarts the sweep in the cycle in which it lowers the summary, and
the lowered summary is compared within ``BUCKETS`` + 1 cycles, as it is in
a sweep that never waits.

Reset and scan
~~~~~~~~~~~~~~

Every register behind the root gate takes its synchronous reset from
``rst_pin_n``, so it resets one cycle after the slice's ``rst_n`` pin, for
a reset of any length, one cycle included. ``rst_pin_n`` low opens the root
gate. The pin registers take ``rst_n`` directly. ``lane_credit`` and
``exp_valid`` are cleared by either, so they fall at the first edge at
which the slice sees ``rst_n`` low, while the top still ignores them
(section Reset). Each is a term of the enable while it is high, so the
gate is open at that edge whenever the clear changes it. The clear, the
return of the 16 lane credits and the first passes of the sweep keep the
gate open after reset, and the slice then closes it until its first event
or tick.

``scan_en`` drives the test enable of the root gate and of every gate
behind it, so every flop is clocked in the shift mode. Scan insertion
treats the flops behind the root gate like any other.

Top level
~~~~~~~~~

Each ingress and egress, the steering, the configuration, the merge and the
timestamp's middle stage are clocked through a ``tmr_clock_gate`` of their
own, and each station through two. The clock tree step moves the station
and timestamp gates, together with the cells that compute only their
enables, into a column beside the clock root, so a closed gate also stops
the tree below it. The gates of the units at the die's edges (ingresses,
steering, configuration, merge and egresses) stay beside their units and
are sinks of the tree, because their enables read the event and expiry
ports, whose budgets leave no time for the trip to the root and a clock
that arrives there a tree earlier. ``scan_en`` drives the SE pin of every
gate, so the shift mode opens them all.

A gate may close only in a cycle in which skipping the edge changes nothing
that is read later. Control registers (valid flags, counts, pointers,
credits and state) keep their value while their gate is closed. A few data
registers load their input at every edge while they hold no word, and the
gate skips those loads because the value is never read. Each such register
is read only behind a valid flag, and its gate is open at every edge that
loads a value that will be read. Every port keeps exactly its ungated cycle
behaviour, including ``evtN_ready``, ``expN_valid`` and ``expN_data``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Gate
     - Registers
     - Enabled while
   * - ``ingress0/ingress_gate``, ``ingress1/ingress_gate``
     - 291 each
     - ``rst_n`` is low, ``evtN_valid`` is high, the ingress holds a word,
       its ready register differs from the steering's ``ports_enable``,
       or (stream 0 only) stream 1 holds a word
   * - ``steer/steer_gate``
     - 211
     - ``rst_n`` is low, ``ports_enable`` is still low, either stream holds
       a word, a lane credit arrives from S0, or a lane valid flag is set
   * - ``config_registers/config_gate``
     - 268
     - ``rst_n`` is low, a read or write waits at either head, a response
       is valid, or a response credit arrives from S0
   * - ``merge/merge_gate``
     - 1,516
     - ``rst_n`` is low, an expiry word or a response arrives from S3, or
       any of the ten buffers holds a word
   * - ``egress0/egress_gate``, ``egress1/egress_gate``
     - 99 each
     - ``rst_n`` is low, the merge offers a word, the output register
       holds a word, or the ready register is low

A few registers need no term of their own, because another term always
holds while they are set. The steering makes a claim only for a word that
goes onto a lane, so a lane valid flag is set while its claim counts are
applied, and a broadcast flag is set only while a write waits at a head or
goes onto a lane. The configuration's pending write is taken with its
response, so ``response_valid`` is set while it is applied. A full skid
register in an egress always clears the ready register.

The data registers that skip loads are the two entries and the steering
flags of each ingress, which follow the port while they hold no word, the
steering's ``lane_slice`` and ``lane_data``, and the configuration's
``head_write_ok``, ``pending_address`` and ``pending_data``. The stations
pass lane words on and a slice takes one only with its valid flag. The
steering reads ``head_write_ok`` only for a write that has waited one cycle
at its head, and the configuration reads the pending write only while
``pending_valid`` is set.

No counter of the top runs while it is idle, so every ready and credit that
the top sends keeps its ungated timing. The steering's credit counts change
only on an arriving credit or a claim, and the configuration's response
credits only on a taken packet or a returned credit.

The enables are combinational from the unit's own registers, from the
registers of the units that feed it and from the ports ``rst_n`` and
``evtN_valid``. The gate's clock pin sees the clock about one tree
insertion earlier than the registers that launch the enable, so every
enable must stay within four levels of logic of its sources, not counting
buffers. ``evtN_valid`` must reach its gate through one cell. It is the
tightest term, because 530 ps of the period are spent outside the top and
the path runs from the south edge to the root.

These 24 registers stay on the free-running clock:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Register
     - Bits
     - Reason
   * - ``ts_broadcast/ts_edge``
     - 22
     - Captures ``ts_value`` at every edge, and its compare with the
       middle stage starts each timestamp stage
   * - ``ts_broadcast/ts_middle_change``
     - 1
     - Clears in the cycle after the value moves on
   * - ``slice_rst_n``
     - 1
     - Registers ``rst_n`` for the slices at every edge

The spine stations and the timestamp's middle stage keep the gates they
already had.

Idle power
~~~~~~~~~~

With all connections armed and no events, only the clock trunk up to the
gates, the timestamp capture register and the gates' latches toggle
between ticks. At a tick, the timestamp stages carry the new value and each
slice runs about ``BUCKETS`` + 3 cycles, one pass of its sweep and the
cycles to settle. Standard-cell power in that state must be at most 15% of
that at full load, with the activity of the ``idle`` and ``workload``
bench runs. The ``idle`` run holds the timestamp still for 5,000 cycles
and then ticks it once every 50 cycles for 5,000 more, so the slices are open for about two fifths of the second
half. Against the 52.2 mW measured at full load before the change (the
project checks on the final layouts, section Idle power), that is about
7.8 mW.

Scan
----

Scan replaces every flop with a mux-scan flop and stitches chains of at
most 800 flops by location. Each slice has K chains, each on its own pins
``scan_in`` and ``scan_out``, and each slice chain runs to its own top
port. The top has T chains of its own, so its scan ports are 8K + T bits
wide, slice s on bits [K(s+1)-1:Ks].

The slice pins may not change after closure, so K is fixed at the first
synthesis from the slice at ``BUCKETS`` = 64, the largest accepted size,
with 10% margin. K is the flop count times 1.1 divided by 800, rounded up.
T follows the same rule from the top's flop count. The first synthesis
fixed K = 10 (6,966 slice flops at ``BUCKETS`` = 64) and T = 7 (4,676 top
flops), giving 87-bit scan ports. The RTL ties ``scan_out`` low and leaves
``scan_in`` unused, and the flow stitches the chains after placement.

``scan_en`` drives the SE pin of every scan flop and the test enable of
every clock gate at both levels. Sign-off holds it at 0 in ``func`` mode
and times it as a signal in ``shift`` mode, at the 10 ns period with the
scan ports' budgets, setup at SS and hold at FF: these paths carry the
turns from shift to capture and back of every pattern. The flow leaves it
free in both modes, so that hold repair sees these paths too.
Shifting runs at 100 MHz, so an 800-flop chain loads in 8 us.

Floorplan
---------

Cell count
~~~~~~~~~~

The requirements estimated about 25,000 cells for each slice and 14,000
for the top, about 214,000 in all. The RTL of the freeze (commit 8d12ad7)
synthesizes at ``BUCKETS`` = 16, the smallest size accepted, to 34,720
cells for each slice and 23,826 for the top, 301,586 in all. The laid-out
design holds 351,969 placed cells, 39,831 in each slice (runs, slice-10)
and 33,321 in the top (runs, top-12). These are the cells that the
function needs at this size. No function was left out to reach them, and
none were added beyond the flow's buffers and ties and the spare gates of
U1.

The tables count the synthesized netlist and the final database of each
level by the first level of the instance names. Placed cells are standard
cells without fillers and taps. The buffers inserted by placement, clock
tree synthesis and repair are counted in rows of their own, wherever they
sit in the hierarchy. Every flop is kept as a scan flop, so the flop
counts hold for both columns.

.. list-table::
   :header-rows: 1
   :widths: 20 12 9 11 48

   * - Slice unit
     - Synthesized
     - Flops
     - Placed
     - Cells taken by
   * - ``sweep/``
     - 9,386
     - 989
     - 8,738
     - The 16 summaries and their lowering on every row write, the
       pointer's compare, the scan pipeline with its forwarding select,
       and the rearm queue of eight rows
   * - ``arbiter/``
     - 8,351
     - 1,707
     - 7,736
     - The write buffers (two 128-bit rows a bank) and drained-row
       registers, the pick among the four oldest entries against the table
       of rows in flight, and the bank slots
   * - ``update/``
     - 8,100
     - 1,444
     - 7,401
     - The forwarding muxes of U1 over the W register, buffers,
       drained-row registers and SRAM data of four banks, the 128-bit
       stage registers, the RTT and RTO arithmetic, the four deadline sums
       and the slice's copy of the registers
   * - ``ingress/``
     - 6,509
     - 1,193
     - 5,491
     - The 16-entry FIFO of 64-bit words with two writes and one read a
       cycle, the window of the four oldest entries and the lane input
       registers
   * - ``expiry/``
     - 2,289
     - 451
     - 2,180
     - Eight 48-bit expiry words, the claim and credit counts and the
       output register
   * - ``bank[k].sram_gate/``
     - 4
     - 0
     - 4
     - The four SRAM clock gates
   * - Slice module
     - 81
     - 22
     - 68
     - The ``ts_now`` register and glue
   * - Clock tree buffers
     -
     -
     - 1,534
     -
   * - Hold buffers
     -
     -
     - 4,663
     -
   * - Repair and port buffers
     -
     -
     - 1,932
     -
   * - Scan chain end buffers
     -
     -
     - 20
     -
   * - Spare gates and ties
     -
     -
     - 64
     - 32 spare gates among the U1 cells, each with a tie cell
   * - Total
     - 34,720
     - 5,806
     - 39,831
     -

The slice's flow removes the 3,071 synthesis buffers before placement,
so its units hold fewer cells once placed. The 256 tie cells that repair
adds are counted with their units.

.. list-table::
   :header-rows: 1
   :widths: 24 12 9 11 44

   * - Top unit
     - Synthesized
     - Flops
     - Placed
     - Cells taken by
   * - ``merge/``
     - 8,295
     - 1,516
     - 8,295
     - The four-entry buffer of each slice, the response buffers and the
       round robin of each stream
   * - ``ingress0/``, ``ingress1/``
     - 2,137 each
     - 291 each
     - 2,137 each
     - The skid register of each event port, holding the event word and
       its ``now``
   * - ``config_registers/``
     - 1,803
     - 268
     - 1,803
     - The configuration registers, the decode and the responses
   * - ``steer/``
     - 1,637
     - 211
     - 1,637
     - The sample, the lane words, a credit counter for each slice and the
       grant decision
   * - ``gen_pair[0].station/`` to ``gen_pair[3].station/``
     - 1,377, 1,556, 1,733, 1,900
     - 344, 426, 508, 590
     - 1,377, 1,556, 1,733, 1,900
     - The lane, timestamp, credit and response registers, and two more
       expiry words at each pair northward
   * - ``egress0/``, ``egress1/``
     - 526 each
     - 99 each
     - 526 each
     - The skid register of each expiry port
   * - ``ts_broadcast/``
     - 164
     - 45
     - 164
     - The timestamp capture and the middle stage
   * - Top module
     - 35
     - 1
     - 28
     - The registered slice reset and the masks on the slices' credits and
       expiry words
   * - Clock tree buffers
     -
     -
     - 566
     -
   * - Hold buffers
     -
     -
     - 6,312
     -
   * - Repair and port buffers
     -
     -
     - 2,610
     -
   * - Scan chain end buffers
     -
     -
     - 14
     -
   * - Total
     - 23,826
     - 4,689
     - 33,321
     -

The top's flow keeps the synthesis buffers, so each of its units holds as
many cells placed as synthesized. The top module has lost the seven
tie-off buffers of the scan outputs (runs, top-07).

The clock-gated slice RTL of section Clock gating and idle synthesizes to
34,620 cells and 4,496 um2 of cells (34,624 cells with the four banks, as
the synthesis report counts them). It has not been laid out, so the placed
figures above are those of the frozen RTL.

Slice outline
~~~~~~~~~~~~~

The slice is a rectangle of about 1.6 to 1 with its long side on the spine.
Utilization is standard-cell plus macro area over core area. The outline
was sized for 54% at the start from the synthesis at RTL freeze, and the
slice's floorplan settings (``flow/tmr_slice/settings.tcl``) now give the
core and its margin as fixed numbers instead of deriving them from each
synthesis.
An RTL change or an ECO therefore keeps the outline, the pins and the bank
places, and the top keeps its slice places. The floorplan check fails a
slice whose core or die differs from the table by more than 0.001 um, or
whose synthesized cells and banks would start above 60% utilization. The
clock-gated RTL starts at 53.9%.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Size
     - Derivation
     - Value
   * - Macro area
     - 4 x 16.72 x 84 um (macro LEF)
     - 5,618 um2
   * - Cell area
     - synthesized netlist at RTL freeze, ``BUCKETS`` = 16
     - 4,504 um2
   * - Core area
     - (5,618 + 4,504) / 0.54
     - 18,744 um2
   * - Core width
     - square root of 18,744 / 1.6 = 108.237 um, rounded up to the
       0.054 um site
     - 108.270 um
   * - Core height
     - 18,744 / 108.270 = 173.127 um, rounded up to the 0.270 um row
       (642 rows)
     - 173.340 um
   * - Core
     - 18,767.5 um2, 53.9% utilization at the start
     - 108.270 x 173.340 um
   * - Bank block
     - 4 x 16.72 + 2 x 9 um channels, by 84 um
     - 84.88 x 84 um
   * - Logic band
     - 108.270 x (173.340 - 84)
     - 108.27 x 89.34 um
   * - FIFO strip
     - (108.270 - 84.88) x 84
     - 23.39 x 84 um
   * - Slice die
     - core and a 1.08 um margin (four rows) on every side
     - 110.430 x 175.500 um
   * - Die area
     - 110.430 x 175.500
     - 19,380.5 um2

::

   north                                       spine edge (east in R0)
        +---------------------------------------+
        | logic band (108 x 89 um): arbiter,    |  expiry, ts_value pins
        | update pipeline, sweep, expiry queue  |
        +----+----+----+----+----+----+---------+  clk
        | B0 | ch | B1 | B2 | ch | B3 | FIFO    |
        | MY |    | R0 | MY |    | R0 | strip   |  lane pins
        +----+----+----+----+----+----+---------+
   outer edge (west in R0)                     south

The macro has its 267 signal pins on M4 along one long edge, and its
address and control pins at the north end. The four banks stand upright in
the south-west corner of an R0 slice. B0 (MY) and B1 (R0) face each other
across one channel, B2 (MY) and B3 (R0) across the other, and B1 and B2
abut back to back. Each channel is 9 um wide and free of cells. It takes
the 534 signal pins of its two macros on 250 M3 and 187 M5 tracks, and the
rest leave north over the macros on M5 after a short M6 jog, since the
macros block only M1 to M4. The update pipeline sits in the logic band
right above the channels, and the FIFO fills the strip between the bank
block and the spine edge.

Every signal pin is on the spine edge. Lane pins and ``lane_credit`` are in
the southern half beside the FIFO, and the expiry pins, ``exp_credit`` and
``ts_value`` in the northern half beside the logic band, with ``clk`` at
the middle. The slice routes on M1 to M6 and has its supply pins on M6.

Top-level outline
~~~~~~~~~~~~~~~~~

Even slices sit west of the spine in R0 and odd slices east of it in MY,
so every slice's pins face the spine. Station Sk sits in the spine beside
pair k. The ingress, steering, configuration and timestamp capture share
the south end of the spine with S0, and the merge and egress share the
north end with S3. The top's floorplan takes the slice's die from the
slice's abstract, so the top's outline is fixed with the slice's.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Size
     - Derivation
     - Value
   * - Slice
     - frozen slice die (section Slice outline)
     - 110.430 x 175.500 um
   * - Spine width
     - about 500 vertical signals at the busiest cut, at about 18 usable
       tracks per um of M5 and M7, 30 um rounded up to the site
     - 30.024 um
   * - Channels between pairs
     - 19 rows, no signal crosses them
     - 5.13 um
   * - Border
     - 19 rows, holding the ports
     - 5.13 um
   * - Die width
     - 5.13 + 110.430 + 30.024 + 110.430 + 5.13
     - 261.144 um
   * - Die height
     - 5.13 + 4 x 175.500 + 3 x 5.13 + 5.13
     - 727.650 um
   * - Die area
     - 261.144 x 727.650
     - 190,021 um2

The busiest cut of the spine is just north of S3, where the eight expiry
words (392 signals), two responses (98) and the southbound credits pass.
Just north of S0 the two lanes, the timestamp, the responses and the scan
wires of six slices come to about the same. M5 has 20.8 and M7 15.6
tracks per um, and about half of each is left after the supply straps and
pin access, so 500 signals need 28 um. The top's cells take 3,387 um2
after the scan swap and 4,445 um2 placed and repaired (runs, top-12),
about a fifth of the 21,539 um2 spine, so wiring sets its width. The flow
widens the spine only when its busiest stretch would pass 50% utilization,
which needs 2,635 um2 against the 1,643 um2 of pair 3's stretch. Every
slice pin faces the spine, so the channels carry no signals and are kept
at 5.13 um against a limit of 10 um. The border holds the top's pins,
which are placed on the south and north edges centred on the spine (405
pins over 38.9 um at the south edge, 100 over 9.6 um at the north edge).

The top routes signals on M1 to M7. M8 and M9 carry its supply grid, which
reaches each slice's M6 supply pins by stacked vias and is fed from M9 at
points 50 um apart on each rail, standing for the chip's bumps.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 2.5% per rail is shared out. The
slice gets 1.0%, from its M6 pins to its cells, and the top 1.5%, from the
feed points to the slice pins and the top's own cells. The top takes
the larger share because its grid carries the current of all eight slices,
including 32 SRAMs at 1.8 mW each (57.6 mW), to the via stacks. Inside a
slice the current of every cell reaches an M6 strap within a few um, so
its drop is local.

Verification
------------

A reference model predicts every expiry and response from the event
and timestamp streams, and the self-checking bench ``tb/wabash_tmr_tb.sv``
compares the RTL with it. Each run is chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives
   * - ``workload``
     - Both streams present events every cycle to uniformly random
       connections. Prints ``FIGURE events_per_cycle`` (at least 1.98),
       checks the 16-cycle latency and gives the full-load activity.
   * - ``slice_banks``
     - Both streams saturate one slice with random banks, then both aim
       at a slice that holds one credit. Prints the rate (one a cycle).
   * - ``slice_onebank``
     - Distinct rows of one bank of one slice, with due timers in the
       same bank. Prints the rate (one every two cycles).
   * - ``slice_oneconn``
     - Events for one connection. Prints the rate (one every six cycles).
   * - ``idle``
     - Lone due timers at random phases of the sweep (their expiry delay),
       keepalive rearming, then every connection armed with no events for
       10,000 cycles, which gives the idle activity.
   * - ``reset``
     - Reset in mid-traffic with ``valid`` high in the cycle it falls, and
       an access in the first ready cycle.
   * - ``config``
     - Every register, refused writes (2^20 + 1, ``ID``, bad addresses),
       a write arriving with all credits at zero, writes against events
       on both streams.
   * - ``karn``
     - Timeout, ACK of the retransmission, new data and its ACK. Fast
       retransmit. Zero send time and zero echo.
   * - ``storm``
     - An expiry storm with a register read, checking the response's
       latency.
   * - ``bursts``
     - Bursts after idle gaps, with the timestamp seen by every slice.
   * - ``cases``
     - Directed cases written in the testbench, among them a replay of
       each model counterexample.
   * - ``random``
     - A random mix of every event type and the timestamp.

In every run and after every reset, the bench checks that neither
``evtN_ready`` is high while ``rst_n`` is low, and that both rise in the
same cycle, 281 cycles after the first cycle with ``rst_n`` high (section
Reset).

A miter in ``tests/cases/idle_miter`` checks the slice's root gate and its
lane gates. It runs two slices on the same random stimulus, one with
``slice_enable`` and both lane gates forced open, through long idle spells,
slow ticks, events in any cycle and resets of one to three cycles, one of
them with the gate closed and the timestamp at its reset value. It compares
every output and the state of every ungrouped register in every cycle, and
checks that ``lane_credit`` and ``exp_valid`` are low after every edge at
which the slice sees ``rst_n`` low.

Two Murphi models check the rules above before the slice RTL is relied
on, and ``make model`` runs them outside CI. ``model/timer_protocol.m``
follows the timer protocol of one connection at the message level.
``model/slice_pipeline.m`` follows the slice pipeline cycle by cycle with
two rows in one bank and one in another, one bucket, the table of rows in
flight, the write buffer, the drained-row register, forwarding, the sweep
and the summary. Both check that no update is lost, that operations on a
row apply in order, that a due timer always expires and an unarmed one
never does, and that nothing deadlocks.

Every simulation uses the project's own model of ``fakeram_256x128``,
written from its Liberty, in which a write replaces the word. The kit's
Verilog model ORs each write into the stored word, which would make a row
impossible to clear.

Changes from the first plan
---------------------------

A1. Event time and sample at the top
   The first plan took the sample from the slice's timestamp as the event
   passed U1, so a row depended on how long the event had waited and no
   reference model could predict it exactly. The echo also made each FIFO
   entry 96 bits. Now each event takes ``now`` at its acceptance edge, the
   top computes the sample and the echo-zero bit, and the lane word is 64
   bits. The slice's ``ts_value`` port is 22 bits and feeds only the sweep
   and rearm operations.

A2. Expiry path of its own
   In the first plan the slices' words joined one chain per column at the
   stations, where a slice's word competed with words from the south for
   the slot. Now every station passes the words from the south in their own
   slots and adds its pair's, the merge at the north edge buffers four
   words per slice, and credits control both the expiry words and the
   responses.

A3. Forwarding after a drain
   Operation B issued seven cycles after A on one row. A's row left the
   write buffer for the SRAM in the cycle between B's read and B's U1, so
   B's U1 found it in neither the W register, the buffer nor its read data.
   Each bank now keeps the row it wrote in the previous cycle, and U1
   forwards from it after the buffer.

A4. Scan reads are forwarded
   A scan read of a row whose write was still in the W register or the
   write buffer read the old word, and a newly armed deadline dropped out
   of the summary. The scan's compare stage now uses the forwarding select
   of U1.

A5. Scan reads cannot be starved
   Events to distinct rows of one bank at one every two cycles left that
   bank no free cycle, so a scan never finished. A scan read that has
   waited 64 cycles now takes its bank's next read slot ahead of events.

A6. No-sample marker
   With ``srtt`` = 0 as the marker, a measured RTT of zero could not be
   told from no sample. Now ``rttvar`` = 0x3FFF marks no sample, ``OPEN``
   writes it, and computed variances saturate at 0x3FFE.

A7. Karn's rule after fast retransmit
   A fast retransmit left the retransmitted flag clear, and a later ACK
   took an ambiguous sample. The ``RETX`` flag of ``TRANSMIT`` now sets the
   flag for every retransmission.

A8. Keepalive rearms
   A keepalive expiry disarmed its timer, so the host could not count an
   idle time longer than the largest interval over several expiries. A
   keepalive expiry now rearms at ``now_s + KEEPALIVE``, and only a
   delayed-ACK expiry disarms.

A9. One expiry word per rearm operation
   A row with two timers due at once would have needed two words from one
   operation. The word now carries the mask of every due timer, the backoff
   after the expiry and ``now_s[21:0]``.

A10. Credits after the post-reset clear
   The first plan held credits at zero during the clear but did not say
   how the top learns that every slice has finished. Each slice now
   returns its 16 lane credits after the clear, and the top raises
   ``evtN_ready`` once every slice has returned all 16. A slice starts with
   four expiry credits.

A11. Expiry valid without the reset AND
   The first plan ANDed ``expN_valid`` with ``rst_n``. The reset pin is at
   the south edge and the expiry ports at the north edge, so the 250 ps
   reset budget, the placed and buffered trip of about 700 um (782 ps at
   SS) and the 590 ps output budget did not fit in the period: the placed
   top missed by 482 ps on that path alone (runs, top-03). ``expN_valid``
   now comes from the egress register alone, which clears at the first edge
   with ``rst_n`` low. A word shown in that cycle is not a transfer by the
   interface's definition, and since the design keeps no copy of it, a
   receiver that takes it anyway gets a correct expiry once. The AND stays
   on ``evtN_ready``, where a word taken in that cycle would be lost.

A12. Clock gating at the slice root and a sweep that waits
   The laid-out design drew 34.7% of its full-load power at idle. In each
   slice the clock tree ahead of the 32 group gates also clocked 378
   registers, and the sweep read a summary every cycle with the timestamp
   still. Each slice now has a root gate ahead of every register, the
   sweep waits after a pass that can find nothing new, and the top's units
   on the free clock get gates of their own.

RTL freeze
----------

The RTL was frozen at commit 8d12ad7, and both levels were laid out from
it. After the freeze, an RTL change needs a reason from a sign-off report,
a review or a failing test, and its commit message must name that reason.

One change has been made after the freeze, the clock gating of section
Clock gating and idle (change A12). Its reason is the idle-power
measurement of the project checks on the final layouts, section Idle
power, which read 34.7% of full load against the 15% limit on the laid-out
design. Both
levels must be laid out again from the changed RTL, and every sign-off
figure taken from the frozen layout is superseded by that run.

ECO E1. Zero echo takes Karn's path
-----------------------------------

Interop testing with storage targets calls for one change after the RTL
freeze: a timestamp echo of zero counts as absent. A ``SEGMENT`` whose echo
is zero is handled exactly as one on a connection without timestamps, so
the retransmitted flag and the send time decide the sample and the
backoff. Because the send time is then zero, which means that none was
recorded, such a segment never gives a sample and always keeps
``backoff``. A non-zero echo behaves as before. The rule is given in the
Wabash-TMR interface, sections Event time and RTT sample and Event
outcomes.

The change is confined to the path choice in U1 of the update pipeline
(``tmr_update_pipe``). The top already notes a zero echo and carries it to
the slice as bit 29 of the lane word, and the arbiter already passes that
bit to the pipeline with the sample, so no port, lane word or unit of the
top changes. The sample is valid when all of the following hold:

* the operation is a ``SEGMENT`` on an open row with ``ACK_NEW`` set,
* the echo-zero bit is clear,
* ``ts`` is set, or ``retx`` is clear.

Before the change the echo-zero bit was tested only on Karn's path. Now it
gates both paths, which changes only the few gates in front of the register
``u2_sample_valid``, and the spare gates among the U1 cells are there for
that.

Delivery
~~~~~~~~

The frozen RTL, bench and flow scripts stay as they are, and ``make`` still
rebuilds the frozen layout. The change is the patch ``eco/zero_echo.patch``
against the repository root, which alters the pipeline's sample rule, the
reference model's sample rule and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it does
   * - ``make eco-src``
     - Copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies the
       patch there with ``patch -p1``. It fails, and leaves no copy, if
       any hunk needs fuzz or does not apply. Offsets are accepted.
   * - ``make eco-bench``
     - Runs ``eco-src``, builds the testbench from the patched copy with
       Verilator and runs all twelve runs. ``ECO_TESTS`` selects fewer.
   * - ``make eco-src-selftest``
     - Alters one context line of the patch, which ``patch`` would still
       apply with fuzz, and checks that ``eco-src`` refuses it and leaves no
       copy.

The sign-off configurations ``signoff/tmr_slice_eco.toml`` and
``signoff/wabash_tmr_eco.toml`` include the same locked limits as the
frozen ones and read the patched copy through ``designs/tmr_slice_eco.json``
and ``designs/wabash_tmr_eco.json``, so you must run ``make eco-src``
before them. Their layout files are the ECO's own builds under
``build/tmr_slice_eco`` and ``build/wabash_tmr_eco``. Their ``[frozen]``
tables compare each ECO layout with the frozen final database of its level
and hold the outline, the pins and the placement of every cell.

Verification
~~~~~~~~~~~~

The patch changes the reference model's rule in the same way, and adds
these cases to the ``karn`` run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Expected outcome
   * - Zero echo with timestamps after a timeout (``retx`` set, backoff 1,
       sample of 7 before)
     - No sample, backoff 1, retransmission timer at ``now + 42``
   * - The same after ``TRANSMIT`` with ``NEW_TIMED`` (``retx`` clear)
     - The same
   * - Zero echo with ``ACK_NEW``, ``ALL_ACKED`` and ``DATA``, ``retx`` set
     - No sample, and the backoff of 1 shows in the delayed-ACK expiry
       word
   * - Zero echo with timestamps before any sample
     - ``rttvar`` stays 0x3FFF and the timer is armed at ``RTO_INIT``
   * - Non-zero echoes with ``retx`` set: a sample of 9, an echo of
       0x8000_0000 and an echo of 1
     - Samples of 9, 0 and 4,095 on the timestamp path, backoff 0
   * - Zero echo without timestamps, then a send time of 6 ticks ago
     - No sample, then a first sample of 6
   * - Zero echo on 115 connections whose retransmission timers come due
       together, one connection per offset from 10 cycles before to 104
       after the deadline reaches ``ts_value``, so that some event meets
       the sweep's rearm of its row in the same cycle
     - No sample in either order of event and rearm, and a further
       expiry of every connection at its new deadline, 21 or 42 ticks out
   * - Random ``SEGMENT`` and ``TRANSMIT`` traffic for 4,000 cycles on 48
       connections with timestamps, a quarter of the segments with a zero
       echo, with expiries, retransmissions and moving time
     - Every expiry matches the reference model

Run alone against the unpatched RTL, each zero-echo case fails, while the
cases with a non-zero echo and without timestamps pass as before.

The patch also adds one case to the ``karn`` run that is not about the echo.
In every slice a row comes due 10 ticks out and another row of the same
bucket 40 ticks out, with no write to the bucket in between, so the second
row expires only if the scan that found the first kept its deadline in the
summary. The case runs twice, 2^21 ticks apart, after two jumps of 2^20
ticks that find every armed timer due. A stuck enable of the scan's merge
register (``mg_deadline`` in ``tmr_sweep``) in one slice passed every
earlier run and fails this case.

Layout
~~~~~~

``make eco-layout`` builds both ECO layouts from the frozen ones.
``make signoff`` builds and signs them off with the frozen design and E2,
and ``make signoff-eco`` does so for E1 alone, with the frozen design
built first where the build folder lacks it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it does
   * - ``make slice-eco``
     - Synthesizes the patched copy with the slice's own settings
       (``build/tmr_slice_eco/1_synth.v``). On the frozen slice's routed
       database it then finds the registers whose input cone differs from
       the new synthesis, copies their new cones into the database (a spare
       gate of the same function where one is free), removes the gates that
       nothing reads any more, and legalizes the new cells with every other
       cell locked. ABC proves the edited netlist equal to the new
       synthesis before any routing. The same edit is then routed: the
       wires of every changed net are taken off, and the changed nets are
       routed globally and in the detailed router's first two passes, which
       may also rewire unchanged nets near a marker. No marker of the
       router's may name a changed net. The slice's own fill stage, GDS and
       views at SS, TT and FF follow in ``build/tmr_slice_eco``.
   * - ``make top-eco-layout``
     - Requires the ECO slice's abstract to equal the frozen slice's byte
       for byte, so that no top wire or pin can change. It then runs the
       top's threshold-voltage ECO on the frozen top's final database with
       the ECO slice's views, which swaps cells for their twins of another
       threshold voltage only where the new views call for it, and writes
       ``build/wabash_tmr_eco`` with its GDS and the ECO slice's layout.

The slice's change uses the spare gates among the U1 cells where their
function fits, so that the ``frozen`` check holds the outline, the pins
and the placement of the frozen layout. The four cells that the edit
removes are listed under that check's ``except`` with their reason. The
ECO's sign-off configurations also hold it to its own targets: at most five
cells added, none moved and at most 100 nets with changed wires at the
slice, and none of these at the top.

ECO E2. A zero-window probe answers a delayed ACK
-------------------------------------------------

A second change arrives once the base layers of the E1 slice are frozen,
so it must be made in metal alone. The transmit pipeline does not set
``ACK_SENT`` on a zero-window probe, although every probe carries an
acknowledgment and so answers a pending delayed ACK. From E2 on, a
``TRANSMIT`` with ``PROBE`` disarms the delayed-ACK timer exactly as one
with ``ACK_SENT`` does. Every other outcome stays as it is, E1 included.
The rule is given in the Wabash-TMR interface, section Event outcomes.

Both flags are registered in U5 of the update pipeline, where the row's
next value is assembled, so the change is a few gates in front of the
register that takes the ``arm_ack`` bit of the write data
(``w_data[5]``). It needs no new register, no port and no change at the
top.

Delivery
~~~~~~~~

E2 is the patch ``eco/probe_ack.patch``, which applies after
``eco/zero_echo.patch`` and alters the pipeline's ``TRANSMIT`` rule, the
reference model's rule and the testbench. The E1 targets stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it does
   * - ``make eco2-src``
     - Copies ``rtl/`` and ``tb/`` to ``build/eco2/src`` and applies both
       patches there in order, with the same rules as ``make eco-src``.
   * - ``make eco2-bench``
     - Builds the testbench from the E2 copy and runs every run.

Verification
~~~~~~~~~~~~

The patch adds the ``probe`` run to the testbench with the cases below.
Sign-off takes at most twelve runs of a bench, so the designs' list runs
it after ``karn`` in the same simulation (``+test=karn +then=probe``),
with a reset between them; ``+test=probe`` runs it alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Expected outcome
   * - ``TRANSMIT`` with ``PROBE`` while the delayed-ACK timer is armed
     - The timer is disarmed and never expires, and the persist timer is
       armed as before
   * - The same with the delayed-ACK timer disarmed
     - The timer stays disarmed
   * - ``TRANSMIT`` with ``PROBE`` and ``ACK_SENT``
     - The timer is disarmed, as with either flag alone
   * - ``TRANSMIT`` with ``PROBE`` on a closed connection
     - Nothing changes
   * - ``TRANSMIT`` with ``PROBE`` that waits to issue while the sweep's
       rearm of the same row issues with the delayed-ACK timer due (two
       operations on one row issue at least six cycles apart, so this is
       the closest they meet), in either order
     - Either order stands, as for any event and rearm: the timer ends
       disarmed and is reported at most once
   * - ``TRANSMIT`` with ``PROBE`` followed in the next cycle by a
       ``SEGMENT`` with ``DATA`` on the same row
     - The segment arms the delayed-ACK timer again at ``now + DACK``
   * - Random ``SEGMENT`` and ``TRANSMIT`` traffic with probes and zero
       echoes mixed in
     - Every expiry matches the reference model

Run against the E1 RTL alone, the cases that disarm the timer with
``PROBE`` alone fail, and the others pass.

The patch also changes one case of the ``karn`` run. The case
``intervals_in_every_slice`` armed the delayed-ACK timer with a
``SEGMENT`` and then sent a ``TRANSMIT`` with ``PROBE``, after which it
expected the delayed ACK to expire. From E2 on that probe disarms it, so
the case now sends the ``TRANSMIT`` first and the ``SEGMENT`` after it,
which arms the same four timers at the same deadlines.

Layout
~~~~~~

E2 is made in metal alone on the E1 slice's final database. The flow
synthesizes the E1+E2 sources, finds the register whose input cone
differs, and builds the new cone from the free spare gates among the U1
cells, composed from the spare types present where none has the exact
function. No cell is added, removed, resized or moved, taps and fillers
included, so only wires and vias change. The changed nets are then routed
with the clock tree's non-default rules taken off the clock nets for the
router and put back with those nets' own wires afterwards, since the
router, reading a routed database back, checks the pieces that it tapered
near the pins at the rule's doubled spacing. The GDS and the slice's views
at SS, TT and FF are written in ``build/tmr_slice_eco2``. The top is assembled on the E2 slice's views
without moving any instance or top-level pin, as for E1, in
``build/wabash_tmr_eco2``.

The sign-off configurations ``signoff/tmr_slice_eco2.toml`` and
``signoff/wabash_tmr_eco2.toml`` include the same locked limits. The
slice's ``[frozen]`` table compares it with the E1 slice's final database
and keeps its base layers, outline and pins, and its goals allow no cell
added, moved or resized.
