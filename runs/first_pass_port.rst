First pass of the partition
===========================

Run ``first_pass`` took ``fhr_port`` from its stitched placement through the
clock tree, global and detailed routing, fill and GDS, and ran the whole
sign-off on it (``signoff run signoff/fhr_port.toml``, 16.5 minutes). It ran
on the working tree of commit ``a7b876c`` at four threads. The stages up to
global route ran through make. Because the global-route stage stops on
negative setup slack, as it must, detailed routing and finish were run by
hand on its saved database. A rebuild of these results through make is still
owed.

.. image:: first_pass/fhr_port_routed.png
   :width: 240

The verdict was SIGNOFF FAIL. Lock, design, bench, coverage (lines 100%,
branches 99.6%), mutants, gate-level simulation, size, equivalence, rtl,
placement, macros, grid, power, IR drop, DRC, LVS, corners, parasitics,
clocks, electrical, sdc, constrained and exceptions passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - setup -79 ps at SS, ``lane_tready`` to the clock-gate enable of the lane output. Hold -1.6 ps at FF, ``lane_tready`` to ``lane_tvalid``. Shift-mode output setup -1.19 ns on ``scan_out[0]``
   * - structure
     - ``xbo_data[71:68]`` unread
   * - crossings
     - 892 crossings with no ``[[crossing]]`` entry
   * - routing
     - one M4 spacing marker between ``net617`` and bank 2's edge at (52.57, 106.67) um
   * - record
     - no row in ``runs/signoff.csv``

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, SS (ps)
     - Setup WNS, FF (ps)
     - Hold WNS, FF (ps)
   * - after clock-tree repair
     - -93.8
     - +11.7
     - +43.8
     - +0.1
   * - global route, after repair
     - -112.4
     - +7.9
     - +27.9
     - -6.6
   * - routed and extracted (flow)
     - -86.6
     - +17.2
     - +41.9
     - +0.7
   * - sign-off, functional mode
     - -79.2
     - +10.6
     - +44.9
     - -1.6

Global route finished with no overflow (21% of M2 to M5 used). The mouth of
the channel between the two bank pairs first overflowed by 146, and lowering
the routing reserve on M3 and M5 from 25% to 10% cleared it. The clock
arrivals of the core registers spread by 61.5 ps at SS after routing. Static
IR drop read 0.53% against the partition's 1%, and power 41.1 mW, of which
the SRAMs take 35.4 mW. Both figures rest on the typical-only SRAM views and
are estimates. The four scan chains shift correctly in the scan shift
simulation of the routed netlist.

Causes and fixes
----------------

- The lane output register sits behind a clock gate whose enable is
  ``lane_tready``. The gate's clock pin arrives about 170 ps before the
  registers, because the gated subtree hangs below it, and with 900 ps of
  the period outside the partition the enable has nothing left. The fix
  belongs in the RTL, where the 77 output flops would be enabled through a
  mux rather than the gate. It is not made yet.
- The crossing bound of the staging FIFO caught ``scan_out[0]``, because it
  was timed against both clocks in shift mode. The shift SDC now times
  chain 0 against ``mac_clk`` alone, as the functional SDC already did. This
  was not rerun.
- The unread beat fields are listed under ``[[allow]]``, because the queue
  manager rebuilds ``tlast`` and ``tkeep`` from the payload size.
- The crossing entries, the routing marker and the hold margin (raised from
  8 to 12 ps in the flow's hold repair, not yet run) are the next work.
