Trial placement
===============

Both levels were taken through placement at the mission clock, from a clean
clone of commit ``0658014`` (``make port-scan top-place``, 12.6 minutes).

.. image:: trial/fhr_port_place.png
   :width: 240

.. image:: trial/fhr_top_place.png
   :width: 420

Partition
---------

The partition's outline is 93.312 x 123.660 um (core 91.152 x 121.500 um)
at 53.9% utilization, with 2,386 um2 of cells, 73 um2 of taps and 3,511 um2
of SRAMs. The row of queue banks with its pin channels sets the width at
91 um. At 54% the height then comes to 121.5 um, and the shape is 1:1.33
rather than the planned 1:1.5. The four scan chains hold 990 MAC flops and three
times 804 core flops.

The worst core paths are the lane outputs, from the skid buffer's output
register through the port buffer::

    u_queue_manager/u_lane_skid/lane_tdata[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   80.6   80.6
    output290/Y (BUFx2_ASAP7_75t_R)                                             49.4  157.5
    -900.0  178.0   output external delay
                              20.0   slack (MET)

An earlier placement had given the top only 200 ps of route to the die
edge. The top's placement then measured up to 453 ps from a die pin to the
farthest partition, and the partition's ingress and lane budgets were
raised to include 450 ps (1,550 ps on ``rx_*``, 900 ps on ``lane_*``). The
partition still meets them.

Top
---

The die is 415.248 x 372.060 um. The partitions stand in two rows of four
with channels of 10 um and a spine of 120.4 um, the south row mirrored. The
keep-out of 40 x 60 um is centred at a third of the width and half the
height. Because the partitions came out shorter than planned, the die is
1.12:1 instead of square.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - ``core_clk``
     - +0.7
     - 0
   * - ``mac0_clk`` to ``mac7_clk``
     - +801.6 to +1,189.3
     - 0
   * - reset bounds
     - +287.1
     - 0

The worst core path runs from an input buffer's head carrier through the
allocator's eligibility and grant logic to a lock owner register, 21 cells
deep, 13 of them buffers or inverters added by repair::

    g_input[1].u_buffer/head_carrier[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   96.6   96.6
    u_allocator/_28502_/Y (OR4x2_ASAP7_75t_L)                               82.2  914.4
    u_allocator/lock_owner[145]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)                  1035.1
    -42.2 1035.8   library setup time
                               0.7   slack (MET)

RVT takes 81.4% of the top's cells and 82.9% of the partition's, and no
SLVT cell is used.

What was not run
----------------

No clock tree, hold analysis, global or detailed routing was run on this
commit. Because the top's scan chains are not stitched, the floorplan check
fails its chain item at the top. No IR-drop or power analysis was run.
