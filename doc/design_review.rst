Garfish-FHR design review
=========================

The plan was reviewed against the requirements before design work began, in
three independent passes that each looked for one kind of fault across the
whole design: ordinary operation, limits and mode changes, and budgets. Only
faults that could be shown with a concrete failing case were kept. The table
gives each one with its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it.

No testbench run or flow run exists yet, so every covering run below is
planned. The reference model tests named in the table check the expected
values that the testbench will use, not the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A queue slot is 64 data bits, with no room for ``last`` or a byte
       count. A message of 100 bytes ends in a beat of 4 bytes, and the lane
       has nothing to drive ``tlast`` and ``tkeep`` from.
     - serious
     - The parser forwards exactly 4 bytes plus the payload size, trimming
       padding and padding a frame that ends early. The read side of the
       queue manager rebuilds ``tlast`` and ``tkeep`` from the payload size in
       the first beat, with a byte counter per queue.
     - ``+test=parser`` (planned): every message length modulo 8, with and
       without Ethernet padding and VLAN tag, and frames that end early. The
       reference model tests cover the same cases on the expected values.
   * - R2
     - Eight ports send 1,500-byte frames to one carrier of one lane. The
       lock serializes them, and each sender gives about 16 stored beats and
       then 0.434 per cycle, so the lane receives about 0.47 beats per cycle.
     - serious
     - None in the architecture. Keeping the source of every beat beside
       each of the 1,024 slots would cost about 3,000 flops per partition,
       beyond the size estimate, because the banks have no spare bits. A lane
       reaches one beat per cycle when its traffic uses three or more carrier
       queues. The requirement is measured with each port on a different
       carrier, and the specification states the single-carrier bound.
     - ``+test=workload`` (planned): ``hotspot_lane_rate`` on eight carriers
       and ``single_carrier_lane_rate`` on one.
   * - R3
     - After power-up both tables hold random contents. A stray valid entry
       forwards an unknown stream, and a four-state simulation shows X on
       ``lane_tvalid``.
     - moderate
     - After a core reset each partition writes zero to all rows of both
       tables (256 cycles) and holds ``rx_tready`` low until it has finished.
     - ``+test=core_reset`` (planned): traffic from the first cycle in which
       ``rx_tready`` is high. The four-state Icarus run (planned).
   * - R4
     - The sequence checker reads entry 17, the decoder writes entry 17 in
       the idle cycle before the write-back, and the write-back overwrites the
       new value although the reply reported success.
     - moderate
     - A decoder table access waits until the table has no lookup or
       read-modify-write in flight, and holds off new lookups meanwhile. The
       interface specification states the resulting order.
     - ``+test=config`` (planned): a write timed into a read-modify-write of
       the same entry.
   * - R5
     - A configuration message of 185 commands needs at least 740 cycles to
       execute but arrives in 426, so the IQ traffic of port 0 behind it
       stalls and the MAC is held off.
     - moderate
     - Destination 8 has its own credit count, equal to the 8-entry command
       buffer, and a message carries at most 8 commands. Configuration beats
       from ports 1 to 7 are dropped at the input buffer without a grant.
     - ``+test=workload`` (planned): configuration messages on port 0 during
       the line-rate phase, with ``port_rate_min``, ``lost_beats`` and
       ``mac_stall_cycles`` in limits. ``+test=config`` (planned): vendor
       messages on ports 1 to 7.
   * - R6
     - A reset of one MAC alone clears its write pointer while the core's
       read pointer stays at 13. The core then sees 3 or 11 beats that were
       never written and reads old beats again. A core reset alone is the
       mirror case.
     - serious
     - Each reset is brought into the other domain, and both pointers and
       their synchronized copies are held clear while either side is in
       reset. ``rx_tready`` rises only after the core side acknowledges, and
       the parser discards up to the next ``tlast``.
     - ``+test=mac_reset`` (planned): each MAC reset alone, in mid-frame at
       line rate, with a transfer in the first cycle after the release.
       ``+test=core_reset`` (planned): the same for the core reset.
   * - R7
     - With ``lane_tready`` registered at the pin, the output stage advances
       on a stale ready. It loses or repeats a beat at each fall of
       ``tready``, or else runs at half rate.
     - serious
     - The lane output buffer's output register advances on the raw
       ``lane_tready``, and only the ready toward the queue manager is
       registered. The pin-to-enable path has 628 ps. The specification
       derives the buffer depth (three entries) from the bank read latency.
     - ``+test=lane_ready`` (planned): random ``lane_tready`` on every lane,
       against the scoreboard. First full pass post-CTS timing (planned):
       ``lane*_tready`` paths.
   * - R8
     - A core reset alone drops ``lane_tvalid`` in mid-message, and the
       baseband joins the next message of that carrier to the open one.
     - moderate
     - After a core reset each lane sends a null transfer (``tkeep`` zero,
       ``tlast`` set) on each of its 16 carriers before new data.
     - ``+test=core_reset`` (planned): core reset in mid-message with
       ``lane_tready`` low. The reference model tests check the expected null
       transfers.
   * - R9
     - The six SRAMs do not fit along the 93 um outer side with their pin
       channels. Upright with pins sideways, the banks need 66.9 um, and the
       706 SRAM signals need about 14.5 um of channel.
     - serious
     - The four banks form one row along the outer side, as two back-to-back
       pairs with their pins facing outward into channels (about 91 um). The
       two tables stand upright in the west half with their pins facing
       east. The outline is derived again from the first synthesis.
     - Partition floorplan and global route (planned): macros legal and no
       overflow at the pin channels.
   * - R10
     - The lane and status outputs were counted with the full clock
       insertion of about 360 ps on the launch side, which left them 40 to
       250 ps short of 628 ps.
     - moderate
     - None needed in the architecture. Port budgets count from the mean
       clock arrival at the registers, so the insertion cancels when the
       top's tree brings the partitions' flops to its own arrival. About
       275 ps of path remains. The tree targets the partitions' internal
       latency.
     - First full pass post-CTS timing (planned): ``lane*`` and
       ``status_*`` paths at SS, and the flat timing script.
   * - R11
     - With a staging depth of 4, a freed slot returns to the MAC 5 to 7 MAC
       cycles later, and ``rx_tready`` falls during long frames at line
       rate. A depth of 12 is not a power of two.
     - moderate
     - The depth is chosen from 8 to 12 at the first synthesis (8 planned).
       A depth that is not a power of two uses a pointer code that changes
       one bit at the wrap.
     - ``+test=workload`` (planned): ``mac_stall_cycles`` at zero with the
       chosen depth.
   * - R12
     - The sender's credit loop is 4 cycles for 4 buffer entries. One more
       register anywhere lowers the input to 0.8 beats per cycle, and a
       transit register needs two more entries, not one.
     - moderate
     - The input buffer holds 5 beats, and each transit register adds two
       entries.
     - ``+test=burst`` (planned): a burst from a full staging FIFO crosses at
       one beat per cycle, seen as back-to-back beats on the lane.
       ``+test=workload`` (planned): ``xbar_latency_max`` within 8.
