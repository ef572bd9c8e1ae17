Second pass
===========

Run ``pass2`` rebuilt both levels from a clean clone with an empty build
folder at eight threads, with ``make route ROUTE_DIRTY=1``. It started on the
frozen RTL of commit ``12d0811``. The flow was changed three times while the
run was going, each time for a cause that the run had shown. After each
change the run went on from the first stage that the change touched, since
a stage reruns when the content of its inputs changes. The changes were
these:

* At ``103d5cd`` the bank channels lost their rows (from the floorplan on).
* At ``79991e8`` the top's clock-tree stage stopped its setup repair (top
  only).
* At ``dbd5b15`` the partition's clock nets lost their double-spacing rule
  before detailed routing (from detailed routing on).

The run record "Partition closure and the top's clock tree" gives the
causes.

.. image:: pass2/fhr_port_routed.png
   :width: 240

Partition
---------

The partition synthesized to 20,779 cells and placed at 54.0% in an outline
of 93.312 x 138.240 um (1 : 1.48). Global route finished without overflow
(22.6% of M2 to M5), and detailed route left no marker after 145,230 um of
wire. After extraction the flow reads setup +1.8 ps at SS and hold +7.3 ps
at FF. The registers' clock arrivals spread by 55.6 ps at SS (median 306.0
ps). RVT is 87.9% of the 23,421 cells before fill, and there is no SLVT
cell.

The whole sign-off (``signoff run signoff/fhr_port.toml -j 4``, 26 minutes)
ended with this verdict:

.. code-block:: text

   SIGNOFF FAIL fhr_port (not signed off): 24 passed; failed: routing; open: slack, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The routing check failed only on the pending row of run ``first_pass``, under
which nothing fails any more, and that row has been removed. The checks
gave these results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass (bench 16 of 16 runs, gate-level simulation 24 of 24). ``lock`` is not applicable in the clone, which has no locked folder beside it, and passes in the working tree
   * - placement, macros, grid, power, ir, drc, lvs, parasitics, corners, clocks, electrical, sdc, constrained, exceptions
     - pass. Static IR drop 0.31% on VDD and 0.30% on VSS against 1%, with ideal supplies over the 17 pin shapes of each rail on M5. It rests on the typical-only SRAM views and is an estimate. The slews of run ``first_pass`` that were over the limit are now within it
   * - routing
     - all items pass, and the pending row of run ``first_pass`` is removed
   * - slack
     - open: output setup -12.3 ps at SS on ``lane_tkeep[7]``, 43 of 198 lane outputs miss, -198.9 ps in all
   * - record
     - open: no row in ``runs/signoff.csv``, because the partition is not signed off

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         fail output_setup/func/SS: -0.012274 ns (at least 0),
         u_queue_manager/u_lane_skid/lane_tkeep[7]$_DFFE_PP_/QN to lane_tkeep[7];
         43 of 198 endpoints miss, by 0.1989 ns in all

The lane outputs leave the skid buffer's flops through QN, an inverter and
the port buffer, 190 ps at the clock-tree stage against the 178 ps that the
partition's 900 ps budget leaves. The flow's report read the outputs at
+1.8 ps, which puts the extraction of the flow and that of sign-off about
14 ps apart on them.
The fix is either a budget that gives the top route less on the lane
outputs, as was done for the ready, or a flop with a true output. It is
not made.

Top
---

The top synthesized to 39,191 cells and placed in a die of 415.248 x
401.760 um (1.03 : 1). Placed, it read -10.5 ps at SS with ideal clocks and
RVT 79.8%, with no SLVT cell. After the clock tree the partitions' registers
came to +52.4 ps from the top's at SS after one delay buffer on the
partitions' branch, and setup read -109.9 ps at SS (TNS -113.2 ns) with hold
at -270.8 ps. The worst hold misses are the MAC-clock inputs of the
partitions (data, ready and the MAC scan chain of each partition). Because
the top has no register on a MAC clock, their delays count from the clock
at the pin, while the partitions' registers are clocked 250 to 520 ps
later. Hold repair
had not finished when the run was stopped for this record.

In the working build, where the top was built against views of the
partition's global-route database, hold repair inserted 3,094 buffers and
then stayed at -105.5 ps on ``u_port7/scan_in[0]`` for over 800 iterations.
The MAC-side hold of the top needs a change of plan (a top register on each
MAC clock as the reference, or a shorter MAC clock path into the
partitions), not more buffers.

What was not run
----------------

The top's detailed route, finish, views and sign-off, flat timing and the
threshold-voltage count of the routed top did not run in this pass.
