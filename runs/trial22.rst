Partition clock pins driven by buffers of their own, trial
==========================================================

Run ``trial22`` tests the fix of design review R31. The partition's timing
model holds one clock latency, found with an ideal edge at its clock pins,
while the tree of ``pass9`` delivers 37 to 62 ps of slew to those pins at FF
(up to 121 ps on ``mac_clk``). On ``pass9``'s routed top the model reads a
hold path into ``u_port5`` at +18.6 ps where flat timing reads -3.5 ps.

The trial puts a BUFx12 beside each partition's ``core_clk`` and ``mac_clk``
pin, 2 um outside the partition's edge, so that every pin sees the same
sharp edge. The views are written with that slew on the clock pins, 15 ps
at SS, 9 ps at FF and 11 ps at TT. Everything else is commit ``ddecd99``.
The build took the partition and the top's synthesis from ``pass9`` and ran
the top from its views to global route with ``make -f flow/fhr_top.mk
top-global-route NUM_CORES=10 TOP_NUM_CORES=7``, beside the top's sign-off
of ``pass9``, from 02:12 to 03:14.

Tree stage
----------

The tree stage read -35.9 ps of setup at SS, against -10.6 ps in ``pass9``:

.. code-block:: text

   Clock tree built, after repair
     slow  setup WNS   -35.9 ps TNS    -822.3 ps  hold WNS    20.1 ps TNS       0.0 ps
     fast  setup WNS   264.2 ps TNS       0.0 ps  hold WNS    11.1 ps TNS       0.0 ps
   Hold into the partitions at fast, clock's uncertainty, after repair: 20.8 ps to u_port5/xbo_data[64]

The worst path runs from ``u_port4``'s clock pin through ``lane_tvalid``
into ``u_lane4/out_data[17]``. The pin buffer adds 51.8 ps at SS behind
the pair buffer, whose long wire gives it a slow input, so the partitions
clock later than before. ``make clock-spread`` on the tree stage's database
(placement's wires) reads each partition's registers +18.3 to +21.4 ps
from the top's mean at SS, where ``pass9``'s routed top had up to
+37.3 ps. The pins of all eight partitions are reached within 3.1 ps of
each other (413.9 to 417.0 ps at SS):

.. code-block:: text

   SS  central region 26.7 ps (target 15), the top 41.2 ps (50), partitions +18.3 to +21.4 ps (30),
       MAC clocks -4.9 to +29.0 ps (50), latest register 727.0 ps (under 500)
   FF  central region 26.5 ps, the top 34.3 ps, partitions +16.1 to +18.6 ps,
       MAC clocks -4.4 to +37.4 ps, latest register 422.2 ps

The clock pins read 18.0 to 25.7 ps of slew at SS on placement's wires,
against the 15 ps that the views were written for.

Global route
------------

Global route's repair took setup to -8.0 ps, against -13.0 ps in ``pass9``:

.. code-block:: text

   Global route, after repair
     slow  setup WNS    -8.0 ps TNS      -8.0 ps  hold WNS    31.3 ps TNS       0.0 ps
     fast  setup WNS   265.0 ps TNS       0.0 ps  hold WNS    19.4 ps TNS       0.0 ps
   Design area 114188 um^2 69% utilization.
   Total         11520124       1949231           16.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1268577 um
   Global route judged: setup WNS -8.0 ps, hold WNS 19.4 ps, 0 pins over the electrical limits

Flat timing was read on global route's database. A session that was not
part of the flow opened it, routed it globally again, and wrote the
netlist and the global route's wire estimate, and ``scripts/flat_timing.py``
then timed them with the partition's netlist and extraction. Every session
passed:

.. code-block:: text

   flat_timing: func slow: setup worst path               4.0 ps  u_cfg_decoder/active_target[2]$_DFFE_PP_/QN -> u_cfg_decoder/reply_data[31]$_SDFFE_PP1P_/D
   flat_timing: func slow:   setup across the boundary    23.2 ps  u_port0/u_queue_manager/u_lane_skid/lane_tvalid$_SDFF_PN0_/QN -> u_lane0/skid_data[76]$_DFFE_PP_/D
   flat_timing: func fast: hold worst path                9.8 ps  u_port2/u_queue_manager/u_rebuild/beat_remaining[1]$_DFF_P_/QN -> u_port2/u_queue_manager/u_lane_buffer/entry[174]$_DFF_P_/SI
   flat_timing: func fast:   hold across the boundary     13.6 ps  u_port5/u_port_regs/cfg_rsp_rdata[9]$_DFFE_PP_/QN -> u_cfg_decoder/response_data[169]$_DFF_P_/D
   flat_timing: shift fast: hold worst path              10.1 ps  u_port1/u_queue_manager/write_data[56]$_DFF_P_/QN -> u_port1/u_queue_manager/g_bank[3].u_sram/u_macro/wd_in[56]
   flat_timing: PASS

The worst hold at FF is now inside a partition, and no path into a
partition is among the five worst across the boundary.

Second and third trees, trial22b and trial22c
---------------------------------------------

The pin buffer behind the pair buffer made the partitions clock later than
the lane slices could take. In ``trial22b`` the row buffer on the spine's
edge drives the four pin buffers of its row directly, and the views are
written at 22 ps of slew at SS, 13 ps at FF and 16 ps at TT, nearer the
pins' 18 to 26 ps. The tree stage read -19.3 ps, and the partitions' step
that delays an early partition put a BUFx4 between the pin buffer and the
pin of ``u_port1``, ``u_port2``, ``u_port5`` and ``u_port6``, which took
their pins to 42 to 46 ps of slew at SS. The run was stopped there.

``trial22c`` places those delays ahead of the pin buffer, for ``core_clk``
and ``mac_clk`` alike. Its stages from the views to the scan stage are
``trial22b``'s. At the tree stage, on placement's wires:

.. code-block:: text

   Clock tree built, after repair
     slow  setup WNS   -18.1 ps TNS    -366.3 ps  hold WNS    20.1 ps TNS       0.0 ps
     fast  setup WNS   264.2 ps TNS       0.0 ps  hold WNS    11.1 ps TNS       0.0 ps
   SS  central region 26.7 ps, the top 41.2 ps, partitions +0.6 to +14.6 ps,
       MAC clocks -27.9 to +31.7 ps, latest register 720.3 ps
   FF  central region 26.5 ps, the top 34.3 ps, partitions +9.0 to +11.8 ps,
       MAC clocks -3.2 to +32.5 ps, latest register 415.4 ps
   clock pins at SS: core_clk 22.7 to 26.8 ps, mac_clk 18.0 to 25.7 ps

The worst path is still ``u_port4``'s ``lane_tvalid`` into ``u_lane4``,
now read through a model that carries the pin's slew. Every partition and
MAC clock is within its target on placement's wires. The central region
and the latest register are as in ``trial21``, since the top's own tree is
unchanged.

Global route of ``trial22c`` (05:10, 1,975 s at seven threads):

.. code-block:: text

   Global route, after repair
     slow  setup WNS   -13.2 ps TNS     -13.2 ps  hold WNS    30.3 ps TNS       0.0 ps
     fast  setup WNS   281.0 ps TNS       0.0 ps  hold WNS    20.0 ps TNS       0.0 ps
   Total         11520124       1949074           16.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1264936 um
   Global route judged: setup WNS -13.2 ps, hold WNS 20.0 ps, 0 pins over the electrical limits

Its worst setup is a single endpoint, as in ``pass9`` (-13.0 ps), and the
clock pins read 18.7 to 30.8 ps of slew at SS on global route's wires.
Flat timing on global route's wires, read as for ``trial22``:

.. code-block:: text

   flat_timing: func slow: setup worst path               5.1 ps  u_cfg_decoder/active_target[2]$_DFFE_PP_/QN -> u_cfg_decoder/reply_data[5]$_SDFFE_PP1P_/D
   flat_timing: func slow:   setup across the boundary    73.5 ps  u_port0/u_queue_manager/u_lane_skid/lane_tvalid$_SDFF_PN0_/QN -> u_lane0/skid_data[76]$_DFFE_PP_/D
   flat_timing: func fast: hold worst path                7.7 ps  rx3_tdata[46] -> u_ingress3/u_skid/skid_data[55]$_DFFE_PP_/D
   flat_timing: func fast:   hold across the boundary     14.0 ps  u_port7/u_port_regs/cfg_rsp_rdata[21]$_DFFE_PP_/QN -> u_cfg_decoder/response_data[245]$_DFF_P_/D
   flat_timing: PASS

Against ``trial22`` the boundary's setup at SS went from +23.2 to +73.5 ps,
because the partitions now clock within 15 ps of the top's mean. The
main line takes ``trial22c``'s flow (commit ``5adb375``). Its rule for the
clock nets' non-default width no longer names the pair buffers' nets,
which ``trial22c`` no longer had.

Detailed route of ``trial22c``
------------------------------

``make -f flow/fhr_top.mk top-finish NUM_CORES=10 TOP_NUM_CORES=14 -o
top-global-route`` started the detailed route of ``trial22c``'s global
route at 05:29, at fourteen threads, once the top's sign-off of ``pass9``
had ended.

The router's count of violations after each pass, against ``pass9``'s
route of the same top without the pin buffers:

.. code-block:: text

   pass              trial22c    pass9
   0th iteration       31,780   32,245
   1st iteration        6,774    7,320
   2nd iteration        5,424    5,924
   3rd iteration          311      295
   peak memory        28.9 GB  29.2 GB

The first pass took 33 minutes, 15 of them beside a CI run, and the second
and third 40 and 22 minutes. The route was stopped in its fifth pass to
land these results, so ``trial22c`` has no routed figures. It was
converging as ``pass9``'s route did, which reached 0 violations in nine
passes.

What was not run
----------------

The trial's stages up to global route ran at seven threads and its
detailed route at fourteen, so a make at either count builds them again. The flat timing of global route
rests on a scratch script's wire estimate, which the flow does not keep.
The views' slew was set before the slew at the pins was known, and is
below it by 3 to 11 ps at SS.
