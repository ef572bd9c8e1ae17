Partition closure and the top's clock tree
==========================================

These runs took the partition from the misses of run ``first_pass`` to a
routed database that meets timing, and gave the top a clock tree. They ran
in the working build on commits ``ca27b5e`` to ``79991e8``, at eight threads
for the partition and six for the top, and each was judged at the clock
tree or global route stage. The run ``pass2`` record gives the clean rebuild
that followed.

Lane ready
----------

In run ``first_pass`` the partition missed setup by 79 ps from
``lane_tready`` to the enable of the lane output's clock gate, whose clock
pin arrives about 170 ps before the registers. The gate was replaced by a
plain enable on the 77 output flops. At the clock-tree stage the path then
still missed by 72 ps:

.. code-block:: text

   900.0 1246.5 ^ input external delay
    22.3 1274.6 ^ input57/Y (BUFx12f_ASAP7_75t_L)
     8.6 1283.2 v u_queue_manager/u_lane_skid/_0667_/Y (INVx8_ASAP7_75t_L)
    37.3 1320.6 ^ clone1899/Y (NAND2x2_ASAP7_75t_L)
    37.8 1358.4 ^ u_queue_manager/u_lane_skid/place1399/Y (BUFx12f_ASAP7_75t_L)
   ...
                -72.0   slack (VIOLATED)

The input delay counts from the late arrival at the reference register
(346.5 ps) and the capture from the early arrival at the flop of the skid
buffer (279.6 ps). Between these arrivals the 5% derates take about 65 ps
of the 178 ps left inside.
Two changes followed. The ready now drives only the last multiplexer in
front of each output flop, and the choice between holding and refilling is
made from registers. The partition's ready budget gives the top route 300 ps
instead of 450 ps (750 ps outside, 328 ps inside), while the lane outputs
keep 900 ps.

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Before
     - After
   * - clock tree, after repair
     - -82.0 ps
     - +0.6 ps
   * - global route, after repair
     - -72.7 ps (stopped there)
     - +3.4 ps, hold +12.0 ps at FF
   * - routed and extracted
     - -86.6 ps (``first_pass``)
     - +20.4 ps, hold +9.9 ps at FF

The whole sign-off on that routed partition (working tree of ``a0af163``)
passed slack in every mode and corner, routing, crossings, DRC and LVS. It
failed electrical on two pins, ``u_stream_table/_268_/A`` at 0.331 ns and
``u_seq_checker/_662_/A1`` at 0.321 ns against 0.32 ns, both on the table
write data, because repair saw the slews without the constraints' 5% net
derate. Slew repair at both levels now aims 10% inside the limit. It failed
rtl as well, because the layout was older than the RTL.

Bank channels
-------------

Global route of the partition stopped with 16 overflows on M3 and M5 at the
mouth of the middle bank channel, where the pins of both inner banks come
down into the logic. Global placement now keeps the cells in a 24 x 12 um
region below the mouth at half density, and the overflow went to zero.

With the queue manager's end bits, global route ran its 50 extra iterations
for over 30 minutes, and a probe with five iterations left 1,079 overflows,
992 of them on M2 over the bank row. The nets were write-data buffers that
the placer had put in the east bank channel, each driving pins of two banks.
Each wire therefore crossed a bank on M2, where the bank leaves no tracks:

.. code-block:: text

   u_queue_manager/net1955 g_bank[3] (69.316, 95.136) g_bank[2] (52.596, 95.136) place1956 BUFx2 (88.614, 126.63)
   violation type: Horizontal congestion
       comment: capacity:0 usage:1 overflow:1
       bbox = (76.3800, 129.9600) - (76.9500, 130.5300)

The rows beside the bank row (164 rows) are now taken out before the taps
go in, and the bank channels carry wires only. Global route then finished
without overflow at setup +0.5 ps and hold +12.0 ps.

Top clock tree
--------------

The tree builder at first put the eight partitions' clock pins and the 73
clock gates on one macro tree with sink wires of 318 um on average, and
inserted 58 delay buffers to balance it. The top's registers reached 814 ps
of insertion, with 546 ps of skew against the partitions' pins.

The tree is now built in two sessions. The first builds the tree of the
registers with the partitions off the net, and its 8,232 register pins
arrive between 458.9 and 592.7 ps at SS (median 515.0 ps). The second gives
the partitions a separate branch from a root buffer at the clock port,
balanced across the eight pins. It then delays the early side a buffer at a
time until the partitions' registers (pin arrival plus the 283.9 ps of
insertion that their view gives) meet the top's. A second tree in one
session stops the builder with CTS-0065, hence the two sessions.

.. code-block:: text

   Partitions' registers +176.6 ps from the top's registers at SS
     delayed the registers: +74.3 ps
     delayed the registers: +42.5 ps
     delayed the registers: +11.1 ps
   Partitions' registers +11.1 ps from the top's registers at SS, after 3 delay buffers

Two other attempts failed. Hanging each partition from the nearest tree
net loaded the tree of the registers with 200 um wires and moved its median
from 517.6 to 714.5 ps. A hand-built branch of three buffer levels arrived at
555.6 to 575.9 ps, 370 ps past its target, because the long wires gave
100 to 160 ps stages. Changing the sink clustering, or balancing levels,
left the registers' spread at 133.8 ps.

With the tree built, the top misses setup by up to 128.3 ps at SS. The worst
paths run from the input buffers' gated entry flops, clocked late, through
the allocator to its credit, lock and head registers, clocked early:

.. code-block:: text

   Startpoint: g_input[6].u_buffer/g_entry[0].stored_data[67]$_DFF_P_
   Endpoint: u_allocator/lock_owner[107]$_DFFE_PP_
                      856.3  856.3   clock network delay (propagated)
                      698.9 1809.9   clock network delay (propagated)
                       38.5 1815.4   clock reconvergence pessimism
                             -106.5   slack (VIOLATED)

Setup repair at that stage ran 117 iterations in 40 minutes and took the
worst path only to -102.6 ps, with 1,941 endpoints failing, and its
iteration limit did not stop it. The clock-tree stage now repairs hold
alone, and global route makes a few bounded passes on the worst path. The
cause, the skew between gated and free branches in the spine, is open.
