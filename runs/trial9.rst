Top with slew held at placement, trial
======================================

Run ``trial9`` built the top from a clean clone of commit ``7dbd761`` at four
threads up to global route, with the partition's views of run ``pass4``
given on the command line (``PORT_VIEWS``). It is the first run in which
placement's repair holds the partitions' input pins to the 320 ps slew
limit. Its global-route stage failed twice on the flow as committed, and
the stage was changed and run again from the tree stage's database each
time (``0b9f5bf``, then ``9e5c801``).

Placement and scan
------------------

Placement's repair found 2,795 slew and 480 fanout violations with the
pins' limit set, and left one. The core clock met with +22.4 ps at SS with
ideal clocks (+18.2 ps in ``trial8``), again on the allocator's loop, now
from the carrier of a registered grant:

.. code-block:: text

   Startpoint: u_allocator/pending_take[14]$_SDFF_PN0_
   Endpoint: g_input[2].u_buffer/head_carrier[6]$_DFFE_PP_
     6    7.0  118.1  124.2  124.2 ^ u_allocator/pending_take[14]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
    14   12.3   98.6   93.9  218.1 ^ fanout8390/Y (BUFx2_ASAP7_75t_R)
   ...
                              22.4   slack (MET)

``make top-scan-shift`` on the scan stage's database stitched 18 chains:
ten core chains of 1,001 or 1,002 flops and eight slice chains of 149, each
shifting on its own clock, and all 64 links between the partitions' chains
and the ports passed.

.. image:: trial9/fhr_top_placed.png
   :width: 320

Clock tree
----------

The tree stage added 3,142 hold buffers and ended with setup -52.7 ps at SS
(-67.8 ps in ``trial8``) and hold +15.7 ps at SS and +9.7 ps at FF. Spreads
from ``make clock-spread`` on its database, with placement's wires:

.. list-table::
   :header-rows: 1

   * - Group
     - Target
     - SS
     - FF
   * - central region, 7,517 registers
     - 15 ps
     - 27.8 ps
     - 27.4 ps
   * - all the top's registers, 10,016
     - 50 ps
     - 48.3 ps
     - 39.5 ps
   * - each partition from the top's mean
     - 30 ps
     - -2.9 to +0.9 ps
     - +11.2 to +13.7 ps
   * - partition ``p`` from its ingress slice
     - 50 ps
     - -35.4 to +30.3 ps
     - -4.7 to +38.4 ps
   * - insertion, latest register
     - 500 ps
     - 764.4 ps
     - 440.1 ps

Flat timing on the tree stage's database
----------------------------------------

The tree stage's netlist and placement's wire estimate (clock wires on M5,
as the stage times them) were written by ``flow/fhr_top/tree_parasitics.tcl``
and timed flat with the routed partition of run ``pass4``. The tree's 20
trunk and branch buffers were first renamed apart from their nets on a copy
of the database, because the SPEF reader left those nets partly annotated
(the flat run fails on that, and did on a first attempt). A second attempt
wrote the clock wires at the platform's default RC and is void too.

.. code-block:: text

   func slow:   setup worst path   -73.9 ps  lane6_tready -> u_lane6/skid_data[60]$_DFFE_PP_/D
   func fast:   hold worst path     -6.2 ps  u_port1/u_staging_fifo/g_entry[11].entry[72]$_DFF_P_/QN -> u_port1/u_staging_fifo/pin_valid$_SDFF_PN0_/SI
   shift slow:  PASS
   shift fast:  PASS

The lane ready's fanout into the lane slice's 77 data registers misses at
SS with the real clock tree, and a hold path inside ``u_port1`` misses by
6.2 ps at FF, where the partition alone meets it.

Second tree session with smaller leaves, ``trial9b``
----------------------------------------------------

The tree stage was run again on this run's scan database with leaves of 16
registers within 40 um (``6033481``). The registers' clock slew at SS on
placement's wires was then 100.2 ps at worst, with 341 pins over 60 ps.
On the tree-stage database of ``trial8``, read the same way, it was
146.2 ps with 377 pins over 60 ps.

Slew pass on the leaf drivers, ``trial9c``
------------------------------------------

The tree stage was run a third time with a pass after the trim that sizes
up each leaf driver whose registers see over 55 ps of clock slew at SS, one
step a pass, four passes (45, 16, 9 and 7 leaves). The registers' clock slew
fell to 68.6 ps at worst, one pin over 60 ps. The trim's balance suffered:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial9``
     - ``trial9c``
   * - central region spread, SS and FF
     - 27.8 and 27.4 ps
     - 44.5 and 28.6 ps
   * - the top's registers, SS and FF
     - 48.3 and 39.5 ps
     - 48.2 and 40.9 ps
   * - setup after the tree's repair
     - -52.7 ps
     - -62.1 ps
   * - hold after the tree's repair, FF
     - +9.7 ps
     - +6.6 ps
   * - worst register clock slew at SS
     - not read (146.2 ps on ``trial8``)
     - 68.6 ps

A sized-up leaf clocks earlier, after the trim has balanced it. A variant
that also ran the slew pass ahead of the trim, and kept the trim from
sizing those leaves down again (``trial9d``), read 60.4 ps of clock slew at
worst but spread the central region over 43.7 ps and the top's registers
over 52.1 ps at SS, past their 50 ps, and was not kept. The flow keeps the
pass after the trim, with up to eight passes (``9c4c62d``). Slew against
spread at the leaves is open.

Global route
------------

The first attempt stopped in the first slew repair on the global route's
wires with DPL-0036. Two wire buffers on the outputs of ``u_ingress0`` stood
over ``u_port0``, and repair legalizes the buffers that it inserts within
500 sites and 100 rows (about 27 um), where no row lies over a partition.
Slew repair now runs on placement's estimate, so that the stage's
legalization (150 um) places its buffers. The second attempt then crashed in
the first of the later slew rounds (signal 11 in
``GlobalRouter::addDirtyNet`` from the legalizer), because the incremental
route started after repair had made its nets. The third starts the
incremental route ahead of each repair, and passed:

.. code-block:: text

   Global route, after repair
     slow  setup WNS   -79.3 ps TNS  -19793.1 ps  hold WNS    23.8 ps TNS       0.0 ps
     fast  setup WNS   231.9 ps TNS       0.0 ps  hold WNS    12.0 ps TNS       0.0 ps
   Global route judged: setup WNS -79.3 ps, hold WNS 12.0 ps, 22 pins over the electrical limits

Repair found no violation on placement's estimate in its first round. Setup
repair took the core clock from -93.8 ps to -79.2 ps, on the same loop into
``g_input[2].u_buffer/head_carrier[6]``. The first slew round at 40% inside
the limit found 1,179 violations and inserted 1,703 buffers, the second 11.
The stage took 23 minutes (60 in ``trial8``). Of the 22 pins over 320 ps, 16
are on the nets from ``u_ingress0``'s slice into ``u_port0``'s ``rx`` pins
(``u_port0/rx_tdata[63]`` at 542.7 ps worst), which the global route takes
round the crowded west end of the spine where placement's estimate runs
straight. Three are repair buffers' inputs (up to 512.4 ps) and one a
test-mode leaf buffer's input (381.7 ps), which repair leaves alone under
case analysis. No edge overflowed, and the route took 1,296.4 mm of wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - ``trial8``
     - ``trial9``
   * - placement, ideal clocks
     - +18.2 ps
     - +22.4 ps
   * - clock tree, after repair
     - not recorded (-67.8 ps before)
     - -52.7 ps, hold +15.7 and +9.7 ps at SS and FF
   * - global route, end of stage
     - -90.2 ps, 493 pins over the slew limit, 60 minutes
     - -79.3 ps, 22 pins over the slew limit, 23 minutes
   * - design area with the partitions
     - 113,530 um2, RVT 78.0%
     - 113,853 um2, RVT 78.5%

Not run: detailed routing, extraction, flat timing and sign-off. The loop
into the input buffers' heads still sets the core clock's slack at every
stage.
