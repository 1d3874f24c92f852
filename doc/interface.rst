Wabash-TMR interface
====================

Wabash-TMR keeps four TCP timers for each of 8,192 offloaded connections.
The receive and transmit offload pipelines tell it about segments on two
event streams, and it tells the transmit scheduler about expired timers on
two expiry streams. Configuration packets share the event streams and are
answered on the expiry streams. This document gives what you see at the
ports of the top level, ``wabash_tmr``, and of the hardened slice,
``tmr_slice``, in enough detail to build a checker from it.

Conventions
-----------

All ports are synchronous to the rising edge of ``clk``. A stream transfer
happens at a rising edge at which ``valid`` and ``ready`` are both high and
``rst_n`` is high. A sender must hold ``valid`` and the data stable until the
transfer. A tick is one step of ``ts_value``. Sums and differences of
deadlines are modulo 2^22. Fields marked reserved are ignored on input and
are driven to zero on output.

Top-level ports
---------------

==================  =====  =====  ===========================================
Port                Dir    Width  Function
==================  =====  =====  ===========================================
``clk``             in     1      Clock, 850 MHz in functional mode
``rst_n``           in     1      Synchronous reset, active low
``evt0_valid``      in     1      Event stream 0 word valid
``evt0_data``       in     96     Event stream 0 word
``evt0_ready``      out    1      Event stream 0 ready
``evt1_valid``      in     1      Event stream 1 word valid
``evt1_data``       in     96     Event stream 1 word
``evt1_ready``      out    1      Event stream 1 ready
``ts_value``        in     32     Timestamp clock, one step per tick
``exp0_valid``      out    1      Expiry stream 0 word valid
``exp0_data``       out    48     Expiry stream 0 word
``exp0_ready``      in     1      Expiry stream 0 ready
``exp1_valid``      out    1      Expiry stream 1 word valid
``exp1_data``       out    48     Expiry stream 1 word
``exp1_ready``      in     1      Expiry stream 1 ready
``scan_en``         in     1      Scan shift enable, 0 in functional mode
``scan_in``         in     N      Scan chain inputs, N = 8 K + T
``scan_out``        out    N      Scan chain outputs
==================  =====  =====  ===========================================

K = 10 is the slice's scan chain count and T = 7 the top level's own chain
count, so N = 87. The specification derives both from the first synthesis. Bits
``[8K-1:0]`` of the top's scan ports belong to the slices, slice ``s``
owning bits ``[K(s+1)-1:Ks]``. The top's own chains use the bits above.

``evtN_ready`` is a register ANDed with ``rst_n``, so that no event is
accepted in a cycle in which ``rst_n`` is low. ``expN_valid`` comes straight
from a register that clears at the first edge at which ``rst_n`` is low. In
that first cycle it can still be high, but no transfer happens because
``rst_n`` is low, and the design keeps no copy of the word. A receiver that
ignores ``rst_n`` and takes the word gets a correct expiry or response
once, never twice. ``ts_value`` is captured in a register before any
logic uses it. ``expN_ready`` drives only the enables of the egress
registers, so it has no combinational path to any output.

Each event port has a two-word skid buffer. ``evtN_ready`` falls only when
both words are held, so a stream can be accepted for a cycle or two while
its next word waits for a FIFO entry.

Connection identifiers
----------------------

A connection identifier is 13 bits. Bits [2:0] select the slice, bits [4:3]
the bank inside the slice and bits [12:5] the row inside the bank.

Event words
-----------

===========  ==============================================  ==========================
Bits         Received segment, transmit, open, close         Register write, read
===========  ==============================================  ==========================
[95:92]      type                                            type
[91:84]      flags                                           reserved
[83:77]      reserved                                        reserved
[76:64]      connection identifier                           [71:64] register address
[63:32]      echo                                            reserved
[31:0]       reserved                                        write data (write only)
===========  ==============================================  ==========================

====  ===================  ==================================================
Type  Name                 Meaning
====  ===================  ==================================================
1     ``SEGMENT``          A segment was received on the connection
2     ``TRANSMIT``         A segment was sent on the connection
3     ``OPEN``             The connection is opened, or opened again
4     ``CLOSE``            The connection is closed
5     ``REG_WRITE``        Write a configuration register
6     ``REG_READ``         Read a configuration register
====  ===================  ==================================================

A word with any other type is accepted and discarded. It changes no state
and gets no response.

The echo field of a ``SEGMENT`` holds the TSecr value of the segment on a
connection that uses timestamps. On a connection without timestamps it holds
the send time of the timed segment when the segment acknowledges it, and
zero otherwise. The receive pipeline gives a send time only for an ACK that
covers the timed segment. A send time of zero means that none was recorded.

``SEGMENT`` flags:

===  ================  ======================================================
Bit  Name              Meaning
===  ================  ======================================================
0    ``ACK_NEW``       The segment acknowledges new data
1    ``ALL_ACKED``     No data remains outstanding after this segment
2    ``DATA``          The segment carries data that must be acknowledged
3    ``ZERO_WINDOW``   The peer advertises a zero window
===  ================  ======================================================

``TRANSMIT`` flags:

===  ================  ======================================================
Bit  Name              Meaning
===  ================  ======================================================
0    ``NEW_TIMED``     The segment starts timing new data
1    ``RETX``          The segment is a retransmission, after a timeout or a
                       fast retransmit
2    ``ACK_SENT``      The segment carries an acknowledgment
3    ``DATA_SENT``     The segment carries data
4    ``PROBE``         The segment is a zero-window probe
===  ================  ======================================================

``OPEN`` flags:

===  ================  ======================================================
Bit  Name              Meaning
===  ================  ======================================================
0    ``TS``            The connection uses timestamps (RFC 7323)
===  ================  ======================================================

Flag bits not listed are reserved.

Event time and RTT sample
-------------------------

Each event takes its time from ``ts_value`` in the cycle in which it is
accepted at the top-level port. That value is called ``now`` below. The RTT
sample of a ``SEGMENT`` is the difference ``now - echo`` modulo 2^32. A
difference with bit 31 clear is saturated to 4,095 ticks. A difference with
bit 31 set, an echo ahead of ``now``, gives a sample of zero. The receive
pipeline validates TSecr before it sends the event (RFC 7323 section 5), so
an echo ahead of ``now`` can only come from an RTT below one tick stamped
from a clock one step ahead. This is the only rule for the sample, for an
echo of zero too. The top level computes the sample and notes whether the
echo is zero before the event leaves the spine, so the slice never sees the
echo itself.

After ECO E1 (the Wabash-TMR specification, section ECO E1) an echo of zero
counts as absent on every connection. Such a ``SEGMENT`` is handled exactly
as one on a connection without timestamps, with a send time of zero, so it
never gives a sample, with ``retx`` set or clear, and keeps ``backoff``.
Any non-zero echo, 1 or 0x8000_0000 included, is a real echo as before. In
the SEGMENT outcomes below, item 1 then reads: the sample is valid when
``ACK_NEW`` is set, the echo is not zero, and either ``ts`` is set (the
timestamp path) or ``retx`` is clear (Karn's path). The frozen design,
which ``make`` builds from ``rtl/``, follows the rule above this paragraph.

Connection row
--------------

Each connection has one 128-bit row. The row cannot be read through any
port. It is given here because every outcome below is stated on its fields.

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
[127:106]  ``dl_rto``   Retransmission deadline
[105:84]   ``dl_ack``   Delayed-ACK deadline
[83:62]    ``dl_per``   Persist deadline
[61:40]    ``dl_kal``   Keepalive deadline
[39:25]    ``srtt``     Smoothed RTT in ticks times 8
[24:11]    ``rttvar``   RTT variance in ticks times 4; 0x3FFF means no sample
[10:7]     ``backoff``  Backoff count
[6]        ``arm_rto``  Retransmission timer armed
[5]        ``arm_ack``  Delayed-ACK timer armed
[4]        ``arm_per``  Persist timer armed
[3]        ``arm_kal``  Keepalive timer armed
[2]        ``open``     Connection open
[1]        ``ts``       Connection uses timestamps
[0]        ``retx``     Retransmitted since the timed segment was sent
=========  ===========  ======================================================

An armed deadline ``D`` is due at timestamp ``t`` when ``(t[21:0] - D)``
modulo 2^22 is below 2^21. Every interval that the design adds to a
timestamp is at most 2^20 ticks, so an armed deadline is never taken for
one in the past. A timer must be checked at least once every 2^20 ticks to
keep this true, which the sweep does many times over at any practical tick.
At the nominal tick of 1 ms the longest interval is about 17 minutes.
``ts_value`` may step at most once a cycle, and the design keeps up with a
step every cycle. A due timer is rearmed only as its expiry word leaves,
so at a fast tick an expiry port may stall for at most 2^20 ticks less the
expiry delay of the words behind it: at a step every cycle, under 2^20
cycles (1.23 ms at 850 MHz) in all.

After reset and after ``CLOSE`` every bit of the row is zero. The value of a
disarmed deadline is not specified.

RTO
---

The RTO of a row is computed from its fields after the sample of the event,
if any, has been applied:

* with ``rttvar`` = 0x3FFF, the base is ``RTO_INIT``;
* otherwise the base is ``srtt / 8`` (rounded down) plus the larger of ``G``
  and ``rttvar``;
* ``RTO`` is the base raised to ``RTO_MIN`` and then lowered to ``RTO_MAX``.

The retransmission interval is ``RTO`` shifted left by ``backoff``, lowered
to ``RTO_MAX``. The persist interval is ``PERSIST`` shifted left by
``backoff``, lowered to ``RTO_MAX``. If ``RTO_MIN`` is above ``RTO_MAX``,
``RTO_MAX`` wins.

RTT update
----------

A valid sample ``R`` (0 to 4,095 ticks) updates the row in RFC 6298's integer
form. All values are unsigned and the shifts round down.

* First sample (``rttvar`` = 0x3FFF): ``srtt = 8 R``, ``rttvar = 2 R``.
* Later samples: ``rttvar = rttvar - rttvar/4 + |R - srtt/8|``, saturated to
  0x3FFE, then ``srtt = srtt - srtt/8 + R``, saturated to 0x7FFF. Both use the
  old ``srtt``.
* The backoff count is set to zero.

A measured RTT of zero gives ``srtt`` = 0 and ``rttvar`` = 0, which is a
sampled connection, not a new one. Computed variances never reach 0x3FFF.

Event outcomes
--------------

``SEGMENT`` and ``TRANSMIT`` on a connection whose ``open`` bit is clear
change nothing.

``SEGMENT``, applied in this order:

1. The sample is valid when ``ACK_NEW`` is set and either ``ts`` is set (the
   timestamp path) or ``retx`` is clear and the echo is not zero (Karn's
   path). A timestamp echo of zero is taken as a real echo, so on the
   timestamp path its sample follows the rule of Event time and RTT sample.
   On Karn's path a send time of zero gives no sample.
2. A valid sample updates ``srtt`` and ``rttvar`` and clears ``backoff``.
   Without one, ``backoff`` is kept.
3. With ``ALL_ACKED`` the retransmission timer is disarmed. Otherwise, with
   ``ACK_NEW``, it is armed at ``now`` plus the retransmission interval.
   Otherwise it is unchanged.
4. With ``DATA``, a disarmed delayed-ACK timer is armed at ``now + DACK``.
   An armed one keeps its deadline.
5. With ``ZERO_WINDOW``, a disarmed persist timer is armed at ``now`` plus
   the persist interval. An armed one keeps its deadline. Without
   ``ZERO_WINDOW`` the persist timer is disarmed.
6. The keepalive timer is armed at ``now + KEEPALIVE``.

``TRANSMIT``, applied in this order:

1. With ``RETX``, ``retx`` is set. Otherwise, with ``NEW_TIMED``, ``retx`` is
   cleared.
2. With ``ACK_SENT``, the delayed-ACK timer is disarmed.
3. With ``DATA_SENT``, a disarmed retransmission timer is armed at ``now``
   plus the retransmission interval. An armed one keeps its deadline.
4. With ``PROBE``, a disarmed persist timer is armed at ``now`` plus the
   persist interval. An armed one keeps its deadline.

After ECO E2 (the Wabash-TMR specification, section ECO E2) item 2 reads:
with ``ACK_SENT`` or ``PROBE``, the delayed-ACK timer is disarmed, since a
zero-window probe carries an acknowledgment too. A ``TRANSMIT`` with
``PROBE`` and a rearm operation of the same row that finds its delayed-ACK
timer due meet in either order (section Order): with the rearm first the
expiry is sent and the probe finds the timer disarmed, and with the probe
first the timer is disarmed and the rearm does not report it. Either way it
ends disarmed and is reported at most once.

``OPEN`` writes the row as ``open`` = 1, ``ts`` from its ``TS`` flag, ``srtt``
= 0, ``rttvar`` = 0x3FFF, ``backoff`` = 0, ``retx`` = 0, the keepalive timer
armed at ``now + KEEPALIVE`` and the other three disarmed. An ``OPEN`` of an
open connection starts it again the same way.

``CLOSE`` writes the row to zero.

Expiry
------

The slice finds rows with due timers by its sweep and passes each through
its update pipeline as a rearm operation, which reads the row again. The
operation takes ``now_s``, the timestamp that the slice holds in the cycle in
which the operation issues, and finds the set ``M`` of armed timers that are
due at ``now_s``. With ``M`` empty the operation changes nothing and sends
nothing. Otherwise it applies these steps and sends one expiry word:

1. If ``M`` holds the retransmission or the persist timer, ``backoff``
   becomes ``backoff + 1`` lowered to ``BACKOFF_MAX``, once for the
   operation.
2. An expired retransmission timer sets ``retx`` and is armed again at
   ``now_s`` plus the retransmission interval, with the new ``backoff``.
3. An expired persist timer is armed again at ``now_s`` plus the persist
   interval, with the new ``backoff``.
4. An expired delayed-ACK timer is disarmed.
5. An expired keepalive timer is armed again at ``now_s + KEEPALIVE``, so
   that the host can count idle periods longer than the largest interval.

A timer is reported once for each time it becomes due. Its expiry word
is taken within the bound of the Wabash-TMR specification, Expiry delay,
counting only cycles in which ``expN_ready`` is high: the table's 106
cycles at ``BUCKETS`` = 16 (pair k: 106 - k) when its bucket is the only
due bucket of its slice, one scan (71 cycles) more for each other due
bucket of the slice that is scanned first, and the bank-flood term of that
section while events flood one bank. A bucket is due from the earliest
deadline that its summary holds, which stays at a disarmed or later-moved
deadline until the bucket's next scan. Other words on its stream and a
busier slice delay it further, but it is never lost. An unarmed timer is
never reported.

Expiry and response words
-------------------------

=========  ===============================================================
Bits       Timer expiry (kind 0)
=========  ===============================================================
[47:46]    kind
[45:42]    ``M``: bit 0 retransmission, bit 1 delayed ACK, bit 2 persist,
           bit 3 keepalive
[41:29]    connection identifier
[28:25]    ``backoff`` after the expiry
[24:22]    reserved
[21:0]     ``now_s[21:0]``
=========  ===============================================================

=========  ===============================================================
Bits       Response (kinds 1 to 3)
=========  ===============================================================
[47:46]    kind
[45:40]    reserved
[39:32]    the packet's register address, for every kind, an unmapped
           address included
[31:0]     data
=========  ===============================================================

====  ==============  =========================================================
Kind  Name            Data
====  ==============  =========================================================
0     expiry          (as above)
1     write ack       The value that the register now holds
2     read data       The value of the register
3     error           The data of a refused write, or zero for a refused read
====  ==============  =========================================================

Expiries of even slices leave on ``exp0``, and those of odd slices on
``exp1``. The response to a configuration packet leaves on the expiry stream
with the index of the event stream that carried it.

Configuration registers
-----------------------

=======  ===============  ==========  =========  ==============================
Address  Name             Reset       Range      Use
=======  ===============  ==========  =========  ==============================
0x00     ``RTO_MIN``      200         1 to 2^20  Lower bound of the RTO
0x01     ``RTO_MAX``      120,000     1 to 2^20  Upper bound of every interval
                                                 that backoff scales
0x02     ``RTO_INIT``     1,000       0 to 2^20  RTO before the first sample
0x03     ``G``            1           0 to 2^20  Clock granularity
0x04     ``BACKOFF_MAX``  12          0 to 15    Backoff ceiling
0x05     ``DACK``         40          0 to 2^20  Delayed-ACK interval
0x06     ``PERSIST``      1,000       1 to 2^20  Persist interval before backoff
0x07     ``KEEPALIVE``    600,000     1 to 2^20  Keepalive interval
0x08     ``ID``           0x544D5201  read only  Design identifier
=======  ===============  ==========  =========  ==============================

Values are in ticks except ``BACKOFF_MAX`` and ``ID``. Zero is refused for
``RTO_MIN``, ``RTO_MAX``, ``PERSIST`` and ``KEEPALIVE``, because a timer
rearmed with an interval of zero would be due again at once and expire
without end. With ``RTO_MIN`` and ``RTO_MAX`` at least 1, every rearm
interval is at least one tick. A read of 0x00 to 0x08
gets a read-data response. A write of 0x00 to 0x07 with data in range is
applied and gets a write ack. Every other packet gets an error response and
changes nothing: a write below or above the range, a write of ``ID``, and a
read or write of any other address.

An accepted write is applied at the top when it leaves the head of its
stream, after every older word of both streams, and is sent to every slice. Each
slice applies it in the order of its event stream: events accepted before
the write use the old value and events accepted after it the new one, on
either stream. Rearm operations of the sweep use the value in force when
they pass the update pipeline, so their order against a write is free.

Order
-----

========================================  ===================================
Requests that meet                        Outcome
========================================  ===================================
Two events for one connection             Applied in acceptance order.
                                          Both streams in one cycle: stream 0
                                          first
An event and a rearm operation on one     Order free. Each is applied whole,
connection                                and the rearm acts on the row as it
                                          stands when it issues
Events for one slice, both streams, one   The older word takes the entry.
free FIFO entry                           Words accepted in one cycle: stream
                                          0 takes it and stream 1 waits
A register write and events               As given under Configuration
                                          registers
A register write and a read               Acceptance order. Both streams in
                                          one cycle: stream 0 first
Two register writes                       Acceptance order. Both streams in
                                          one cycle: stream 0 first
Responses on one stream                   In the order of their packets
Expiries of different connections         Order free
Expiries of one connection                In the order of its rearm operations
A response and expiries on one stream     The response goes first where they
                                          join. The two expiry words already
                                          in the egress register leave
                                          before it
========================================  ===================================

A word never passes an older word of the other stream, the head or the word
behind it in the skid buffer, when either of them is a register write, or
when both are events for one slice. A register write
that waits, for FIFO entries in every slice or for a response credit, so
holds back the younger words of both streams. A stalled expiry port can
therefore stop both event streams while a register write on its stream
waits to be answered.

Rate
----

With both streams presenting events every cycle to uniformly random
connections, the top accepts at least 1.98 events a cycle. One slice accepts
one event a cycle spread over its banks, and one every two cycles for
distinct rows of one bank. Events for one connection are spaced six cycles
apart in the slice. An accepted event has its row written within 16 cycles
when nothing contends with it. Otherwise it waits in turn for the older
words that block it (section Order), for an entry in its slice's FIFO, and
there until it is one of the four oldest entries, its row is free and its
bank can take a read (Wabash-TMR specification, Issue rules). While it can
issue, rearm operations take at most one issue slot in four, and a scan
read that has waited 64 cycles takes its bank's read first. A register
write ahead of it waits for a response credit, so a stalled expiry port
can hold it without bound. A rearm operation on its connection that issues
at any time before it acts on the row without it.

Reset
-----

The design has one clock and one reset. While ``rst_n`` is low every
register takes its reset value, ``evtN_ready`` is low, ``expN_valid`` is
low from the second cycle, and words in flight are dropped, responses and
expiries included. After
``rst_n`` rises each slice clears its 1,024 rows and its summaries in 256
cycles, and the event ports stay not ready until every slice has finished:
both ``evtN_ready`` are first high together, 281 cycles after the first
cycle with ``rst_n`` high.
The configuration registers return to their reset values. An event accepted
in the first ready cycle is handled as any other.

Slice ports
-----------

The slice is reached only from the spine stations. Every slice port is
registered inside the slice next to its pin.

==================  =====  =====  ===========================================
Port                Dir    Width  Function
==================  =====  =====  ===========================================
``clk``             in     1      Clock
``rst_n``           in     1      Synchronous reset, active low, one
                                  cycle behind the top's
``lane0_valid``     in     1      Lane 0 word for this slice
``lane0_data``      in     64     Lane 0 word
``lane1_valid``     in     1      Lane 1 word for this slice
``lane1_data``      in     64     Lane 1 word
``lane_credit``     out    1      One FIFO entry freed
``ts_value``        in     22     Low bits of the timestamp
``exp_valid``       out    1      Expiry word valid
``exp_data``        out    48     Expiry word, slice bits of the connection
                                  identifier zero
``exp_credit``      in     1      One expiry entry freed at the top
``scan_en``         in     1      Scan shift enable
``scan_in``         in     K      Scan chain inputs
``scan_out``        out    K      Scan chain outputs
==================  =====  =====  ===========================================

The lanes never stall. A lane word may be sent only against a credit, and
both lanes may carry a word for the slice in one cycle, lane 0 carrying the
older one. The slice returns one credit for each FIFO entry that it reads, and
16 credits after its post-reset clear. ``exp_valid`` may be high only
against an expiry credit. The slice starts with four expiry credits, the
depth of its buffer in the top's expiry merge.

Lane word of an event:

=========  ==========================================
Bits       Field
=========  ==========================================
[63:60]    type (1 to 4)
[59:52]    flags
[51:42]    connection identifier [12:3]
[41:30]    RTT sample in ticks, 0 to 4,095
[29]       echo is zero
[28:7]     ``now[21:0]``
[6:0]      reserved
=========  ==========================================

Lane word of a register write, which the top sends only when it has
accepted the write:

=========  ==========================================
Bits       Field
=========  ==========================================
[63:60]    type (5)
[59:28]    reserved
[27:24]    register address [3:0]
[23:21]    reserved
[20:0]     register data
=========  ==========================================

The slice's timestamp port carries the top's ``ts_value`` delayed by the same
number of cycles for every slice, given in the specification.
