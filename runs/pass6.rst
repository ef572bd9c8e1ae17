Rebuild at 65ced6d, tree spread read, top ECO tried
===================================================

Run ``pass6`` rebuilt both levels from a clean clone of commit ``65ced6d``
at ten threads on a new machine, which held none of the earlier builds.
Because ``65ced6d`` differs from ``1ef2441`` (run ``pass5``) only in
documents and pending rows, the run repeats ``pass5``. It provides a
tree-stage database on which to read the cause of the routed clock spread,
a routed database for the top's ECO stage, and the partition's views for
the trials that followed.

Both levels repeat
------------------

The partition was built with ``NUM_CORES=10 make top-views`` in the working
checkout and copied, with its stamps, into the clone, whose stages then
read as up to date. Its final report and views match ``pass5``.

The top was built with ``ROUTE_DIRTY=1 NUM_CORES=10 make top-route``. The
tree stage took 1,414 s, global route 1,074 s and detailed route 11,636 s
(peak 29.0 GB, 0 router violations). Every figure read repeats ``pass5``:

.. code-block:: text

   Balance pass 7: registers from 642.1 to 690.9 ps at SS, target 671.0 ps, 0 delay buffers
   Register clock slew at SS: worst 152.4 ps, 32 pins over 60 ps
   [INFO GRT-0018] Total wirelength: 1265629 um
   Global route judged: setup WNS -58.2 ps, hold WNS 12.0 ps, 0 pins over the electrical limits
   Router violations: 0
   Routed, extracted, before the ECO
     slow  setup WNS   -89.5 ps TNS  -14133.1 ps  hold WNS   -19.4 ps TNS     -56.5 ps
     fast  setup WNS   264.9 ps TNS       0.0 ps  hold WNS   -13.0 ps TNS    -103.7 ps

Why the routed registers spread
-------------------------------

Each core clock register's arrival at SS was read three times: on the tree
stage's database with placement's estimate (clock wires on M5, as the tree
stage balances them), after a global route of that database with its
wires, and on the routed database with its extracted wires:

.. list-table::
   :header-rows: 1

   * - Wires
     - Earliest register
     - Median
     - Latest
     - Spread
   * - placement's estimate
     - 647.1 ps
     - 677.2 ps
     - 700.7 ps
     - 53.6 ps
   * - global route
     - 665.6 ps
     - 703.8 ps
     - 793.1 ps
     - 127.4 ps
   * - routed, extracted
     - 582.9 ps
     - 641.3 ps
     - 721.1 ps
     - 138.2 ps

On the global route's wires two sub-trees of the central branch,
``clkbuf_4_1_0_central_clock`` (160 registers) and
``clkbuf_4_0_0_central_clock`` (87), read 102 to 115 ps and 87 to 91 ps
later than on the estimate, and the rest 2 to 45 ps. On the routed wires
the rest clock 11 to 87 ps earlier than the estimate (median 37 ps
earlier) and those two sub-trees 17 to 43 ps later. Without them the
routed registers spread over 88.5 ps, and the earliest are those of the
configuration decoder (87 ps earlier than the estimate). The two drivers
stand at the west edge of the keep-out with loads on its far side, and the
decoder's registers stand west of the keep-out. Run ``trial17`` follows
this up (design review item R25).

The hold misses that sign-off found on ``pass5`` follow from this. At FF
``u_cfg_decoder/write_index[0]`` clocks at 305.7 ps and the
``stored_command`` register that it feeds through its scan input at
378.9 ps.

The top's ECO stage
-------------------

``make top-eco`` (``flow/fhr_top/eco.tcl``, a new stage) ran on the
routed database. On the extracted wires its repair found one slew
violation and 75 hold endpoints, inserted one buffer and 84 hold buffers,
and left setup as it was:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0046] Found 75 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 84 hold buffers.
     slow  setup WNS   -89.5 ps TNS  -14133.1 ps  hold WNS     8.9 ps TNS       0.0 ps
     fast  setup WNS   264.9 ps TNS       0.0 ps  hold WNS     5.1 ps TNS       0.0 ps
   ECO: 0 cells moved, 161 nets to route again

Its detailed route then took up the whole top, with 1,471,094 violations 30%
of the way through its first pass, at 32 GB, against 8,289 at the same point
of the first detailed route. It was stopped after 10 minutes. The stage is
kept outside the chain to the final stage (commit ``b8a1be6``), and the
final stage ran on the routed database as before. Hold after routing stays
open at the top.

Hand-off views
--------------

The final stage then ran from the routed database (301 s), and the hand-off
views were built from it. The top's timing views came from ``make -f
flow/fhr_top.mk top-handoff-views`` (one session a corner), and the rest
from the steps of ``make views`` run by hand. A first ``make views``,
started at another thread count, had begun to rebuild the early stages of
the partition (its stamps hold ``NUM_CORES``) and was stopped. The
partition's final database, GDS and views were not touched. ``build/views``
then held, for both levels, the GDS (the top's with the partitions merged),
LEF, Liberty at SS, FF and TT, the netlist, SPEF, one SDC each for the func
and shift modes, and ``setup_platform.py``. ``make views`` as one command
from a clean checkout was not run.

Sign-off's layout checks and project checks
-------------------------------------------

``signoff run signoff/fhr_top.toml --only
lock,design,drc,lvs,ir,power,grid,routing,antenna,parasitics,crossings,structure,size,equiv,macros,placement
-j 12`` on the routed top, in the clone (where ``lock`` does not apply,
since the clone has no locked copy beside it):

.. code-block:: text

   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 1289 s
   PASS  crossings    5 of 5 items passed, 1569 s
   PASS  grid         7 of 7 items passed, 1658 s
   PASS  power        11 of 11 items passed, 1771 s
   PASS  macros       7 of 7 items passed, 1868 s
   PASS  parasitics   3 of 3 items passed, 2181 s
   FAIL  drc          3 of 4 items passed, 2273 s
           fail pending/*: nothing fails under the pending row fhr_top:drc: remove the row
           note: the deck ran on 345 of the die's 1722 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 2588 s
   PASS  ir           2 of 2 items passed, 2920 s
   PASS  routing      6 of 6 items passed, 3381 s
   figures: synth_cells=53468 die_area_um2=1.6821e+05 core_area_um2=1.6552e+05 cell_area_um2=10751 wire_length_um=1.1296e+06 power_mw=350.22
   SIGNOFF FAIL fhr_top (not signed off): 13 passed; failed: drc; not applicable: lock, antenna; not run: bench, coverage, mutants, gatesim, rtl, frozen, corners, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

DRC fails only on the pending row itself. The trunk's M6.W.3 and M7.W.3
markers of ``trial8r`` are gone with the trunk at three times the minimum
width, and the row is removed. The static drop at TT is 1.35% on VDD and
1.52% on VSS against 2%. It is an estimate, because each partition draws
its sign-off power of 41.6 mW and the SRAMs have typical views only. The
routing check passes.

``make vt-share`` on the routed netlists passes, with no SLVT cell and RVT
at 87.7% of the partition's 23,480 cells and 80.8% of the top's.

``make flat-timing`` (both modes, SS and FF, 502 s) fails all four
sessions:

.. code-block:: text

   func slow:   setup worst path             -89.5 ps  g_input[2].u_buffer/head_carrier[12] -> g_input[5].u_buffer/head_carrier[6]
   func slow:   setup across the boundary    -28.8 ps  u_port1/u_queue_manager/u_lane_skid/lane_tvalid -> u_lane1/out_data[51]
   func slow:   hold worst path             -19.4 ps  u_allocator/lock_held[62] -> g_input[3].u_buffer/head_carrier[6]/SI
   func fast:   hold worst path             -13.0 ps  u_cfg_decoder/write_index[0] -> u_cfg_decoder/g_command[2].stored_command[1]/SI
   func fast:   hold across the boundary    -12.1 ps  u_crossbar/g_lane[5].output_data[53] -> u_port5/u_queue_manager/receive_beat[53]
   shift slow:  hold worst path             -19.4 ps  (as func slow)
   shift fast:  hold worst path             -12.9 ps  (as func slow, at FF)

``make -f flow/fhr_top.mk top-scan-shift TOP_SCAN_DB=build/fhr_top/final.odb``
passes on the routed top. Its 18 chains shift (ten core chains and eight
slice chains), and the 64 links between the partitions' chains and the
ports hold, with 0 broken. The partition's scan shift simulation passes on
its four chains of up to 1,147 flops. It ran as
``scripts/scan_shift_sim.py`` on the routed database, which is the steps of
``make port-scan-shift`` without its stage chain, because the damaged
stamps would have rerun that chain. ``make four-state`` passes on the RTL
of ``65ced6d``.

``signoff run signoff/fhr_top.toml --only slack,electrical,clocks -j 12``
repeats ``pass5``'s timing figures to the picosecond:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1157 s
           fail slew/func/SS: 1 pins over; worst u_ingress0/u_skid/_0687_/Y 0.3246 ns (at most 0.32)
   OPEN  slack        26 of 33 items passed, 1158 s
           fail setup/func/SS: -0.08952 ns (at least 0), g_input[2].u_buffer/head_carrier[12]$_DFFE_PP_/QN to g_input[5].u_buffer/head_carrier[6]$_DFFE_PP_/D; 330 of 24071 endpoints miss
           fail hold/func/TT: -0.014911 ns (at least 0), u_allocator/lock_held[62]$_SDFF_PN0_/QN to g_input[3].u_buffer/head_carrier[6]$_DFFE_PP_/SI; 12 of 24046 endpoints miss
           fail hold/func/FF: -0.013047 ns (at least 0), u_cfg_decoder/write_index[0]$_SDFFE_PN0P_/QN to u_cfg_decoder/g_command[2].stored_command[1]$_DFF_P_/SI; 19 of 24046 endpoints miss

Its clocks check had not ended when this record was written. Not run: the
function checks beyond ``design``. No new layout picture was made.
