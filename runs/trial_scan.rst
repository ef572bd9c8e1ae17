Scan chains at both levels
==========================

Run ``trial2`` took both levels through placement and scan stitching from a
clean clone of commit ``992ce53`` (``make place check-floorplan-port
check-floorplan-top``, six threads, 9.2 minutes after the first attempt had
built the partition).

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Clock
   * - ``fhr_port``
     - ``scan_in[0]`` to ``scan_out[0]``
     - 990
     - ``mac_clk``
   * - ``fhr_port``
     - ``scan_in[1]`` to ``scan_in[3]``
     - 804 each
     - ``core_clk``
   * - ``fhr_top``
     - ``scan_in[32]`` to ``scan_in[39]``
     - 999 or 1,000 each
     - ``core_clk``

Each partition's four chains reach the top's ports ``scan_in[4p+k]`` and
``scan_out[4p+k]``. The floorplan check passes at both levels (6 of 6 items
in the partition, 10 of 10 at the top).

Clock of the partitions' MAC chains
-----------------------------------

The first attempt took the partition's views from its stitched database,
and the top saw the partitions' scan arcs for the first time. The top's SDC
timed every scan port against ``core_clk``, while chain 0 of each partition
runs on ``mac_clk``::

    place: core_clk   WNS -400.6 ps, TNS -3203.0 ps, 8 failing endpoints
    place: mac0_clk   WNS -467.7 ps, TNS -467.7 ps, 1 failing endpoint

The eight failing core endpoints were the ``scan_out[4p]`` ports and the
failing MAC endpoint of each port its ``scan_in[4p]``. The SDC of both modes
now times ``scan_in[4p]`` and ``scan_out[4p]`` against ``mac{p}_clk`` and the
other 32 chains against ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Level, after stitching
     - Setup WNS before the fix (ps)
     - After (ps)
   * - ``fhr_top``, ``core_clk``
     - -400.6
     - -13.0 (TNS -201.1)
   * - ``fhr_top``, each MAC clock
     - -467.7
     - +801.6 or more
   * - ``fhr_port``, ``core_clk``
     - +12.6
     - +12.6

The top's remaining -13.0 ps lies on the allocator's lock-owner and credit
flags, where the chain wiring added load. It is within the placed target of
about 5% of the period (55 ps), and is left to repair after the clock tree.
``signoff run --early`` passes on the top's stitched database (placement,
exceptions, constrained and sdc).
