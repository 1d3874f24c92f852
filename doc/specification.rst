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
     - one per gated group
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

The sweep pointer visits one summary a cycle, so every summary is visited
once per ``BUCKETS`` cycles (16 cycles, 18.8 ns, at ``BUCKETS`` = 16). A
summary is read in one cycle and compared with ``now_s`` in the next. A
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

``now_s`` is the slice's registered copy of its ``ts_value`` port. The
timestamp is captured in the ungated register of ``tmr_ts_broadcast`` at
the south edge, passes one stage at the middle of the spine, and from there
one stage in each station. Every slice therefore sees the same latency.
The slice's ``ts_value`` port carries the top's ``ts_value`` delayed by
three cycles, and ``now_s`` is four cycles behind the top's port.

Expiry delay
~~~~~~~~~~~~

The table gives the longest time from the first cycle in which the top's
``ts_value`` holds a due tick to the cycle in which the expiry word is
taken at the port. It holds for a timer alone in an idle design and a
scheduler that holds ``expN_ready`` high. Each step starts in the cycle in
which the one before it ends. Steps 2 and 4 are the only waits, and each
can be zero.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Step
     - Rule
     - Cycles at 16
   * - 1. Timestamp to ``now_s``
     - 4
     - 4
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
     - ``BUCKETS`` + 1024/``BUCKETS`` + 25
     - 105

That is 105 cycles (123 ns) at ``BUCKETS`` = 16, and 89 and 105 cycles at
32 and 64. A slice of pair k passes 4 - k stations, so pair 3 is three
cycles faster. When the bucket is compared as soon as ``now_s`` reaches the
tick and the timer is in the first row read, the delay is 27 cycles for
pair 0.

The ``idle`` bench run (``+test=idle``) times 32 lone timers at random
phases of the sweep and 32 more beside freshly written rows, and prints the
worst of each as ``FIGURE lone_timer_delay_cycles`` and
``FIGURE lone_timer_pairs_delay_cycles`` against a bound of 114 cycles.
Under Verilator 5.046 the default seed gave 99 and 95 cycles, and seeds 1
to 40 (``+verilator+seed+N``) gave worst figures from 89 to 105. The 105
cycles of seed 27 are the worst case of the table: a slice of pair 0, its
bucket compared 15 cycles after ``now_s`` reached the tick, and the timer
in the last row read.

Under a flood of events to one bank, each scan read of that bank can wait
64 cycles before it takes the bank ahead of events, and a cycle or two more
for room in the write buffer. That adds a little over 64 x 256/``BUCKETS``
cycles (1,024 at 16). The bank-flood case of the ``cases`` bench run
measured 1,053 cycles from the deadline to the word
(``FIGURE bank_flood_expiry_delay_cycles``). When many buckets fall due at
once, their scans run one after another. When the expiry path backs up,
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
copy is low. Its credit and expiry counts then start from their reset
values on both sides, and nothing that a slice sent before its reset
reaches the top.

While ``rst_n`` is low, ``evtN_ready`` is low, because it is a register
ANDed with ``rst_n`` at the port, so no event is accepted in a cycle in which
``rst_n`` is low, not even the first. ``expN_valid`` comes from its register
alone and falls one cycle after ``rst_n``. A word shown in that first cycle
is no transfer, and the design keeps no copy of it (change A11).

After its reset ends, each slice writes zero to its 1,024 rows, one row in
every bank a cycle for 256 cycles, and clears its summaries in the same
window. It then returns its 16 lane credits, one a cycle. The steering
raises ``evtN_ready`` only once every slice has returned all 16, about 280
cycles after ``rst_n`` rises (256 + 16 cycles and the credit path of the
far pair). A slice starts with four expiry credits, and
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

Clock gating and idle power
---------------------------

The update pipeline, the FIFO, the summaries and the SRAM clocks of each
slice, each spine station and each timestamp stage sit behind a
``tmr_clock_gate``. The gates of the top are placed near the clock root.
A station's gate is enabled while the station holds a valid word or a
valid word arrives at its input, so the first word after an idle spell is
captured. The timestamp's change flag is derived from the ungated capture
register and travels with the value, and each stage is enabled by the flag
at its input. In the shift mode ``scan_en`` opens every gate.

With all connections armed and no events, only the clock trunk and the tree
up to the gates, the sweep pointer, the summary compare, the capture
register and a few control registers toggle. The timestamp stages toggle
once per tick. Standard-cell power in that state must be at most 15% of
that at full load, measured over 10,000 cycles, with the activity of the
``idle`` and ``workload`` bench runs.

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
Shifting runs at 100 MHz, so an 800-flop chain loads in 8 us.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a rectangle of about 1.6 to 1 with its long side on the spine.
Utilization is standard-cell plus macro area over core area, starting at
54%. The cell area is estimated until the first synthesis replaces it, and
the outline is then frozen with the pins.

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
     - 25,000 cells at about 0.12 um2 (estimate)
     - 3,000 um2
   * - Core area
     - (5,618 + 3,000) / 0.54
     - 15,959 um2
   * - Core
     - 1.6 to 1, long side on the spine
     - 100 x 160 um
   * - Bank block
     - 4 x 16.72 + 2 x 9 um channels, by 84 um
     - 85 x 84 um
   * - Logic band
     - 100 x (160 - 84)
     - 100 x 76 um
   * - FIFO strip
     - (100 - 85) x 84
     - 15 x 84 um
   * - Slice die
     - core and a 2 um border
     - 104 x 164 um

::

   north                                       spine edge (east in R0)
        +---------------------------------------+
        | logic band (100 x 76 um): arbiter,    |  expiry, ts_value pins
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
north end with S3.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Size
     - Derivation
     - Value
   * - Spine width
     - about 500 vertical signals at the busiest cut, at about 18 usable
       tracks per um of M5 and M7
     - 30 um
   * - Channels between pairs
     - no signal crosses them
     - 5 um
   * - Die width
     - 5 + 104 + 30 + 104 + 5
     - 248 um
   * - Die height
     - 5 + 4 x 164 + 3 x 5 + 5
     - 681 um

The busiest cut of the spine is just north of S3, where the eight expiry
words (392 signals), two responses (98) and the southbound credits pass.
Just north of S0 the two lanes, the timestamp, the responses and the scan
wires of six slices come to about the same. M5 has 20.8 and M7 15.6
tracks per um, and about half of each is left after the supply straps and
pin access, so 500 signals need 28 um. The top's estimated 14,000 cells
(about 1,700 um2) fill less than a fifth of the spine at 54%, so wiring
sets its width. Every slice pin faces the spine, so the channels carry no
signals and are kept at 5 um, half the specification's 10 um limit. A
5 um border holds the top's pins, which are placed on the south and north
edges centred on the spine.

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

RTL freeze
----------

The RTL is frozen at commit 8d12ad7, the last commit that changes
``rtl/``. Both levels are laid out from it. After the freeze, an RTL
change needs a reason from a sign-off report, a review or a failing test,
and its commit message must name that reason. The idle-power miss
(section "Clock gating and idle power") is such a reason, and the changes
that would answer it are listed in the README's open items. They were not
made before this layout.
