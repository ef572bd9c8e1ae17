Garfish-FHR specification
=========================

Garfish-FHR is the eCPRI fronthaul stream router of the distributed-unit SoC.
It joins eight 25GbE MAC ports to eight baseband lanes, and it is built in
ASAP7 without the SLVT implant, at 900 MHz, with about 200,000 cells and 48
SRAMs. The design has two levels. The port partition ``fhr_port`` is hardened
once and placed eight times (``u_port0`` to ``u_port7``). The top ``fhr_top``
holds the 8x8 crossbar, its allocator, the configuration decoder and the
status port, in a spine between two rows of four partitions.

What you see at the ports and in the registers is defined in the Garfish-FHR
interface specification. Each size, outline and slack here names the run
that gave it, and a figure that no run has replaced yet is marked as a
planning value.

Data flow
---------

A beat is 64 bits of frame data. Each beat takes this path:

1. The MAC hands the beat to the ingress slice of its port in the top. The
   slice is a two-entry skid buffer on the MAC clock at the west end of the
   spine, and it passes the beat to the partition one MAC cycle later.
2. The ingress slice writes the staging FIFO in the MAC clock domain. The
   FIFO is asynchronous, ``STAGING_DEPTH`` beats deep, with Gray-coded
   pointers behind two-flop synchronizers.
3. The parser reads the FIFO at up to one beat per core cycle. It finds the
   Ethernet header, at most one VLAN tag and the eCPRI common header, keeps
   IQ data (type 0), real-time control (type 2) and the vendor-specific
   configuration type (``0x80``), and drops all other frames with a counted
   reason. The message that it forwards has the length stated in the header
   (4 bytes plus the payload size). Ethernet padding is trimmed. A frame that
   ends early, or that a MAC reset cuts, is forwarded up to its last byte,
   closed in that beat and counted.
4. The stream table maps the eAxC ID to a lane and a carrier queue. A miss
   drops the frame and counts it.
5. The sequence checker reads the stream's expected sequence number and
   error count, compares, and writes both back. It never drops a message.
6. The crossbar sender passes the message to the top over a credit link,
   cut-through, at most one beat per cycle.
7. In the top, each crossbar input has a 5-entry input buffer. The
   allocator arbitrates on the buffer heads, and a granted beat crosses the
   crossbar to the destination partition.
8. The queue manager of the destination partition writes the beat into its
   carrier queue and drains the queues, one beat per cycle, into the lane
   slice in the top. The lane slice is a two-entry skid buffer at the east
   end of the spine. It drives the lane from its output register as 64-bit
   AXI4-Stream, one core cycle later.

A message is forwarded from the eCPRI common header on. The Ethernet and VLAN
headers are removed and the message is realigned so that the common header is
byte 0 of the first beat.

Port partition
--------------

The partition contains two clock domains. Only the write side of the staging
FIFO, the synchronizer of its read pointer, ``rx_tready`` and the MAC reset
synchronizer run on ``mac_clk``. Everything else runs on ``core_clk``.

.. list-table:: Units of the partition
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - Staging FIFO
     - ``mac_clk`` write, ``core_clk`` read
     - ``STAGING_DEPTH`` x 73 bits (data, keep, last) in flops, Gray pointers, reset hand-over in both directions
   * - Parser
     - ``core_clk``
     - Header checks, realignment register, byte counter of the message, drop counters
   * - Stream lookup
     - ``core_clk``
     - Stream table (``fhr_sram_256x32``) and the tag compare
   * - Sequence checker
     - ``core_clk``
     - Sequence table (``fhr_sram_256x32``), compare and write-back
   * - Crossbar sender
     - ``core_clk``
     - Sender register at the pins, credit counter of the input buffer (0 to 5)
   * - Queue manager
     - ``core_clk``
     - Receive register, four banks (``fhr_sram_256x64``), 1,024 message end bits, 16 queue pointers and byte counters, read arbiter, four-entry read-ahead buffer, credit return
   * - Lane output
     - ``core_clk``
     - Two-entry skid buffer at the east edge, null-transfer sequencer
   * - Register block
     - ``core_clk``
     - Configuration bus registers, counters, table access arbiter

The front end is a short pipeline. The realignment needs the previous beat,
because an untagged message starts at byte 6 of frame beat 1 and a tagged one
at byte 2 of frame beat 2. Both tables are indexed by the low byte of the eAxC
ID, which is known once message byte 5 has been parsed. The two tables are
read in the same cycle.

.. list-table:: Partition front-end stages, for the beat that completes message byte 7
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - FIFO read register loaded
   * - F1
     - Ethertype, header and type checks. Realignment register loaded. Table addresses registered
   * - F2
     - Both tables read. Tag compare and sequence compare, the only logic allowed after an SRAM access
   * - F3
     - Drop or forward decision registered. Sequence entry written back
   * - F4
     - Sender register loaded (``xbi_valid``), which is cycle 0 of the latency table

Beats of the message wait in the realignment register and the F2 and F3
registers until the decision. A partition that is held off by the crossbar
keeps about three beats in these registers, beside those in the staging FIFO
and the input buffer. A read-modify-write of the sequence table is in flight
from F1 to F3. Because the shortest frame that reaches a table is 22 bytes
(three beats), two read-modify-writes of one port never overlap.

Top
---

.. list-table:: Units of the top
   :header-rows: 1

   * - Unit
     - Contents
   * - Input buffers
     - One per crossbar input, 5 entries of 72 bits plus the destination, and a credit register back to the sender
   * - Allocator
     - Eight output arbiters (round robin), grant registers, 128 credit counters (0 to 64), 128 packet locks, an age matrix per output for the lock award, a registered queue compare of every two heads, the credit count of destination 8, and a register on each lane's credit return
   * - Crossbar
     - Hold register per input, 72-bit 8x8 multiplexer, output register per output
   * - Configuration decoder
     - Command buffer of 8 entries that holds a message until its end, top registers, configuration bus master
   * - Latency monitor
     - Age of each buffered beat, ``LAT_MAX``
   * - Status port
     - Reply buffer of 8 entries, output register and one skid register, placed at the east edge. The output register advances on the raw ``status_ready``
   * - Ingress slices
     - Per port, on ``mac{p}_clk``: reset synchronizer, two entries of 73 bits (data, keep, last), registered ``rx{p}_tready``, placed at the spine's west end
   * - Lane slices
     - Per lane, on ``core_clk``: two entries of 77 bits (data, keep, last, dest), output register at the pins, registered ready toward the partition, placed at the spine's east end

Crossbar beat
~~~~~~~~~~~~~

The crossbar moves 72 bits. The destination travels beside the beat on
``xbi_dest`` (lane 0 to 7, or 8 for the configuration decoder) and does not
cross the crossbar.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Message data, byte 0 in bits 7:0
   * - 67:64
     - Carrier. Toward destination 8, which has no carriers, bit 64 of a last beat marks a message that was cut short
   * - 68
     - Last beat of the message
   * - 71:69
     - Bytes of a last beat up to the stated end, 0 meaning 8. A last beat before the beat of the stated end carries 0

Allocator, credits and locks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output is granted once per cycle, to one input, by round robin among the
eligible inputs. An input is eligible for an output when its buffer head is
valid and aimed at that output, the carrier's credit count is above zero, and
the carrier's packet lock is free or held by that input. The first beat of a
message takes the lock and its last beat frees it. The lock belongs to the
queue (lane and carrier). Beats of different carriers can therefore interleave
on one output, while a message never shares its queue with another. Each input
requests only the output of its head beat, and no input is granted by two
outputs.

The output's round robin chooses beat by beat among the eligible inputs of all
carriers. On its own it does not share a queue fairly, because its pointer
also moves on the beats of other carriers. For example, let lane 0 take a
beat every second cycle, with ports 0 and 1 on carrier 0 and port 7 on
carrier 1. Because both queues fill and their credits come back in turn, the
pointer passes port 7 after each message of port 0 and is back at port 0
when carrier 0 has a credit again. Port 1 then never gets the lock, and its
traffic to other lanes stops behind it.

A free lock therefore goes to the least recently awarded input. Each lane
keeps an age matrix over the eight inputs, 28 flops in which bit (i, j) for
i < j is set when input i was awarded a lock on the lane after input j. A
grant of a first beat on the lane makes its input the most recent. The reset
value (all bits clear) ranks input 0 as the least recent. A head is a first
beat when the flag of its input says so. The flag is set at reset and by the
grant of a last beat, and cleared by the grant of any other beat. Input i is
held back from a free lock when another input j has a first beat at its head
for the same lane and carrier and is older than i in the matrix of the lane.
Only a first beat is held back. An input that holds the lock of its queue is
therefore never held back.

The wait is bounded because the age of an input changes only when that
input is awarded a lock. While input i waits with a first beat for a queue,
each award of that queue goes to an input older than i, which then becomes
younger than i and is held back by i from that queue until i is served. At
most 7 inputs are older than i, so i is the oldest waiting input of its queue
after at most 7 awards of that queue, and it then takes the lock at the next
credit and turn of the round robin. Awards on other carriers of the lane can
only move inputs from ahead of i to behind it.

Each (lane, carrier) queue starts with 64 credits, one for each slot. A grant
takes one. The queue manager of the lane returns one on ``qcr_valid`` and
``qcr_carrier`` for each beat that it reads out of its banks. A credit never
stands for a slot that is still occupied. Each counter has one owner, the
allocator, which applies a grant and a return on one counter in the same
cycle together.

Configuration beats from partitions 1 to 7 (destination 8 on an input other
than 0) are dropped at the input buffer without a grant and counted in
``VENDOR_DROPS``. Their entries are freed at once, and the sender's credits
come back as for a granted beat.

The credit and lock protocol was model-checked before its RTL was written.
Two Murphi models, run by ``make model``, cover the messages between senders,
allocator and queue managers (two inputs, one lane, two carriers, two
credits, MAC resets included) and the allocator pipeline cycle by cycle.
What they check and what they leave out is given in Protocol models.

Arbitration loop
~~~~~~~~~~~~~~~~

Arbitration and the credit and lock check take one period. The heads are
read, each output grants one input, and the granted heads are popped and the
grant recorded at the next edge. This loop, from a head through the check,
the round robin and the grant back to the heads and the queue state, is the
deepest logic of the top. It is placed in the central region of the spine
(see Floorplan), and the registers below take work out of it.

.. list-table:: Registers around the arbitration loop
   :header-rows: 1

   * - Register
     - Loaded at each edge with
     - Read in the next cycle as
   * - Queue compare, one bit for every two inputs
     - both heads valid, with equal lane and carrier
     - the compare of the two heads, while both are kept
   * - Kept flag, one per input
     - head valid, not granted, and not a dropped configuration beat
     - the head has not changed since the last edge
   * - Grant carrier (one-hot), last flag and input, one set per lane
     - the granted beat's carrier, last flag and input
     - the grant that the counts and locks have not taken yet
   * - Ready flags, credit and open, one each per queue, beside the count
     - the count and lock as they stand after this cycle's grant. Credit is set when the count is above zero, or above one if this cycle's grant takes the queue. Open is set when there is credit and the lock will be free. For a queue that this cycle's grant takes, the lock will be free only when the granted beat is a last beat
     - the credit of a queue, and the state of a first beat's queue, with every grant counted
   * - Lane aim, eight bits one-hot, in each input buffer
     - the next head's lane, from its valid flag and destination
     - the head is valid and aimed at the lane
   * - Head carrier, one-hot, twice in each input buffer
     - the next head's carrier in the copy for its lane's half (lanes 0 to 3, lanes 4 to 7), zero in the other
     - the head's carrier, for the four lanes of a half

The hold-back compares no heads in its own cycle. Input i is held back on lane
d when it has a first beat at its head and an older input j has a first beat
waiting on lane d that may share its queue, which means that the registered
compare is set or that either head is not kept. While both heads are kept the
rule is exact. A head that has just moved is compared by lane alone for one
cycle. It is held back by every older first beat waiting on its lane,
whatever the carrier, and it holds back every younger one. Because the rule
holds back at least the inputs that the exact rule holds back, the bound of 7
awards stands. The wider hold lasts one cycle for each new head, and only when
another first beat waits on the same lane. A first beat without contention
therefore keeps the latency of 5 cycles.

The lock check reads no lock owner. A head inside a message belongs to the
input that holds the lock of its queue, and a first beat never does. A first
beat therefore needs an open queue (credit and a free lock), and any other
beat needs credit alone. The lock owner is kept for the ``LOCK`` read-back.

The counts and the locks take each grant one cycle after the grant
register. The logic of the grant therefore ends at the grant carrier
register of its lane, and the count update, from that register and the
credit return, lies outside the loop. The ready flags are loaded a cycle
ahead of the count. Each takes the count and lock as they will stand after
this cycle's grant, so that arbitration starts from registers. The credits
are the same as with a count updated at the grant. ``CREDIT`` and ``LOCK``
read back with the registered grant applied, so they read as before.

Each input buffer prepares two heads for the next cycle, the one after a pop
(the entry behind the head, or else the link) and the one without a pop, and
the grant picks one of them in a two-way select in a separate module
(``fhr_late_select``). Because the top is synthesized with its hierarchy
kept, synthesis takes the grant for an early input of the input buffer.
Without the module it folded the grant into the load enable of the head
flops, several gates ahead of the flops. The read pointer and the count take
the pop in the same way, and the ready flags take the grant's carrier. Each
reset is applied ahead of its select. The heads are stored inverted, because
the flops have only an inverted output and an inverter at the output of a
kept module is not merged into the logic of the next module. The grant
reaches the head select and the pop through two OR gates, each an instance
of ``fhr_any``, so that each drives about half of the loads of its input
buffer.

The next table compares the top's synthesis and placement before and after
the first four registers above, in their first form, with the partition
views of the previous full pass (``make top-place``, three threads), at SS
with 5% derates and ideal clocks. The loop is every path between the input
buffers' and the allocator's registers.

.. list-table:: Arbitration loop, before and after these registers
   :header-rows: 1

   * - Figure
     - Commit ``d93b7fe``
     - With the registers
   * - Top cells at synthesis (allocator)
     - 53,140 (21,081)
     - 53,474 (21,450)
   * - Loop's worst path, synthesized netlist without wires (the base from the top before the boundary slices, with the same allocator and input buffers)
     - +176.2 ps
     - +182.9 ps
   * - Worst slack before placement's setup repair, and failing endpoints
     - -554.9 ps, 2,812
     - -405.4 ps, 1,265
   * - Loop's worst path after placement
     - -5.7 ps, from a first-beat flag to an input buffer's head carrier
     - +2.2 ps, from a grant carrier register to an input buffer's head destination
   * - Loop's worst path after a setup repair with a 55 ps margin
     - +29.8 ps
     - +47.4 ps
   * - Worst path into the credit counts and locks after placement
     - +2.3 ps, +17.5 ps
     - +446.6 ps, +626.2 ps

The credit counts and locks have left the loop. Its worst paths now run from
a head or the grant carrier register through the credit select, the
hold-back and the round robin to the granted input buffer's head flops, and
synthesis still places about four gates between the grant and those flops.

The loop must keep 55 ps (5% of the period) on placement's wires with ideal
clocks, because the spread of the clock tree between its registers comes
straight off that slack. A repair that stops at zero slack leaves a loop that
is negative before repair within a few picoseconds of zero, whatever its
depth. For the two commits of the table the repair with a 55 ps margin was
run on each placed database outside the flow, and neither RTL reached 55 ps.
Placement's repair has asked for the 55 ps margin since run ``trial8``. The
loop then had +18.2 ps in run ``trial8`` and +22.4 ps in run ``trial9``.

A version that also registered both prepared heads and the grant in each
input buffer, and picked the head after those registers, read -152.1 ps
after placement, because the registered grant then drives 52 multiplexers
at the start of the loop. It was not kept.

The late selects, the registered ready flags, the inverted heads, the lane
aim and the carrier's halves came in runs ``trial18`` and ``trial19``. Since
``trial19`` placement's repair has asked for 85 ps, because in run ``pass7``
the clock spread and the routed wires took 80 ps off the loop between the
scan stage and the routed top.

.. list-table:: Arbitration loop at the scan stage, ideal clocks, SS
   :header-rows: 1

   * - Run
     - RTL
     - Placement's margin
     - Loop's worst path
   * - ``pass7`` (commit ``6d1124a``)
     - ready flags corrected for the registered grant
     - 55 ps
     - +7.3 ps
   * - ``trial18b``
     - ready flags registered a cycle ahead, late selects
     - 55 ps
     - +33.0 ps
   * - ``trial19d``
     - as ``trial18b``, with inverted heads, the lane aim, the carrier's halves and the grant's two OR gates
     - 55 ps
     - +52.2 ps
   * - ``trial19e``
     - as ``trial19d``
     - 85 ps
     - +81.8 ps (any path of the top: +58.1 ps)

Credit link and input buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link from a sender to its input buffer runs on credits, and the sender
starts with one credit per buffer entry. A credit travels this loop:

1. The sender register presents the beat.
2. The beat is written into the input buffer.
3. The beat is granted and leaves the buffer. The credit register is loaded.
4. The sender sees the credit and can present a new beat in the next cycle.

The loop is 4 cycles, so 4 entries carry one beat per cycle with nothing to
spare. With 4 entries, one more register anywhere in the loop lowers the link
to 4/5 = 0.8 beats per cycle. The buffer therefore holds 5 entries. A transit
register on the route adds one cycle in each direction, and so two entries.
The input buffer depth is ``5 + 2 x T`` for ``T`` transit registers.

Latency
~~~~~~~

Latency counts from the cycle in which the partition presents a beat to the
crossbar (the request) to the cycle in which the beat is written into the
destination's queue bank.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - The sender register presents the beat (``xbi_valid``)
   * - 1
     - The beat is written into the top's input buffer
   * - 2
     - The grant register and the input's hold register are loaded
   * - 3
     - The crossbar output register is loaded
   * - 4
     - The destination partition's receive register is loaded
   * - 5
     - The beat is written into its queue bank

The boundary slices lie outside this count. The ingress slice adds one MAC
cycle before the staging FIFO and the lane slice one core cycle after the
queue bank read. Against the budget of 8 cycles, 3 cycles are spare. Writes
have priority over reads in the banks, which fixes cycle 5. A route that
cannot make one cycle gets a transit register, which costs one cycle of the
spare three and, on the sender's link, two input buffer entries. The latency
monitor takes the cycles that each granted beat waited in its input buffer and
adds the 5 fixed cycles, and ``LAT_MAX`` keeps the largest value since it was
cleared.

Lane throughput
~~~~~~~~~~~~~~~

A MAC delivers 64 bits per MAC cycle, which is 390.625 / 900 = 0.434 beats per
core cycle. Each crossbar input and output moves one beat per cycle, and eight
ports, each aimed at a different lane, pass at line rate.

A carrier queue takes one message at a time, so a lane fed from a single
carrier gets only the rate of the sender that holds the lock. The count below
is for 1,500-byte frames, untagged, with the MAC clocks at 390.625 MHz and
other senders waiting for the lock. Such a frame has 188 beats and carries a
message of 186.

1. While a sender waits for the lock, its MAC fills everything behind the
   lock request and then stops: the input buffer (5 beats), the front-end
   registers (about 3), the FIFO's read register (1), the staging FIFO (12)
   and the ingress slice (2). With the 2 header beats that the parser has
   taken, about 25 beats of the frame have been delivered.
2. When it takes the lock, the held beats leave at one beat per cycle, but
   the MAC starts again only when the first freed slot reaches it, 5 to 7
   MAC cycles (11 to 16 core cycles) later (see Staging FIFO depth).
3. The MAC then delivers the other 188 - 25 = 163 beats at 0.434 beats per
   cycle, in 376 cycles, and the held beats run out long before that, so the
   rest of the message leaves at the MAC's rate.
4. The frame's last beat passes the ingress slice, the FIFO's pointer
   synchronizer, the front end and the crossbar, about 15 cycles, and frees
   the lock.
5. The next sender's first beat is followed by one idle cycle of the lane
   (see Queue manager and lane output).

A message therefore takes about 14 + 376 + 15 + 1 = 406 cycles from its first
beat to the next message's first beat, and the lane receives about 186 / 406
= 0.46 beats per cycle. The interface specification (Throughput) gives 0.45
as the bound. Very long messages tend to 0.434, the MAC's rate.

A lane reaches one beat per cycle when the traffic aimed at it uses at least
three of its carrier queues, because two senders supply at most 2 x 0.46 =
0.92 beats per cycle and three supply 3 x 0.434 = 1.30. The throughput
requirement is therefore measured with each port on a different carrier of
the one lane, and the single-carrier rate is measured as well.

Queue manager and lane output
-----------------------------

Each lane has 16 carrier queues of 64 beats, 1,024 slots in four banks of 256
x 64. Slot ``s`` of carrier ``c`` is in bank ``s mod 4`` at row ``{c, s div
4}``. Consecutive beats of one queue fall in consecutive banks.

Each cycle the queue manager makes one write, which has priority, and one
read, taken round robin among the queues whose head is not in the bank being
written. A queue that is read and written at once loses its read only when its
occupancy is a multiple of four. Its occupancy then grows by one, and its head
and tail fall in different banks again. A single queue therefore still drains
at one beat per cycle.

A bank slot holds the 64 data bits only, so the last bit of each beat (bit 68
of the crossbar beat) is kept beside the banks in a flop per slot. It is
written with the bank write and read in the cycle of the bank read, so it
reaches the lane with its data and ends the message there. A short or cut
message therefore leaves the queue as soon as its last beat has, and frees the
queue for the next message at once.

The read of the end bits sits beside the bank address on the one-cycle path
from the grant register. The granted queue's 64 bits are selected from the
one-hot grant while the head slot (tail less count) is computed. The slot
number then selects among them from its lowest bit up, so that the late upper
bits of the subtraction pass a single multiplexer before the register.

``tkeep`` comes from the payload size in the first beat of each message (bytes
2 and 3), with a byte counter per queue that starts at 4 plus the payload size
and goes down by 8 per beat. In the beat where the count before it is 8 or
less, the stated end, the count gives the valid bytes. Any other last beat
ends a short message and has ``tkeep`` all ones. Its bytes after the data
received are zero, because the staging FIFO zeroes the bytes outside
``tkeep`` and the parser fills the rest of a realigned beat with zeros. The
counter restarts at the first beat after every last beat. The carrier goes
out on ``tdest``.

The lane output is a two-entry skid buffer (``fhr_lane_skid``) at the
partition's east edge. Its output register advances on the raw
``lane_tready``, and only the ready toward the queue manager is registered.
The skid buffer is fed by a four-entry read-ahead buffer in the queue manager
(``fhr_qm_lane_buffer``). The read data of a bank lasts one cycle, so a bank
read cannot be stalled once it has been issued. The queue manager therefore
reserves a read-ahead entry for each grant before it reads the bank, and
issues no read while all four entries are reserved. The input path from
``lane_tready`` to the skid buffer's enable is budgeted in Timing budgets.

A lane fed from a single carrier idles one cycle after the first beat of each
message. The queue manager passes that beat straight to the lane and then
reads the next one from its bank. With three or more carriers waiting, the
lane sends a beat every cycle.

After a core reset, the lane output sends one null transfer per carrier,
carriers 0 to 15 in order, before the first beat from the banks, because the
baseband may still hold an open message on any carrier.

Configuration path
------------------

Partition 0 passes the configuration message to destination 8. The decoder
reads the first beat (common header and reserved word) as it arrives and
returns its credit at once. Each later beat is one command and waits in the
8-entry command buffer. Destination 8 starts with 8 credits, equal to the
command buffer.

The decoder holds a message's commands until its last beat has arrived, and
executes them only if that beat is unmarked. A message that a short frame or a
MAC reset ended has its last beat marked in the carrier field by the sender,
and the decoder drops the held commands, with no reply, and counts the
message in ``MSG_DISCARDS``. Without the mark a cut message would look whole
to the decoder, because its last beat, ending before the stated end, carries
a byte count of 0 (eight bytes) like any whole command.

Because the commands wait for the end of their message, a message can have
at most 8 commands. A ninth command beat, or any byte after 8 commands,
would need a credit that only the execution of the commands of that same
message could return, and port 0 would stall for good. The decoder therefore
checks the payload size in the header beat, and discards a message of more
than 72 bytes at once. Its later beats are dropped as they arrive and their
credits returned, so that port 0's traffic keeps flowing.

Credits go back to the allocator on ``config_return``, two a cycle at most. A
dropped beat (header, partial command, cut end or beat of a long message) and
a command that starts are returned in the next cycle. The held commands of a
discarded message, up to 8, are added to a pending count that is paid out
over the following cycles. The header beat's credit is back within a few
cycles, long before the ninth beat of a message could follow at 0.434 beats
per cycle (about 18 cycles after the header).

The decoder executes one command at a time. Top registers are local. A
partition access goes over the configuration bus (``cfg_req_*`` and
``cfg_rsp_*``), which is registered at both ends and carries one access at a
time. In the partition, a table access waits until the table has no lookup or
read-modify-write in flight and holds off new lookups while it waits. This
order keeps a decoder write from being overwritten by a stale write-back. One
reply per command goes into the status port's reply buffer.
The host sends the next message after the replies to the previous one, as the
interface specification requires.

After a core reset, each partition writes zero to all 256 rows of both tables,
the two tables in parallel, which takes 256 cycles. ``rx_tready`` stays low
until the clear has finished, and no frame meets power-up contents.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per partition
     - Total
     - Power for IR
   * - Stream table
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - 8
     - 2 mW
   * - Sequence table
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 1
     - 8
     - 2 mW
   * - Queue banks
     - ``fakeram_256x64``
     - 16.72 x 42
     - 4
     - 32
     - 4 mW

Each SRAM is instantiated through its wrapper (``fhr_sram_256x32``,
``fhr_sram_256x64``). Both macros have typical-only views. Sign-off derates
them by 10%, and figures that rest on them are estimates. Because their
access time is 218 ps (estimate), no logic beyond a compare or a multiplexer
sits between a read and the next register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 33 / 8 ps
   * - ``mac0_clk`` to ``mac7_clk`` (``mac_clk`` in the partition)
     - 2.56 ns (390.625 MHz)
     - 10 ns
     - 77 / 8 ps

Each MAC clock is asynchronous to the core clock and to the other MAC clocks.
Signals cross only through ``fhr_sync`` and the staging FIFO. Clock gates are
the kit's ICG behind ``fhr_clock_gate``, with the test enable on ``scan_en``.

Staging FIFO depth
~~~~~~~~~~~~~~~~~~

Within a frame the MAC writes one beat per MAC cycle. After a slot is written,
its release takes 5 to 7 further MAC cycles to reach the MAC, through the
pointer synchronizers in both directions and the registered ``rx_tready``. A
slot therefore carries one beat every 8 MAC cycles at worst, and 8 slots are
needed for line rate. With 4 slots the MAC would be held off for half of each
long frame. ``STAGING_DEPTH`` may be 8 to 12. It is 12, the allowed value
nearest to the partition's size estimate of 23,000 cells. In run ``trial`` the
partition synthesized at 15,174 cells with a depth of 8 and at 15,935 cells
with 12. A depth that is not a power of two uses a pointer code that changes
one bit per step, the wrap included.

Resets
~~~~~~

The resets are ``core_rst_n`` and ``mac0_rst_n`` to ``mac7_rst_n``, active
low. Each is asserted asynchronously and released through a reset synchronizer
(``fhr_reset_sync``) in its domain. Registers take a synchronous reset from
the synchronizer, because no scan flop in the kit has an asynchronous reset.
Each reset is also brought into the other domain of the staging FIFO, and both
FIFO pointers and their synchronized copies are held clear while either side
is in reset. No port accepts a transfer while the logic behind it is in reset.

A reset of the core domain alone has these effects:

* All core-clock registers of the top and the eight partitions are reset.
  Messages in flight are lost, the lanes and the status port stop, and each
  ``rx_tready`` falls once the core reset has reached the MAC domain.
* After the release, each partition clears both tables in 256 cycles, and
  each lane sends its 16 null transfers before new data.
* ``rx_tready`` rises only after the clear, once the MAC side has seen the
  core side's acknowledgement of the end of both resets through
  ``fhr_sync``.

A reset of one MAC domain alone has these effects:

* ``rx_tready`` of that port falls at once and the staging FIFO is emptied.
  Beats that were still in the ingress slice, the FIFO or its read register
  (stage F0 of the front end) are lost, up to 2 + ``STAGING_DEPTH`` + 1 = 15.
* A message that the partition was forwarding is closed in the beat of the
  last byte that reached the parser and counted in ``MAC_RESET_CUTS``. That
  beat carries ``last`` and frees the carrier lock. A configuration message
  of port 0 so cut is discarded by the decoder.
* Other ports, the lanes, the tables and the core registers are not
  affected. ``rx_tready`` rises after the core side acknowledges the release.

The MAC side of the staging FIFO keeps ``frame_open``, which is set by the
transfer of a frame's first beat and cleared by the transfer of its
``tlast`` beat or by ``mac_rst_n``. A core reset does not change it. When
the MAC side closes because of a core reset, it discards the transfers up to
and including the next ``tlast`` only if ``frame_open`` is set, because the
MAC goes on with the frame that the reset interrupted. With no frame open,
the first transfer after ``rx_tready`` rises starts a frame, and the frame
is kept whole. The host's first configuration message after power-up or
after a core reset is such a frame. Nothing is discarded after a MAC reset,
and a MAC must therefore restart its stream at a frame boundary after it has
been reset. The interface specification (Resets) gives the rule as seen at
the ports.

The top's boundary slices follow the domains of their clocks. A lane slice
is reset with the core, so its beats are lost with the messages in flight,
and its ``lane_tvalid`` is low from the first core edge of the reset. An
ingress slice is reset only by the MAC reset of its port, through a
separate reset synchronizer, and then loses its beats together with the
staging FIFO. Its ``rx_tready`` register takes the partition's ``rx_tready``
and the slice's free second entry. It is therefore the partition's ready one
MAC cycle later, and it is low while either is in reset. In a core reset the
partition's ready falls at the third MAC edge after the first core edge of the
reset, as the core side's closed state crosses ``fhr_sync``, and the top's at
the fourth. The slice keeps the at most two beats that the partition has not
taken and passes them on when the partition reopens. To the partition they are
the first transfers after the reset, and ``frame_open`` applies to them as it
applies to the transfers of the MAC. A frame that starts in the kept beats is
therefore kept whole, and kept beats of a frame whose first beat reached the
FIFO are discarded with the rest of it.

Staging FIFO hand-over
~~~~~~~~~~~~~~~~~~~~~~

Each side of the staging FIFO is open or closed, and it shows its state to the
other side through ``fhr_sync``. A side closes on its own reset or when it sees
the other side closed. It then holds its pointer clear, starting a few of its
cycles later, so that the other side has stopped using the pointer before
it jumps. The core side opens once the tables are clear and it sees the MAC
side closed. The MAC side opens once it sees the core side open, and the core
side reads only after it sees the MAC side open.

.. list-table:: Waits of the hand-over, counted in edges of the side's own clock
   :header-rows: 1

   * - Register
     - Side
     - Rule
   * - ``open_delay``
     - MAC
     - The write pointer is held clear from the 2nd edge after the close to the 1st edge after the next open. The side opens no sooner than the 3rd edge after the close
   * - ``closing``
     - MAC
     - ``read_open_seen`` is held at closed in the 1st and 2nd edges after the close
   * - ``close_delay``
     - core
     - The read pointer is held clear from the 7th edge after the close to the 6th edge after the next open. The side opens no sooner than the 8th edge after the close
   * - ``write_open_seen``
     - core
     - Reads as open during a core reset, so that the core side waits for the MAC side to close

The hand-over is checked on the RTL with SymbiYosys (``make model``, see
Protocol models). It takes ``fhr_staging_fifo``, ``fhr_reset_sync`` and
the package as they are, and replaces ``fhr_sync`` and ``fhr_clock_gate`` with
models. These assumptions hold in the proof:

* There are 2 or 3 core clock edges between two MAC clock edges, in any
  sequence and at any phase. This covers the nominal ratio of 2.304.
* Each bit that crosses through ``fhr_sync`` reaches its output 2 or 3 edges
  after it changes, chosen freely for every bit and every change. Because a
  bit can only be caught late when it changed just before the edge, a Gray
  pointer is always seen at its old or its new value.
* Each reset is held for at least 8 edges of each clock, as the interface
  specification requires, and both are asserted at power-up.
* ``rx_tvalid``, ``rx_tlast``, ``head_read`` and ``tables_ready`` are free.

The model marks every beat with the session of the write pointer in which it
was written. A session of a pointer begins with a period in which it is held
clear. A read session takes the write session that began since the previous
read session, or else the next one. The lemmas below are proven first, and
the properties of the slots are proven with them.

.. list-table:: Properties of the hand-over
   :header-rows: 1

   * - Property
     - Kind
     - Depth 12
     - Depth 4
   * - The count, the Gray code and the slot of each pointer agree
     - lemma
     - proven
     - proven
   * - The write pointer never moves while it is held clear, nor the read pointer
     - lemma
     - proven
     - proven
   * - The two sides are never two sessions apart
     - lemma
     - proven
     - proven
   * - ``rx_tready`` is low from the 2nd MAC edge of a MAC reset
     - lemma
     - proven
     - proven
   * - A read takes a beat of its own read session that was not read yet. With both pointers starting at slot 0 this keeps the order
     - slot
     - no failure within 60 steps
     - proven
   * - A write never overwrites a beat of its own session that was not read yet
     - slot
     - no failure within 60 steps
     - proven

At the design's depth of 12 the lemmas are proven, but the slot properties
were not closed. PDR, taking the lemmas as given, showed that no failure
exists within 60 steps (a step is one core clock edge) before it was stopped.
The run times of each task are listed in Protocol models. The slot properties
are therefore proven with the FIFO at a depth of 4, the smallest that the
requirements accept, where the lemmas are proven in the same run. The
hand-over logic is the same at every depth. The pointer width and the number
of slots change, and so does the code. A depth of 4 uses the whole 3-bit Gray
code, while 12 uses 24 codes from the middle of the 5-bit one. A cover run
reaches a read after power-up, after a MAC reset and after a core reset, each
asserted while beats were waiting (steps 33, 65 and 66).

The proof leaves out the contents of the storage, which is tied to zero, and
the clock gates, whose model is a latch and an AND gate. It does not check
that the hand-over ends (a stall forever would pass), and it uses no timing of
the netlist. The ingress slice of the top and the parser are not part of it.

With one line of the core side changed, so that the core side stays open when
it sees the MAC side closed, the lemma run fails. After a MAC reset the MAC
side clears its write pointer twice while the core side keeps its read
session, and the session lemma fails after about 65 steps. This bad case is
kept with the tests, and ``make model`` requires it to fail.

Three other changes pass the whole check at a depth of 4: the core side
reopening without waiting for ``close_delay``, the MAC side without its
``closing`` hold, and every synchronizer one stage shorter. The check
therefore does not show that these margins are needed at the specified
clocks.

Clock ratio
~~~~~~~~~~~

The hand-over rests on the ratio of the clocks, not on the order of the
synchronizer delays. With both clocks free (task ``free``), the lemma run
fails at step 21. In its trace the MAC clock runs faster than the core clock.
The core side opens and holds its read pointer clear for its next 6 edges. In
that time the MAC side sees the core side open, opens, takes a beat and writes
it, and the core side sees both the MAC side open and the new write pointer.
The core side then reads while its pointer is still held clear, so the pointer
does not move and the same beat would be read again. With the specified clocks
this order cannot occur. The first write comes at the 5th MAC edge after the
core side opens, which is more than 8 core periods later, and the core side
needs at least 2 more edges to see it.

The first dependence is removed on the core side by letting ``read_active``
rise only once the read pointer is no longer held clear::

  read_active <= write_open_seen && close_delay[CLOSE_DELAY-2];

This change is not applied, because the partition is signed off and the check
passes for the specified clocks. With the change, the check with free clocks
no longer finds that trace. It fails on the session lemma instead, after two
MAC resets that a much slower core clock does not see between them, and the
model does not settle whether that order loses a beat.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and all clocks run at 10 ns (100 MHz). ``test_mode`` makes
each reset synchronizer pass its reset pin straight through, which gives the
tester control of the resets. The two flops of each reset synchronizer have an
asynchronous clear, for which the kit has no scan flop, so they are on no
chain.

There are 50 scan chains, four in each partition and 18 in the top. Each
chain holds the flops of one clock only, so no chain needs a lockup latch,
and the tester shifts each chain with its own clock. A chain must never end
on the first stage of a two-flop synchronizer. In the partition each first
stage is followed on its chain by its second stage. The top's only
synchronizers are its reset synchronizers, which are on no chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
     - Length
   * - ``4p``
     - Partition ``p``, MAC domain
     - ``mac{p}_clk``
     - 990 (run ``pass3``)
   * - ``4p+1`` to ``4p+3``
     - Partition ``p``, core domain
     - ``core_clk``
     - 1,147 or 1,148 (run ``pass3``)
   * - 32 to 41
     - The top's core flops, the lane slices among them, split by position into ten
     - ``core_clk``
     - 1,001 or 1,002 (run ``trial9``)
   * - ``42+p``
     - Ingress slice ``u_ingress{p}``
     - ``mac{p}_clk``
     - 149 each

The top's chains are stitched on the placed database in the scan stage. Each
chain runs from its ``scan_in`` pin through a buffer, then from ``QN`` to
``SI`` of each flop in turn, and through a buffer to its ``scan_out`` pin.
The kit's scan flop has only ``QN``, so every link inverts. The stage writes
``scan_chains.txt`` with each chain's clock and its flops in order. In the
scan stage of run ``trial8`` the top had 10,014 flops on the core clock and
149 in each ingress slice. On eight core chains that made 1,251 or 1,252
flops a chain, over the 1,200 that the floorplan check allows. The top
therefore has ten core chains. Run ``trial9`` stitched them, and
``make top-scan-shift`` shifted all 18 of the top's chains and the 64 links
between the partitions' chains and the ports.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - As built
   * - Partition
     - 93.312 x 137.700 um (1 : 1.48) at 54% utilization, counting cells, taps and SRAMs (run ``pass4``)
   * - Rows
     - Ports 0 to 3 in the north row and 4 to 7 in the south row, west to east, with 10 um channels between partitions
   * - Orientation
     - North row R0, south row mirrored (MX), so that the spine side of each partition faces the spine
   * - Spine
     - Between the rows, 121.5 um tall (y = 139.86 to 261.36 um)
   * - Central region
     - x = 160 to 300 um, east of the keep-out, y = 143.4 to 258.4 um. It holds the input buffers, the allocator with its credit return registers, the crossbar and the latency monitor during global placement
   * - Ingress and lane slices
     - Ingress slices at the spine's west end (x = 2 to 40 um), lane slices at its east end (x = 350 to 388 um), each port in its own band of 14.4 um in port order from the north. Held in regions at x = 2 to 112 um and 340 to 410 um during global placement, then moved into their bands
   * - Status port
     - Moved beside its pins at the east end of the spine after global placement, in a box 22 x 30 um centred on the die's mid-height
   * - Die
     - 419.248 x 401.220 um (1.04 : 1, 168,210 um2), from run ``trial13`` on
   * - Keep-out
     - 40 x 60 um, centred at one third of the die width and half its height, blocking cells and M1 to M7
   * - Layers
     - Partition signals and grid on M1 to M5, supply pins on M5. Top signals on M1 to M7, with M6 and M7 over the partitions. M8 and M9 carry the top's grid
   * - Port traffic
     - A port bus that crosses the partitions of its row does so on M6, with its repeaters in the channels

The regions keep the allocator's loop short and leave only registered links
between the central region and the partitions. They are removed once global
placement has finished, because the legalizer treats a region as a fence and
pushed repair buffers that belong to no region out of the spine. The slices
and the status port are moved after global placement, because small regions
made global placement diverge (GPL-0305) in runs ``pass3`` and ``trial7``.

Die
~~~

Four partitions and three channels take 4 x 93.312 + 3 x 10 = 403.248 um of
width, and a strip of 8 um on each side makes 419.248 um. The strips hold the
port buffers, and each carries the pins of four ports or lanes past the edge
pins of its outer partitions. With 6 um strips (415.248 um, up to run
``trial12``) the global route detoured over the partitions there, and up to
78 pins read over the slew limit. With 8 um strips (run ``trial13``) 3 pins
did. In height, the north row's lower edge is put on the first multiple of
2.16 um (where the rows and the M4 and M5 tracks meet) that
leaves at least 120 um of spine above the south row, and the core ends on
the first whole row above the north row. The partitions' outer sides stand
on the core's edges, 2.16 um inside the die.

.. list-table::
   :header-rows: 1

   * - Partition height
     - Spine
     - Core height
     - Die
   * - 137.700 um (run ``pass4``, the die of run ``trial13`` on)
     - 121.50 um
     - 2 x 137.700 + 121.50 = 396.90 um
     - 419.248 x 401.220 um, 1.04 : 1
   * - 137.700 um (runs ``trial8`` to ``trial12``, 6 um strips)
     - 121.50 um
     - 2 x 137.700 + 121.50 = 396.90 um
     - 415.248 x 401.220 um, 1.03 : 1
   * - 138.240 um (run ``pass2``)
     - 120.96 um
     - 2 x 138.240 + 120.96 = 397.44 um
     - 415.248 x 401.760 um, 1.03 : 1
   * - 123.660 um (run ``trial``)
     - 120.42 um
     - 2 x 123.660 + 120.42 = 367.74 um
     - 415.248 x 372.060 um, 1.12 : 1

Partition outline
~~~~~~~~~~~~~~~~~

The row of queue banks with its pin channels fixes the core's width at 91 um
(see SRAM arrangement). The height follows from 54% utilization, counting
cells, an estimate of the taps and the SRAMs' 3,511 um2 (4 x 16.72 x 42 + 2
x 8.36 x 42). The core is rounded up to whole steps of 0.432 um across
(sites and M5 tracks) and of 0.54 um (row pairs) up, with a margin of 1.08
um on each side. The rows beside the bank row are removed, so that the bank
channels carry wires only. With the message end bits the outline comes to
1 : 1.48, near the required 1 : 1.5.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Core
     - Outline
   * - ``pass4`` (signed off)
     - 20,626
     - 91.152 x 135.540 um
     - 93.312 x 137.700 um (12,849 um2), 1 : 1.48
   * - ``pass2`` and ``pass3``
     - 20,779
     - 91.152 x 136.080 um (12,404 um2)
     - 93.312 x 138.240 um (12,899.5 um2), 1 : 1.48
   * - ``trial``, before the message end bits
     - 15,935
     - 91.152 x 121.500 um
     - 93.312 x 123.660 um, 1 : 1.33

SRAM arrangement
~~~~~~~~~~~~~~~~

The SRAM pins are on M4 along one 42 um edge. Each 256 x 64 bank has 139
signal pins (64 data in, 64 data out, 8 address, enable, write and clock) and
each 256 x 32 table has 75. A pin channel is routed vertically on M3 (36 nm
pitch) and M5 (48 nm pitch), which gives 27.8 + 20.8 = 48.6 tracks per um. One
bank needs 139 / 48.6 = 2.9 um of channel. The 706 SRAM signals of a partition
need about 14.5 um in all.

Four banks standing side by side with their pins facing sideways need 66.9 um
of width plus their channels, which does not fit the 93 um side. The banks are
therefore placed in one row along the outer side as two back-to-back pairs,
with the pin edges facing outward:

.. list-table::
   :header-rows: 1

   * - From west to east
     - Width (um)
     - Pins served
   * - Channel
     - 6
     - 139 (needs 2.9 um)
   * - Pair of banks, back to back
     - 33.4
     -
   * - Channel
     - 12
     - 278 (needs 5.7 um)
   * - Pair of banks, back to back
     - 33.4
     -
   * - Channel
     - 6
     - 139 (needs 2.9 um)

The row is 91 um wide and 42 um tall, and each channel uses about half its
tracks. The two tables stand upright in the west half beside the parser, with
their pins facing east toward it (150 signals, 3.1 um of channel).

Keep-out
~~~~~~~~

The keep-out is centred at one third of the die width and half its height.
On the die of run ``trial8`` it spans x = 118.4 to 158.4 um and y = 170.6 to
230.6 um. It lies inside the spine between partitions 1 and 5, with about
30 um free above and below, and the buses of partitions 0, 1, 4 and 5 must
pass it in those two bands. Each partition has 156 bus wires (78 on the
crossbar input and 78 on the crossbar output and credit return). A band
carries those of partition 0 and the input half of partition 1, about 234
wires, against 30 / 0.048 + 30 / 0.064 = 1,094 horizontal tracks on M4 and
M6. The longest bus, from partition 0 or 4 to the crossbar, is about 250 um
(planning value).

Pin sides
~~~~~~~~~

On the die, ingress ports sit on the west edge and the lanes on the east edge,
each in port order, with each MAC clock and reset beside its port. The status
port is on the east edge between lanes 3 and 4. ``core_clk``, ``core_rst_n``,
``test_mode`` and ``scan_en`` are at the centre of the south edge. The scan
pins of the north row's chains are on the north edge, and those of the south
row and the top on the south edge. The top's core chains have their pins at
the south centre. The ingress slices' chains 42 to 49 have theirs in the
westmost channel, between partitions 4 and 5, which leads up to the slices at
the spine's west end.

.. list-table:: Partition pin sides
   :header-rows: 1

   * - Partition ports
     - Toward
     - Edge
   * - ``rx_*``, ``mac_clk``, ``mac_rst_n``
     - MAC
     - West
   * - ``lane_*``
     - Lane
     - East
   * - ``xbi_data``, ``xbi_dest``, ``xbi_valid``, ``xbi_credit``
     - Crossbar input
     - Spine side, west half
   * - ``xbo_data``, ``xbo_valid``, ``qcr_valid``, ``qcr_carrier``
     - Crossbar output, credit return
     - Spine side, east half
   * - ``cfg_*``, ``core_clk``, ``core_rst_n``
     - Configuration bus, clock
     - Spine side, centre
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - Test
     - Outer side

Each partition port toward the spine has a register right behind the pin,
which leaves most of the period to the wire in the top. The ``rx_*`` data and
the ``lane_*`` outputs are registered at the pin as well, while
``lane_tready`` goes straight to the lane skid buffer's enable.

Port traffic over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ingress bus runs from its pins on the west edge to its slice at the
spine's west end, and from the slice to its partition. Each lane bus runs
from its partition to its slice at the spine's east end, and from the slice
to its pins on the east edge. The figures below were derived before the
slices, for buses that ran straight between the pins and the partitions, and
have not been derived again. Ingress buses (77 wires with clock and reset)
ran east over the partitions west of their destination, and lane buses (79
wires) east from their partition to the die edge. Over any partition of a
row, M6 carried at most three such buses, about 237 wires, against 123 /
0.064 = 1,920 tracks. The longest lane route is about 320 um, from partition
0 or 4 to the east edge (planning value).

Top power grid
~~~~~~~~~~~~~~

The top's grid carries the supply from its M9 straps, which are the block's
supply pins, down to the partitions' M5 supply pins. Each partition has 17 VDD
and 17 VSS pins, 0.12 um wide, 0.072 um apart in pairs, every 5.4 um and 135.6
um long. An M7 strap lies on each pin, lined up with the pin pair's outer
edges (VSS on the west), and is joined to its pin every 10.8 um by a stack of
V5, an M6 landing pad and V6. M8 straps cross the die and every M7 strap, and
M9 straps run up the die. Over the partitions M6 holds only the landing pads,
so it stays free for the buses. The spine, the channels and the margins keep
their M1 and M2 rails and M5 stripes, which reach M8 through stacks of seven
rows of cuts.

.. list-table:: Top grid, per rail
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
     - Cuts to the layer below
   * - M9
     - strap, whole die
     - 1.6 um
     - 20 um
     - 14 x 14 (V8, 114 nm pitch)
   * - M8
     - strap, whole die
     - 1.6 um
     - 19.936 um
     - 21 x 7 on each M7 strap (V7)
   * - M7
     - strap on each partition pin
     - 0.544 um
     - 5.4 um
     - 7 x 7 (V6, 78 nm pitch)
   * - M6
     - landing pad
     - 0.544 x 0.544 um
     - 10.8 um along the pin
     - 7 x 2 (V5, 78 by 57 nm pitch)

Each partition draws 41.6 mW at TT (run ``pass3``), 59.4 mA a rail at
0.7 V, or 3.5 mA on each pin. The top's share of the drop is 14 mV. The table
follows that current up from the pins, spread along them as the partition's
cells draw it, with the extraction rules' resistances (M5 0.463, M7 0.401
and M8 0.336 ohm a square, and 11.8, 8.2, 8.2 and 6.3 ohm a cut for V5 to
V8). A run of uniformly loaded wire between two feeds drops I R L / 8.

.. list-table:: Drop per rail, distributed current
   :header-rows: 1

   * - Element
     - Choice
     - Resistance
     - Current
     - Drop
   * - M5 pin between stacks
     - stacks every 10.8 um
     - 3.86 ohm/um
     - 0.026 mA/um
     - 1.45 mV
   * - V5
     - 14 cuts, two columns in the 0.12 um pin
     - 0.84 ohm
     - 0.27 mA a stack
     - 0.23 mV
   * - V6
     - 49 cuts
     - 0.17 ohm
     - 0.27 mA a stack
     - 0.05 mV
   * - M7 between M8 straps
     - 0.544 um, M8 every 19.936 um
     - 0.74 ohm/um
     - 0.026 mA/um
     - 0.94 mV
   * - V7
     - 147 cuts
     - 0.056 ohm
     - 0.51 mA
     - 0.03 mV
   * - M8 between M9 straps
     - 1.6 um, M9 every 20 um
     - 0.21 ohm/um
     - 8.7 mA a strap over a partition
     - 0.98 mV
   * - V8
     - 196 cuts
     - 0.032 ohm
     - 1.8 mA
     - 0.06 mV
   * - Total
     -
     -
     -
     - 3.7 mV

The widths are bounded by the deck. M6 and M7 shapes may be at most 640 nm
across (M6.W.2, M7.W.2), so the pads and the M7 straps take the 0.544 um of
the layers' width table. The pad holds seven rows of cuts at the 78 nm pitch
that the deck's V6 spacing needs. The stack pitch sets the drop along the
pins, which the analysis of neither level sees, because the partition's
sign-off feeds its pins along their whole length.

The drop analysis that reproduces sign-off's figures (below) feeds each
partition's current in at the centre of each pin shape, so the whole 3.5 mA of
a pin passes the stack nearest its centre and the M8 strap nearest that stack.
The grid is placed for that case too. The middle row of stacks straddles the
pins' centre (68.85 um from the partition's edge), VSS 0.308 um below it and
VDD 0.308 um above, and a VSS and VDD pair of M8 straps is centred on the pins
of both rows of partitions (y = 71.0 and 330.2 um). The rows are 13 M8 pitches
apart, which sets the pitch of 19.936 um. On that path a pin sees 1.19 ohm of
M5, 1.01 ohm of stack and 0.95 ohm of M7 to its M8 strap, and the M8 strap
carries the whole partition's rail to the M9 straps. If you move the
partition's pins or outline, move the M7 offset, the M6 rows and the M8 offset
with them.

The pads take about 1.2 um of every 10.8 um of height, 12% of the M6 tracks
over a partition, and the M7 straps about a fifth of M7 there.

The drop was read with OpenROAD's ``analyze_power_grid`` at 0.7 V. The
partitions draw the power given above, and the top's own cells draw 12.3 mW
spread evenly over them (the 345.1 mW of the sign-off of run ``pass3`` less
the partitions). The resistances are the extraction rules', and ideal sources
sit on every M9 strap, as sign-off feeds the block's pins. Read the same way,
the database of run ``pass3`` gives the figures of its sign-off within
0.8 mV, so the method can stand in for sign-off's at the partitions.

.. list-table:: Worst static drop at a partition
   :header-rows: 1

   * - Grid and database
     - VDD
     - VSS
   * - Run ``pass3``, sign-off
     - 56.4 mV, 8.05% (``u_port2``)
     - 60.0 mV, 8.58% (``u_port5``)
   * - Run ``pass3``, placed, read as above
     - 55.6 mV, 7.94% (``u_port2``)
     - 59.3 mV, 8.47% (``u_port5``)
   * - Seven-row stacks (``353b7b1``), grid stage, partitions alone
     - 53.7 mV, 7.67% (``u_port2``)
     - 57.7 mV, 8.24% (``u_port5``)
   * - This grid, placed top
     - 9.3 mV, 1.33% (``u_port3``)
     - 10.4 mV, 1.48% (``u_port3``)
   * - This grid, run ``trial8r``, sign-off with each partition's sign-off power
     - 9.61 mV, 1.37%
     - 10.5 mV, 1.50%

The same analysis puts the worst of the top's own cells far higher (174 mV on
VDD in run ``pass3``, at the allocator, where sign-off reported nothing above
56.4 mV), so its figures for the spine, channels and margins do not match
sign-off's and are not used here.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. The
top's clock tree must bring the partitions' flops to the same arrival as its
own, and the tree targets are taken from the partitions' internal latency.
The die-level budgets are these.

.. list-table::
   :header-rows: 1

   * - Path
     - External delay
     - Left inside (period less delay and setup uncertainty)
   * - ``rx*`` in and ``rx*_tready`` out
     - 1,100 ps
     - 2,560 - 1,100 - 77 = 1,383 ps
   * - ``lane*`` out, ``lane*_tready`` in
     - 450 ps
     - 1,111 - 450 - 33 = 628 ps
   * - ``status_*`` out and in
     - 500 ps
     - 1,111 - 500 - 33 = 578 ps

The scan ports, and every port in the ``shift`` mode, get a fifth of the
period of the clock against which they are timed, the tester's budget. Each
partition's MAC chain (chain ``4p``) and each ingress slice's chain (``42+p``)
are timed against ``mac{p}_clk``, and the other chains against ``core_clk``.

The top's placement in run ``trial`` measured up to 453 ps of route from a
die pin to the farthest partition, before the top had boundary slices. The
partition's port budgets therefore include 450 ps of top route on top of the
die-level delay. Because every spine port of the partition has a register
behind its pin, the top's wire to the crossbar, allocator or decoder gets 70%
of the period, and the partition keeps the rest for the wire at the pin and
its register.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Partition ports
     - External delay
     - Left inside
   * - ``rx_*``, ``rx_tready``
     - 1,550 ps
     - 2,560 - 1,550 - 77 = 933 ps
   * - ``lane_*`` outputs
     - 900 ps
     - 1,111 - 900 - 33 = 178 ps
   * - ``lane_tready``
     - 750 ps
     - 1,111 - 750 - 33 = 328 ps
   * - ``xbi_*``, ``xbo_*``, ``qcr_*``, ``cfg_*``
     - 778 ps
     - 1,111 - 778 - 33 = 300 ps

In run ``trial`` the partition's worst core path is a lane output, from the
skid buffer's output register through the port buffer, 157.5 ps with a slack
of +20.0 ps, with ideal clocks.

``lane_tready`` fans out to the 77 output flops of the skid buffer, so it
gets less top route (300 ps) and more of the period inside. With the clock
tree built, the input delay counts from the late arrival at the reference
register and the capture from the early arrival at the skid buffer, and the
5% derates on about 330 ps of insertion take about 65 ps of the time left
inside. At 900 ps the path missed by 72 ps after clock tree repair in the
first full pass. The ready therefore drives only the last multiplexer in
front of each output flop, and the choice between holding and refilling
the register is made from registers alone.

Placed slack
~~~~~~~~~~~~

Before the clock tree, placed slack at SS must be within about 5% of the
period (56 ps on ``core_clk``, 128 ps on the MAC clocks). Run ``trial`` gives
these slacks at SS with 5% derates, 10% on the SRAMs and ideal clocks. Slacks
of paths through an SRAM are estimates, because the SRAMs have typical-only
views.

.. list-table::
   :header-rows: 1

   * - Level
     - ``core_clk`` WNS
     - MAC clocks WNS
     - TNS
   * - ``fhr_port``
     - +20.0 ps
     - +691.0 ps
     - 0
   * - ``fhr_top``
     - +0.7 ps
     - +801.6 ps (worst)
     - 0

The top's worst core path runs from an input buffer's head carrier through
the allocator's eligibility and grant logic to a lock owner register, 21
cells deep. Run ``trial`` did not time hold. The top's placed slack with the
slices and the cut loop is given in Arbitration loop.

Top clock tree
~~~~~~~~~~~~~~

The top's core clock is built in two sessions of the tree stage. A trunk of
BUFx16f buffers, one at the ``core_clk`` port and one every 100 um, runs
north to the spine's centre line. From its end three branches start:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Built by
   * - Central
     - input buffers, allocator, hold registers, crossbar, latency monitor
       and the remaining top registers east of the keep-out
     - the tree builder, from a BUFx12 root at the trunk's end
   * - Critical
     - the central registers within 150 ps of failing setup with ideal
       clocks, so that their balancing delay sits above their own root
     - the tree builder, from a BUFx12 root at their centre
   * - West
     - registers west of the keep-out's east edge (the configuration
       decoder's)
     - the tree builder, from a BUFx12 root at their centre, fed from the
       last trunk buffer south of the keep-out
   * - East
     - lane slices ``u_lane*`` and the status port
     - the tree builder, from its own BUFx12 root at the trunk's end
   * - Partitions
     - the eight ``core_clk`` pins
     - a BUFx24 per row on the spine's edge, which drives a BUFx12 beside
       each pin of its row

The trunk, the branch roots and the two row nets carry a non-default rule
(``clock_trunk``) of three times the minimum width and twice the spacing on
M6 and M7. Twice the width is an even multiple of the minimum, which the DRC
deck bars (rules M6.W.3 and M7.W.3, 12 markers each on the trunk of run
``trial8r``). The nets that the tree builder makes keep its default rule.

No branch spans the keep-out. With the decoder's registers on the central
branch, the tree builder's branch points between them and the region fell
in the keep-out, and its buffers stood at the keep-out's west edge with
loads 50 to 80 um east of it. Those sub-trees read about 100 ps later on the
global route's wires than on placement's estimate, which sees no detour
(run ``pass6``). The west branch's root net passes south of the keep-out
for the same reason.

The tree builder makes the four branches and the ingress slices'
trees from RVT buffers (BUFx4, BUFx8 and BUFx12), with the clock wires
estimated on M5, and clusters the registers into leaves of at most 16 within
40 um. Leaves of 24 registers within 60 um reached 65 to 145 ps of clock slew
at TT on the routed wires of run ``trial8r``, against sign-off's 60 ps.

Each clock gate is taken off the clock before the tree is built and placed
at the centre of the registers that it drives. Once the branch is built, the
gate is hung two levels above the branch's leaf nearest to it, and the
second session builds the tree behind each gate. A gate whose registers
then clock more than 25 ps after the ungated registers' median at SS moves
one level up, at most twice.

The second session then balances the top's registers at SS. Going down
each branch from its root, a sub-tree whose registers all clock more than
25 ps before the target gets a BUFx4 in front of it for every 40 ps that
it is early. This repeats for at most ten passes. Because a buffer moves
its registers by about 35 to 40 ps, a sub-tree less than 25 ps early is
left alone. The target is the 98th percentile of the registers' arrivals in
the current pass whenever that is earlier than the target before, and it
never rises. A
buffer in front of a large sub-tree unloads the net above it, and in run
``trial8`` this moved the latest register from 683.5 to 666.2 ps between the
first two passes.

The balance leaves whole sub-trees up to 25 ps apart, while the registers of
one leaf net clock within 2 ps of each other (1.5 ps for nine leaves in ten
in run ``trial8``). Each leaf net is therefore trimmed to the 95th percentile
of the registers' arrival at SS, for at most ten passes. The leaf's driver
is resized one step a pass within BUFx4 to BUFx16f, which moves the leaf by
about 5 to 10 ps, and a leaf within 4 ps of the target is left alone. A leaf
more than 30 ps early, or more than 12 ps early at BUFx4, gets a BUFx4 in
front of its driver. The target lies near the late end because a larger
driver loads the net above it and delays the leaf's siblings. With the
median as the target, the latest register went from 700.0 to 707.9 ps. A
leaf may turn back once, which keeps it from swapping between two sizes.

After the trim, each leaf driver whose registers see more than 55 ps of
clock slew at SS on placement's wires is sized up one step a pass, for at
most eight passes. A sized-up leaf clocks earlier than the trim left it. In
run ``trial9c`` this pass brought the worst register clock slew at SS from
100.2 ps (run ``trial9b``, leaves of 16) to 68.6 ps, and spread the central
region over 44.5 ps at SS against 27.8 ps in run ``trial9`` without it.

Every partition clock pin, ``core_clk`` and ``mac_clk``, is driven by a
BUFx12 of its own, placed 2 um outside the partition's edge at the pin. A
timing view holds one clock latency from the pin to the registers, whatever
the slew at the pin, so it is only right for the edge that it was written
for. The tree of run ``pass9`` drove the pins from a buffer per pair of
partitions over long wires, with 37 to 62 ps of slew at FF (up to 121 ps on
``mac_clk``), while the views assumed an ideal edge. The partitions' registers
then clocked up to 14 ps later at FF than the views said, and flat timing
failed hold into ``u_port5`` that the view read at +18.6 ps (design review
R31). With the pin buffers the pins see 18 to 27 ps at SS on placement's
wires, and the views are written at 22 ps at SS, 13 ps at FF and 16 ps at TT
(``PORT_CLOCK_SLEW`` in ``flow/fhr_top.mk``).

A partition's registers are taken to clock at its pin's arrival plus the
middle of the shortest and longest clock path in its timing view
(``min_clock_tree_path`` and ``max_clock_tree_path`` of ``core_clk``). The
views of run ``pass4`` gave these paths with an ideal edge at the pin.

.. list-table::
   :header-rows: 1

   * - Partition pin
     - SS
     - FF
   * - ``core_clk``
     - 218.6 to 304.4 ps (middle 261.5 ps)
     - 117.3 to 164.5 ps (middle 140.9 ps)
   * - ``mac_clk``
     - 190.1 to 224.1 ps (middle 207.1 ps)
     - 103.2 to 120.4 ps (middle 111.8 ps)

Each partition pin is delayed a BUFx4 at a time (an HB4xp67 while it is more
than 100 ps early) while its registers clock more than 20 ps before the mean
of the top's registers at SS. The delay goes ahead of the pin's own buffer,
because a BUFx4 at the pin gave it 42 to 46 ps of slew at SS (run
``trial22b``). If every partition is more than 30 ps late, both top branches
are delayed instead.

Each MAC clock is split at its port into the ingress slice ``u_ingress{p}``,
which gets its own root and tree, and partition p's ``mac_clk`` pin. The
early side is delayed while the partition's registers and the slice's
registers clock more than 40 ps apart at SS or at FF. The partition's side
is delayed ahead of its pin buffer. A buffer that drove the long wire to the
pin moved it by about 90 ps, so a tighter bound would only make the two
sides take turns. The
slice's delays are cells, whose delay at SS is 1.7 to 2 times that at FF,
while the partition's side is mostly wire (ratio about 1.4). Run ``trial8``
matched them at SS alone and left ``mac3_clk`` and ``mac7_clk`` 52.5 and
58.7 ps apart at FF. The side to delay therefore follows the sum of the
offsets at the two corners.

Targets
^^^^^^^

These hold at SS and at FF on extracted wires. ``make clock-spread`` reads
them on the tree stage's database (``CLOCK_SPREAD_DB`` and
``CLOCK_SPREAD_SPEF`` name another database and its parasitics) and fails
when one is missed or a file is missing.

.. list-table::
   :header-rows: 1

   * - Group
     - Target
   * - Registers of the central region
     - within 15 ps of each other
   * - All top registers on ``core_clk``
     - within 50 ps of each other
   * - Each partition's registers (pin plus the view's middle)
     - within 30 ps of the top registers' mean
   * - Partition p's registers against ``u_ingress{p}``
     - within 50 ps
   * - Insertion (latest top register, or a partition pin plus the view's
       longest path)
     - under 500 ps

Results
^^^^^^^

Run ``trial8b`` ran the second session again, at 4 threads, on the first
session's database of run ``trial8`` (the RTL with the slices and the
allocator's cut, views of run ``pass4``). Run ``trial9`` built the whole
tree stage again, with leaves of 24 registers and without the slew pass. The
figures are on placement's estimate of the wires, after hold repair, as
``make clock-spread`` reads them.

.. list-table:: Spreads at SS
   :header-rows: 1

   * - Group
     - ``trial8``
     - ``trial8b``
     - ``trial9``
   * - Central region registers (7,517)
     - 638.6 to 702.9 ps (64.2 ps)
     - 651.8 to 697.2 ps (45.3 ps)
     - 27.8 ps
   * - All top registers on ``core_clk`` (10,016)
     - 65.0 ps, mean 676.9 ps
     - 45.5 ps, mean 671.5 ps
     - 48.3 ps
   * - Partitions against the top's mean
     - +7.0 to +9.3 ps
     - +12.4 to +14.6 ps
     - -2.9 to +0.9 ps
   * - Partition p against ``u_ingress{p}``
     - +4.6 to +30.2 ps
     - -41.0 to +30.2 ps
     - -35.4 to +30.3 ps
   * - Insertion
     - 729.1 ps
     - 729.1 ps
     - 764.4 ps

.. list-table:: Spreads at FF
   :header-rows: 1

   * - Group
     - ``trial8``
     - ``trial8b``
     - ``trial9``
   * - Central region registers (7,517)
     - 354.2 to 402.3 ps (48.1 ps)
     - 358.2 to 398.6 ps (40.4 ps)
     - 27.4 ps
   * - All top registers on ``core_clk`` (10,016)
     - 49.0 ps, mean 382.1 ps
     - 40.9 ps, mean 378.5 ps
     - 39.5 ps
   * - Partitions against the top's mean
     - +14.4 to +16.2 ps
     - +18.0 to +19.8 ps
     - +11.2 to +13.7 ps
   * - Partition p against ``u_ingress{p}``
     - -3.8 to +58.7 ps
     - -3.8 to +38.1 ps
     - -4.7 to +38.4 ps
   * - Insertion
     - 421.9 ps
     - 421.9 ps
     - 440.1 ps

Insertion under 500 ps at SS cannot be met with this trunk and the
insertion of the partition itself. The partition's longest clock path is
304.4 ps at SS, which leaves 195.6 ps from the port to its pin. The trunk alone
reaches the spine's centre at 204.4 ps (four BUFx16f over 211 um, about 50 ps
a stage), and the H's two BUFx24 levels brought the pins to about 366 ps, so the
partitions' latest registers clocked at about 670 ps before any pin delay.
With a row buffer and a pin buffer the pins are reached at 394 to 408 ps at SS
(run ``trial22c``), and the latest register at 720.3 ps. The
top's registers must then clock within 30 ps of the partitions' middle (pin
plus 261.5 ps), and the branch of six levels with the gates reaches 585 ps at
its median before balancing. In run ``trial8b`` the balanced top came to a
mean about 27 ps after the partitions, so each pin got a BUFx4.

In runs ``trial8b`` and ``trial9`` the top's registers meet their 50 ps at
both corners, and the MAC clocks and the partitions meet theirs. The central
region does not meet 15 ps. In a probe of the trim on the balanced tree of run
``trial8``, the earliest registers sat on a leaf net whose registers
spread over 40 ps, and the latest on the trees of two gates (``g_input[4]``'s
entry 2 and the crossbar's lane 5) that were late as a whole, with their
leaves already at BUFx16f. A larger leaf driver cannot pull such a tree in,
because it loads the root of the gate. A BUFx4 in front of the early registers
of the wide leaf was tried and made the latest registers later (up to 739 ps),
so it was left out. The trim works at SS only, and the FF spread follows it
without being trimmed.

Hold into the partitions
^^^^^^^^^^^^^^^^^^^^^^^^

Paths into a partition's pins are repaired for hold with at least 20 ps of
margin at FF, while every other path keeps the flow's 12 ps. The tree stage
sets a hold uncertainty of 16 ps (with the setup figure of 33 ps) on the
partitions' ``core_clk`` and ``mac_clk`` pins for its repair and removes
it afterwards. The sign-off constraints do not change. In OpenROAD a pin's
hold uncertainty replaces the clock's 8 ps rather than adding to it. The
worst path into the partitions at FF went from +2.4 ps to -5.6 ps when the
16 ps was set. After repair it has +23.2 ps at FF (``u_port4/xbo_data[56]``)
with the clock's own uncertainty, and the worst hold path anywhere has
+12.2 ps.

Routing then takes about 20 ps from these paths, and the partition's view
reads them 8.6 ps better than flat timing. In run ``trial8r`` a path into
``u_port5`` that the global route left met read -8.1 ps through the view and
-16.7 ps flat after routing. The global-route stage therefore repairs hold
into the partitions with a pin uncertainty of 36 ps, on the ``core_clk`` and
``mac_clk`` pins alike. On the routed top of run ``pass9`` the path into
``u_port5/xbo_data[62]`` read +18.6 ps through the view and -3.5 ps flat.
About 14 ps of that gap came from the clock pins' slew, which the view did
not see (design review R31), and the pin buffers above remove it. The rest
is the derate on the partition's own clock path, which this margin covers.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Partition
     - Top
   * - Cells at synthesis
     - 23,000 estimated, limit 46,000. 20,626 in run ``pass4``, 20,779 in run ``pass2``, 15,935 in run ``trial``
     - 16,000 estimated, 45,000 planned, limit 90,000. 53,474 in run ``trial8``, 41,144 in run ``trial4``, 39,191 in the working build of commit ``dbd5b15``, 37,165 in run ``trial``
   * - Static IR drop per rail
     - 1%
     - 2%
   * - RVT share of cells
     - at least 30%. 82.9% placed in run ``trial``, 87.4% routed in run ``pass3``
     - at least 30%. 81.4% placed in run ``trial``, 80.7% routed in run ``pass3``
   * - SLVT instances
     - none. None placed in run ``trial``, none routed in run ``pass3``
     - none. None placed in run ``trial``, none routed in run ``pass3``
   * - Placed slack at SS before the clock tree
     - within about 5% of the period
     - within about 5% of the period

The requirements estimate 8 x 23,000 + 16,000 = 200,000 cells and 8 x 6 = 48
SRAMs. Run ``trial`` gave 8 x 15,935 + 37,165 = 164,645 cells. The
partition's estimate was high, and no logic has been added to reach a size.
The message end bits of the queue manager (1,024 flops, 64 clock gates and
their read multiplexer) later took the partition from 16,183 to 20,865
cells, still within its estimate.

The top came to 37,165 cells with the default mapping script of synthesis,
and to 39,191 with the lock award order and the decoder's message buffer.
Its allocator's 128 credit counters, 128 packet locks, their read-back and
the award order took 19,229 cells, which the estimate did not allow for.
With its function complete the top had 41,144 cells in run ``trial4``, of
which the allocator took 21,081. The boundary slices were planned at about
3,800 cells. The top's planned size was therefore corrected to 45,000 cells,
and its limit is twice that, as for the partition. The slices came to 12,000
cells, because each of their 146 or 154 bits has a multiplexer for the skid
entry and two for the output register. Run ``trial8`` synthesized the top
with the slices and the cut loop at 53,474 cells (allocator 21,450), above
the planned size and within the limit.

Static IR drop adds from the top's M9 pins through the top's grid to the
partitions' M5 pins and on through the partition's grid. The 3% per rail is
therefore shared out as 1% in the partition and 2% in the top. Sign-off
judges the drop at TT, where 0.7 V makes that 7 mV and 14 mV. The top takes
the larger share because its grid carries the current of all eight
partitions across the die. For IR drop each partition's SRAMs draw 4 x 4 +
2 x 2 = 20 mW, 160 mW for the die (estimates, from the typical-only SRAM
views). The top's grid is sized for its share in Top power grid above.

RVT is the first threshold voltage in the flow, which makes flops, clock
buffers, ties and fill RVT. LVT goes only where a path needs it. The
technology set-up copies the ASAP7 platform into the build folder without the
SLVT libraries and changes nothing else. No SLVT cell can therefore be chosen
at any step.

Verification
------------

The reference model (package ``fhr_model`` in ``model/``) computes, from the
interface specification, the outcome of each frame, the exact lane beats, the
counters and tables, the configuration replies and the null transfers after a
core reset, and the figures derived above. Its tests run with pytest. Where
the interface specification leaves an outcome to timing, the model returns the
set of allowed values. A MAC reset is the one case in which the model needs
more than the frame. The beats still in the ingress slice and the staging
FIFO are lost, so you give the number of bytes that reached the parser
whenever the outcome depends on it. The model raises ``TimingDependent`` if
you do not. Its ``boundary`` module gives the edges at which ``rx_tready``
falls and rises around each reset, the beats that an ingress slice keeps
through a core reset, and what becomes of the frames that they belong to.

The self-checking testbench is written from the interface specification. It
runs on the RTL of both levels with ``+test=workload``, ``core_reset``,
``mac_reset``, ``parser``, ``config``, ``burst``, ``random`` (two seeds),
``queues``, ``carriers``, ``frames`` and ``short``. Sign-off takes twelve runs
at most, so the random lane readiness phases run at the start of ``carriers``,
and the tests of the boundary slices join existing runs. Every run holds
``rx_tready`` to the edges of the interface specification's ready timing after
each reset, and follows each beat through a model of the ingress slice, whose
ready is the partition's one MAC cycle late. ``core_reset`` begins with two
core resets while every port sends short frames at line rate through the
reset, so that each slice keeps the beats of its last two ready cycles, and
reads back the counters that the kept frames change. ``carriers`` ends by
filling three carriers of every lane behind the stopped lanes and checks, beat
by beat, that the released lanes send their carriers in turn. The sustained
workload run measures the throughput and latency figures. Run ``trial`` gave
these results.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - Lowest port rate
     - 0.4337 beats per core cycle
     - at least 0.43
   * - Lost beats
     - 0
     - 0
   * - MAC stall cycles
     - 0
     - 0
   * - Lane rate, all ports on one lane, eight carriers
     - 1.0 beats per core cycle
     - at least 1.0
   * - Largest crossbar latency
     - 5 cycles
     - at most 8
   * - Lane rate, one carrier, eight senders, payloads of 800 to 1,000 bytes, 2,500 cycles
     - 0.4844 beats per core cycle
     - not bounded (the interface specification bounds it for 1,500-byte frames)

The partition's sign-off also runs the testbench on the partition's netlists
(gate-level simulation passed 24 of 24 in runs ``pass2`` and ``pass3``), and
the top's sign-off runs it on the top's netlist (its ``gatesim`` check passed
in run ``pass7``). The Garfish-FHR design review lists the
tests and runs that cover each of its findings.

Inside the top the ingress slice hides the ``rx_tready`` of the partition, so
the partition has a short testbench (``fhr_port_tb``) that drives ``fhr_port``
alone, with both clocks at their periods and the crossbar and configuration
inputs idle apart from credit returns and counter reads. Each of its three
runs (``+phases=0`` to ``2``) releases the power-up resets in a different
order, then applies two MAC resets and two core resets alone, one of each in
the middle of a long frame, at phases of ``mac_clk`` that differ from run to
run. Every edge of ``rx_tready`` must fall on the MAC edge that the Partition
ready table of the interface specification gives. The beat offered before each
rise must be taken in the first ready cycle. After a core reset in mid-frame
that beat continues the open frame, whose rest must be discarded, and every
new frame must reach ``xbi_data`` whole. The counters are read back after each
reset. Sign-off runs this testbench for coverage and mutants, but not at a
release. It catches a MAC reset synchronizer whose second stage is not reset,
which the top-level testbench cannot see. It has not been run on netlists.
