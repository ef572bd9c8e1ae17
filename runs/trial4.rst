Top timing changes, trial
=========================

Run ``trial4`` built the top alone from a clean clone of commit ``3e23cc2``
at six threads, with the partition's views of run ``pass3`` given on the
command line (``PORT_VIEWS``). It went from synthesis to global route with
``ROUTE_DIRTY=1``. Because the partition's RTL at ``3e23cc2`` differs from
that of ``pass3`` only in how the queue manager's read end-bit multiplexer
is written, the views of ``pass3`` stand for it here. The run judges the
changes made from the paths of ``pass3``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Path in ``pass3``
     - Cause
     - Change
   * - input buffer to allocator, -147.3 ps at global route
     - the carrier code for the lock rival compare came from ``head_data``,
       through the entry multiplexer, from clock-gated entries whose clock
       arrived 80 ps after the allocator's
     - the input buffer registers the code beside the one-hot carrier, and
       the taken credit is decoded from the one-hot carriers (``5568199``)
   * - lane ready, -185.6 ps at global route
     - a BUFx2 port buffer on the first 100 um, and setup repair at global
       route removed two of the three channel repeaters
     - lane and status port buffers are BUFx8, and repair at global route
       keeps buffers (``510262f``)
   * - status ready, -45.2 ps at global route
     - the status port sat at the spine's centre, 200 um from its pins
     - the status port's cells are moved to the east end of the spine after
       global placement (``3e23cc2``)
   * - decoder address, -47.6 ps at global route
     - slew repair strung 15 buffers in series
     - placement's repair runs with a fanout limit of 24 (``510262f``)

The first attempt held the status port in a placement region. Global
placement diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                   720.000 um^2
   [INFO GPL-0017] Fixed instances area:         2423.313 um^2
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

``3e23cc2`` moves the cells after global placement instead, each keeping
its place relative to the others.

.. image:: trial4/fhr_top_placed.png
   :width: 320

The picture shows the cell density of the placed top, drawn by the
placement stage of this run. The status port now stands at the east end of
the spine, beside its pins. The spine's logic still gathers at its centre.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - ``pass3``
     - ``trial4``
   * - synthesis, cells (allocator)
     - 39,191 (19,229)
     - 41,144 (21,081)
   * - placement, ideal clocks
     - -10.5 ps
     - +1.7 ps
   * - clock tree, before repair
     - -120.5 ps, TNS -113,716 ps
     - -87.9 ps, TNS -14,496 ps
   * - hold buffers at the clock tree
     - 3,927
     - 2,617
   * - clock tree stage
     - 51 minutes at 8 threads
     - 35 minutes at 6 threads
   * - global route, before repair
     - -218.2 ps, TNS -185,694 ps
     - -158.3 ps, TNS -53,478 ps
   * - global route, after repair
     - -180.7 ps, TNS -166,030 ps, hold -20.2 ps at FF
     - -85.9 ps, TNS -31,137 ps, hold -1.6 ps at FF
   * - cells at global route
     - 48,898
     - 52,254
   * - overflow
     - 0
     - 0

The one-hot taken decode costs 1,852 cells in the allocator. Placement's
fanout repair inserted 4,042 buffers in 996 nets, and the decoder's address
now reaches ``u_port5``, the worst in ``pass3``, with 332 ps to spare at
placement.

What remains
------------

The lane ready is still the worst path before repair at global route:

.. code-block:: text

                      752.0  752.0   clock network delay (propagated)
                      450.0 1202.0 v input external delay
     1   21.0   40.8   46.4 1250.7 v input2/Y (BUFx8_ASAP7_75t_R)
     1   20.4   51.1  130.9 1381.6 v channel_repeater1573/Y (BUFx8_ASAP7_75t_R)
     1   21.0   33.9   86.3 1467.9 v channel_repeater1574/Y (BUFx8_ASAP7_75t_R)
     1   16.0   41.5  134.6 1602.5 v channel_repeater1575/Y (BUFx8_ASAP7_75t_R)
                            1617.0   data arrival time
                      359.9 1470.9   clock network delay (propagated)
                            -158.3   slack (VIOLATED)

Two causes stand out. The port budget counts from the registers' mean
arrival (752 ps), while the partition's clock pin is at 360 ps and its view
adds about 280 ps inside. On the global route's wires the partition's
registers therefore clock about 110 ps before the top's mean, though the
clock tree stage had set them 5.2 ps apart on placement's estimate. The
second cause is that each repeater stage across a partition takes 86 to
135 ps, where 100 um on M6 (11.9 ohm and 0.176 fF a micron in the
platform's figures) behind a BUFx8 should take about 40 ps.

The top's registers spread over 156.5 ps at SS after the tree (169.7 ps
at global route). Read by unit on the tree stage's database, the input
buffers' registers arrive from 660 to 807 ps, the crossbar's from 650 to
782 ps and the allocator's from 697 to 747 ps. Paths from the input buffers
into the crossbar and the allocator therefore lose up to 150 ps to skew.

Detailed route
--------------

Detailed route started at six threads from the global route's database.
Its first pass left 23,824 violations after 58 minutes. The second had
come down to 7,952 at 90% when the kernel stopped the router for want of
memory, 2 hours and 7 minutes in:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23824.
       Completing 90% with 7952 violations.
       elapsed time = 01:02:01, memory = 23131.79 (MB).
   top-route: failed with status -9 after 7603 s

   Out of memory: Killed process 18494 (openroad.bin) total-vm:24371364kB, anon-rss:23765536kB

The router held 23 GB, and the sign-off run of ``pass3``'s top beside it
(its Python process 9 GB, a timing session 2.6 GB, six DRC windows) took
the rest of the machine's 47 GB. A top's detailed route and a top's
sign-off must not run side by side here. The route was not started again,
and this run has no routed figures.

Probes after the run
--------------------

Each probe below ran on a placed and stitched copy of the top from the
same partition views, in a separate clone, and judged one idea with the
tree builder or the global router alone.

The tree builder gives the 73 clock gates a separate tree (73 sinks,
414 um of wire to each on average, 17 delay buffers to balance it), and the
registers another (3,754 sinks, depth 6 to 7). Spread of the top's
registers at SS after the tree, on placement's estimate:

.. list-table::
   :header-rows: 1

   * - Tree
     - Spread
     - Median arrival
   * - as in the flow
     - 156.5 ps
     - 588.2 ps
   * - with ``-balance_levels``, or with ``-delay_buffer_derate 0.5``
     - 156.5 ps (the same tree)
     - 588.2 ps
   * - gates clustered four at a time within 60 um (``-macro_clustering_size 4 -macro_clustering_max_diameter 60``)
     - 135.8 ps
     - 535.9 ps
   * - gates taken off, registers' tree built, each gate hung one level above its nearest register leaf, gated trees built in a second session
     - 170.3 ps
     - 590.2 ps
   * - the same, two levels above
     - 122.2 ps
     - 555.5 ps

In the last, the input buffers' registers arrive from 513 to 587 ps and
the allocator's from 482 to 564 ps. The spread that is left therefore lies
in the tree of the registers. The tree builder of the second session
crashed in ``placeDummyCell`` until it was given ``-dont_use_dummy_load``.
None of this is in the flow yet, because hold repair and the partitions'
branch were not run on it.

The lane ready's repeaters stood level with the die pin in this run. Two
placements were routed globally with ideal clocks, and the delay from the
lane ready's pin to the partition's pin read:

.. list-table::
   :header-rows: 1

   * - Repeaters
     - ``lane0_tready``
     - ``lane4_tready``
   * - level with the die pin (this run, on the tree's database)
     - 412.6 ps
     - not read
   * - level with the partition's pin (``2c44d6a``, trial run ``trial5``)
     - 480.8 ps
     - 450.0 ps
   * - level with the die pin, 5 um inside the partitions' height (``0cb6979``, trial run ``trial6``)
     - 384.9 ps
     - 399.9 ps

With the repeaters level with the partition's pin, the lane buses of all
the north ports crossed in one band, since the partitions are alike, and
M6 there detoured by 45 um. The flow keeps the third placement. Its stages
still take 82 to 143 ps, and the route is therefore not yet held on M6.

The next pass therefore needs a balanced register tree at the top, the
partitions' branch set on routed wires rather than placement's estimate,
and the lane ready's route held on M6.
