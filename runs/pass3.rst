Third pass
==========

Run ``pass3`` rebuilt both levels from a clone of commit ``a346c85`` at
eight threads, with ``make route ROUTE_DIRTY=1``, in a build folder copied
from run ``pass2``. Every stage ran again from synthesis, because the stamps
of ``pass2`` held its clone's path (see below). The partition's ECO stage
was replaced after its first sign-off, at ``171cd98``. The run went on from
that stage and kept the stages before it, since their inputs had not
changed. The figures below come from ``171cd98`` (flow) and ``1eaf046``
(pending list) unless a paragraph names another commit.

Partition
---------

Synthesis, placement, the clock tree and routing repeated run ``pass2``.
The partition had the same 20,779 cells and the same setup and hold at
global route, and detailed route again left no marker. It took 14 minutes
at eight threads, where ``pass2`` took longer because its first detailed
route had double-spacing rules on 205 clock nets.

The difference between the flow and sign-off on the lane outputs had a
cause in the flow. The flow read the constraints when it opened a routed
database, before any wire was known. ``at_mean_arrival`` therefore chose as
the reference of the lane outputs a register that sat about 14 ps from the
registers' mean arrival once the wires were extracted. Read again after the
extraction, as sign-off reads it, the flow gives the same figure as
sign-off did in ``pass2``:

.. code-block:: text

   Routed, extracted, before the ECO
     slow  setup WNS   -13.0 ps TNS    -231.9 ps  hold WNS    13.2 ps TNS       0.0 ps
     fast  setup WNS    91.6 ps TNS       0.0 ps  hold WNS     3.2 ps TNS       0.0 ps

The new ECO stage (``port-eco``) repairs setup on the extracted wires with
LVT twins alone. These have the same outline and pins as the RVT cells, and
no wire has to be routed again. The stage took three versions:

.. list-table::
   :header-rows: 1

   * - Version
     - What happened
   * - Sizing and VT swap, legalization, incremental global and detailed route (scratch database)
     - 110 cells resized and 117 neighbours moved. The detailed router reported 276,535 violations half-way through its first pass over the whole partition, and was stopped
   * - VT swap by the resizer, database saved in the same session (``a346c85``)
     - timing in sign-off passed (every slack item), but 228 nets on swapped cells had lost their routed wires, and the extraction before saving had dropped the router's patches. Routing, LVS and parasitics failed, with 8,020 minimum-area markers on M2
   * - VT swap chosen by the resizer, applied by OpenDB in a second session (``171cd98``)
     - 112 swaps, 23,549 routed signal nets before and after, setup +8.0 ps at SS and hold +3.2 ps at FF in the flow

The scan flops on the lane outputs may take their LVT twin in this stage
only, and flops stay RVT elsewhere. RVT is 87.4% of the 23,421 cells before
fill, with no SLVT cell.

Sign-off of the partition (``signoff run signoff/fhr_port.toml -j 6
--record``, 18 minutes):

.. code-block:: text

   SIGNOFF PASS fhr_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +8.7 ps
   * - hold slack, FF
     - +4.6 ps
   * - clock latency, skew, port skew, clock slew
     - 280 ps, 54 ps, 22 ps, 23.5 ps
   * - static IR drop
     - 0.31% (2.1 mV) with ideal supplies over the rail's 17 pin shapes on M5, an estimate because the SRAMs have typical views only
   * - power
     - 41.6 mW at TT
   * - wire
     - 145,102 um (M2 32,253, M3 77,148, M4 23,687, M5 12,014)
   * - bench, gate-level simulation, mutants
     - 16 of 16 runs (41 s), 24 of 24, both items pass

``lock`` is not applicable in the clone, which has no locked folder beside
it, and passes in the working tree. The run wrote ``runs/signoff.csv``, and
the ``record`` check compares the next run with it. The layout is that of
run ``pass2``, because the ECO changed cells and not wires, and the picture
of ``pass2`` stands.

The hold margin of 4.6 ps at FF is thin, because flat timing at the top is
expected to take a few picoseconds of a block's hold.

Top
---

The top synthesized to 39,191 cells (the allocator 19,229) and placed at
67% in a die of 415.248 x 401.760 um (1.03 : 1), and read -10.5 ps at SS
with ideal clocks. The clock tree stage took 51 minutes:

.. code-block:: text

   Partitions' registers +167.2 ps from the top's registers at SS
     delayed the registers by register_clock_delay6639: +130.8 ps
     ...
     delayed the registers by register_clock_delay6643: -0.1 ps
   Clock tree built, before repair
     slow  setup WNS  -120.5 ps TNS -113716.4 ps  hold WNS  -270.8 ps TNS  -28870.7 ps
     fast  setup WNS   220.1 ps TNS       0.0 ps  hold WNS  -219.0 ps TNS  -38376.6 ps
   [INFO RSZ-0032] Inserted 3927 hold buffers.
   Clock tree built, after repair
     slow  setup WNS  -120.5 ps TNS -113752.2 ps  hold WNS    12.2 ps TNS       0.0 ps
     fast  setup WNS   219.5 ps TNS       0.0 ps  hold WNS    -4.3 ps TNS      -5.0 ps

The partitions' branch now meets the registers' mean arrival within
0.1 ps (+52.4 ps in ``pass2``), since each delay buffer stands beside the
root that it drives. Hold repair converged. The worst endpoint, a scan
input of a partition on the MAC clock, stays at -102 ps for most of the
3,710 iterations while the repair works through the endpoints inside its
12 ps margin, and is mended near the end. Its buffers start at the die edge,
where there are no rows, and the legalizer now lets them move to the
nearest channel (``pass2`` stopped there with DPL-0036). The top then has
48,132 cells, RVT 81.7%, no SLVT. Followed through buffers to the first
other cell, 1,123 of the hold buffers lead to the partitions' MAC-clock
inputs (``rx_*``), 24 to their scan inputs, 1 to a lane ready and 2,764 to
the top's registers.

.. image:: pass3/fhr_top_placed.png
   :width: 320

The picture shows the cell density of the placed top, drawn by the
placement stage of run ``pass3``. The spine's logic gathers in a block of
about 150 x 120 um at its centre, the densest part of the die, while the
west and east ends of the spine hold little beyond the input buffers and
repeaters. Paths between the centre and a partition at the die's ends
cross up to 200 um.

The paths that miss after the tree, grouped by where they start and end
(6_cts.odb of this run, read again with its placement wires):

.. code-block:: text

   -124.5     1 lane0_tready -> u_port0
   -110.3     1 lane4_tready -> u_port4
   -109.8  1533 g_input.u_buffer -> u_allocator
   -101.0   244 g_input.u_buffer -> g_input
    -99.6     1 u_cfg_decoder -> u_port5
    -95.7    55 status_ready -> u_status_port
    -72.8    61 g_input.u_buffer -> u_latency_monitor
    -50.4    36 u_reset_sync -> u_cfg_decoder

The lane ready runs from its pin on the east edge across a row of
partitions, through the input buffer (68.6 ps) and three channel repeaters
(120.2, 104.8 and 102.9 ps), and arrives 125 ps after what its 450 ps
budget leaves. The decoder's address reaches the partitions through 15
slew buffers in series (``load_slew4673`` to ``load_slew4651``, 770 ps), each
driving 19 to 35 loads of the decoder's read-back and the partitions. The
slew repair of the placement stage built a chain where a tree was needed.

Global route had no overflow (M2 to M7 at 11.97% of their resources, 887
mm of wire), but the routed wires read worse than placement's estimate:

.. code-block:: text

   Global route
     slow  setup WNS  -218.2 ps TNS -185694.1 ps  hold WNS   -41.2 ps TNS    -882.6 ps
     fast  setup WNS   117.0 ps TNS       0.0 ps  hold WNS   -87.4 ps TNS   -2329.4 ps

In the first attempt setup repair took the worst path to -119.3 ps, and then
stood there for over 20 minutes in its last phase. The run was stopped, the
last phase left out at ``ee800a6``, and the stage run again (33 minutes).
Without the last phase, ten passes reach -180.7 ps. Most of the gain came
from that phase, which does not end in useful time here. Hold repair then
added 314 buffers:

.. code-block:: text

   Global route, after repair
     slow  setup WNS  -180.7 ps TNS -166029.9 ps  hold WNS    12.0 ps TNS       0.0 ps
     fast  setup WNS    83.1 ps TNS       0.0 ps  hold WNS   -20.2 ps TNS     -57.0 ps
   Global route judged: setup WNS -180.7 ps, hold WNS -20.2 ps
   Global route: timing too far off, routed on because ROUTE_DIRTY is set

The top has 48,898 cells at 68%, RVT 80.7%, no SLVT.

Detailed route of the top
-------------------------

The first detailed route of the top, started at ``ee800a6`` with
``ROUTE_DIRTY=1``, was stopped with its session before it ended. It was
started again from the same global-route database, in the same clone and at
eight threads, and ended after 2 hours and 2 minutes (20 GB) with no router
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 792367 um.
   [INFO DRT-0267] cpu time = 14:39:12, elapsed time = 02:02:06, memory = 20071.07 (MB), peak = 23791.12 (MB)

Of the wire, 165 mm is on M2, 224 mm on M3, 155 mm on M4, 77 mm on M5,
162 mm on M6 and 9.5 mm on M7, with 574,369 vias. The finish stage (fill,
extraction and the GDS with the partitions merged) took 7 minutes. On the
extracted wires:

.. code-block:: text

   Routed, extracted
     slow  setup WNS  -128.0 ps TNS -153945.7 ps  hold WNS    16.7 ps TNS       0.0 ps
     fast  setup WNS    71.1 ps TNS       0.0 ps  hold WNS   -16.8 ps TNS    -154.9 ps

Setup is 52.7 ps better than at global route. The worst path runs from a
gated input-buffer entry (``g_input[5].u_buffer/g_entry[4].stored_data[64]``)
to an allocator credit count, the path that trial run ``trial4`` addresses.
The hold misses at FF are on MAC-clock inputs of the partitions (worst
``rx5_tkeep[1]`` into ``u_port5``).

After the route, a ``make views`` without ``ROUTE_DIRTY=1`` found a changed
command for the global-route stage and started it again from the clock
tree's database. It was stopped, the stage's stamp was written back from the
digest of its unchanged inputs and command, and the run went on with
``ROUTE_DIRTY=1``. Because the restart overwrote the stage's log, the global
route figures above come from an earlier version of this record. ``f5e2c5d``
keeps the setting out of the stamp.

Sign-off of the top
-------------------

``make views NUM_CORES=8 ROUTE_DIRTY=1`` wrote the top's views, and
``signoff run signoff/fhr_top.toml -j 6`` then ran every check on the routed
top (two and a half hours, beside other runs). The failing checks and the
last lines were:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 2130 s
   FAIL  electrical   7 of 13 items passed, 3194 s
   FAIL  slack        28 of 33 items passed, 3197 s
   FAIL  drc          3 of 5 items passed, 5666 s
   FAIL  ir           0 of 2 items passed, 8519 s
   PASS  routing      6 of 6 items passed, 9142 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fhr_top: run once with --record, and commit it
   SIGNOFF FAIL fhr_top (not signed off): 23 passed; failed: crossings, ir, drc, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The run was made without ``--record`` because the top is not signed off,
and the ``record`` check has no row to compare with. The run's figures include
345.1 mW at TT, 792,370 um of wire and 39,183 cells in sign-off's count of
the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - ``slack``
     - setup -128.0 ps at SS (1,886 of 18,191 endpoints), lane outputs -123.0 ps, hold -16.8 ps at FF on MAC-clock inputs (23 endpoints)
     - the gated entry's carrier code into the allocator (``5568199``), the lane routes across the row, and the hold delay on the MAC-clock inputs
   * - ``electrical``
     - 32 pins over the 320 ps slew limit at SS, worst ``u_crossbar/_6529_/Y`` at 507 ps, and one channel repeater's input at 345 ps at TT and FF
     - the global-route stage's last report already showed a hold buffer's input over the limit (402 ps), after hold repair. The crossbar's net was not read
   * - ``crossings``
     - 18 reset inputs without a ``[[crossing]]`` entry
     - the configuration listed none at the top. The entries are added, and ``crossings`` alone passes with them on this database (``--only crossings``, 4 of 4 items)
   * - ``drc``
     - 883 markers of M6.W.2 and 356 of V7.M7.EN.1 in 345 sampled windows
     - the top grid's via stacks from M5 to the 1.6 um M8 straps leave M6 landing pads 1.536 um tall (``353b7b1`` limits them to seven rows)
   * - ``ir``
     - static drop 8.05% on VDD (56.4 mV at ``u_port2``) and 8.58% on VSS (60 mV at ``u_port5``) against 2%, with ideal supplies over the 21 M9 straps of each net
     - each partition draws 41.6 mW through the top grid's M6 and M7 straps, 0.544 um wide at a 20 um pitch, into its M5 pins. The drop is an estimate, since the SRAMs have typical views only

The deck's other 195,815 markers lie in 18 rules that stock blocks break
too, which sign-off does not judge. Routing, LVS, the power grid, power,
parasitics, corners, clocks, constraints and exceptions, equivalence, the
bench, gate-level simulation, mutants and coverage pass. ``lock`` is not
applicable in the clone.

Project checks
--------------

``make port-scan-shift`` passed on the final partition. Its chains of 990,
1,148, 1,147 and 1,147 flops each have the length given in the manifest. ``make
four-state`` failed before simulating, because Icarus 13.0 cannot elaborate
the queue manager's read end-bit multiplexer:

.. code-block:: text

   rtl/fhr_queue_manager.sv:372: error: A reference to a net or variable (`level') is not allowed in a constant expression.
   rtl/fhr_queue_manager.sv:372: error: Array index expressions must be constant here.
   32 error(s) during elaboration.

On a scratch copy of the checkout, the same multiplexer written with
generate loops compiled, and ``make four-state`` passed (every control
output known after release, while ``status_data`` is data and may stay
unknown). The change was made after this run, at ``b7505aa``, where ``make
four-state`` passes. The routed levels of this run keep the earlier form of
that multiplexer.

On the routed top, in the same clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make vt-share``
     - pass: the top's 48,898 cells RVT 80.7%, LVT 19.3%, no SLVT, and the
       partition's RVT 87.4%, no SLVT
   * - ``make top-scan-shift``
     - pass: 8 chains of 1,034 and 1,035 flops shift as in the manifest on
       the routed netlist, and the 64 links between the top's scan ports
       and the partitions' are whole
   * - ``make check-floorplan-top``
     - pass: 10 checks on the stitched database (keep-out, pin sides and
       order, partition orientation, channels of 9.98 to 10.03 um, layers,
       chains)

Stage stamps and the clone's path
---------------------------------

Each stage's digest took in its command after the shell had put the
checkout's path into it (each recipe's ``$PWD``). A clone in another folder
therefore reran all stages, though no input had changed. The digest is
made path-free at ``5defd09``, which changes every stamp once. The stamps
still include the thread count (each recipe's ``NUM_CORES``). A check run
at four threads in this clone therefore started the partition again from
its floorplan, and was stopped in its clock tree stage. The six stages from
floorplan to clock tree were run again at eight threads, so that their
stamps match again. Because a stamp is a digest of inputs, this does not
show that their databases equal the first ones. The partition's global and
detailed route, ECO, final database and sign-off come from the first
eight-thread run, before that check.
