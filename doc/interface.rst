Garfish-FHR interface specification
===================================

Garfish-FHR routes eCPRI messages from eight 25GbE MAC ports to eight
baseband lanes. Each port partition (``fhr_port``) takes frames from its MAC,
parses them, looks up the stream and passes the eCPRI message to the top
(``fhr_top``), whose crossbar delivers it to the partition that drives the
destination lane. This document states what you see at the ports and in the
registers. It is complete enough to write a testbench from.

Conventions
-----------

Byte ``n`` of a frame or message travels in beat ``n div 8`` on bits
``8*(n mod 8)+7 : 8*(n mod 8)`` of ``tdata``, so byte 0 is on ``tdata[7:0]``.
Fields of more than one byte are big-endian, as on the wire. ``tkeep`` is
all ones on every beat except the last beat of a frame, where it holds
``k`` contiguous ones from bit 0 for ``k`` valid bytes (1 to 8). All
resets are active low. A cycle is a ``core_clk`` cycle unless stated.

Top ports
---------

Each port ``p`` (0 to 7) has one ingress interface and one lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``mac{p}_clk``
     - 1
     - in
     -
     - MAC clock of port ``p``, 390.625 MHz, asynchronous to every other clock
   * - ``mac{p}_rst_n``
     - 1
     - in
     -
     - MAC reset of port ``p``, asynchronous assertion
   * - ``rx{p}_tdata``, ``rx{p}_tkeep``, ``rx{p}_tlast``
     - 64, 8, 1
     - in
     - ``mac{p}_clk``
     - AXI4-Stream frame from the MAC, starting at the Ethernet destination address
   * - ``rx{p}_tvalid``, ``rx{p}_tready``
     - 1, 1
     - in, out
     - ``mac{p}_clk``
     - Handshake. ``tready`` is registered and low while either reset of the port is asserted
   * - ``lane{p}_tdata``, ``lane{p}_tkeep``, ``lane{p}_tlast``
     - 64, 8, 1
     - out
     - ``core_clk``
     - AXI4-Stream eCPRI message, starting at the eCPRI common header
   * - ``lane{p}_tdest``
     - 4
     - out
     - ``core_clk``
     - Carrier queue of the message
   * - ``lane{p}_tvalid``, ``lane{p}_tready``
     - 1, 1
     - out, in
     - ``core_clk``
     - Handshake. ``tready`` may change in any cycle
   * - ``status_data``
     - 32
     - out
     - ``core_clk``
     - Configuration reply word
   * - ``status_valid``, ``status_ready``
     - 1, 1
     - out, in
     - ``core_clk``
     - Handshake of the status port
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 900 MHz
   * - ``core_rst_n``
     - 1
     - in
     -
     - Core reset, asynchronous assertion
   * - ``test_mode``
     - 1
     - in
     -
     - Held at 1 during scan test and at 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 40, 40
     - in, out
     -
     - Scan chains. Bits ``4p+3 : 4p`` belong to partition ``p``, bits 39 to 32 to the top

Every handshake follows AXI4-Stream rules. A transfer happens in a cycle in
which ``tvalid`` and ``tready`` are both high. Once ``tvalid`` is high, the
sender holds it and the data until the transfer. No port accepts a transfer
while the logic behind it is in reset, and no output is valid while its
logic is in reset.

Ingress frames
--------------

A frame on ``rx{p}`` starts with the Ethernet header. The partition accepts
these forms and forwards the eCPRI message that they carry.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5, 6 to 11
     - destination and source address, ignored
   * - 12 to 13
     - Ethertype. ``0xAEFE`` is eCPRI. ``0x8100`` is a VLAN tag, whose 4 bytes (12 to 15) are skipped once, and the Ethertype follows at 16 to 17
   * - next 4 bytes
     - eCPRI common header. Byte 0 holds the revision in bits 7 to 4 (must be 1), reserved bits 3 to 1 and the concatenation bit C in bit 0 (must be 0). Byte 1 is the message type. Bytes 2 to 3 are the payload size in bytes
   * - next 4 bytes
     - For types 0 (IQ data) and 2 (real-time control), the stream ID (eAxC ID, 2 bytes) and the sequence ID (2 bytes, the first of which is the sequence number)

The message is the common header and its payload, ``4 + payload size``
bytes (its stated length), and starts at byte 14 (untagged) or byte 18 (one
VLAN tag). The reserved header bits are ignored. Bytes of the frame after the
message are Ethernet padding, and are removed. The partition forwards exactly
the message, realigned so that the common header is byte 0 of the first beat.

A frame whose ``tlast`` comes before the end of the message is a short frame.
Its message is forwarded with the bytes received and ends at once: the beat
that holds the last byte received is the message's last beat, or the beat of
the stated end if that comes first. Bytes of that beat after the last byte
received are zero. A short frame is counted in ``SHORT_FRAMES`` and costs no
more time than its own beats.

Each frame ends in one of these outcomes. Every frame whose start the
partition has seen is counted once in ``RX_FRAMES`` and once in exactly one
of the drop or forward counters. ``SHORT_FRAMES`` and ``MAC_RESET_CUTS``
count forwarded messages again.

.. list-table::
   :header-rows: 1

   * - Condition, checked in this order
     - Outcome
     - Counter
   * - The frame holds fewer than the first 8 bytes of the message
     - dropped
     - ``DROP_RUNT``
   * - Ethertype, after at most one VLAN tag, is not ``0xAEFE``
     - dropped
     - ``DROP_ETHERTYPE``
   * - Revision is not 1, C is 1, or the payload size is below 4
     - dropped
     - ``DROP_HEADER``
   * - Message type is not 0, 2 or ``0x80``
     - dropped
     - ``DROP_TYPE``
   * - Type 0 or 2 and the stream table misses
     - dropped
     - ``DROP_UNKNOWN``
   * - Type 0 or 2 and the stream table hits
     - forwarded to the entry's lane and carrier
     - ``FWD_FRAMES``
   * - Type ``0x80`` (configuration)
     - forwarded to the configuration decoder
     - ``FWD_FRAMES``

The runt check is made on the bytes present, so a frame that ends before its
Ethertype is a runt. A MAC reset ends a frame as ``tlast`` would, except that
a forwarded message cut by it is counted in ``MAC_RESET_CUTS`` and not in
``SHORT_FRAMES``. Its message ends in the same way, at the last byte that
reached the parser. Beats still in the staging FIFO at the reset are lost. A
reset that comes after the whole message has reached the parser cuts only
Ethernet padding, and the message is forwarded whole and not counted again.

A forwarded message is never dropped later, except configuration messages
from ports 1 to 7 (see Configuration). Messages of one port that reach one
(lane, carrier) queue keep their order, and so do messages of one port to
the configuration decoder.

Stream table
------------

The stream table has 256 entries, indexed by the low byte of the eAxC ID.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 15 to 8
     - tag, compared with the high byte of the eAxC ID
   * - 6 to 4
     - lane
   * - 3 to 0
     - carrier
   * - others
     - stored and read back, not used

A lookup hits when the entry is valid and its tag equals the high byte of
the eAxC ID.

Sequence checker
----------------

The sequence table has 256 entries with the same index. Each forwarded
message of type 0 or 2 reads its entry, compares, and writes it back. The
checker never drops a message.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - seen
   * - 23 to 8
     - error count, saturating at ``0xFFFF``
   * - 7 to 0
     - expected sequence number
   * - others
     - written as zero by the checker

If ``seen`` is 1 and the sequence number differs from the expected one, the
error count and ``SEQ_ERRORS`` go up by one. ``SEQ_ERRORS`` counts even when
the entry's error count is saturated. The entry is then written with
``seen`` 1 and the expected number set to the received one plus 1, modulo
256. A stream's first message after its entry was cleared is never an
error.

Lane output
-----------

A lane carries the messages aimed at it, one beat per cycle at most. Beats of
different carriers may interleave. Within one carrier, messages arrive whole
and in order of their grant. ``tdest`` gives the carrier on every beat. Byte
0 of the first beat is byte 0 of the eCPRI common header.

``tlast`` marks the last beat of each message. ``tkeep`` is all ones on every
beat except a last beat that holds the stated end, where it covers the bytes
up to that end. The last beat of a short or cut message (see Ingress frames)
that ends before the beat of its stated end has ``tkeep`` all ones, and its
bytes after the last byte received are zero. Bytes outside ``tkeep`` are
zero.

.. list-table:: Last beat of a message of 100 bytes (``tkeep`` in hex)
   :header-rows: 1

   * - Frame
     - Beats
     - Last ``tkeep``
   * - whole
     - 13
     - ``0F``
   * - ends after 40 message bytes
     - 5
     - ``FF``, all 8 bytes received
   * - ends after 42 message bytes
     - 6
     - ``FF``, bytes 2 to 7 zero
   * - ends after 99 message bytes
     - 13
     - ``0F``, byte 3 zero

After a core reset, each lane sends one null transfer on every carrier, in
carrier order 0 to 15, before any message. A null transfer has ``tdata``
zero, ``tkeep`` zero, ``tlast`` one and ``tdest`` the carrier. It closes any
message that the baseband still holds open.

Crossbar, allocator and credits
-------------------------------

Each (lane, carrier) queue holds 64 beats and starts with 64 credits. A
beat is granted to a lane only while its queue has a credit. Each output
of the crossbar grants one input per cycle, by round robin among the eligible
inputs. An input is eligible when the beat at the head of its input buffer
is aimed at that output, its queue has a credit, and the queue's packet lock
is free or held by that input. The first beat of a message takes the lock,
and its last beat frees it. Crossbar input ``p`` carries the messages of
port ``p``.

Each lane keeps the order in which the ports were last awarded a lock on it.
An award is the grant of the first beat of a message, on any carrier of the
lane, and it makes that port the most recent on the lane. After a core reset
the order is by port number, with port 0 as the least recent and port 7 as
the most recent. A message waits for its queue from the cycle in which its
first beat is at the head of its crossbar input until that beat is granted.
When a queue's lock is free, only the waiting port that was awarded a lock on
that lane least recently can take it. It does so when the queue has a credit
and the lane's round robin reaches it, while the other ports waiting for that
queue wait even if the lane has room. A port that holds a lock is never held
back by this rule.

It follows that while a port's message waits for a queue, each other port
puts at most one message into that queue ahead of it, so at most 7 in all.
This holds whatever the backpressure on the lane, the traffic on its other
carriers and the length of the messages. The rule reads the heads in the
same cycle, so a first beat without contention is not delayed and the
latency below holds.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two inputs with messages for one (lane, carrier) queue
     - The queue takes one message whole, then the other. When the lock is free and both wait, the port that was awarded a lock on that lane less recently goes first
   * - Two inputs with messages for one lane and different carriers
     - Beats interleave on the lane. Each message stays whole within its carrier
   * - A grant and a credit return on one queue in one cycle
     - Both take effect
   * - A short or cut message and a message of another input for the same queue
     - The short or cut message is closed with ``tlast`` in the beat of its last byte received, which frees the lock. The other message then takes the queue

Latency, from the cycle in which the partition presents a beat to the
crossbar to the cycle in which it is written into the destination queue,
is 5 cycles without contention and without transit registers, and never more
than 8 for a beat that meets no other traffic. The latency monitor
(``LAT_MAX``) reports the largest value seen on beats written to lane
queues. It is 8 bits wide and saturates at 255.

Configuration
-------------

Configuration messages come in on port 0 as eCPRI messages of type
``0x80``. Port 0 passes them to the configuration decoder in the top. The
same message type on ports 1 to 7 is dropped in the top and counted in
``VENDOR_DROPS``, without effect on any other traffic.

.. list-table::
   :header-rows: 1

   * - Message bytes
     - Content
   * - 0 to 3
     - common header, type ``0x80``, payload size ``4 + 8*N``, at most 68
   * - 4 to 7
     - reserved, ignored
   * - ``8 + 8*k`` to ``15 + 8*k``
     - command ``k``, for ``k`` from 0 to ``N - 1``

``N`` is 0 to 8. A command occupies one beat. Bytes after the last whole
command are ignored, and a message without a command gets no reply.

The decoder executes a message's commands only after the message has
arrived whole. It discards a message whole, with no reply and no effect, and
counts it in ``MSG_DISCARDS``, when the message:

* comes from a short frame or from a frame cut by ``mac0_rst_n``
  (``SHORT_FRAMES`` or ``MAC_RESET_CUTS`` of port 0 counts the frame too), or
* is longer than 72 bytes (more than 8 commands, or 8 commands and more
  bytes). Its beats still flow, so port 0's traffic behind it is not held.

.. list-table::
   :header-rows: 1

   * - Command byte
     - Content
   * - 0
     - opcode, ``0x01`` read, ``0x02`` write
   * - 1
     - target, 0 to 7 for a partition, 8 for the top
   * - 2 to 3
     - register address
   * - 4 to 7
     - write data, ignored by a read

The decoder executes commands one at a time, in order, and returns one
32-bit reply per command on the status port, in the same order. A read
returns the register's value. A write returns zero. A command with an
unknown opcode, a target above 8, or an address that is not in the maps
below returns ``0xFFFFFFFF`` and changes nothing. A write to a read-only
register is ignored and returns zero. Replies wait in the decoder while
``status_ready`` is low, and the decoder stops taking commands when its
reply buffer is full. Send the next message after the replies to the
previous one have arrived. If they do not come, read ``MSG_DISCARDS`` to see
whether the message was discarded.

A write and a later read of the same register, in one message or in two,
return the written value. A command takes effect before the reply to it is
sent. A read or clear of port 0's ``RX_FRAMES`` or ``FWD_FRAMES`` within a
configuration message may or may not include that message itself.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x000`` to ``0x0FF``
     - ``STREAM[i]``
     - read, write
     - stream table entry ``i``
   * - ``0x100`` to ``0x1FF``
     - ``SEQUENCE[i]``
     - read, write
     - sequence table entry ``i``
   * - ``0x200``
     - ``RX_FRAMES``
     - counter
     - frames whose start was seen, ended by ``tlast`` or by a MAC reset
   * - ``0x201``
     - ``FWD_FRAMES``
     - counter
     - messages forwarded to the crossbar
   * - ``0x202``
     - ``DROP_ETHERTYPE``
     - counter
     - see Ingress frames
   * - ``0x203``
     - ``DROP_HEADER``
     - counter
     - see Ingress frames
   * - ``0x204``
     - ``DROP_TYPE``
     - counter
     - see Ingress frames
   * - ``0x205``
     - ``DROP_RUNT``
     - counter
     - see Ingress frames
   * - ``0x206``
     - ``DROP_UNKNOWN``
     - counter
     - see Ingress frames
   * - ``0x207``
     - ``SHORT_FRAMES``
     - counter
     - forwarded messages whose frame ended before the stated end
   * - ``0x208``
     - ``SEQ_ERRORS``
     - counter
     - sequence errors of the port
   * - ``0x209``
     - ``MAC_RESET_CUTS``
     - counter
     - forwarded messages closed because a MAC reset cut them

Counters are 32 bits wide and wrap. A write of any value clears a counter to
zero. A counter event in the same cycle as the clearing write is lost.

A table access waits until no lookup or read-modify-write is in flight on
that table, and holds off new lookups while it waits. So a write to a
sequence entry is never overwritten by the write-back of a message that
read the entry earlier, and a message whose lookup starts after the write
has taken effect sees the new value. Messages behind the access are delayed
by a few cycles and never dropped.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x000``
     - ``ID``
     - read-only
     - ``0x46485201``
   * - ``0x001``
     - ``LAT_MAX``
     - read, write clears
     - largest crossbar latency in cycles since the last clear, zero until a beat has been written after it
   * - ``0x002``
     - ``VENDOR_DROPS``
     - counter
     - configuration beats from ports 1 to 7 dropped at the crossbar inputs
   * - ``0x003``
     - ``CMD_ERRORS``
     - counter
     - commands answered with ``0xFFFFFFFF``
   * - ``0x004``
     - ``MSG_DISCARDS``
     - counter
     - configuration messages discarded whole by the decoder (see Configuration)
   * - ``0x100 + 16*lane + carrier``
     - ``CREDIT[lane][carrier]``
     - read-only
     - credit count of the queue, 0 to 64
   * - ``0x200 + 16*lane + carrier``
     - ``LOCK[lane][carrier]``
     - read-only
     - bit 3 set while the queue's lock is held, bits 2 to 0 the holding port

Resets
------

``core_rst_n`` resets every core-clock register of the top and of the eight
partitions. ``mac{p}_rst_n`` resets the MAC-clock registers of partition
``p``. Either reset can be asserted alone, at any time, and must be held
for at least 8 cycles of the slower of ``core_clk`` and the MAC clock.

.. list-table::
   :header-rows: 1

   * - Event
     - What you see
   * - ``core_rst_n`` asserted
     - Every ``rx{p}_tready`` falls within 4 MAC cycles. Lanes and the status port stop at once. Messages in flight are lost
   * - ``core_rst_n`` released
     - Each partition clears both tables (256 cycles). Each lane sends its 16 null transfers. ``rx{p}_tready`` rises after the clear, once the port's MAC reset is also released. All registers read zero, credits are 64 and no lock is held
   * - ``mac{p}_rst_n`` asserted
     - ``rx{p}_tready`` falls at once. A message that port ``p`` was forwarding is closed in the beat of its last byte that reached the parser and counted in ``MAC_RESET_CUTS``. A configuration message so cut on port 0 is discarded. Other ports, lanes and all tables are unaffected
   * - ``mac{p}_rst_n`` released
     - ``rx{p}_tready`` rises a few cycles later. The first frame after it is accepted whole

A transfer in the first cycle in which ``rx{p}_tready`` is high is accepted.
Each partition records, in the MAC clock domain, whether a frame is open at
``rx{p}``, that is, whether its first beat has been transferred and its
``tlast`` beat has not. Of the resets, only ``mac{p}_rst_n`` clears the
record. When
``rx{p}_tready`` rises after a reset, the record decides which transfers are
discarded.

.. list-table::
   :header-rows: 1

   * - Reset
     - Frame open at ``rx{p}``
     - Transfers discarded after ``rx{p}_tready`` rises
   * - ``core_rst_n`` alone
     - no
     - none
   * - ``core_rst_n`` alone
     - yes
     - the rest of the open frame, up to and including its ``tlast``
   * - ``mac{p}_rst_n``, alone or together with ``core_rst_n``
     - cleared by the reset
     - none

The first transfer that is not discarded starts a frame, and that frame is
accepted whole. Power-up asserts both resets, so the first frame on each
port is accepted whole, and so is the first configuration message on port 0
after power-up or after a core reset. Discarded transfers are counted in no
register. A frame that the MAC completes while ``rx{p}_tready`` is still high
in the first cycles of a core reset is lost, and nothing of it is discarded
later.

After its own reset a MAC must restart its stream at a frame boundary,
because the partition takes the first transfer as the start of a frame. The
rest of a frame that the MAC resumed after its reset would be parsed and
counted as a new frame.

Throughput
----------

Each port accepts one beat per MAC cycle without stalls while the traffic
of every port goes to a lane that no other port uses, so a 25GbE MAC at line
rate is never held off. The crossbar moves one beat per cycle on every input
and output. A lane sends a beat every cycle while messages for three or more
of its carriers are waiting. A lane fed from one carrier receives only the
rate of the single sender that holds the queue's lock, about 0.48 beats per
cycle for long frames.
