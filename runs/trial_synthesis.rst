Trial synthesis
===============

Both levels were synthesized at full size for the first time through the
flow's synthesis stage (Yosys with the slang front end, hierarchy kept, RVT
then LVT, SS libraries). Cell counts are the ``synth_cells`` figure of the
sign-off size check.

Staging FIFO depth
------------------

The partition synthesized at 15,174 cells with ``STAGING_DEPTH`` at 8, far
below the planned 23,000. The depth may be chosen from 4 to 12. Since only a
deeper FIFO adds cells, it was set to 12, which comes nearest. The partition then synthesized at 15,935
cells (run ``trial``). The remaining gap of about 7,000 cells is not
closed, because the plan's estimate was high and no logic was added to
reach a size. The
bench passes unchanged at depth 12, and the single-carrier lane rate rose
from 0.464 to 0.484 beats per cycle because the deeper FIFO holds more of a
frame.

Top mapping script
------------------

The top first synthesized at 49,641 cells with ``ABC_AREA = 1``, whose
script maps for delay here. That is over the size check's bar of 48,000
(1.5 times the 32,000 in the limits). The allocator took 23,542 of them.
With the default script the top came to 37,165 cells, and the slack before
placement was the same (299 ps against 311 ps). The top now uses the default
script.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - Planned
   * - ``fhr_port``
     - 15,174 (depth 8)
     - 15,935 (depth 12)
     - 23,000
   * - ``fhr_top``
     - 49,641 (``ABC_AREA = 1``)
     - 37,165 (default script)
     - 16,000, limit 32,000

The top's logic is 2.3 times its estimate. The allocator's 128 credit
counters, 128 packet locks and the read-back of both take about 17,500
cells, which the estimate did not allow for. The whole router comes to
about 165,000 cells (eight partitions and the top) against the planned
200,000.
