Top placement regions, trial
============================

Run ``trial7`` placed the top alone at four threads, at the RTL of commit
``d93b7fe`` (the boundary slices added), with the partition's views of run
``pass4`` given on the command line (``PORT_VIEWS``). It judged where the
slices and the allocator's logic stand. Each attempt below reran only the
placement stage. The last attempt is commit ``5294fdd``.

Attempts
--------

The first attempt held three groups in placement regions through the whole
stage: the ingress slices at the spine's west end (x 2 to 112 um), the input
buffers, allocator, crossbar and latency monitor east of the keep-out (x 160
to 300 um) and the lane slices at the east end (x 340 to 410 um). Global
placement converged. The legalizer then treats a region as a fence.
Because the 7,132 buffers of slew repair belong to no group, it had to push
all of them out of the spine. Detailed placement had not ended after 15 minutes
and the run was stopped. The regions are now released after global
placement.

The second attempt gave each slice a separate region, a band of 38 x 14.4
um. Global placement diverged, as it did for the status port in ``trial4``:

.. code-block:: text

   [INFO GPL-0015] Region area:                   546.250 um^2
   [INFO GPL-0017] Fixed instances area:         2423.313 um^2
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The third attempt kept the three large regions for global placement and then
moved each slice into its band, keeping the cells' relative places, as is
done for the status port. Detailed placement failed on one buffer:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire8142
   [ERROR DPL-0036] Detailed placement failed.

Slew repair strings its wire buffers straight from the lane slices to the
east pins, across the north-east and south-east partitions, where there are
no rows. The legalizer's default reach (500 sites and 100 rows, 27 um each
way) is less than half a partition. The fourth attempt gives it a reach of
1,000 by 300 um, which leaves it unbounded in practice, and passed.

.. image:: trial7/fhr_top_placed.png
   :width: 320

The picture shows the cell density of the placed top. The allocator's
region east of the keep-out is the only dense part of the spine, and the
slices stand in bands at the two ends.

Figures
-------

The slacks below are at SS with 5% derates, the setup uncertainty and ideal
clocks, from the placement stage's report. The floorplan check was run on
the placed database (``check_floorplan.py --level top --db 4_place.odb``).
Its pin side and scan items fail there, because that database predates the
scan pins of the ingress chains and has no chains yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial4`` (no slices)
     - ``trial7``, fourth attempt
   * - synthesis, cells
     - 41,144
     - 53,140 (slices 12,000)
   * - core clock, placed
     - +1.7 ps
     - +1.6 ps
   * - worst MAC clock, placed
     - +766.5 ps (``mac7_clk``, pin to partition)
     - +612.3 ps (``mac6_clk``, slice to partition)
   * - slices' registers from their pins' centre
     - not placed
     - at most 140.3 um (limit 150)
   * - region's registers within x 160 to 300 um
     - not placed
     - 7,122 of 7,122

The slices took 12,000 cells against the plan's 3,800, because each of the
146 or 154 bits has a multiplexer for the skid entry and two for the output
register. The top's count stays far inside its limit of 90,000.

Not run: scan stitching, the clock tree, routing and sign-off on this
placement.
