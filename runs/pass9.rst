Main-line rebuild with the trimmed tree, pass9
==============================================

Run ``pass9`` rebuilt both levels from a clean clone of commit ``994b8db``
on a new machine with an empty build folder. The commit carries the top's
LVT swap ECO in the chain to GDS (commit ``e60fea4``) and the tree changes
of ``trial20`` and ``trial21`` (commits ``b3d0119`` and ``eb3fc1b``). The
partition's build inputs equal those of ``pass7`` and ``pass8``. The run
started at 20:07.

The partition was built with ``make port-finish NUM_CORES=10``, beside the
top's synthesis, and ``make signoff NUM_CORES=10 TOP_NUM_CORES=12
TOP_SIGNOFF_FLAGS=--record`` went on from there. It built the top through
global route at twelve threads and was then stopped, to route the top at
fourteen threads with nothing beside it. The second make, ``make views
NUM_CORES=10 TOP_NUM_CORES=14``, built the top again from its partition
views, because a stage's stamp holds the thread count of its command, and
the first run's databases were overwritten. At twelve and at fourteen
threads the tree stage and global route gave the same figures to the last
digit (setup, hold, wire length, the tree's arrivals).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - partition, synthesis to final, 10 threads
     - 20:07 to 20:27
     - 0 router violations
   * - partition sign-off, -j 4, beside the top's flow
     - 20:28 to 21:05
     - SIGNOFF PASS, the figures of ``pass7``
   * - top views to scan stage, 14 threads
     - 21:23 to 21:37
     - 
   * - top tree stage, 14 threads
     - 21:37 to 21:55
     - setup -10.6 ps at SS, hold +22.8 ps at SS and +11.1 ps at FF on placement's wires
   * - top global route, 14 threads
     - 21:55 to 22:20
     - setup -13.0 ps at SS on one endpoint, hold +20.0 ps at FF, 0 pins over the electrical limits, 0 overflow, 1,265,287 um
   * - top detailed route, 14 threads
     - 22:20 to 00:03
     - 0 router violations after 9 passes, 1,125,299 um, 872,642 vias, peak 29.2 GB
   * - top LVT swap ECO, 14 threads
     - 00:03 to 00:14
     - 4 swaps, 0 undone for hold; setup -10.7 to +5.2 ps at SS, hold +2.4 ps at FF before and after, on the flow's own extraction
   * - top final stage and views, 14 threads
     - 00:14 to 00:24
     - 

.. code-block:: text

   Clock tree built, after repair
     slow  setup WNS   -10.6 ps TNS    -214.0 ps  hold WNS    22.8 ps TNS       0.0 ps
     fast  setup WNS   264.2 ps TNS       0.0 ps  hold WNS    11.1 ps TNS       0.0 ps
   Hold into the partitions at fast, 16 ps on the partitions' pins, after repair: 23.9 ps to u_port1/xbo_data[64]
   Global route, after repair
     slow  setup WNS   -13.0 ps TNS     -13.0 ps  hold WNS    31.9 ps TNS       0.0 ps
     fast  setup WNS   265.7 ps TNS       0.0 ps  hold WNS    20.0 ps TNS       0.0 ps
   Design area 114161 um^2 69% utilization.
   Threshold voltage: RVT 57223 (81.1%), LVT 13348 (18.9%), SLVT 0
   Global route judged: setup WNS -13.0 ps, hold WNS 20.0 ps, 0 pins over the electrical limits

Global route's congestion report, from the stage's log:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1698557        489494           28.82%             0 /  0 /  0
   M3             2027854        614513           30.30%             0 /  0 /  0
   M4             1606678        380910           23.71%             0 /  0 /  0
   M5             1455552        226664           15.57%             0 /  0 /  0
   M6             2065799        168954            8.18%             0 /  0 /  0
   M7             2665684         69080            2.59%             0 /  0 /  0
   Total         11520124       1949615           16.92%             0 /  0 /  0

Partition
---------

.. code-block:: text

   SIGNOFF PASS fhr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the partition's sign-off equals that of ``pass7`` and
``pass8`` (setup +12.4 ps at SS, hold +0.4 ps at FF, 20,626 cells
synthesized, 41.6 mW at TT).

Top
---

The tree stage repeats ``trial21``'s figures on the same inputs, at
fourteen threads against four. Against ``pass8`` (the tree before
``trial20``), setup at the tree stage went from -17.9 to -10.6 ps and hold
at FF from +9.3 to +11.1 ps. Global route's hold repair reached its 20 ps
margin at FF this time (1,037 and then 51 hold buffers), where in
``pass8`` it stopped at +9.2 ps (``RSZ-0064``). Setup at global route is
-13.0 ps on a single endpoint, against -1.3 ps in ``pass8``.

Detailed route converged in nine passes, with the router's own count of
violations after each:

.. code-block:: text

   Start 0th optimization iteration.   Number of violations = 32245.
   Start 1st optimization iteration.   Number of violations = 7320.
   Start 2nd optimization iteration.   Number of violations = 5924.
   Start 3rd optimization iteration.   Number of violations = 295.
   Start 4th optimization iteration.   Number of violations = 11.
   (four more passes)                  2, 1, 1, 0
   [INFO DRT-0267] cpu time = 17:08:43, elapsed time = 01:40:03, memory = 22545.97 (MB), peak = 29218.07 (MB)
   Router violations: 0

The swap ECO timed the routed top on its own extraction in a session that
was not saved, chose swaps for setup with a 5 ps margin, undid none for
hold and applied four through OpenDB (``build/fhr_top/7_3_eco_swaps.txt``):

.. code-block:: text

   Routed, extracted, before the swaps
     slow  setup WNS   -10.7 ps TNS     -44.7 ps  hold WNS     6.9 ps TNS       0.0 ps
     fast  setup WNS   278.7 ps TNS       0.0 ps  hold WNS     2.4 ps TNS       0.0 ps
   ECO: 0 swaps undone for hold
   ECO: 4 swaps chosen
   ECO: 4 swaps applied; routed signal nets 72608 before, 72608 after
   Routed, extracted, after the swaps
     slow  setup WNS     5.2 ps TNS       0.0 ps  hold WNS     6.9 ps TNS       0.0 ps
     fast  setup WNS   278.7 ps TNS       0.0 ps  hold WNS     2.4 ps TNS       0.0 ps

Before the swaps the worst setup path ran from
``u_allocator/head_first[6]`` to ``g_input[3].u_buffer/head_carrier_n[1]``,
the allocator's loop, with 34 endpoints under the 5 ps margin. The swaps
took a NAND2, a buffer and two registers of the allocator
(``head_first[6]`` and ``open_ready[63]``) to LVT. The routed top read
-10.7 ps before them against -13.0 ps at global route; in ``pass7`` the
top went from -51.4 ps at global route to -72.3 ps at sign-off. The worst
hold at FF is +2.4 ps before and after the swaps, under the flow's 10 ps
guard. The hold ECO (``make top-eco-hold``, outside the chain to GDS) was
not run.

.. image:: pass9/fhr_top_routed.png

The picture was saved from ``build/fhr_top/final.odb`` by
``runs/pass9/routed_image.tcl`` (signal layers, supplies hidden).

Top sign-off
------------

``signoff run signoff/fhr_top.toml -j 8 --record`` started at 00:29 on
the final top, beside the project's checks. By 01:38 every check that had
ended passed except slack, which failed only on its pending row:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  bench        23 of 23 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  crossings    5 of 5 items passed, 473 s
   PASS  gatesim      24 of 24 items passed, 557 s
   PASS  placement    4 of 4 items passed, 573 s
   PASS  grid         7 of 7 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 963 s
   PASS  lvs          7 of 7 items passed, 1306 s
   PASS  macros       7 of 7 items passed, 1822 s
   PASS  power        11 of 11 items passed, 2286 s
   PASS  ir           2 of 2 items passed, 3260 s
   PASS  parasitics   3 of 3 items passed, 3877 s
   PASS  electrical   13 of 13 items passed, 3877 s
   FAIL  slack        33 of 34 items passed, 3878 s
           fail pending/*: nothing fails under the pending row fhr_top:slack: remove the row
   PASS  corners      11 of 11 items passed, 3878 s
   PASS  drc          3 of 3 items passed, 3951 s
           note: the deck ran on 345 of the die's 1722 windows; --seed draws others
           note: 228556 markers lie in 18 rules that stock blocks break too, and are not judged

The top meets setup and hold in sign-off for the first time. The slack
check's reports give the worst setup at SS as +5.2 ps and the worst hold
as +8.4 ps at SS and +3.0 ps at FF in both modes (``timing/*/*/setup.rpt``
and ``hold.rpt``; the FF hold path runs from ``scan_in[40]`` into
``u_cfg_decoder/response_valid[7]``). The check fails because the pending
row ``fhr_top:slack`` from ``pass7`` still stood, and commit ``d88ab57``
removes it. The checks still running at 01:40 ended with the run when it
was stopped to land the results.

Full sign-off of the top
------------------------

On 24 December the same build was signed off again from the checkout at
commit ``593b0b8``, which differs from ``994b8db`` in documents and
``signoff/pending`` alone. ``make signoff NUM_CORES=10 TOP_NUM_CORES=14
SIGNOFF_JOBS=8 TOP_SIGNOFF_FLAGS=--record`` found every stage of both
levels up to date, signed off the partition again (SIGNOFF PASS, ended at
02:03) and ran the top's sign-off from 02:03 to 03:38:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 2980 s
   PASS  exceptions   3 of 3 items passed, 4671 s
   PASS  constrained  19 of 19 items passed, 4672 s
   PASS  clocks       58 of 58 items passed, 4672 s
   PASS  sdc          28 of 28 items passed, 4673 s
   PASS  ir           2 of 2 items passed, 4881 s
   PASS  routing      6 of 6 items passed, 5665 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fhr_top:record: remove the row
           note: 20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fhr_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the top passed, with the figures of the first run (setup
+5.2 ps at SS, hold +3.0 ps at FF, 56,232 cells synthesized, 350.4 mW at
TT with the partitions). The verdict failed only on the pending row that
said the top had no record. Commit ``1ef4639`` removes that row, and the
top's sign-off ran once more on the same build from that commit:

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed, 6523 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fhr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/fhr_top.toml -j 8 --record`` ran from 03:40 to 05:29,
beside trial runs of the top up to global route. Every figure equals that
of the run before, and the 20 figures it wrote to ``runs/signoff.csv`` are
the top's rows there. Both levels of this build are therefore signed off:
the partition in the ``make signoff`` run at 02:03 and the top here. The
design as a whole is not, because flat timing and the clock spread fail on
the same build (below).

Project checks
--------------

``make signoff`` ran the project's checks beside the top's sign-off at
``NUM_CORES=10``. Both scan shift simulations, ``make four-state``,
``make vt-share`` (RVT 87.7% of the partition, 81.1% of the top) and
``make check-floorplan-top`` (12 checks) passed. Flat timing failed on the
routed hierarchy and on the tree stage's database:

.. code-block:: text

   flat_timing: func slow: setup worst path             -27.8 ps  status_ready -> u_status_port/status_data[7]$_DFFE_PP_/D
   flat_timing: func slow:   setup across the boundary     43.3 ps  u_port0/u_queue_manager/u_lane_skid/lane_tvalid$_SDFF_PN0_/QN -> u_lane0/skid_data[76]$_DFFE_PP_/D
   flat_timing: func slow:   hold worst path              -8.7 ps  rx3_tdata[48] -> u_ingress3/u_skid/skid_data[57]$_DFFE_PP_/D
   flat_timing: func fast:   hold worst path              -3.5 ps  u_crossbar/g_lane[5].output_data[62]$_DFF_P_/QN -> u_port5/u_queue_manager/receive_beat[62]$_DFF_P_/D
   flat_timing: shift fast:  hold worst path              -2.8 ps  u_cfg_decoder/cfg_req_valid[5]$_SDFF_PP0_/QN -> u_port5/u_port_regs/table_write_data[8]$_DFFE_PP_/D
   flat_timing: FAIL: 3 of 4 sessions                     (routed; shift at SS passes)
   tree stage: func slow setup -29.7 ps (lane5_tready -> u_lane5/out_data[29]), func fast hold -3.7 ps inside u_port1; shift passes

The routed top's worst setup in flat timing is an input path from
``status_ready``, not the allocator's loop, which the swaps took to +5.2 ps
on the top's own timing. The SS hold miss is an input path into ingress
slice 3, which the top's own timing read at +6.9 ps at SS.

Both are paths that stay at the top, and both came from the port budgets.
The constraints place each budget at the mean clock arrival of the
level's registers. In the flat design that mean took in the partitions'
registers, which clock later than the top's, and so moved the reference
register of every port. Commit ``ddecd99`` resolves the budgets first on
the top over the partition's timing model, as sign-off reads them, and the
flat session then reads the written constraints. The same build then gave
(``scripts/flat_timing.py`` on the files of this build, 4 jobs, 4 minutes):

.. code-block:: text

   flat_timing: func slow: core_clk mean arrival at fhr_top's registers 599.0 ps
   flat_timing: func slow: setup worst path                5.2 ps  u_allocator/head_first[2]$_SDFF_PN1_/QN -> g_input[3].u_buffer/head_carrier_n[1]$_DFF_P_/D
   flat_timing: func slow: hold worst path                 7.9 ps  scan_in[40] -> u_cfg_decoder/response_valid[7]$_SDFF_PN0_/SI
   flat_timing: func slow: PASS (230 s)
   flat_timing: func fast:   hold across the boundary     -3.5 ps  u_crossbar/g_lane[5].output_data[62]$_DFF_P_/QN -> u_port5/u_queue_manager/receive_beat[62]$_DFF_P_/D
   flat_timing: func fast: FAIL: hold slack -3.5 ps (232 s)
   flat_timing: shift slow: PASS (207 s)
   flat_timing: shift fast:   hold across the boundary     -2.8 ps  u_cfg_decoder/cfg_req_valid[5]$_SDFF_PP0_/QN -> u_port5/u_port_regs/table_write_data[8]$_DFFE_PP_/D
   flat_timing: shift fast: FAIL: hold slack -2.8 ps (214 s)

On the tree stage's database the input path from ``lane5_tready`` is gone
as well, and setup at SS now fails by 28.0 ps from ``u_port4``'s
``lane_tvalid`` into ``u_lane4``, a path that crosses the boundary. Hold at
FF still reads -3.7 ps inside ``u_port1``.

The hold misses left cross the partition boundary. Through the partition's
model the path into ``u_port5/xbo_data[62]`` has +18.6 ps at FF, and flat
timing reads -3.5 ps. The model was written with an ideal edge at the
partition's clock pins, while this tree delivers 37 to 62 ps of slew there
at FF (48 to 75 ps at SS, and up to 121 ps on ``mac_clk``). The model's hold
constraint on that pin is 89.6 ps, and 104.0 ps when it is written at
62 ps of clock slew, which accounts for 14 ps. Most of the rest is the
5% derate on the partition's own clock path, which a model's check does
not carry (``write_timing_model`` gave the same figures with the derates set).
Design review R31 and run ``trial22`` follow this up.

``make clock-spread`` on ``final.odb`` with ``final.spef`` (178 s):

.. code-block:: text

   SS  central region registers: 7581 pins, 624.9 to 661.9 ps, spread 37.0 ps, target 15 ps: FAIL
   SS  top registers on core_clk: 10080 pins, spread 53.0 ps, target 50 ps: FAIL
   SS  partitions from the top's mean: +9.3 to +37.3 ps (u_port4 to u_port7 over 30 ps)
   SS  MAC clocks from their ingress slice: -71.3 (mac3), -66.3 (mac7), +52.3 (mac1) ps over 50 ps; the rest within
   SS  latest register 721.6 ps, target under 500 ps: FAIL
   FF  central region 35.1 ps, the top 37.5 ps, partitions +20.1 to +43.1 ps, MAC clocks within 50 ps, latest 437.8 ps

Against ``pass7`` on routed wires (central 49.4 and 53.3 ps, the top 87.9
and 71.1 ps, partitions up to +45.4 ps, latest 725.1 ps at SS), every
spread fell, and none of the central region's, the top's at SS or the
insertion's targets is met.

What was not run
----------------

The hold ECO (``make top-eco-hold``) was not run. The first make's top
stages up to global route were overwritten by the second at fourteen
threads, so their logs are those of the second; the tree stage's and
global route's figures of the first were read before that and are equal.
A later make reuses this build only at ``NUM_CORES=10 TOP_NUM_CORES=14``.

CI (``.ci/run`` in a clean clone with an empty home folder, beside this
run at a lower priority) passed on commit ``b3d0119`` in 12.3 minutes and
on commit ``2aedb36`` in 14.4 minutes.
