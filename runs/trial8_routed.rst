Top routed with slices, tree and grid, trial
============================================

Run ``trial8r`` routed the global-route database of run ``trial8`` in
detail, in the same clone and at eight threads, and ran sign-off on it. It is
the first routed top with the boundary slices, the allocator's region and
cut, the new tree and the new grid. Because its global route had ended at
-90.2 ps with 493 pins over the slew limit (``ROUTE_DIRTY``), it was routed
to measure, not to sign off.

Detailed route and finish
-------------------------

Detailed routing took 2 h 1 min and peaked at 27.2 GB, and left no router
violation:

.. code-block:: text

   Total wire length = 1142859 um.
   Total number of vias = 852947.
   Router violations: 0

Sign-off's first attempt stopped in Yosys on the routed netlist (``Cannot
add cell `\central_clock' because a signal with the same name was already
created``), and the finish stage had read back its parasitics with 1,000
STA-1652 warnings (``pin clock_trunk_1:27 not found``). The tree stage gave
its 20 trunk and branch buffers the names of their output nets. A one-off
script renamed them on the routed database (``NAME_buffer``), and the finish
stage ran again. The tree stage now names them so (``1cb4c05``). The
report of the finish stage on the extracted wires read setup -115.0 ps at
SS and hold -8.1 ps at FF.

.. image:: trial8/fhr_top_routed.png
   :width: 320

Sign-off
--------

``signoff run signoff/fhr_top.toml --only logic,layout,decks,timing -j 8``
took 86 minutes:

.. code-block:: text

   SIGNOFF FAIL fhr_top (not signed off): 15 passed; failed: crossings, ir, clocks; open: drc, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - ``pass3``
     - ``trial8r``
   * - slack
     - setup -128.0 ps, hold -16.8 ps at FF
     - setup -115.0 ps at SS (``g_input[6].u_buffer/head_carrier[11]`` to ``g_input[5].u_buffer/head_carrier[6]``, 499 of 24,071 endpoints), hold -8.1 ps at FF (``u_crossbar/g_lane[5].output_data[64]`` into ``u_port5/xbo_data[64]``, 3 endpoints)
   * - electrical
     - 32 pins over 320 ps, worst 507 ps
     - 2 pins, ``u_crossbar/_5718_/Y`` at 338.0 ps and ``_5717_/Y`` at 323.9 ps
   * - crossings
     - failed on the reset inputs
     - passes, and the pending row must go
   * - drc
     - 883 M6.W.2 and 356 V7.M7.EN.1 markers at the grid's via stacks
     - none of those, but 12 markers each of M6.W.3 and M7.W.3 (width an even multiple of the minimum) on the trunk's double-width wires at the centre (x 221 to 233 um, y 200 to 201 um), in the deck's 345 sampled windows
   * - ir
     - 8.05% VDD, 8.58% VSS
     - 0.24% VDD, 0.28% VSS, with the partitions drawing no power (their views carry none, see below)
   * - clocks
     - passed
     - 89 of 11,224 register clock pins over the 60 ps slew limit at TT, worst ``u_cfg_decoder/response_data[10]`` at 144.9 ps
   * - lvs, grid, routing, parasitics, power, corners, sdc, constrained, exceptions, structure, equiv, rtl, size, placement, macros
     - passed
     - passed

The clock slew misses sit on eight leaf nets of the central branch, each a
BUFx8 driving 17 to 25 registers on routed wires (read with OpenSTA at TT on
this database). The tree now builds leaves of 16 registers within 40 um
(``6033481``). The trunk's non-default rule had double width on M6 and M7,
an even multiple of the minimum width that the deck bars, and is now three
times the width (``99b40b2``).

Sign-off reads the partitions' power only from Liberty or from the
configuration, and their views carry none. The drop above therefore leaves
out the 41.6 mW of each partition. The configuration now gives each copy
the partition's sign-off power (``77392fd``). With it,
``signoff run signoff/fhr_top.toml --only power,ir`` on the same database
read 349.0 mW and a static drop of 9.61 mV (1.37%) on VDD and 10.5 mV
(1.50%) on VSS, within the top's 2%, against 8.05% and 8.58% on the grid of
run ``pass3``. The ``ir`` check passes, and its pending row goes. These
figures rest on the typical-only SRAM views and are estimates.

Sign-off's electrical check does not see the partitions' input pins, whose
views give them no slew limit. On this database ``u_port7/core_rst_n`` has
1,413 ps of slew at SS. Placement holds those pins to 320 ps since run
``trial9``.

Flat timing
-----------

``scripts/flat_timing.py`` of the same clone on this database and the
partition of run ``pass4``:

.. code-block:: text

   func slow:   setup worst path            -115.0 ps  g_input[6].u_buffer/head_carrier[11]$_DFFE_PP_/QN -> g_input[5].u_buffer/head_carrier[6]$_DFFE_PP_/D
   func slow:   setup across the boundary    -31.1 ps  u_port0/u_queue_manager/u_lane_skid/lane_tvalid$_SDFF_PN0_/QN -> u_lane0/out_data[51]$_DFFE_PP_/D
   func fast:   hold worst path              -16.7 ps  u_crossbar/g_lane[5].output_data[64]$_DFF_P_/QN -> u_port5/u_queue_manager/receive_beat[64]$_DFF_P_/D
   shift fast:  hold worst path               -3.3 ps  u_crossbar/g_lane[1].output_valid$_SDFF_PN0_/QN -> u_port1/u_queue_manager/receive_valid$_SDFF_PN0_/D

The lane outputs, -178.7 ps in ``pass3``, are now a register-to-register
path into the lane slice and miss by 31.1 ps. The hold miss into ``u_port5``
reads 8.6 ps worse flat than through the partition's view, on the
partition input with the least hold margin inside the partition
(``xbo_data[64]``, +0.4 ps in its sign-off). The 16 ps of extra hold margin
that the tree and global-route stages give the partitions' pins did not
cover the route, and the global route ended at +12.0 ps at FF.

A first flat run read the constraints of the working copy, whose top has
18 scan chains, against this database's 16, and is void.

Not run: the function checks (this clone's bench predates the current one),
levels, goals and record.
