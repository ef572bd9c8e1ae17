Top tree clear of the keep-out, trial
=====================================

Run ``trial17`` built the top's tree stage three times from the scan
stage's database of run ``pass6`` (commit ``65ced6d``), each with a change
to ``flow/fhr_top/cts.tcl``, at four threads, and the last one on through
global route. It follows the cause of the registers' clock spread on the
global route's wires, read on ``pass6``'s tree stage.

Cause read on pass6
-------------------

Each core clock register's arrival at SS was taken from ``pass6``'s tree
stage database twice: with placement's estimate (the clock wires on M5, as
the tree stage balances them) and after a global route of the same
database with its wires (``estimate_parasitics -global_routing``). The
registers spread over 53.6 ps on the estimate and 127.4 ps on the global
route's wires. The whole tree came out 21 to 31 ps later on the global
route's wires, except two sub-trees of the central branch below
``clkbuf_3_0_0_central_clock``:

.. list-table::
   :header-rows: 1

   * - Sub-tree
     - Registers
     - Later on the global route's wires
   * - ``clkbuf_4_1_0_central_clock``
     - 160
     - 102.4 to 115.0 ps
   * - ``clkbuf_4_0_0_central_clock``
     - 87
     - 87.3 to 90.5 ps
   * - the rest of the central branch
     - 7,461
     - 2.2 to 44.6 ps

Both drivers stood at the keep-out's west edge, at (117, 193) and
(119, 190) um, with loads 50 to 80 um east of the keep-out (x 168 to 200 um)
and, for the second, also at x 60 to 94 um west of it. The central branch
held the 72 registers of the configuration decoder, which are placed west
of the keep-out. The tree builder's branch points between them and the
region therefore fell in the keep-out (x 119.7 to 159.7 um, y 170.6 to
230.6 um, blocked on M1 to M7), and its buffers were legalized to its west
edge. Their wires run round the keep-out, which placement's estimate does
not see, and the balance was made on wires that global route lengthens.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Change to the tree stage
   * - ``trial17a``
     - Registers west of the keep-out's east edge on a separate branch
       (``west_clock``), rooted from the trunk's end. A slip in the script
       placed its root buffer at the centre of the critical branch.
   * - ``trial17b``
     - The west branch's root at its registers' centre, fed from the last
       trunk buffer south of the keep-out, so that its wire passes beside
       the keep-out. Stopped in the tree stage.
   * - ``trial17c``
     - As ``trial17b``, with a BUFx12 tap beside that trunk buffer driving
       the west branch's wire.

Results
-------

Registers' arrival at SS on the tree stage's database, placement's
estimate against the global route's wires (the same analysis as on
``pass6``):

.. list-table::
   :header-rows: 1

   * - Build
     - Balance target
     - Spread, placement's estimate
     - Spread, global route's wires
     - Sub-trees far off the rest
   * - ``pass6``
     - 671.0 ps
     - 53.6 ps
     - 127.4 ps
     - two, +89 and +107 ps
   * - ``trial17a``
     - 649.1 ps
     - 46.9 ps
     - 74.9 ps
     - the west branch, +67 ps (61.5 ps spread without it)
   * - ``trial17b``
     - 684.0 ps
     - not measured
     - not measured
     - the trunk's net, which also drove the west branch's 180 um wire,
       slowed every other branch, and the latest register of the balance
       went from 696.6 to 731.5 ps in the first pass
   * - ``trial17c``
     - 638.3 ps
     - 51.1 ps
     - 61.3 ps
     - none, every branch 12 to 45 ps later

In ``trial17b`` the long wire to the west branch hung on the trunk's net.
In ``trial17c`` the tap drives it instead.

The tree stage and global route of ``trial17c`` against ``pass6``, from the
stages' logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass6``
     - ``trial17c``
   * - setup at SS after the tree stage
     - -57.6 ps, TNS -6,079.8 ps
     - -53.3 ps, TNS -4,173.7 ps
   * - hold after the tree stage, SS and FF
     - +1.8 ps and -17.3 ps
     - +12.2 ps and +9.8 ps
   * - register clock slew at SS, placement's wires
     - 152.4 ps worst, 32 pins over 60 ps
     - 134.3 ps worst, 37 pins over 60 ps
   * - global route, judged
     - setup -58.2 ps, hold +12.0 ps, 0 pins over the limits
     - setup -51.4 ps (TNS -6,193.9 ps), hold +12.0 ps, 0 pins over the
       limits
   * - wire
     - 1,265.6 mm
     - 1,267.9 mm

The change is kept (commit ``7e97f94``). ``trial17c`` was not routed,
because global route still misses setup by 4.6% of the period, on the
allocator's loop as before (``g_input[3].u_buffer/head_carrier[6]``). The
report of the global-route stage gives the registers 61.3 ps of spread at
SS and 65.2 ps at FF on its wires.

Not run: detailed routing, extraction, sign-off. No layout picture was
made, and the placement is that of ``pass6``.
