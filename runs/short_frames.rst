Short frames and cut configuration messages
===========================================

A later review of the plan found two faults in the handling of frames that
end early (design review items R15 and R16). The parser padded such a
message to its stated length. A 64-byte frame that states a payload of
65,535 bytes then took 8,193 beats and held its port and its queue's lock for
9.1 us, and a configuration message cut after a command's address was
executed with zero bytes as its data. Run ``short_frames`` added the bench
run ``+test=short``, ran it on the design before and after the fix, and
synthesized and placed the partition. It ran on the working tree of commit
``ca27b5e`` at three threads.

Before the fix
--------------

The testbench with the new run was built against the RTL of ``ca27b5e``.
The run stops at its first failure, so each case was also run on its own
from a copy of the testbench with the earlier phases left out.

.. code-block:: text

   BENCH FAIL short frame: port 0 held off for 762 MAC cycles, 65 beats not on their lanes
     after 2000 cycles, port 3's messages held up to 1776 cycles; expected 0, 0 and at most 400
   BENCH FAIL MAC reset cut: port 0 held off for 335 MAC cycles, 1059 beats not on their lanes
     after 800 cycles, port 3's messages held up to 778 cycles; expected 0, 0 and at most 400
   BENCH FAIL lane 0 carrier 6: message of 2004 bytes (100007d091500029a0010111...) matches no
     expected message
   BENCH FAIL unexpected reply 00000000 on the status port

The last line is the same for the configuration message ended by ``tlast``,
the one cut by ``mac0_rst_n`` and the one of 8 commands and a byte more. Two
phases added later for surviving mutants (frames one byte short behind a
slow lane, and the end bits of every slot) pass on the old design, whose
padding gives the same bytes there.

Fix
---

The parser closes a short or cut message at once, in the beat of its last
byte received, and that beat carries ``last`` and frees the lock. The queue
manager keeps the last bit of each beat beside its slot (1,024 flops in 64
groups of 16, behind one clock gate per queue and bank) and ends the
message at that bit. The read of the bits sits in the cycle of the bank read.
``tkeep`` still comes from the payload size, in the beat of the stated end
only. The sender marks the last beat of a cut configuration message in bit
64 of the carrier field, and the decoder holds the commands of each message
until its last beat. It discards a marked message, or one of more than
72 bytes, whole and counts it in ``MSG_DISCARDS``.

.. list-table::
   :header-rows: 1

   * - Case in ``+test=short``
     - Before
     - After
   * - 64-byte frame stating 65,535 bytes, port 3 on the same queue
     - 762 stall cycles, 65 beats late, port 3 held up 1,776 cycles
     - 0, 0, 59 cycles
   * - ``mac0_rst_n`` cuts a message of 8,004 bytes
     - 335 stall cycles, 1,059 beats late, port 3 held up 778 cycles
     - 0, 0, 59 cycles
   * - Cut message waiting behind stopped lane 0
     - padded message of 2,004 bytes on the lane
     - closed at the cut, counted once in ``MAC_RESET_CUTS``
   * - Configuration messages ended by ``tlast``, cut by ``mac0_rst_n``, and of 73 bytes
     - replies to partial or padded commands
     - no reply, rows unchanged, ``MSG_DISCARDS`` 1, 2 and 3

Sign-off functions
------------------

``signoff run ... --only lock,design,bench,mutants -j 3`` passed at both
levels (the lock check is not applicable, as there is no lock folder).
Because the bench bars allow twelve runs, the random lane readiness phases
moved to the start of ``carriers`` to make room for ``short``.

The first mutant runs of the partition left two survivors, both in the new
logic: the enable of the parser's tail byte count stuck at 1, and an
inverted queue select in the write of one end bit. Because the partition's
mutants are placed in ``u_port0`` alone, ``+test=short`` now runs through
port 0 and lane 0. It stalls the parser in a tail beat behind a slow lane.
It fills the queues of lane 0 twice, so that the end bit of each slot is
both set and cleared by its own write while the other queues hold the
opposite value. It then fills all queues of all lanes, so that only the
last write of each bank column ends a message. A top-level run then left
one more survivor, an inverted row select in the end bits of lane 3. Only
the last of these fills reaches it, because the top draws its mutants from
every partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught
   * - ``fhr_port``
     - all modules
     - 30 of 30
   * - ``fhr_port``
     - control logic
     - 20 of 20 (3 equivalent replaced)
   * - ``fhr_top``
     - all modules
     - 28 of 30
   * - ``fhr_top``
     - control logic
     - 20 of 20

The two survivors at the top are the ones that the run record "Trial bench
and mutants" already keeps: the ``test_mode`` input of a reset
synchronizer stuck at 1,
and the queue manager's round robin between carriers turned into a fixed
priority.

The twelve runs took 33.6 s of processor time in the partition's sign-off
run, against 15 s before the change. The end bits slow the simulation of
all runs, and ``short`` itself takes 7.6 s.

Size
----

``NUM_CORES=3 make port-synth`` on the fixed RTL and, for the comparison,
on the RTL of ``ca27b5e``:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``ca27b5e``
     - Fixed
   * - ``fhr_port``
     - 16,183
     - 20,865
   * - ``fhr_queue_manager`` with its submodules
     - 3,661
     - 8,342
   * - ``fhr_parser``
     - 1,177
     - 1,145

The partition grows by 4,682 cells (29%), all of it the end bits: 1,024
flops, an inverter and a multiplexer for each, 64 clock gates and the read
multiplexer. It stays within the estimate of 23,000 cells. A first version
with an enable on each flop instead of the clock gates came to 22,193. The
standard cell area rises from 2,155 to 2,762 um2 at synthesis.

Placement
---------

``NUM_CORES=3 make port-scan`` placed and stitched both versions. Because
the floorplan derives the outline at 54%, the partition grows in height.

.. list-table::
   :header-rows: 1

   * - Figure, SS, ideal clocks
     - ``ca27b5e``
     - Fixed
   * - Outline (um)
     - 93.312 x 124.200
     - 93.312 x 138.240
   * - ``core_clk`` WNS after stitching
     - -19.1 ps
     - -28.2 ps
   * - Failing endpoints after placement
     - 74
     - 73
   * - Worst path between registers
     - +98.8 ps, into ``head_bank``
     - +111.3 ps, the end-bit read into ``data_last``
   * - Bank address
     - +217.4 ps
     - +163.3 ps

Every failing endpoint in both runs is ``lane_tready`` to the lane skid
buffer's registers (900 ps outside, 178 ps inside), which fails since the
plain enable of ``ca27b5e`` and is 9 ps worse in the taller outline. The end
bits add no failing path. Their read, from the grant register through the
queue select and the slot multiplexer, is the longest path between
registers at +111.3 ps:

.. code-block:: text

   Startpoint: u_queue_manager/read_grant[2]$_SDFF_PN0_
   Endpoint: u_queue_manager/data_last$_DFF_P_
   u_queue_manager/data_last$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1028.70  917.43  111.27 (MET)

The partition is now 1 : 1.48, near the planned 1 : 1.5. At the top, two
partitions of 138.240 um instead of the trial's 123.660 um would make the die
about 401 um tall instead of 372.060 um, which is nearer square. The top was
not floorplanned again.

What was not run
----------------

No clock tree, routing or sign-off timing was run on the fixed design, and
the top was neither synthesized nor placed again. Gate-level simulation,
coverage and the Murphi models were not run. The models close a cut packet
by sending its remaining beats, which for their packets of at most two
beats gives the same beats as closing it at once.
