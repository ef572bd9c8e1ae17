Garfish-FHR interface specification
===================================

Garfish-FHR routes eCPRI messages from eight 25GbE MAC ports to eight
baseband lanes. Each port partition (``fhr_port``) takes frames from its MAC,
parses them, looks up the stream and passes the eCPRI message to the top
(``fhr_top``), whose crossbar delivers it to the partition that drives the
destination lane. What you see at the ports and in the registers is
specified here fully enough to write a testbench from.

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
     - MAC clock of port ``p``, 390.625 MHz, asynchronous to all other clocks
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
     - Handshake. ``tready`` comes from a register of the ingress slice (see Boundary registers and Resets)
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
     - Handshake. ``tready`` may change in any cycle. ``tvalid`` and the beat come from the output register of the lane slice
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
     - 50, 50
     - in, out
     -
     - Scan chains. Bits ``4p+3 : 4p`` belong to partition ``p``. Bits 41 to 32 are the top's chains on ``core_clk``, and bit ``42+p`` is the chain of the ingress slice on ``mac{p}_clk``

Each handshake follows the AXI4-Stream rules. A transfer happens in a cycle in
which ``tvalid`` and ``tready`` are both high. Once ``tvalid`` is high, the
sender holds it and the data until the transfer. No port accepts a transfer
while the logic behind it is in reset, and no output is valid while its
logic is in reset.

Boundary registers
------------------

Every signal port of the top has a register beside its pin, in a two-entry
skid buffer per port and direction.

.. list-table::
   :header-rows: 1

   * - Slice
     - Clock and reset
     - Holds
     - Seen at the pins
   * - Ingress slice of port ``p``
     - ``mac{p}_clk``, ``mac{p}_rst_n`` through a reset synchronizer in the slice
     - two beats of ``rx{p}_tdata``, ``rx{p}_tkeep``, ``rx{p}_tlast``
     - ``rx{p}_tready`` is a register, loaded with the ready of the partition while the second entry of the slice is free. It therefore follows the partition's ready one MAC cycle later
   * - Lane slice of lane ``p``
     - ``core_clk``, ``core_rst_n``
     - two beats of ``lane{p}_tdata``, ``tkeep``, ``tlast``, ``tdest``
     - the lane outputs come from the output register of the slice, and ``lane{p}_tready`` steers only the slice

The ingress slice adds one MAC cycle between a transfer at ``rx{p}`` and the
partition's staging FIFO, and the lane slice adds one core cycle between the
partition's queue manager and the lane pins. Neither counts in the crossbar
latency (see Crossbar, allocator and credits). Both pass one beat per cycle,
so the throughput below is unchanged.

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
Its message is forwarded with the bytes received and ends at once. The beat
that holds the last byte received is the last beat of the message, or the beat
of the stated end if that comes first. Bytes of that beat after the last byte
received are zero. A short frame is counted in ``SHORT_FRAMES`` and costs no
more time than the beats that it has.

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
reached the parser. Beats still in the ingress slice (see Boundary
registers), the staging FIFO or its read register at the reset are lost, up
to 2 + ``STAGING_DEPTH`` + 1 = 15 for a port that is held off. A beat in the
read register has not reached the parser, so a message whose last byte is
there is cut. A reset that comes
after the whole message has reached the parser cuts only Ethernet padding,
and the message is forwarded whole and not counted again.

Once forwarded, a message is not dropped, except configuration messages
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
checker drops no message.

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
256. The first message of a stream after its entry was cleared is not an
error.

Lane output
-----------

A lane carries the messages aimed at it, one beat per cycle at most. Beats of
different carriers may interleave. Within one carrier, messages arrive whole
and in order of their grant. ``tdest`` gives the carrier on each beat. Byte
0 of the first beat is byte 0 of the eCPRI common header.

``tlast`` marks the last beat of each message. ``tkeep`` is all ones on each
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

The carriers of a lane take turns. The queue manager reads one beat at a
time from the carrier queues of the lane, round robin. After a beat of carrier
``c``, the next read goes to the first carrier in the order ``c+1`` to 15,
then 0 to ``c``, that has a beat waiting to be read. In a cycle in which a
beat arrives for the lane, a carrier whose next beat lies in the queue bank
being written is passed over. The lane sends the beats in the order in which
they were read, and up to 8 read beats wait for the lane (4 in the queue
manager's read-ahead buffer, 2 in the partition's lane skid buffer and 2 in
the lane slice). While no beat arrives for a lane, each carrier with beats
waiting therefore sends its next beat after at most one beat of each other
carrier.
For example, if lane 0 was stopped while carriers 1, 6 and 11 filled, the 8
beats read before it stopped leave first, and from the ninth beat on the lane
sends carriers 1, 6 and 11 in turn until a queue is empty.

After a core reset, each lane sends one null transfer on each carrier, in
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
the order is by port number, with port 0 as the least recent and port 7 as the
most recent. A message waits for its queue from the cycle in which its first
beat is at the head of its crossbar input until that beat is granted. When a
queue's lock is free, only the waiting port that was awarded a lock on that
lane least recently can take it. It does so when the queue has a credit and
the round robin of the lane reaches it, while the other ports waiting for that
queue wait even if the lane has room. This rule does not hold back a port that
holds a lock.

It follows that while a port's message waits for a queue, each other port
puts at most one message into that queue ahead of it, at most 7 in all.
This holds whatever the backpressure on the lane, the traffic on its other
carriers and the length of the messages. A first beat that has just reached
the head of its crossbar input can wait one cycle more while an older port
has a first beat waiting for another queue of the same lane. A first beat
without contention is not delayed, and the latency below holds.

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
is 5 cycles without contention and without transit registers, and at most
8 for a beat that meets no other traffic. The boundary slices lie outside
this path. The latency monitor (``LAT_MAX``) reports the largest value seen
on beats written to lane queues. It is 8 bits wide and saturates at 255.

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

The decoder executes the commands of a message only after the message has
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
returns the value of the register. A write returns zero. A command with an
unknown opcode, a target above 8, or an address that is not in the maps
below returns ``0xFFFFFFFF`` and changes nothing. A write to a read-only
register is ignored and returns zero. Replies wait in the decoder while
``status_ready`` is low, and the decoder stops taking commands when its
reply buffer is full. Send the next message after the replies to the
previous one have arrived. A message that gets no reply can be followed at
once. If the replies do not come, read ``MSG_DISCARDS`` to see whether the
message was discarded.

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
that table, and holds off new lookups while it waits. A write to a sequence
entry is therefore never overwritten by the write-back of a message that
read the entry earlier, and a message whose lookup starts after the write
has taken effect sees the new value. Messages behind the access are delayed
by a few cycles, not dropped.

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
     - bit 3 set while the queue's lock is held, bits 2 to 0 the holding port, zero while bit 3 is clear

Resets
------

``core_rst_n`` resets every core-clock register of the top and of the eight
partitions, the lane slices included. ``mac{p}_rst_n`` resets the MAC-clock
registers of partition ``p`` and the ingress slice of port ``p``. Either
reset can be asserted alone, at any time, and must be held for at least 8
cycles of the slower of ``core_clk`` and the MAC clock.

.. list-table::
   :header-rows: 1

   * - Event
     - What you see
   * - ``core_rst_n`` asserted
     - ``lane{p}_tvalid`` and ``status_valid`` are low from the first rising edge of ``core_clk`` at which ``core_rst_n`` is low. Every ``rx{p}_tready`` is low from the fourth MAC cycle after the reset reaches ``core_clk`` (see Ready timing). Messages in flight are lost, the lane slices' beats included
   * - ``core_rst_n`` released
     - Each partition clears both tables (256 cycles). Each lane sends its 16 null transfers. ``rx{p}_tready`` rises after the clear, once the port's MAC reset is also released. All registers read zero, credits are 64 and no lock is held
   * - ``mac{p}_rst_n`` asserted
     - ``rx{p}_tready`` falls at once. A message that port ``p`` was forwarding is closed in the beat of its last byte that reached the parser and counted in ``MAC_RESET_CUTS``. A configuration message so cut on port 0 is discarded. Other ports, lanes and all tables are unaffected
   * - ``mac{p}_rst_n`` released
     - ``rx{p}_tready`` rises 6 MAC cycles later. The first frame after it is accepted whole

Ready timing
~~~~~~~~~~~~

``rx{p}_tready`` follows the resets to the cycle. Edges are counted from the
event, and the first rising edge after it is edge 1. An edge at the same
instant as the event counts as before it (in silicon, a ``mac{p}_clk`` edge
within a synchronizer's setup and hold window of the ``core_clk`` edge may
fall on either side).

.. list-table::
   :header-rows: 1

   * - Event
     - ``rx{p}_tready``
   * - ``core_rst_n`` asserted
     - low from edge 4 of ``mac{p}_clk`` after the first rising edge of ``core_clk`` at which ``core_rst_n`` is low (the partition's ready falls at edge 3). It may fall earlier when the staging FIFO is full or the partition is still closed
   * - ``core_rst_n`` released
     - The table clear ends at rising edge 259 of ``core_clk`` after the release (2 for the reset synchronizer, 256 rows, 1 to open the staging FIFO). ``rx{p}_tready`` is high from edge 4 of ``mac{p}_clk`` after that edge
   * - ``mac{p}_rst_n`` asserted
     - low from edge 1 of ``mac{p}_clk`` after the assertion
   * - ``mac{p}_rst_n`` released, after at least 8 MAC cycles in reset, with the core out of reset and its table clear done at the release
     - high from edge 6 of ``mac{p}_clk`` after the release (2 for the reset synchronizer, 2 for the synchronizer of the core side's state, 1 for the partition's ready, 1 for the slice)
   * - both released
     - high from the later of the two edges above

A core reset that starts after a MAC reset's release lowers ``rx{p}_tready``
from its own edge 4, so the rise at edge 6 still happens when edge 6 comes
first.

Across these resets the staging FIFO of each partition reads each beat once,
in write order, and never a beat that was written before the last hand-over
of its two sides. This holds for every order of the delays of its
synchronizers, with a MAC clock period of 2 to 3 core clock periods and each
reset held as long as stated above. It is not proven for other clock ratios,
and at the FIFO depth of 12 the order and overwrite checks are bounded. The
specification (Staging FIFO hand-over) gives the proof and its limits.

A transfer in the first cycle in which ``rx{p}_tready`` is high is accepted.

Partition ready
~~~~~~~~~~~~~~~

Inside the top, the ingress slice of port ``p`` takes its ready from the
``rx_tready`` output of partition ``p``. You only see that pin when you
verify the partition alone or look into the top (``u_port{p}.rx_tready``).
It comes from a register on ``mac_clk``, and the partition's MAC-clock
registers are reset synchronously by the output of the MAC reset
synchronizer of the partition. Edges are counted as in Ready timing.

.. list-table::
   :header-rows: 1

   * - Event
     - Partition's ``rx_tready``
   * - ``core_rst_n`` asserted
     - low from edge 3 of ``mac_clk`` after the first rising edge of ``core_clk`` at which ``core_rst_n`` is low. It may fall earlier when the staging FIFO is full or the partition is still closed
   * - ``core_rst_n`` released
     - high from edge 3 of ``mac_clk`` after the edge that ends the table clear
   * - ``mac_rst_n`` asserted
     - low from edge 1 of ``mac_clk`` after the assertion, the same edge as ``rx{p}_tready``. The synchronizer's output falls with the assertion, and the ready register takes the reset at the next edge
   * - ``mac_rst_n`` released, on the conditions above
     - high from edge 5 of ``mac_clk`` after the release (2 for the reset synchronizer, 2 for the synchronizer of the core side's state, 1 for the ready register)
   * - both released
     - high from the later of the two edges above

Around the other events, ``rx{p}_tready`` follows the partition's ready one
MAC cycle later.

Beats around a reset
~~~~~~~~~~~~~~~~~~~~

The ingress slice of port ``p`` holds the beats that ``rx{p}`` has
transferred and the partition has not yet taken, at most two. A MAC reset
clears the slice together with the partition at edge 1 after the assertion,
so its beats are lost like those in the staging FIFO and its read register,
up to 15 in all (see Ingress frames), and so is a beat transferred at that
edge.

A core reset does not clear the slice. The partition's ready falls one MAC
cycle before ``rx{p}_tready``, and the slice keeps what it then holds until
the partition reopens:

* the beats transferred in the last two cycles in which ``rx{p}_tready`` was
  high, when it was high in both of the two cycles before it fell (the
  second is the cycle after the partition's ready fell), or
* otherwise the last zero to two beats transferred, since the partition may
  have held the slice off while its staging FIFO was full.

Beats that reached the partition before it closed are lost with the core
reset. The kept beats pass into the partition in order when it reopens,
ahead of the transfers made after ``rx{p}_tready`` rises, and the partition
treats them as it treats any transfer.

Each partition records, in the MAC clock domain, whether a frame is open at
its input, that is, whether the first beat of a frame has passed from the
ingress slice into the partition and its ``tlast`` beat has not. Of the
resets, only ``mac{p}_rst_n`` clears the record. When the partition reopens
after a reset, the record decides which beats it discards, counting the kept
beats first.

.. list-table::
   :header-rows: 1

   * - Reset
     - Frame open at the partition's input
     - Beats discarded after the partition reopens
   * - ``core_rst_n`` alone
     - no
     - none
   * - ``core_rst_n`` alone
     - yes
     - the kept beats and the transfers after ``rx{p}_tready`` rises, up to and including the open frame's ``tlast``
   * - ``mac{p}_rst_n``, alone or together with ``core_rst_n``
     - cleared by the reset
     - none

The first beat that is not discarded starts a frame, and that frame is
accepted whole. Seen at ``rx{p}``, this gives the following outcomes:

* A frame whose first beat the slice kept is accepted whole, once the MAC
  completes it after the rise.
* A frame of which the partition received a beat before it closed is lost,
  and the rest of it is discarded, kept beats and later transfers alike.
* A frame that passed whole into the partition before it closed is lost, and
  nothing of it is discarded later.

Power-up asserts both resets, so the first frame on each port is accepted
whole, and so is the first configuration message on port 0 after power-up or
after a core reset. Discarded transfers are counted in no register.

After its reset a MAC must restart its stream at a frame boundary,
because the partition takes the first transfer as the start of a frame. The
rest of a frame that the MAC resumed after its reset would be parsed and
counted as a new frame.

Throughput
----------

Each port accepts one beat per MAC cycle without stalls while the traffic
of every port goes to a lane that no other port uses. A 25GbE MAC at line
rate is therefore not held off. The crossbar moves one beat per cycle on every
input and output. A lane sends a beat every cycle while messages for three or
more of its carriers are waiting. A lane fed from one carrier receives only
the rate of the single sender that holds the queue's lock. With other senders
waiting for the lock and the MAC clocks at 390.625 MHz, it receives at least
0.45 beats per cycle for 1,500-byte frames (the specification, Lane
throughput, gives the count).
