Allocator loop with late selects, trial
=======================================

Run ``trial18`` tried three RTL cuts of the allocator's loop on the top's
flow through the scan stage, at four threads, with the partition of run
``pass7`` (commit ``6d1124a``). Each variant was judged with ideal clocks on
placement's wires at SS by ``runs/trial18/loop_endpoints.tcl``, which
reports the worst path into each group of the loop's registers. The
baseline is the scan stage of ``pass7``, whose placement stamp equals that
of ``pass6``.

Cause
-----

On ``pass7``'s scan stage the loop ends at +7.3 ps. The figure of +22.4 ps
quoted before this run is from ``trial9``, on an older flow. The worst path
spends its first 264 ps on the fanout of ``pending_last`` (four buffers,
about 40 loads) into the lane's ready flags, and its last 190 ps inside the
input buffer, where synthesis had folded the grant into a load enable for
the head registers (``$_DFFE_PP_``): NOR2, INV, OR2x6 with a fanout of 11,
AND3 and AO221 after the grant. Because the top is synthesized with its
hierarchy kept, the inputs of each module arrive at time zero for ABC, and
the late grant gets no priority.

.. code-block:: text

   u_allocator/pending_last[7]$_DFF_P_/QN          89.2
   ... four fanout buffers                        264.4
   u_allocator/_27927_/Y (NOR3x2)                 302.0
   ... credit and lock check, request, round robin
   u_allocator/_30036_/Y (INVx4), granted         838.0
   g_input[3].u_buffer/_1453_ ... _1534_ (AO221) 1029.4
   slack (MET)                                       7.3

Variants
--------

* ``trial18a``: each lane's ready flags (credit, and a free lock for a first
  beat) are registered a cycle ahead, with the cycle's grant counted as the
  count and lock take it a cycle later, in place of the correction of the
  registered grant after the registers. The head registers take their next
  value from a two-way select in a separate module
  (``fhr_late_select``), so that the grant drives only the select.
* ``trial18b``: as ``trial18a``, and the read pointer and the count also
  take the pop as a late select, the ready flags take the grant's carrier as
  one, and each reset is applied ahead of the select.
* ``trial18c``: as ``trial18b``, and each head's check picks its lane's
  flags by its registered destination, so that a carrier bit feeds one
  check and not eight.

.. list-table::
   :header-rows: 1

   * - Worst path into
     - ``pass7``
     - ``trial18a``
     - ``trial18b``
     - ``trial18c``
   * - head carrier registers
     - +7.3 ps
     - +46.6 ps
     - +35.9 ps
     - -94.0 ps
   * - head valid
     - +36.7 ps
     - +38.0 ps
     - +33.0 ps
     - -92.0 ps
   * - head destination, last
     - +20.9, +26.0 ps
     - +50.1, +46.6 ps
     - +41.1, +36.1 ps
     - -82.2, -91.9 ps
   * - count, read pointer, link credit
     - +32.4, +51.8, +33.2 ps
     - +17.1, +38.2, +83.9 ps
     - +36.8, +34.4, +34.6 ps
     - -86.3, -86.8, -81.2 ps
   * - ready flags (lock, credit)
     - in the loop's start
     - +34.9, +81.5 ps
     - +44.3, +51.9 ps
     - -88.8, -67.1 ps
   * - the loop
     - **+7.3 ps**
     - **+17.1 ps**
     - **+33.0 ps**
     - **-94.0 ps**
   * - the top's core clock, any path
     - +7.3 ps
     - +17.1 ps
     - +30.7 ps (latency monitor's sample)
     - -94.0 ps
   * - cells after placement
     - 59,476
     - 59,654
     - 60,093
     - not read

Placement's setup repair works to a 55 ps margin over the whole top. Paths
that no variant changed therefore moved by 10 to 30 ps between runs, and the
loop's figure is read from its worst group. In ``trial18c`` the destination
decode drove 24 loads through a ``BUFx2`` at 142 ps of slew, which repair
left, and every group lost about 130 ps.

The bench passed on each variant (23 of 23 items, the same throughput and
latency figures), as did ``make four-state`` on ``trial18b``. Mutants and
coverage passed on ``trial18a`` and ``trial18b``.

What follows
------------

``trial18b`` takes the loop from +7.3 to +33.0 ps with ideal clocks, short
of the 55 ps target, and the whole core clock from +7.3 to +30.7 ps. Its
remaining depth is the head carrier's fanout into the eight lanes' checks
(about 200 ps from the clock to the first check gate), the check itself,
and the round robin. It is not in the main line, since ``pass7`` routes the
RTL of ``6d1124a``. The patch is ``runs/trial18/late_select.patch``.
