Top clock tree and global route, trial
======================================

Run ``trial8`` built the top alone from a clean clone of commit ``c77dfba``
at six threads, with the partition's views of run ``pass4`` given on the
command line (``PORT_VIEWS``). It took the boundary slices, the allocator's
cut (``9de8d82``), the placement regions and the 55 ps setup margin of
placement's repair through synthesis, placement and scan stitching. The
tree and global-route stages were then taken from commit ``0d8a0cc`` (the
new tree, the 8 ps extra hold margin into the partitions, and the slew
repair at global route), without rerunning the stages before them. The
scan stage still made eight core chains of 1,251 and 1,252 flops, which led
to the ten core chains of the next commit. The new grid of ``a05c6b4``
was in this run (its grid stage placed 1,768 M6 landing pads on each net).

Placement
---------

Placement's repair now aims 55 ps inside the core period. The core clock
met with +18.2 ps, on the allocator's loop from one input buffer's carrier
head, through the credit select, the hold-back and the round robin, back to
another buffer's head:

.. code-block:: text

   Startpoint: g_input[7].u_buffer/head_carrier[11]$_DFFE_PP_
   Endpoint: g_input[3].u_buffer/head_carrier[6]$_DFFE_PP_
     6   19.2   27.0   48.7  246.4 v u_allocator/wire4482/Y (BUFx12f_ASAP7_75t_R)
     1    0.7   20.6  104.9  351.3 v u_allocator/_27608_/Y (OA211x2_ASAP7_75t_R)
   ...
                              18.2   slack (MET)

The path has 20 cells after the launching flop. The cut moved the credit
counts and locks out of the loop. The remaining depth is the front end,
which must be shortened further to meet the plan's 55 ps.

.. image:: trial8/fhr_top_placed.png
   :width: 320

Clock tree
----------

The tree stage took 20 minutes and added 3,395 hold buffers (2,617 in
``trial4``, 3,927 in ``pass3``). Of these, 2,386 lead into the input
buffers from the partitions' crossbar outputs, 509 into the crossbar and
238 into the configuration decoder. Hold into the partitions' pins, with
16 ps of uncertainty on their clock pins during repair, ended at +24.9 ps
at FF under the clocks' own uncertainty.

Spreads from ``make clock-spread`` on the tree stage's database, with
placement's wires:

.. list-table::
   :header-rows: 1

   * - Group
     - Target
     - SS
     - FF
   * - central region, 7,517 registers
     - 15 ps
     - 64.2 ps
     - 48.1 ps
   * - all the top's registers, 10,016
     - 50 ps
     - 65.0 ps
     - 49.0 ps
   * - each partition from the top's mean
     - 30 ps
     - +7.0 to +9.3 ps
     - +14.4 to +16.2 ps
   * - partition ``p`` from its ingress slice
     - 50 ps
     - -5.8 to +30.2 ps
     - -3.8 to +58.7 ps (``mac3_clk`` +52.5, ``mac7_clk`` +58.7)
   * - insertion, latest register
     - 500 ps
     - 729.1 ps
     - 421.9 ps

In ``trial4`` the stock tree spread the top's registers over 156.5 ps at
SS. The partitions now stand beside the top's mean at both corners.
Insertion at SS misses because the tree inside the partitions takes about
262 ps at SS, which the top's registers must match.

Global route
------------

The first attempt at the global-route stage repaired slew 40% inside the
limit on the routed wires from the start, as the electrical trial had
proposed. It had not passed 30,000 of 65,000 nets after 20 minutes and was
stopped. A stack trace of the process showed where the time goes:

.. code-block:: text

   #1  grt::FastRouteCore::getOverflow2D
   #4  grt::GlobalRouter::updateDirtyRoutes
   #5  est::EstimateParasitics::ensureWireParasitic
   #6  rsz::Resizer::resizeToTargetSlew
   #7  rsz::RepairDesign::makeRepeater

Each repeater that repair inserts reroutes its net globally before it is
timed, and a 40% margin asks for many more repeaters. The second attempt
repaired 10% inside the limit first, as in ``pass3``, with the partitions'
input pins held to 320 ps, and stood at the same 30,000 nets for 30 minutes.
It was stopped too. The third attempt left the pins' limit to placement
and to the stage's final judgement. Its first repair also stood at 30,000
nets for about 25 minutes, and then finished: 243 slew violations, 232
buffers in 166 nets. The pins' limit was therefore not the cause, and
which nets take the time has not been found. The partitions' input pins
are now held to 320 ps in placement's repair, which this run's placement
predates.

Setup repair then took the core clock from -103.7 ps to -89.5 ps at SS
(TNS -19,914 ps, 532 endpoints), on the allocator's loop:

.. code-block:: text

       0* | ... |  -103.743 |   -17064.3 |   -27543.4 |    629 | u_allocator/lane_read_credit\[41\]$_DFF_P_/D
    final | ... |   -89.453 |   -13653.5 |   -19913.6 |    532 | g_input\[0\].u_buffer/head_carrier\[6\]$_DFFE_PP_/D

Hold repair added 172 buffers. The two slew rounds at 40% found 1,911 and
305 violations and inserted 1,496 and 26 buffers, and hold repair then added
25 more. The stage took 60 minutes and ended:

.. code-block:: text

   Global route, after repair
     slow  setup WNS   -90.2 ps TNS  -18164.7 ps  hold WNS    18.9 ps TNS       0.0 ps
     fast  setup WNS   261.6 ps TNS       0.0 ps  hold WNS    12.0 ps TNS       0.0 ps
   Global route judged: setup WNS -90.2 ps, hold WNS 12.0 ps, 493 pins over the electrical limits

Of the 493 pins, 491 are partitions' inputs, which this run's placement did
not yet hold to 320 ps. The worst are ``u_port7/core_rst_n`` at 1,592 ps,
``u_port3/rx_tdata[39]`` at 1,221 ps from its ingress slice and
``u_port4/cfg_req_wdata[6]`` at 1,215 ps. The other two are a repair buffer's
input (``wire7262/A``, 510.5 ps) and a test-mode leaf buffer's input
(380.9 ps, on a net that repair leaves alone under case analysis). With
the central region's registers spread over 64.2 ps at SS, the loop's
+18.2 ps of placement becomes a miss once the clocks are real. The region's
spread and the loop's depth are the two causes left.

Second tree session, ``trial8b``
--------------------------------

Run ``trial8b`` reran the tree's second session alone at four threads, on
this run's first-session database, with the changes of ``cts_partitions.tcl``
that the spreads above called for: the balance target follows the latest
register down and never rises, each leaf net's driver is sized toward the
95th percentile of arrival at SS, and the MAC clocks are balanced on the sum
of their offsets at SS and FF.

.. list-table::
   :header-rows: 1

   * - Group
     - ``trial8`` SS
     - ``trial8b`` SS
     - ``trial8`` FF
     - ``trial8b`` FF
   * - central region (15 ps)
     - 64.2 ps
     - 45.3 ps
     - 48.1 ps
     - 40.4 ps
   * - all the top's registers (50 ps)
     - 65.0 ps
     - 45.5 ps
     - 49.0 ps
     - 40.9 ps
   * - each partition from the top's mean (30 ps)
     - +7.0 to +9.3 ps
     - +12.4 to +14.6 ps
     - +14.4 to +16.2 ps
     - +18.0 to +19.8 ps
   * - partition ``p`` from its slice (50 ps)
     - -5.8 to +30.2 ps
     - -41.0 to +30.2 ps
     - -3.8 to +58.7 ps
     - -3.8 to +38.1 ps
   * - insertion (500 ps)
     - 729.1 ps
     - 729.1 ps
     - 421.9 ps
     - 421.9 ps

Its setup figures can't be used. It read the constraints of a later
commit, whose ingress scan chains are numbered 42 to 49, against this run's
database with chains 40 to 47, and the session warned of no common period
between the core and MAC clocks eight times. Hold into the partitions read
+20.1 ps at FF. Insertion at SS can't reach 500 ps with this trunk, because
the trunk reaches the spine's centre at 204.4 ps and the partitions' pins
at about 366 ps, and the tree inside the partitions adds up to 304.4 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - ``trial4``
     - ``trial8``
   * - synthesis, cells (allocator)
     - 41,144 (21,081)
     - 53,474 (21,450)
   * - placement, ideal clocks
     - +1.7 ps
     - +18.2 ps
   * - clock tree, before repair
     - -87.9 ps, TNS -14,496 ps
     - -67.8 ps, TNS -16,338 ps
   * - clock tree, hold after repair, SS and FF
     - not recorded
     - +18.5 ps and +11.4 ps
   * - global route, before repair
     - -158.3 ps
     - -103.7 ps, TNS -27,543 ps, no overflow, 1,280.5 mm of wire
   * - global route, after setup repair
     - -85.9 ps
     - -89.5 ps, TNS -19,914 ps
   * - global route, end of stage
     - -85.9 ps, hold -1.6 ps at FF
     - -90.2 ps, TNS -18,165 ps, hold +12.0 ps at FF, 493 pins over the slew limit
   * - cells at global route
     - 52,254
     - not counted (113,530 um2 with the partitions, RVT 78.0%)

Not run: detailed routing (the stage misses the 5% setup bound and the
electrical limits), extraction, flat timing and sign-off.
