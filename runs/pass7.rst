Release 1.0 build, pass7
========================

Run ``pass7`` is the release build of commit ``6d1124a``. It ran ``make
signoff NUM_CORES=10`` in a clean clone beside the project's folder, with
an empty build folder and an empty home folder, so that sign-off's ``lock``
check compares the locked limits. It rebuilt both levels from synthesis to
GDS, wrote the hand-off views, and ran ``signoff`` at each level and the
project's own checks. The commit differs from ``65ced6d`` (run ``pass6``)
in the top's tree (registers west of the keep-out on a separate branch,
commit ``7e97f94``), in documents, and in ``make signoff``. That target now
runs the partition's sign-off beside the top's flow and the project's
checks beside the top's sign-off. The run took 5 hours 40 minutes
(340 minutes wall clock, 00:46 to 06:26) and ended with "signoff: some
steps failed".

.. image:: pass7/fhr_top_routed.png
   :width: 320

The picture was saved from the routed top by ``runs/pass7/routed_image.tcl``
(``DB=build/fhr_top/final.odb``, OpenROAD's GUI off screen).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - partition, synthesis to final
     - 1,027 s
     - stamps equal those of ``pass5`` and ``pass6``, 0 router violations
   * - partition sign-off, beside the top's flow
     - 1,096 s
     - SIGNOFF PASS
   * - top synthesis to scan stage
     - 710 s
     - placement and scan stamps equal those of ``pass6``
   * - top tree stage
     - 1,507 s
     - setup -53.3 ps at SS, hold +12.2 ps at SS and +9.8 ps at FF on placement's wires, as ``trial17c``
   * - top global route
     - 886 s
     - -51.4 ps, TNS -6,193.9 ps, hold +12.0 ps, 0 pins over the electrical limits, 1,267,851 um
   * - top detailed route
     - 10,060 s
     - 0 router violations, peak 27.8 GB
   * - top final
     - 290 s
     - extracted: setup -72.3 ps at SS, hold +6.5 ps at SS and -4.8 ps at FF
   * - views, project checks, top sign-off
     - views by 04:53, project checks by about 05:20, top sign-off 04:58 to 06:26 (5,546 s)
     - below

.. code-block:: text

   Clock tree built, after repair
     slow  setup WNS   -53.3 ps TNS   -4173.7 ps  hold WNS    12.2 ps TNS       0.0 ps
     fast  setup WNS   244.3 ps TNS       0.0 ps  hold WNS     9.8 ps TNS       0.0 ps
   Global route judged: setup WNS -51.4 ps, hold WNS 12.0 ps, 0 pins over the electrical limits
   Router violations: 0
   top-route: done in 10060 s (df667992805c)
   Routed, extracted
     slow  setup WNS   -72.3 ps TNS  -10784.5 ps  hold WNS     6.5 ps TNS       0.0 ps
     fast  setup WNS   252.4 ps TNS       0.0 ps  hold WNS    -4.8 ps TNS     -13.1 ps

Partition
---------

.. code-block:: text

   SIGNOFF PASS fhr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +12.4 ps at SS, hold +0.4 ps at FF, static drop 0.31% on VDD and
0.42% on VSS (estimates), 41.6 mW at TT, mutants 100% (control 95%),
lines 100% and branches 99.6%. Because every figure equals its row in
``runs/signoff.csv`` (the ``record`` check passes), the file is not
rewritten.

Top
---

Sign-off of the top (``signoff run signoff/fhr_top.toml -j 8``, 5,546 s):

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, coverage, rtl, crossings, placement,
         gatesim, mutants, lvs, grid, power, macros, parasitics, corners, ir, drc,
         exceptions, clocks, constrained, sdc, routing, levels, goals
   FAIL  electrical   13 of 14 items passed, 2359 s
           fail pending/*: nothing fails under the pending row fhr_top:electrical: remove the row
   OPEN  slack        30 of 33 items passed, 2362 s
           fail setup/func/SS: -0.072281 ns, g_input[3].u_buffer/head_carrier[4]$_DFFE_PP_/QN to
                g_input[5].u_buffer/head_carrier[1]$_DFFE_PP_/D; 311 of 24071 endpoints miss
           fail hold/func/FF: -0.004798 ns, u_lane5/skid_data[33]$_DFFE_PP_/QN to
                u_cfg_decoder/g_command[2].stored_command[9]$_DFF_P_/SI; 6 of 24046 endpoints miss
           fail hold/shift/FF: as func
   PASS  drc          3 of 3 items passed, 3950 s
           note: the deck ran on 345 of the die's 1722 windows; --seed draws others
           note: 232110 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3863 s
           Percentage drop  : 1.35 % (VDD, 9.44 mV)   1.52 % (VSS, 10.6 mV)
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL fhr_top (not signed off): 27 passed; failed: electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

No pin is over the slew, capacitance or fanout limits at any corner, and
the pending row of ``electrical`` is removed. With the row in place the
check fails. The pin that ``pass5`` and ``pass6`` left at 324.6 ps was
``u_ingress0/u_skid/_0687_/Y``, an ``INVx1`` driving 20.8 fF (18.5 fF of
wire) to the ``rx_tdata[24]`` pin of ``u_port0``, 57 um away. The repair at
global route judges it on placement's estimate.

The worst setup path is still the allocator's loop, from
``g_input[3].u_buffer/head_carrier[4]`` into
``g_input[5].u_buffer/head_carrier[1]``. Its launch clock arrives at
647.9 ps and its capture clock at 556.3 ps at SS, 91.6 ps apart, of which
clock reconvergence pessimism returns 50.7 ps. The hold misses at FF are
scan inputs of the configuration decoder fed from lane slices, whose
capture clock is 64 ps later than the launch.

Clock tree
----------

``make clock-spread`` on the tree stage (placement's wires) and on the
routed top (``CLOCK_SPREAD_DB=build/fhr_top/final.odb
CLOCK_SPREAD_SPEF=build/fhr_top/final.spef``), both run by hand in the
clone beside the release run:

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - tree stage, SS / FF
     - routed, SS / FF
     - ``pass6`` routed, SS
   * - central region (15 ps)
     - 46.9 / 45.2 ps
     - 49.4 / 53.3 ps
     - not read
   * - the top's core-clock registers (50 ps)
     - 51.1 / 55.3 ps
     - 87.9 / 71.1 ps
     - 138.2 ps
   * - partitions against the top's mean (30 ps)
     - +0.3 to +2.0 / +11.1 to +12.6 ps
     - +27.6 to +45.4 / +28.2 to +44.2 ps
     - not read
   * - partition ``p`` against ingress slice ``p`` (50 ps)
     - -20.3 to +29.7 / -1.3 to +34.3 ps
     - -68.0 to +51.4 / -17.0 to +28.4 ps
     - not read
   * - latest register (500 ps)
     - 691.4 / 408.3 ps
     - 725.1 / 441.4 ps
     - not read

The west branch takes the routed spread of the top's registers from
138.2 ps to 87.9 ps at SS, but the routed wires still move them by up to
37 ps from the tree stage's estimate, and the clock pins of ``u_port4`` and
``u_port5`` are reached about 16 ps later than those of the other
partitions (419.4 to 420.7 ps against 403.0 to 405.5 ps). Three MAC clocks
miss their target on the routed wires at SS, where the MAC trees of the
ingress slices were balanced on placement's estimate.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make port-scan-shift``
     - pass, four chains of 990 to 1,148 flops
   * - ``make top-scan-shift``
     - pass, 18 chains (10 of 1,001 or 1,002 flops, 8 of 149), 64 links to the partitions' chains, 0 broken
   * - ``make four-state``
     - pass
   * - ``make vt-share``
     - pass, with no SLVT cell and RVT at 87.7% of the partition's cells and 80.6% of the top's 67,450
   * - ``make check-floorplan-top``
     - pass, 12 checks
   * - ``make flat-timing-tree`` (tree stage, placement's wires)
     - fail: setup -88.2 ps at SS (``lane5_tready`` into ``u_lane5/out_data[55]``), hold -3.6 ps at FF (inside ``u_port1``), while shift passes
   * - ``make flat-timing`` (routed)
     - fail: setup -72.3 ps at SS on the loop and -6.0 ps across the boundary (``lane_tvalid`` of ``u_port5`` into ``u_lane5``). Hold -4.8 ps at FF (``u_lane5`` into a decoder scan input) and +4.4 ps across the boundary. Shift hold -1.4 ps at FF, and shift at SS passes

.. code-block:: text

   flat_timing: func slow:   setup worst path             -72.3 ps  g_input[3].u_buffer/head_carrier[4]$_DFFE_PP_/QN -> g_input[5].u_buffer/head_carrier[1]$_DFFE_PP_/D
   flat_timing: func slow:   setup across the boundary     -6.0 ps  u_port5/u_queue_manager/u_lane_skid/lane_tvalid$_SDFF_PN0_/QN -> u_lane5/out_data[55]$_DFFE_PP_/D
   flat_timing: func fast:   hold worst path              -4.8 ps  u_lane5/skid_data[33]$_DFFE_PP_/QN -> u_cfg_decoder/g_command[2].stored_command[9]$_DFF_P_/SI
   flat_timing: func fast:   hold across the boundary      4.4 ps  u_cfg_decoder/cfg_req_valid[4]$_SDFF_PP0_/QN -> u_port4/u_port_regs/table_write_data[8]$_DFFE_PP_/D
   flat_timing: shift fast:  hold worst path              -1.4 ps  u_lane6/skid_data[66]$_DFFE_PP_/QN -> u_cfg_decoder/vendor_drops[13]$_SDFF_PP0_/SI

Against pass6
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass6``
     - ``pass7``
   * - global route, setup at SS
     - -58.2 ps
     - -51.4 ps
   * - routed, setup at SS (flow and flat timing)
     - -89.5 ps
     - -72.3 ps
   * - routed, hold at SS and FF (flow)
     - -19.4 and -13.0 ps
     - +6.5 and -4.8 ps
   * - flat timing, hold at FF across the boundary
     - -12.1 ps
     - +4.4 ps
   * - flat timing, setup across the boundary
     - -28.8 ps
     - -6.0 ps
   * - routed spread of the top's registers at SS
     - 138.2 ps
     - 87.9 ps
   * - detailed route
     - 11,636 s, 29.0 GB
     - 10,060 s, 27.8 GB
   * - pins over the electrical limits
     - 1
     - 0
   * - static drop, VDD and VSS
     - 1.35% and 1.52%
     - 1.35% and 1.52%

Not done
--------

The top's ECO stage (``make top-eco``) was not run on this database, since
a top's detailed route must not run beside a top's sign-off on this
machine, and no time was left after it. The hold misses above are a few
picoseconds, and the stage's repair met larger ones on ``pass6``.
