Top electrical limits, trial
============================

The routed top of run ``pass3`` failed sign-off's ``electrical`` check on
slew alone: 32 pins over the 320 ps limit at SS, and one channel repeater's
input at TT and FF. Capacitance passed (worst 13.6 fF of 23.0 fF), and
neither Liberty nor the SDC limits fanout. The flow's final report on the
extracted wires lists the same 32 pins with the same figures as sign-off:

.. code-block:: text

   u_crossbar/_6529_/Y                   320.00  506.65 -186.65 (VIOLATED)
   hold7587/A                            320.00  401.53  -81.53 (VIOLATED)
   ...
   channel_repeater2858/A                320.00  363.37  -43.37 (VIOLATED)

The nets were read on the run's databases (``6_cts.odb`` with placement's
estimate, ``7_1_global_route.odb`` with its guides, and ``final.odb`` with
``final.spef``) in sessions with the flow's set-up. Each is a net of 60
to 325 um on a weak driver, in one of three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Worst net
     - Placement estimate
     - Global route
     - Extracted
   * - long nets between the spine and the partitions
     - 13: six crossbar outputs into ``u_port0``, five input-buffer flops on ``u_port0/xbi_data[54]`` (137 um), the decoder's ``cfg_req_wdata[3]`` (325 um to four partitions)
     - ``xbo_data[31]``: INVx1 behind lane 0's output register at x = 188 um, 109 um of M6 to ``u_port0`` at x = 82 um
     - 307 ps, 19.6 fF
     - 308 ps, 20.0 fF
     - 507 ps, 31.3 fF
   * - the first stage from a west port, into a hold buffer or the first channel repeater
     - 18: eleven hold buffers' inputs, four BUFx2 port buffers' outputs, a repeater's input behind a fifth, and both ends of ``hold7047`` (HB4xp67) driving 61 um of M2 to a repeater
     - ``net3139``: BUFx2 port buffer ``input590`` at the west edge, 101 um apart from ``hold7587`` beside the first channel repeater, routed 156 um on M2 to M7
     - 146 ps at the driver, 167 ps at ``hold7587/A``
     - 225 and 256 ps, 27 fF
     - 340 and 402 ps, 40.0 fF
   * - a channel repeater's detour
     - 1, over the limit at every corner
     - ``net2858``: BUFx8 to BUFx8, 103 um apart at y = 47 um, routed 196 um on M3 and M4 through the strip below the south partitions
     - 93 ps, 18.5 fF
     - 271 ps, 34.6 fF
     - 363 ps at SS, 345 ps at TT, 336 ps at FF, 44.7 fF

On M3 and M4 the repeaters' detour has about 5.3 kOhm of wire in the
platform's layer figures. Its slew therefore comes from the wire and
changes little with the corner.

The hold buffers in question were inserted by the clock tree stage, not at
global route. Their inputs were long already, because the port buffer drove
the first channel repeater over the same 100 um before it.

The flow repairs slew in placement, scan stitching and global route, each
time at a margin of 10% (288 ps). The tree stage repairs none and reports
against 320 ps. On placement's estimate, read on the tree stage's
database, only the crossbar's outputs and ``xbi_data[54]`` came within
40 ps of the limit, because that estimate knows neither the detours nor the
coupling. The global route's estimate has the detours but not the
coupling. The crossbar's lane 0 bus runs side by side along the spine's
north edge, and ``xbo_data[31]`` took 1.57 times its estimated
capacitance. Over all 25,469 standard-cell pins above 100 ps in both
databases, extraction read a median 0.99 times
the global route's slew, 1.33 times at the 99th percentile and at most
1.64 times where the global route read 150 ps or more. The 32 pins read
1.08 to 1.64 times their global-route figure, except ``hold7715/A`` (402 ps
at global route on a detour over M7, 323 ps extracted).

Repair at a 10% margin also left ``xbo_data[31]`` alone although it read
308 ps at global route. Run again on the stage's database, repair at 10%
found 27 slew violations and inserted 3 buffers, with the crossbar's INVx1
unchanged. At 40% it sized that inverter to INVx2 (160 ps), took
``input590`` to BUFx3 with a buffer (79 ps), and split the repeaters'
detour (98 ps).

A fourth class is not in sign-off's count. The partition's views give its
input pins no slew limit, and neither repair nor sign-off looks at them. Of
these pins, 168 read over 320 ps on the extracted wires, up to 1,000 ps on
``u_port4/cfg_req_wdata[11]``. A cell of the partition stands behind each
pin with the 320 ps limit of its library.

How far a margin reaches on the global route's wires of ``pass3``:

.. list-table::
   :header-rows: 1

   * - Slew margin
     - Target
     - Extracted violators that the target passed
   * - 10%
     - 288 ps
     - 25 of 32
   * - 20%
     - 256 ps
     - 8
   * - 30%
     - 224 ps
     - 3
   * - 40%
     - 192 ps
     - 0

Fix
---

The global-route stage (``flow/fhr_top/global_route.tcl``) changes in four
places:

- Every pin, the partitions' inputs too, is held to 320 ps.
- Repair aims 40% inside the limit (192 ps), which covers the largest
  ratio seen above 150 ps (320 / 1.64 = 195 ps).
- After setup and hold repair and their reroute, two more rounds of repair
  and reroute follow. Hold is then repaired again, since repair sizes hold
  buffers up.
- Repair's buffers may move up to 150 um to rows when they are legalized.
  The stage stops, as it does on timing, when a pin is left over a limit,
  unless ``ROUTE_DIRTY`` is set.

The finish stage holds the partitions' inputs to the same limit in its
report. Placement keeps its 10% margin, because its estimate has no
detours and global route repairs every net again.

Trial
-----

The stage's new last block (the limit on every pin, two rounds of repair
at 40% with their reroute, hold repair and its reroute) was run on the
global-route database of ``pass3``, which holds that stage's result after
its repair at 10%, setup and hold repair. It took 17.5 minutes at two
threads, with the database read once. Figures are on the global route's
wires:

.. code-block:: text

   [INFO RSZ-0034] Found 1046 slew violations.
   [INFO RSZ-0039] Resized 324 instances.
   [INFO RSZ-0038] Inserted 1368 buffers in 768 nets.
   [INFO RSZ-0034] Found 94 slew violations.
   [INFO RSZ-0038] Inserted 97 buffers in 94 nets.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   after the last electrical repair
     slow  setup WNS  -146.6 ps TNS -164112.3 ps  hold WNS    12.2 ps TNS       0.0 ps
     fast  setup WNS   133.5 ps TNS       0.0 ps  hold WNS    12.0 ps TNS       0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass3``, end of the stage
     - Trial
   * - setup WNS at SS
     - -180.7 ps
     - -146.6 ps
   * - hold WNS at SS and FF
     - +12.0 and -20.2 ps
     - +12.2 and +12.0 ps
   * - pins over 320 ps, standard cells
     - 2
     - 0
   * - pins over 320 ps, partitions' inputs
     - 143
     - 2 (``u_port7/core_clk`` 379 ps, ``u_port2/mac_clk`` 372 ps)
   * - standard-cell pins over 192 ps
     - 3,449
     - 28
   * - worst of sign-off's 32 pins
     - 402 ps (``hold7715/A``)
     - 161 ps (``hold7579/A``, now behind a BUFx12)
   * - cell area
     - 111,407 um2
     - 111,669 um2 (+0.24%)

The crossbar's outputs went to INVx2 (153 to 160 ps), the port buffers to
BUFx3 with a buffer in the strip below the partitions, and the repeaters'
detour got a BUFx16f in that strip (121 ps). Repair's first round sized
``hold7047`` from HB4xp67 to BUFx2, and hold at SS fell to -7.0 ps until
hold was repaired again. The first round's buffers moved up to 51.8 um in
legalization. At the default reach of the legalizer, used in an earlier
attempt, 8 of them found no row (``DPL-0036``).

What was not run or stays open:

- The stage as a whole. A run from the clock tree's database of ``pass3``
  at two threads was stopped after 18 minutes in its first repair, at
  32,000 of 50,377 nets, since it would not have ended in the time given.
  The first repair at 40%, before setup repair, is therefore untried, and
  it costs the stage that much time or more.
- Detailed routing and extraction of the result. The figures above are
  therefore the global route's estimate. Extracted, a pin can read up to
  1.64 times that estimate, and 28 standard-cell pins still read 192 to
  289 ps.
  Eleven are channel repeaters' inputs (up to 232 ps), nine are on the
  test-mode nets, which repair leaves alone under their case analysis, and
  the two worst (289 and 273 ps) read under 150 ps extracted in ``pass3``.
- The two partition clock pins over 320 ps are on clock nets, which repair
  does not touch. ``u_port7/core_clk`` read 321.3 ps extracted in
  ``pass3``. They belong to the clock tree stage, and until it mends them
  the global-route stage stops on them unless ``ROUTE_DIRTY`` is set.
- Placement and the tree stage were not run again. The new top RTL adds
  long nets of the same kinds (port buffers to the slices, slices to the
  partitions), which the same repair at global route covers.
