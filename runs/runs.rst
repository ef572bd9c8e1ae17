Garfish-FHR runs
================

Each row is one level of one run. Flow runs start from a clean clone of the
named commit with an empty build folder, at the thread count given. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs, the
setup uncertainty and ideal clocks. Because the SRAMs have typical views
only, every slack that includes an SRAM path is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS
     - Overflow
     - DRC
     - Cells
   * - ``trial``, 4 threads
     - ``0658014``
     - ``fhr_port``
     - placement, scan stitched
     - +20.0 core, +691.0 MAC
     - 0
     - not timed
     - not routed
     - not routed
     - 15,935 synthesized, 16,066 placed
   * - ``trial``, 4 threads
     - ``0658014``
     - ``fhr_top``
     - placement
     - +0.7 core, +801.6 worst MAC
     - 0
     - not timed
     - not routed
     - not routed
     - 37,165 synthesized, 39,715 placed
   * - ``trial2``, 6 threads
     - ``992ce53``
     - ``fhr_port``
     - placement, scan stitched
     - +12.6 core after stitching (+20.0 before)
     - 0
     - not timed
     - not routed
     - not routed
     - 15,935 synthesized, 16,066 placed
   * - ``trial2``, 6 threads
     - ``992ce53``
     - ``fhr_top``
     - placement, scan stitched
     - -13.0 core after stitching (+0.7 before), +801.6 worst MAC
     - -201.1
     - not timed
     - not routed
     - not routed
     - 37,165 synthesized, 39,710 placed
   * - ``first_pass``, 4 threads
     - ``a7b876c``
     - ``fhr_port``
     - routed, GDS, full sign-off (FAIL)
     - -79.2 at SS
     - -79.2
     - -1.6 at FF
     - 0
     - 1 router marker, deck clean
     - 15,935 synthesized, 17,419 placed
   * - ``short_frames``, 3 threads
     - ``ca27b5e`` and working tree
     - ``fhr_port``
     - placement, scan stitched
     - -28.2 core (-19.1 on ``ca27b5e``)
     - -1,111.1
     - not timed
     - not routed
     - not routed
     - 20,865 synthesized (16,183 on ``ca27b5e``)
   * - ``pass2``, 8 threads
     - ``12d0811`` to ``dbd5b15``
     - ``fhr_port``
     - routed, GDS, full sign-off (FAIL on slack)
     - +1.8 in the flow; -12.3 on lane outputs in sign-off
     - -198.9 in sign-off
     - +7.3 at FF
     - 0
     - 0 router markers, deck clean
     - 20,779 synthesized, 23,421 routed before fill
   * - ``pass2``, 8 threads
     - ``12d0811`` to ``dbd5b15``
     - ``fhr_top``
     - clock tree, hold repair not finished
     - -10.5 placed; -109.9 after the tree
     - -113,220 after the tree
     - -270.8 at SS before repair
     - not routed
     - not routed
     - 39,191 synthesized
   * - ``pass3``, 8 threads
     - ``a346c85`` to ``1eaf046``
     - ``fhr_port``
     - GDS, ECO, full sign-off: SIGNOFF PASS
     - -13.0 before the ECO, +8.0 after it in the flow; +8.7 in sign-off
     - 0
     - +4.6 at FF in sign-off
     - 0
     - 0 router markers, deck clean
     - 20,779 synthesized, 23,421 routed before fill (112 swapped to LVT)
   * - ``pass3``, 8 threads
     - ``a346c85`` to ``ee800a6``
     - ``fhr_top``
     - routed, GDS, full sign-off (FAIL: slack, electrical, crossings, drc, ir, record)
     - -10.5 placed; -120.5 after the tree; -180.7 at global route after repair; -128.0 routed and extracted
     - -166,030 at global route after repair; -153,946 routed
     - -16.8 at FF routed
     - 0
     - 0 router violations; 1,239 deck markers in 2 rules that stock blocks keep clean
     - 39,191 synthesized, 48,132 after the tree (3,927 hold buffers), 48,898 routed
   * - ``trial4``, 6 threads, partition views of ``pass3``
     - ``3e23cc2``
     - ``fhr_top``
     - global route; detailed route stopped for want of memory in its second pass
     - +1.7 placed; -87.9 after the tree; -158.3 at global route before repair, -85.9 after it
     - -14,496 after the tree; -31,137 at global route after repair
     - -1.6 at FF at global route after repair
     - 0
     - not routed (7,952 router violations at 90% of the second pass when stopped)
     - 41,144 synthesized, 51,538 after the tree (2,617 hold buffers), 52,254 at global route
   * - ``pass4``, 8 threads
     - ``353b7b1``, sign-off at ``57db816``
     - ``fhr_port``
     - GDS, full sign-off: SIGNOFF PASS
     - +9.9 in the flow; +12.4 in sign-off
     - 0
     - +0.1 at FF in the flow; +0.4 in sign-off
     - 0
     - 0 router violations, deck clean
     - 20,626 synthesized
   * - ``trial7``, 4 threads, partition views of ``pass4``
     - ``d93b7fe`` to ``5294fdd``
     - ``fhr_top``
     - placement, four attempts (the first three stopped or failed)
     - +1.6 core placed, +612.3 worst MAC
     - 0
     - not timed
     - not routed
     - not routed
     - 53,140 synthesized
   * - ``trial8``, 6 threads, partition views of ``pass4``
     - ``c77dfba``, tree and global route from ``0d8a0cc`` on
     - ``fhr_top``
     - global route, judged: setup and 493 pins over the slew limit (491 of them partitions' inputs)
     - +18.2 placed; -67.8 after the tree; -103.7 at global route before repair, -90.2 at its end
     - -16,338 after the tree; -27,543 at global route before repair, -18,165 at its end
     - +12.0 at FF at global route
     - 0
     - not routed
     - 53,474 synthesized, 3,395 hold buffers at the tree
   * - ``trial8r``, 8 threads, partition views of ``pass4``
     - ``trial8``'s global route, routed in its clone
     - ``fhr_top``
     - routed, extracted, signed off without the function checks: SIGNOFF FAIL
     - -115.0 routed and extracted
     - -21,448 in the finish stage's report
     - -8.1 at FF (-16.7 flat)
     - 0
     - 0 router markers; 12 M6.W.3 and 12 M7.W.3 in the deck
     - 53,466 synthesized; 1,142.9 mm of wire
   * - ``trial9``, 4 threads, partition views of ``pass4``
     - ``7dbd761``, global route from ``9e5c801``
     - ``fhr_top``
     - global route, judged: setup and 22 pins over the slew limit
     - +22.4 placed; -52.7 after the tree; -93.8 at global route before repair, -79.3 at its end
     - -19,793 at the end of global route
     - +12.0 at FF at global route
     - 0
     - not routed
     - 3,142 hold buffers at the tree; 113,853 um2 with the partitions at global route
   * - ``trial10``, 4 threads, partition views of ``pass4``
     - ``d37a38f``, second tree session from ``9c4c62d``
     - ``fhr_top``
     - global route, judged: setup and 78 pins over the slew limit
     - -70.0 at the end of global route
     - -14,506 at the end of global route
     - +12.0 at FF at global route
     - 0
     - not routed
     - 236 hold buffers in global route's first hold repair
   * - ``trial11``, 4 threads, partition views of ``pass4``
     - ``1b68d47`` with part of ``8153425``
     - ``fhr_top``
     - global route, judged: setup and 31 pins over the limits
     - -68.8 after the tree; -57.9 at the end of global route
     - -12,898 at the end of global route
     - +6.8 at FF at global route
     - 0
     - not routed
     - critical branch, 829 registers
   * - ``trial12``, 4 threads, partition views of ``pass4``
     - ``1b68d47`` with ``8153425``
     - ``fhr_top``
     - global route, judged: setup and 36 pins over the limits
     - -55.5 after the tree; -178.0 at the end of global route
     - -28,819 at the end of global route
     - +12.1 at FF at global route
     - 0
     - not routed
     - lane ready detour at the east gap
   * - ``trial13``, 4 threads, partition views of ``pass4``
     - ``c1c6754`` with ``8153425`` and ``f022d63``
     - ``fhr_top``
     - global route, judged: setup and 3 pins over the limits
     - -70.4 after the tree; -54.6 at the end of global route
     - -7,492 at the end of global route
     - +10.5 at FF at global route
     - 0
     - not routed
     - die 419.248 x 401.220 um
   * - ``trial14``, 4 threads, partition views of ``pass4``
     - ``45da944``
     - ``fhr_top``
     - global route, judged: setup
     - -57.6 after the tree; -57.2 at the end of global route
     - -8,383 at the end of global route
     - +12.0 at FF at global route
     - 0
     - not routed
     - 1,268 mm of wire, 0 pins over the limits
   * - ``trial15``, 4 threads, partition views of ``pass4``
     - ``45da944`` with the changes of ``1ef2441``
     - ``fhr_top``
     - global route, judged: setup
     - -57.6 after the tree; -58.2 at the end of global route
     - -8,381 at the end of global route
     - +12.0 at FF at global route
     - 0
     - not routed
     - 0 pins over the limits
   * - ``trial11r``, 8 threads, partition views of ``pass4``
     - ``trial11``'s global route, routed in its clone
     - ``fhr_top``
     - routed (detailed route 8,871 s, 27.8 GB); the database was lost with the machine before sign-off
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - ``pass5``, 10 threads
     - ``1ef2441``
     - ``fhr_port``
     - routed, extracted, signed off: SIGNOFF PASS
     - +12.4 in sign-off (+9.9 in the flow's final report)
     - 0
     - +0.4 at FF in sign-off
     - 0
     - 0 router markers; drc passes
     - 20,626 synthesized
   * - ``pass5``, 10 threads
     - ``1ef2441``
     - ``fhr_top``
     - global route, judged: setup; routed on by hand
     - -57.6 after the tree; -58.2 at the end of global route
     - -8,381 at the end of global route
     - +12.0 at FF at global route
     - 0
     - not read
     - 68,188 at global route; 1,265.6 mm of wire
   * - ``trial16``, 10 threads, partition views of ``pass6``
     - ``65ced6d`` with the allocator change in ``trial16/allocator_registered_check.patch``
     - ``fhr_top``
     - scan stitched; not kept
     - -16.7 with ideal clocks after the scan stage (``u_allocator/head_ready[2]``)
     - -64.8
     - not timed
     - not routed
     - not routed
     - 64,936 synthesized (allocator 31,937)
   * - ``trial17c``, 4 threads, from ``pass6``'s scan stage
     - ``65ced6d`` with the tree change of ``7e97f94``
     - ``fhr_top``
     - global route, judged: setup
     - -53.3 after the tree; -51.4 at the end of global route
     - -6,194 at the end of global route
     - +12.0 at FF at global route
     - 0
     - not routed
     - 1,267.9 mm of wire, 0 pins over the limits
   * - ``pass6``, 10 threads
     - ``65ced6d``
     - ``fhr_top``
     - routed (0 router violations, detailed route 11,636 s, 29.0 GB); ECO's repair met hold, its route stopped
     - -58.2 at global route; -89.5 routed and extracted (flow's report)
     - -14,133 routed
     - -19.4 at SS, -13.0 at FF routed; +8.9 and +5.1 after the ECO's repair, not routed
     - 0
     - 0 router markers; sign-off's drc passes (345 windows), LVS passes
     - 1,265.6 mm of wire at global route, as ``pass5``
   * - ``trial18a``, 4 threads, partition of ``pass7``
     - ``44ba1f4`` with the first part of ``trial18/late_select.patch``
     - ``fhr_top``
     - placement, scan stitched
     - +17.1 core, ideal clocks (the loop, into an input buffer's count)
     - 0
     - not timed
     - not routed
     - not routed
     - 59,654 placed
   * - ``trial18b``, 4 threads, partition of ``pass7``
     - ``44ba1f4`` with ``trial18/late_select.patch``
     - ``fhr_top``
     - placement, scan stitched
     - +30.7 core, ideal clocks (the loop +33.0)
     - 0
     - not timed
     - not routed
     - not routed
     - 60,093 placed
   * - ``trial18c``, 4 threads, partition of ``pass7``
     - ``44ba1f4`` with ``trial18b`` and a per-head lane pick
     - ``fhr_top``
     - placement, scan stitched
     - -94.0 core, ideal clocks
     - not read
     - not timed
     - not routed
     - not routed
     - not read
   * - ``pass7``, 10 threads, release 1.0
     - ``6d1124a``
     - ``fhr_port``
     - signed off (SIGNOFF PASS)
     - +12.4 routed and extracted (sign-off)
     - 0
     - +0.4 at FF
     - 0
     - 0 router markers; drc passes
     - 20,626 synthesized
   * - ``pass7``, 10 threads, release 1.0
     - ``6d1124a``
     - ``fhr_top``
     - routed (detailed route 10,060 s, 27.8 GB), views, sign-off read at 4,791 s
     - -51.4 at global route; -72.3 routed and extracted (sign-off)
     - -10,784.5 routed (flow's report)
     - +6.5 at SS, -4.8 at FF routed (sign-off)
     - 0
     - 0 router markers; sign-off's drc passes (345 windows)
     - 1,267.9 mm of wire at global route
   * - ``trial19a``, 4 threads, partition of ``pass7``
     - ``8e91598`` with ``trial18b`` with inverted heads
     - ``fhr_top``
     - placement, scan stitched
     - +29.3 core, ideal clocks (the loop +33.9)
     - 0
     - not timed
     - not routed
     - not routed
     - 112,897 um2 placed
   * - ``trial19b``, 4 threads, partition of ``pass7``
     - ``8e91598`` with ``trial19a`` with the carrier in two halves
     - ``fhr_top``
     - placement, scan stitched
     - +37.6 core, ideal clocks (the loop +38.6)
     - 0
     - not timed
     - not routed
     - not routed
     - 113,011 um2 placed
   * - ``trial19c``, 4 threads, partition of ``pass7``
     - ``8e91598`` with ``trial19b`` with the lane aim register
     - ``fhr_top``
     - placement, scan stitched
     - +44.4 core, ideal clocks (the loop +52.1)
     - 0
     - not timed
     - not routed
     - not routed
     - 113,077 um2 placed
   * - ``trial19d``, 4 threads, partition of ``pass7``
     - ``8e91598`` with ``trial19c`` with two grant ORs
     - ``fhr_top``
     - placement, scan stitched
     - +36.8 core, ideal clocks (the loop +52.2)
     - 0
     - not timed
     - not routed
     - not routed
     - 113,061 um2 placed
   * - ``trial19e``, 4 threads, partition of ``pass7``
     - ``8e91598`` with ``trial19d``, placement's margin 85 ps
     - ``fhr_top``
     - global route at 14 threads; detailed route cut off with its machine
     - +58.1 core, ideal clocks (the loop +81.8); +3.4 at global route
     - 0
     - +20.0 at global route
     - not kept
     - not routed
     - 113,064 um2 placed
   * - ``pass8``, 10 threads
     - ``afd235f``
     - ``fhr_port``
     - signed off (SIGNOFF PASS)
     - +12.4 routed and extracted (sign-off)
     - 0
     - +0.4 at FF
     - 0
     - 0 router markers; drc passes
     - 20,626 synthesized
   * - ``pass8``, 10 threads
     - ``afd235f``
     - ``fhr_top``
     - global route; detailed route stopped
     - -17.9 at the tree stage; -1.3 at global route
     - -1.3 at global route
     - +9.2 at FF at global route
     - 0
     - not routed
     - 114,155 um2 at global route
   * - ``trial20``, 4 threads, scan stage of the build at ``8cb4a8c``
     - ``8cb4a8c`` with ``runs/trial20/tree.patch``
     - ``fhr_top``
     - tree stage
     - -11.6 at the tree stage
     - -215.0
     - +11.0 at FF
     - not routed
     - not routed
     - 113,815 um2 at the tree stage
   * - ``trial21``, 4 threads, scan stage of the build at ``8cb4a8c``
     - ``8cb4a8c`` with ``runs/trial20/tree.patch`` and ``runs/trial21/tree.patch``
     - ``fhr_top``
     - tree stage
     - -10.6 at the tree stage
     - -214.0
     - +11.1 at FF
     - not routed
     - not routed
     - 113,838 um2 at the tree stage
   * - ``pass9``, 10 threads
     - ``994b8db``
     - ``fhr_port``
     - signed off (SIGNOFF PASS)
     - +12.4 routed and extracted (sign-off)
     - 0
     - +0.4 at FF
     - 0
     - 0 router markers; drc passes
     - 20,626 synthesized
   * - ``pass9``, 14 threads
     - ``994b8db``
     - ``fhr_top``
     - signed off (SIGNOFF PASS, at ``1ef4639``)
     - -10.6 at the tree stage; -13.0 at global route; -10.7 routed and +5.2 after the swaps (flow's extraction); +5.2 at SS (sign-off)
     - -44.7 routed, 0 after the swaps (flow's extraction)
     - +2.4 at FF (flow's extraction); +3.0 at FF (sign-off)
     - 0
     - 0 router violations; drc passes (sign-off)
     - 114,161 um2 at global route
   * - ``trial22``, 7 threads
     - ``ddecd99`` with pin buffers
     - ``fhr_top``
     - global route
     - -35.9 at the tree stage; -8.0 at global route; flat timing +4.0 at global route
     - -822.3 at the tree stage, -8.0 at global route
     - +19.4 at FF at global route; flat timing +9.8 at FF
     - 0
     - not routed
     - 114,188 um2 at global route
   * - ``trial22c``, 7 threads
     - ``1ef4639`` with pin buffers, delays ahead of them
     - ``fhr_top``
     - global route; detailed route stopped in its fifth pass (311 violations after the fourth)
     - -18.1 at the tree stage; -13.2 at global route; flat timing +5.1 at global route
     - -366.3 at the tree stage, -13.2 at global route
     - +20.0 at FF at global route; flat timing +7.7 at FF
     - 0
     - not routed
     - 114,168 um2 at global route

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - `Trial synthesis <trial_synthesis.rst>`_
     - the staging FIFO depth and the top's mapping script
   * - `Trial placement <trial_placement.rst>`_
     - the partition's port budgets, and that both levels place at 900 MHz
   * - `Trial bench and mutants <trial_bench.rst>`_
     - the tests added for surviving mutants
   * - `First pass of the partition <first_pass_port.rst>`_
     - what stands between the routed partition and sign-off
   * - `Scan chains at both levels <trial_scan.rst>`_
     - the clocks against which the top times each partition's chains
   * - `Short frames and cut configuration messages <short_frames.rst>`_
     - closing short messages at once, the end bits in the queue manager and the decoder's discards
   * - `Partition closure and the top's clock tree <flow_closure.rst>`_
     - the lane ready's logic and budget, the bank channels without rows, and the top's two-session clock tree
   * - `Second pass <pass2.rst>`_
     - where both levels stand on the frozen RTL from a clean build
   * - `Third pass <pass3.rst>`_
     - the partition's ECO stage and its sign-off, and the first routed top with its sign-off
   * - `Top timing changes, trial <trial4.rst>`_
     - the input buffer's carrier code, port drive, the status port's place and fanout trees at the top, and what remains in the top's clock tree
   * - `Top electrical limits, trial <trial_electrical.rst>`_
     - the global-route stage's slew margin, its repair after hold repair, and a slew limit on the partitions' inputs
   * - `Top placement regions, trial <trial7.rst>`_
     - the allocator's region east of the keep-out during global placement, the slices moved into bands at the spine's ends, and the legalizer's reach
   * - `Top clock tree and global route, trial <trial8.rst>`_
     - the 55 ps repair margin at placement, the new tree's spreads, and a 10% first slew repair at global route
   * - `Partition sign-off on the new bench <pass4.rst>`_
     - the partition signed off again on the bench with the slices and the partition-alone bench
   * - `Top with slew held at placement, trial <trial9.rst>`_
     - slew repair on placement's estimate at global route, with the incremental route started ahead of it
   * - `Top routed with slices, tree and grid, trial <trial8_routed.rst>`_
     - the grid through sign-off (1.37% and 1.50%), the trunk's width, smaller clock leaves, the tree's net names and the partitions' power in sign-off
   * - `Top with this stop's tree and global-route changes, trial <trial10.rst>`_
     - that the flow's changes after trial8r hold setup and hold at global route, and that the spine's west end now crowds
   * - `Top tree, gaps and lane slices after trial10, trials <trial11.rst>`_
     - the critical branch, gate moves onto small nets, the 98th-percentile balance, 8 um edge strips and the lane slice's ready as its last select
   * - `Full rebuild at 1ef2441 <pass5.rst>`_
     - that both levels repeat from committed files on a new machine, and the partition signed off on it
   * - `Allocator with a registered head check, trial <trial16.rst>`_
     - that registering the credit check ahead of the round robin leaves the loop as long, because the first beats' hold-back is as deep
   * - `Top tree clear of the keep-out, trial <trial17.rst>`_
     - the west branch and its tap south of the keep-out, from the sub-trees that global route's wires made 87 to 115 ps late
   * - `Rebuild at 65ced6d, tree spread read, top ECO tried <pass6.rst>`_
     - that the routed spread comes from sub-trees round the keep-out, and that the top's ECO route as written reroutes everything
   * - `ECO routing on the partition <eco_routing.rst>`_
     - that a fresh session's detailed route keeps every untouched net's wiring, with all guides kept or only the touched nets'
   * - `Allocator loop with late selects, trial <trial18.rst>`_
     - that registered ready flags and late selects of the grant and pop take the loop from +7.3 to +33.0 ps with ideal clocks, and that a per-head lane pick costs more than it saves
   * - `Release 1.0 build, pass7 <pass7.rst>`_
     - the release build from a clean clone: the partition signed off, the top routed with the west branch and judged by sign-off
   * - `Allocator loop from registers of its own, trial <trial19.rst>`_
     - that inverted heads, a lane aim register, the carrier in two halves and two grant ORs take the loop to +52.2 ps with ideal clocks, and placement's 85 ps margin to +81.8 ps for the same area
   * - `Main-line rebuild at afd235f, pass8 <pass8.rst>`_
     - that the partition repeats its sign-off on a new machine, and the main line's top at global route (-1.3 ps, hold +9.2 ps at FF)
   * - `Top tree with the critical branch on the central tree, trial <trial20.rst>`_
     - that feeding the critical branch from the central tree removes its root delays and its FF offset, and that the trim's delays now set the central region's spread
   * - `Top tree with resizable trim delays, trial <trial21.rst>`_
     - that resizing a leaf's trim delay before its driver takes the central region to 26.7 and 26.5 ps, and that late leaves with their delay at BUFx12 and leaves 8 to 12 ps early now set it
   * - `Main-line rebuild with the trimmed tree, pass9 <pass9.rst>`_
     - the main line's first routed top: the trimmed tree, the swap ECO in the chain, and the top's sign-off on it
   * - `Partition clock pins driven by buffers of their own, trial <trial22.rst>`_
     - that a buffer beside each partition clock pin, with the views written at its slew, lets flat timing pass at global route
