Garfish-FHR design review
=========================

The plan was reviewed against the requirements before design work began, in
three independent passes. Each pass looked for one kind of fault across the
whole design (ordinary operation, limits and mode changes, or budgets), and
only faults that could be shown with a concrete failing case were kept. The
table gives each fault with its severity, the fix now in the specification or
the reason for none, and the test or run that covers it.

The testbench runs named below (``+test=...``) pass on the RTL of both levels
in run ``trial`` (commit ``0658014``). Where a row names trial placement, it
means the placement of that run. The reference model tests check the expected
values that the testbench uses, not the design. Items R13 to R16 came from a
later review of the plan, and their testbench runs pass on the RTL of both
levels. Every run in the testbench list of sign-off, these included, also
passed on RTL and on the routed netlists in the sign-off of run ``pass3`` at
both levels. Items R17 to R21 came from the review of the revision after the
first full pass, and each row names its covering run. The boundary slices of
that revision supersede the reasoning of R10, as its row says. Items R22 to
R24 were found in the top's trial runs after ``trial10``. They change the
floorplan, the boundary slice and the clock tree, and each row names the
run that showed it and the run that covers the fix. Items R25 to R29 came
from the runs after ``pass5``, and R30 and R31 from the project's flat
timing of ``pass9``.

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
       the first beat, with a byte counter per queue. R15 later replaced the
       padding and the rebuilt ``tlast``.
     - ``+test=parser`` sends every message length modulo 8, with and
       without Ethernet padding and a VLAN tag, and frames that end early.
       ``+test=frames`` sends payload sizes 0 to 16 on every port. The
       reference model tests cover the same cases on the expected values.
   * - R2
     - Eight ports send 1,500-byte frames to one carrier of one lane. The
       lock serializes them, and each sender gives the beats it holds and
       then 0.434 per cycle, so the lane receives about 0.46 beats per cycle
       (specification, Lane throughput).
     - serious
     - None in the architecture. Keeping the source of every beat beside
       each of the 1,024 slots would cost about 3,000 flops per partition,
       beyond the size estimate, because the banks have no spare bits. A lane
       reaches one beat per cycle when its traffic uses three or more carrier
       queues. The requirement is measured with each port on a different
       carrier, and the interface specification states the single-carrier
       bound.
     - ``+test=workload`` measures ``hotspot_lane_rate`` 1.0 on eight
       carriers and ``single_carrier_lane_rate`` 0.484 on one.
   * - R3
     - After power-up both tables hold random contents. A stray valid entry
       forwards an unknown stream, and a four-state simulation shows X on
       ``lane_tvalid``.
     - moderate
     - After a core reset each partition writes zero to all rows of both
       tables (256 cycles) and holds ``rx_tready`` low until it has finished.
     - ``+test=core_reset`` sends traffic from the first cycle in which
       ``rx_tready`` is high. In ``make four-state`` no control output of
       the top is unknown after reset.
   * - R4
     - The sequence checker reads entry 17, the decoder writes entry 17 in
       the idle cycle before the write-back, and the write-back overwrites the
       new value although the reply reported success.
     - moderate
     - A decoder table access waits until the table has no lookup or
       read-modify-write in flight, and holds off new lookups meanwhile. The
       interface specification states the resulting order.
     - ``+test=config`` times a write into a read-modify-write of the same
       entry.
   * - R5
     - A configuration message of 185 commands needs at least 740 cycles to
       execute but arrives in 426, so the IQ traffic of port 0 behind it
       stalls and the MAC is held off.
     - moderate
     - Destination 8 has its own credit count, equal to the 8-entry command
       buffer, and a message carries at most 8 commands. Configuration beats
       from ports 1 to 7 are dropped at the input buffer without a grant.
       Since R16 the decoder discards a longer message.
     - ``+test=workload`` sends configuration messages on port 0 during the
       line-rate phase and measures ``port_rate_min`` 0.4337, ``lost_beats``
       0 and ``mac_stall_cycles`` 0. ``+test=config`` sends vendor messages
       on ports 1 to 7.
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
     - ``+test=mac_reset`` applies each MAC reset alone, in mid-frame at
       line rate, with a transfer in the first cycle after the release.
       ``+test=core_reset`` does the same for the core reset.
   * - R7
     - With ``lane_tready`` registered at the pin, the output stage advances
       on a stale ready. It loses or repeats a beat at each fall of
       ``tready``, or else runs at half rate.
     - serious
     - The lane output buffer's output register advances on the raw
       ``lane_tready``, and only the ready toward the queue manager is
       registered. The plan's two-entry skid buffer is kept at the lane pins,
       with a four-entry read-ahead buffer in the queue manager behind it.
       The read data of a bank lasts one cycle, so each grant must reserve a
       place before its bank read.
     - The first phases of ``+test=carriers`` drive a random
       ``lane_tready`` on every lane against the scoreboard, and so does
       ``+test=random``. In the trial placement of the partition the
       ``lane_*`` paths met at +20.0 ps with 900 ps external delay. In the
       routed partition of run ``pass2``, ``lane_tready`` meets with 750 ps
       external delay after the ready was moved to the last multiplexer,
       and the lane outputs miss by 12.3 ps at SS with 900 ps. Run
       ``pass3`` closed them with its ECO stage, and the partition passed
       sign-off.
   * - R8
     - A core reset alone drops ``lane_tvalid`` in mid-message, and the
       baseband joins the next message of that carrier to the open one.
     - moderate
     - After a core reset each lane sends a null transfer (``tkeep`` zero,
       ``tlast`` set) on each of its 16 carriers before new data.
     - ``+test=core_reset`` applies a core reset in mid-message with
       ``lane_tready`` low. The reference model tests check the expected
       null transfers.
   * - R9
     - The six SRAMs do not fit along the 93 um outer side with their pin
       channels. Upright with pins sideways, the banks need 66.9 um, and the
       706 SRAM signals need about 14.5 um of channel.
     - serious
     - The four banks form one row along the outer side, as two back-to-back
       pairs with their pins facing outward into channels (about 91 um). The
       two tables stand upright in the west half with their pins facing
       east. The bank row fixes the partition width at 91 um, and the outline
       is 93.312 x 138.240 um.
     - In the trial placement of the partition the macros are legal at
       53.9% utilization. Global route of the partition has no overflow
       once the cells below the mouth of the middle channel are placed at
       half density, against 16 overflows on M3 and M5 before (run record
       "Partition closure and the top's clock tree").
   * - R10
     - The lane and status outputs were counted with the full clock
       insertion of about 360 ps on the launch side, which left them 40 to
       250 ps short of 628 ps.
     - moderate
     - None needed in the architecture. Port budgets count from the mean
       clock arrival at the registers, so the insertion cancels when the
       top's tree brings the partitions' flops to the same arrival as the
       top's registers. About
       275 ps of path remains. The tree targets the partitions' internal
       latency.
     - Superseded. With the boundary slices (R17) the lane and status
       outputs start at registers of the top beside the pins, and the
       route across the die is a register-to-register path of a whole
       period, so this reasoning no longer applies. Before the slices, the
       trial placement of both levels met the port budgets with ideal
       clocks, after the partition budgets were raised to include 450 ps of
       top route. In run ``pass2`` the tree of the top brought the
       partitions' registers to +52.4 ps of its own at SS. The routed top
       of run ``pass3``, without slices, then missed on the lane outputs by
       123.0 ps at SS in sign-off and by 178.7 ps in the flat timing script
       (``make flat-timing``), which led to the slices.
   * - R11
     - With a staging depth of 4, a freed slot returns to the MAC 5 to 7 MAC
       cycles later, and ``rx_tready`` falls during long frames at line
       rate. A depth of 12 is not a power of two.
     - moderate
     - The depth is chosen from 8 to 12, and is 12 after the first
       synthesis. A depth that is not a power of two uses a pointer code that
       changes one bit at the wrap.
     - ``+test=workload`` measures ``mac_stall_cycles`` 0 at depth 12.
   * - R12
     - The sender's credit loop is 4 cycles for 4 buffer entries. One more
       register anywhere lowers the input to 0.8 beats per cycle, and a
       transit register needs two more entries, not one.
     - moderate
     - The input buffer holds 5 beats, and each transit register adds two
       entries.
     - In ``+test=burst`` every port sends a burst from a full staging FIFO
       to carrier 0 of every lane, queued behind a slow sender's lock. On
       each lane the seven other ports wait behind the lane's own port, and
       each port also bursts on its own lane behind a port four away. Every
       burst must cross at one beat per cycle, seen as at least 8
       back-to-back beats on the lane after its first beat. The run takes
       the longest series among the next 24 beats, since one idle cycle can
       fall a few beats into a burst. A first phase on port 0 alone counts
       its series from the second beat (run record "Trial bench and
       mutants"). ``+test=workload`` measures
       ``xbar_latency_max`` 5. ``+test=queues`` and ``+test=carriers``
       exercise credits and locks on all 128 queues.
   * - R13
     - The plan discards beats up to the next ``tlast`` after any reset. After
       power-up the host's first configuration message on port 0 arrives
       whole in the first cycle of ``rx0_tready``, is thrown away and gets no
       reply. The host waits for the replies before it sends again, so
       configuration never starts. A core reset between frames clears the
       tables and hits the same case. A reference model written from the
       plan would discard the message too, so a comparison would pass.
     - serious
     - Already handled in the RTL. The staging FIFO keeps ``frame_open`` in
       the MAC domain, cleared only by a ``tlast`` transfer or
       ``mac_rst_n``, and after a close discards up to ``tlast`` only while
       it is set. The interface specification (Resets) states which
       transfers each reset discards, and that a MAC restarts at a frame
       boundary after its own reset. The plan's sentence is corrected in
       the specification.
     - ``+test=first_frame`` sends a configuration message in the first
       ready cycle of ``rx0`` after power-up, after a core reset with no
       frame open, after core resets with 0, 1, 2 and 26 beats of a frame
       left (discarded and counted in no register), and after a MAC reset
       between frames and in mid-frame, each with all replies checked. The
       run fails on four altered staging FIFOs, which discard after every
       close, after every core reset or never, or keep ``frame_open``
       through a MAC reset. The reference model keeps the message after
       each reset (``test_first_message_after_reset_is_kept``).
   * - R14
     - Lane 0 takes a beat every second cycle. Ports 0 and 1 send long
       messages to carrier 0 and port 7 to carrier 1, so both queues fill
       and their credits come back in turn. The output's round robin moves
       on every beat, so when carrier 0's lock is free it is back at port 0
       each time, and port 0 takes the lock with its next message. Port 1
       never gets it, and its traffic to other lanes stops behind it. A lane
       that is always ready hides this.
     - serious
     - Each lane keeps the order of its last lock awards to the inputs (an
       age matrix), and a free lock goes to the waiting input that was
       awarded least recently on that lane. The output's round robin still
       chooses beat by beat. The hold-back is computed from registers in
       the same cycle, so a first beat without a rival does not wait.
     - The last phases of ``+test=carriers`` (also run alone as
       ``+test=lock_fairness``) run the case above for 12,000 cycles. Each
       of ports 0 and 1 must take at least a third of carrier 0's messages,
       and port 1's messages to lane 1 must keep arriving. Before the fix
       port 0 took all 24 and port 1 none. With it port 0 took 11 and port
       1 took 12.
       In eleven rounds the ports send to lane 2 one at a time in a set
       order, and then seven ports wait behind a slow holder. They must take
       the lock in the order of their last awards on lane 2. A head waiting
       on another lane must hold nothing back. The pipeline model checks
       that no waiting first beat is passed more than once by the other
       input.
   * - R15
     - A 64-byte IQ frame of a known stream states a payload size of
       65,535. The parser pads it to 8,193 beats, 9.1 us at one beat per
       cycle, while the 12-beat staging FIFO fills within about 30 cycles,
       so the MAC is held off and the frames behind it are lost. The padding
       holds the queue's lock, and other ports' messages for that queue wait
       as long. A MAC reset in a long message does the same up to its stated
       length.
     - serious
     - A short or cut message is closed at once, in the beat of its last
       byte received, and that beat frees the lock. The queue manager keeps
       each beat's last bit beside its slot (1,024 flops per partition, as
       the banks have no spare bit) and ends the message there. ``tkeep``
       comes from the payload size only in the beat of the stated end.
     - ``+test=short`` sends the frame among line-rate frames of port 0,
       with port 3 on the same queue, and cuts a message of 8,004 bytes
       with ``mac0_rst_n``. Port 0 is not held off, nothing is left
       undelivered after the window, and port 3 waits at most 59 cycles
       (limit 400). Before the fix the run failed with 762 MAC stall cycles
       and port 3 held up for 1,776 cycles (run ``short_frames``). The same
       run sets and clears the end bit of each slot of lane 0, and ends
       each bank column of each lane.
   * - R16
     - A configuration message of table writes ends early, or
       ``mac0_rst_n`` cuts it, after a command's address. The padded beat
       looks like a whole command, so the decoder writes zero to the
       addressed stream-table row and a live stream is dropped as unknown.
       Further padding is decoded as commands, and the replies look normal.
     - serious
     - The sender marks the last beat of a cut configuration message in
       its carrier field, which destination 8 does not use. The decoder
       holds a message's commands until its last beat and discards a marked
       message whole, without replies, counting it in ``MSG_DISCARDS``. A
       message over 72 bytes is discarded too, because its last beat would
       need a ninth credit that only the commands of that message could
       return.
     - ``+test=short`` sends writes ended by ``tlast`` after an address,
       cut by ``mac0_rst_n`` inside the data of a command, and 8 commands
       with one byte more, each followed by a read-back of the rows and
       counters. ``+test=config`` sends a message of 20 commands with
       traffic of port 0 behind it. Before the fix both cuts failed on an
       unexpected reply (run ``short_frames``).
   * - R17
     - Slices beside their pins do not fit. The margin beside an outer
       partition is 6 um, about 2.7 um of rows, and a lane slice with its
       port buffers would fill 87% of a port's 34.56 um band.
     - serious
     - The slices stand in the spine's ends, the ingress slices west of the
       keep-out and the lane slices beside the status port, each in a band
       of its half of the spine in port order. The pins and their port
       buffers stay.
     - In run ``trial7`` the registers of each slice lie within 140.3 um
       of the centre of its pins (limit 150), which the ``boundary
       slices`` item of the floorplan check holds. The port paths have not
       yet been timed after routing.
   * - R18
     - The allocator's loop is about 21 cells deep and had +1.7 ps at SS on
       placement's wires with ideal clocks, so any spread between its
       registers makes it fail.
     - serious
     - The head-to-head queue compare is registered a cycle ahead, the lock
       is checked by the first-beat flag, and the credit counts and locks
       take a grant one cycle after the grant register, read corrected
       from registers. Placement repairs to 55 ps of margin. The pipeline
       model was changed first.
     - ``make model``. In run ``trial8`` the worst path of the loop has
       +18.2 ps at SS after placement, against the 55 ps target (open).
   * - R19
     - A region centred in the spine overlaps the keep-out, and the only
       region tried before made global placement diverge.
     - moderate
     - The region lies east of the keep-out, x 160 to 300 um, during global
       placement only. Small regions diverged again, so the slices are
       placed in large regions and then moved into their bands.
     - Run ``trial7`` records four attempts. All 7,122 registers of the
       units of the region lie in it, which the ``central region`` item of
       the floorplan check holds.
   * - R20
     - Boundary hold is judged through the partition's view, which hid a
       16.1 ps miss in run ``pass3``, and skew targets at SS alone allow
       adverse skew at FF.
     - moderate
     - Skew targets hold at SS and FF, paths into partition registers are
       repaired with 20 ps of hold margin at FF, and flat timing is read on
       the tree stage's database as well as the routed one.
     - Open. Flat timing of the routed top of run ``trial8r`` missed hold
       by 16.7 ps at FF into ``u_port5`` where sign-off through the view
       read -8.1 ps. Global route now repairs the partitions' inputs with
       36 ps of margin. On the tree stage of run ``trial13`` flat timing
       read +8.2 ps across the boundary at FF, and -3.8 ps inside
       ``u_port1``, which the partition alone meets by 0.4 ps.
   * - R21
     - The top's ``cells`` limit goes from 32,000 to 90,000.
     - moderate
     - None. The limit stays at twice the corrected planned size of
       45,000, as for the partition, because the loop's change and
       synthesis settings can move the count by half. The count is
       reported against the requirements' estimate of 16,000 and the
       plan's 45,000.
     - In run ``trial8`` the top has 53,474 cells at synthesis, of which
       the slices take 12,000 and the allocator 21,450.
   * - R22
     - The 6 um strips between the outer partitions and the die's west and
       east edges carry the pins of four ports or lanes past the
       partitions' own edge pins. Global route detoured over ``u_port0``.
       An ingress bit read 951.7 ps of slew, and 78 pins were over the limit
       (run ``trial10``).
     - moderate
     - The strips are 8 um, and the die 419.248 um wide (168,210 um2,
       within the outline's 168,500 um2).
     - Run ``trial13``: 3 pins over the limits at global route, none in
       ``trial14`` and ``trial15``.
   * - R23
     - The lane ready reaches the enable of all 154 registers of its slice
       through an OR, 450 ps into the period. It read -178.0 ps at global
       route in run ``trial12``.
     - moderate
     - The skid entry is written on every accepted beat, and the ready is
       the output register's last select.
     - Bench and mutants at both levels, and run ``trial14``, where the
       lanes' worst path no longer starts at the ready (-27.7 ps).
   * - R24
     - Sign-off's 5% derate counts on the clock paths below the point where
       launch and capture part. The allocator's loop parted at 308 ps with
       about 410 ps below it on each side, which cost 40.4 ps of its
       -70.0 ps at global route (run ``trial10``).
     - moderate
     - Registers within 150 ps of failing setup with ideal clocks get a
       branch of their own, whose balancing delay sits above its root, and
       the balance aims at the 98th percentile of the arrivals.
     - Open. The loop read -32.0 ps after the tree in run ``trial11``
       against -51.4 ps in ``trial10``, and -58.2 ps at global route in
       ``trial15``.
   * - R25
     - The tree stage balances the top's registers on placement's wire
       estimate, which sees no detour round the keep-out. With the
       configuration decoder's registers west of the keep-out on the
       central branch, two sub-trees whose buffers stood at the keep-out's
       west edge read 87 to 115 ps later on the global route's wires, and
       the registers spread over 127.4 ps there against 53.6 ps on the
       estimate (run ``pass6``). The routed top of ``pass5`` spread over
       138.2 ps.
     - moderate
     - Registers west of the keep-out's east edge have a branch of their
       own, fed by a tap beside the last trunk buffer south of the
       keep-out, so that no sub-tree and no branch root spans the
       keep-out.
     - Run ``trial17``: 61.3 ps of spread on the global route's wires, no
       sub-tree off the rest, and global route at -51.4 ps against
       -58.2 ps. Not yet routed.
   * - R26
     - The allocator's loop is set by three parts of one depth: the credit
       and lock check of each head, the hold-back of a first beat behind an
       older rival, and the round robin with the grant's fanout. Taking
       the first out by registering it a cycle ahead for both possible next
       heads left the loop at -16.7 ps with ideal clocks against +22.4 ps,
       because the hold-back is as deep and the allocator grew by 10,487
       cells (run ``trial16``).
     - moderate
     - None yet. A cut also has to register the hold-back, which depends
       on every input's grant of the cycle.
     - Closed by the loop's own registers of R28, which meet the target
       with ideal clocks.
   * - R27
     - The top's ECO stage, run on the routed top of ``pass6`` in a fresh
       session, extracted the routed wires before its repair, and its
       detailed route took up the whole top (1.47 million violations 30%
       into the first pass). Extraction rewrites every net's wiring and
       drops the router's patches.
     - moderate
     - The ECO extracts in a session of its own that is never saved. The
       ECO session reads the routed database afresh with that SPEF, sets
       the global-route stage's layer adjustment, and clears the guides of
       every net that it does not touch.
     - In run ``eco_routing`` on the routed partition, extraction changed
       the wiring of 23,597 of 23,616 nets and dropped all 36,464 patches,
       and one route pass then found 752,992 violations. Without
       extraction, eight buffers routed with guides on their 16 nets alone
       left every other net's wiring unchanged. Open at the top, where the
       stage has not routed.
   * - R28
     - The top is synthesized with its hierarchy kept, so ABC sees the
       grant as an early input of each input buffer. Synthesis folded it
       into a load enable five gates deep ahead of the head registers,
       and the registered grant's correction of the lane's ready flags
       sat behind four fanout buffers at the loop's start (+7.3 ps with
       ideal clocks on the scan stage of ``pass7``).
     - moderate
     - The ready flags are registered a cycle ahead with the grant
       counted, and the grant and pop are late selects in a separate
       module (run ``trial18``). The heads are stored inverted, each head
       has a lane aim register and its carrier in two halves, and the
       grant reaches the head select and the pop through two separate OR
       gates (run ``trial19``). Placement's setup repair asks for 85 ps.
     - In run ``trial18`` the loop has +33.0 ps with ideal clocks. In run
       ``trial19e`` it has +81.8 ps at the scan stage, and the testbench,
       coverage and ``make four-state`` pass on its RTL.
   * - R29
     - An LVT swap is faster at FF as well as at SS. Swaps chosen for setup
       alone on the top's global-route database (placement's estimate,
       a trial margin of 60 ps) took the worst hold at FF from 12.0 ps to
       0.2 ps, through scan flops whose QN feeds the next flop's scan
       input.
     - moderate
     - The top's swap ECO undoes each swap that leaves hold under 10 ps on
       one of its pins and worse than without the swap, before it writes
       the swaps.
     - On the same database, 2 of 44 swaps were undone, setup went from
       +20.2 ps to +46.9 ps and hold stayed at 12.0 ps (commit
       ``e60fea4``). On the routed top of ``pass9`` the stage chose 4
       swaps and undid none, setup went from -10.7 ps to +5.2 ps on the
       flow's extraction, and hold at FF stayed at +2.4 ps.
   * - R30
     - Flat timing read the top's constraints in the flat design, where the
       mean clock arrival that places each port budget took in the
       partitions' registers as well. On the routed top of ``pass9`` it
       failed ``status_ready`` by 27.8 ps of setup and ``rx3_tdata[48]`` by
       8.7 ps of hold at SS, paths that sign-off reads at +5.2 ps and
       +8.4 ps against the top's own registers.
     - moderate
     - Flat timing first resolves the budgets in sta on the top over the
       partition's model of the same corner, and the flat session reads the
       written constraints (commit ``ddecd99``).
     - On ``pass9``'s routed top, func at SS passes with +5.2 ps of setup
       and +7.9 ps of hold. The check's self-test fails without the
       partition's model.
   * - R31
     - The partition's timing model has one clock latency, found with an
       ideal edge at its clock pins and without the derates. On ``pass9``'s
       routed top the pins see 37 to 62 ps of slew at FF, and the hold
       constraint at ``u_port5/xbo_data[62]`` is 89.6 ps in the model,
       104.0 ps with the model written at 62 ps of slew and about 110 ps in
       flat timing. The path has +18.6 ps through the model and -3.5 ps
       flat. At the tree stage a lane path reads -10.6 ps through the model
       and -28.0 ps flat.
     - serious
     - A buffer beside each partition clock pin gives every pin the same
       sharp edge, and the views are written at that slew. A delay for an
       early partition goes ahead of the pin's buffer (commit ``5adb375``).
       The derate on the partition's own clock path is left to the hold
       margin on the partitions' pins.
     - In run ``trial22c`` the pins see 18.7 to 30.8 ps at SS, and flat
       timing passes both modes at SS and FF on global route's wires, with
       +7.7 ps of hold at FF and +73.5 ps of setup across the boundary at
       SS. Not yet routed.
