Garfish-FHR integration notes
=============================

Garfish-FHR is placed in the chip as one hard macro, ``fhr_top``. It contains
eight instances of the hardened partition ``fhr_port`` (``u_port0`` to
``u_port7``) in two rows, and a spine between the rows that holds the
boundary slices, the crossbar with its allocator, the configuration decoder
and the status port. It is built in ASAP7 without the SLVT implant. Its
ports, formats and registers are defined in the Garfish-FHR interface
specification, and its construction in the Garfish-FHR specification.

Release 1.0 is commit ``6d1124a``, built from a clean clone by run
``pass7``. The partition is signed off in that run. The top is routed but
not signed off, and its misses are listed in the README and in
``signoff/pending``. Each figure below names the run that produced it.
Figures that rest on the typical-only SRAM views are marked as estimates,
and a figure that no run has produced for the current design is given as
not yet measured.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Run
   * - ``fhr_top``
     - 419.248 x 401.220 um (1.04 : 1), 168,210 um2
     - ``pass7``, as in every run since ``trial13``
   * - ``fhr_port``
     - 93.312 x 137.700 um (1 : 1.48), 12,849 um2
     - ``pass7``, as in every run since ``pass4``

The width of the top is four partitions, three channels of 10 um and a strip
of 8 um for the port buffers at the west and east edges. Its height is two
partitions and a spine of about 120 um, snapped to the 2.16 um grid, with a
margin of 2.16 um at the north and south edges. A partition of another height
therefore changes the height of the top.

The partitions are placed as follows in run ``pass7``. The north row is
upright and the south row is mirrored, so that the spine side of each
partition faces the spine, which spans y = 139.896 to 261.360 um.

.. list-table::
   :header-rows: 1

   * - Instances
     - Orientation
     - Lower-left corners (um)
   * - ``u_port0`` to ``u_port3``
     - R0
     - x = 8.016, 111.312, 214.656 and 317.952, y = 261.360
   * - ``u_port4`` to ``u_port7``
     - MX
     - x = 8.016, 111.312, 214.656 and 317.952, y = 2.196

Inside its outline the top routes signals on M1 to M7. Over a partition it
has only M6 and M7, because the abstract of the partition covers M1 to M5.
M8 and M9 carry the power grid. The abstract of the top covers M1 to M9 over
the whole outline (read on the views of run ``pass7``), so your router does
not enter the block.

Pins
----

The signal pins are on M6 at the west and east edges and on M5 at the north
and south edges. The positions below are read on the database of run
``pass7``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Place
   * - ``mac{p}_clk``, ``mac{p}_rst_n``, ``rx{p}_*``
     - West, M6
     - one band of 34.4 um per port in port order from the north, ports 0 to 3 beside the north row and 4 to 7 beside the south row. Port 0 spans y = 367.23 to 396.45 um and port 7 y = 4.74 to 33.95 um
   * - ``lane{p}_*``
     - East, M6
     - the same bands. Lane 0 spans y = 366.85 to 396.83 um and lane 7 y = 4.35 to 34.34 um
   * - ``status_*``
     - East, M6
     - between lanes 3 and 4, y = 184.77 to 216.48 um
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - South, M5
     - at the centre, x = 209.09 to 210.12 um
   * - ``scan_in``, ``scan_out``, bits 0 to 15
     - North, M5
     - each opposite the scan pin of its partition (``u_port0`` to ``u_port3``)
   * - ``scan_in``, ``scan_out``, bits 16 to 31
     - South, M5
     - each opposite the scan pin of its partition (``u_port4`` to ``u_port7``)
   * - ``scan_in``, ``scan_out``, bits 32 to 41
     - South, M5
     - beside the clock and reset pins, within 4.5 um of the centre
   * - ``scan_in``, ``scan_out``, bits 42 to 49
     - South, M5
     - in the channel between ``u_port4`` and ``u_port5``
   * - ``VDD``, ``VSS``
     - M9
     - see Power

Within each band the order from the north is the MAC clock, its reset,
``tvalid``, ``tready``, ``tlast``, ``tkeep`` and ``tdata``, with the highest
bit first. A lane band holds ``tvalid``, ``tready``, ``tlast``, ``tdest``,
``tkeep`` and ``tdata`` in that order, and the status port ``status_valid``,
``status_ready`` and ``status_data``.

You need the pins of the partition only if you open the block. They are
given here in the frame of the partition, from its abstract of run
``pass7``. Its south edge faces the spine.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Place in the partition (um)
   * - ``mac_clk``, ``mac_rst_n``, ``rx_*``
     - West, M4
     - y = 39.55 to 54.14
   * - ``lane_*``
     - East, M4
     - y = 39.36 to 54.34
   * - ``xbi_credit``, ``xbi_data``, ``xbi_dest``, ``xbi_valid``
     - South, M5
     - x = 1.25 to 31.25
   * - ``cfg_*``, ``core_clk``, ``core_rst_n``
     - South, M5
     - x = 31.63 to 61.63
   * - ``qcr_carrier``, ``qcr_valid``, ``xbo_data``, ``xbo_valid``
     - South, M5
     - x = 62.02 to 92.02
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - North, M5
     - x = 42.10 to 51.07
   * - ``VDD``, ``VSS``
     - M5
     - 17 stripes each, 0.12 um wide every 5.4 um, from y = 1.06 to 136.63. The first VSS stripe starts at x = 1.32 and the first VDD stripe at x = 1.512

Keep-out
--------

The chip's process monitor and thermal sensor sit in a keep-out of 40 x
60 um inside the block, centred at a third of the die width from the west
edge and at half the die height. The floorplan puts a placement blockage and
routing obstructions on M1 to M7 over it, and splits the rows that cross it.
It lies in the spine, inside the column of ``u_port1`` and ``u_port5``.

.. list-table::
   :header-rows: 1

   * - Run
     - x (um)
     - y (um)
   * - ``pass7``
     - 119.749 to 159.749
     - 170.610 to 230.610

Inside the keep-out the block has no cells and no wires on M1 to M7. Its M9
supply straps at x = 124.28, 127.48, 144.28 and 147.48 um cross it, as do
three M8 straps of each supply with their vias to M9 (run ``pass7``). The
buses of ``u_port0``, ``u_port1``, ``u_port4`` and ``u_port5`` pass it in
the 30 um of spine above and below.

Note that the block reserves no route on M1 to M7 from the keep-out to its
edge, and that its abstract covers the keep-out like the rest of the
outline. How the sensor is connected, and how your tools are told that the
keep-out is free, must be agreed before the block is placed.

Power
-----

The supply pins of the block are its M9 straps, 21 for ``VDD`` and 21 for
``VSS``, 1.6 um wide at a 20 um pitch. They run up the die from y = 2.151 to
399.069 um (run ``pass7``). The ``VSS`` straps start at x = 4.28 um and the
``VDD`` straps at x = 7.48 um. Join your grid to them along their length.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - ``fhr_port``
     - M1, M2
     - rails on the 0.54 um row pitch
   * - ``fhr_port``
     - M5
     - straps 0.12 um wide every 5.4 um, which are its supply pins, joined to the SRAMs' M4 supply bars
   * - ``fhr_top``
     - M1, M2, M5
     - rails, and M5 stripes 0.12 um wide every 2.16 um in the spine, channels and edge strips
   * - ``fhr_top``
     - M6, M7
     - over each partition an M7 strap 0.544 um wide on every M5 supply pin, joined to it every 10.8 um by a stack of V5, an M6 pad and V6
   * - ``fhr_top``
     - M8
     - straps 1.6 um wide every 19.936 um across the die
   * - ``fhr_top``
     - M9
     - straps 1.6 um wide every 20 um up the die, the supply pins of the block

The requirements allow a static drop of 3% per rail. Because the drops of the
two levels add, the partition takes 1% (7 mV at 0.7 V) from its M5 pins and
the top 2% (14 mV) from its M9 pins. The drop in your grid up to the M9 pins
is outside this budget. Sign-off feeds each level with ideal supplies at its
own pins. It takes 4 mW for each 256 x 64 SRAM and 2 mW for each 256 x 32,
so every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - Level and grid
     - Limit
     - ``VDD``
     - ``VSS``
     - Source
   * - ``fhr_port``
     - 1%
     - 0.31% (2.15 mV)
     - 0.42% (2.92 mV)
     - run ``pass7``, sign-off
   * - ``fhr_top``
     - 2%
     - 1.35% (9.44 mV)
     - 1.52% (10.6 mV)
     - run ``pass7``, sign-off, each partition at its sign-off power of 41.6 mW (an estimate)

Added together, the partition and the top of run ``pass7`` come to 1.66%
on ``VDD`` and 1.94% on ``VSS`` against 3%. The sum is a bound, since the
worst points of the two levels need not lie on one path. It leaves out the
drop along a partition's M5 pins between the top's via stacks, which
neither level's analysis sees. The specification (Top power grid) puts that
at 1.45 mV by hand.

Power at TT comes from the sustained-workload run of the testbench
(``+test=workload``) on the routed netlist with its parasitics. The
simulation has no cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT
     - Run
   * - ``fhr_port``
     - 41.6 mW, of which 35.4 mW in the SRAMs (estimate)
     - ``pass7``, sign-off
   * - ``fhr_top`` with its partitions
     - 350 mW (estimate)
     - ``pass7``, sign-off

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - 100 MHz
     - 33 ps and 8 ps
   * - ``mac0_clk`` to ``mac7_clk``
     - 390.625 MHz (2.56 ns) each
     - 100 MHz
     - 77 ps and 8 ps

Each MAC clock is asynchronous to the core clock and to the other MAC
clocks, so you can supply them from independent sources. The uncertainty in
the SDC must cover the jitter of the clocks that you supply. The staging FIFO
hand-over is proven for a MAC clock period of 2 to 3 core clock periods (see
the interface specification, Ready timing).

Every port budget counts from the mean arrival of its clock at the registers
of the level. The SDC takes the register nearest that mean as the reference
pin of each external delay (``at_mean_arrival``). Your registers on the other
side of an interface must therefore clock at that arrival, and your clock
tree has to balance the insertion delay of the block. Sign-off also holds
every port register within 5% of the period of that mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - ``fhr_port``, ``core_clk``, mean arrival at the registers
     - 287.6 ps
     - 151.6 ps
     - ``pass7``, sign-off
   * - ``fhr_port``, ``core_clk``, largest offset of a port register from the mean
     - 30.1 ps
     - 12.8 ps
     - ``pass7``, sign-off
   * - ``fhr_port``, ``mac_clk``, mean arrival at the registers
     - 229.8 ps
     - 120.9 ps
     - ``pass7``, sign-off
   * - ``fhr_port``, ``mac_clk``, largest offset of a port register from the mean
     - 17.1 ps
     - 7.8 ps
     - ``pass7``, sign-off
   * - ``fhr_port``, shortest to longest clock path in its view, ``core_clk``
     - 218.6 to 304.4 ps
     - 117.3 to 164.5 ps
     - ``pass7``
   * - ``fhr_port``, shortest to longest clock path in its view, ``mac_clk``
     - 190.1 to 224.1 ps
     - 103.2 to 120.4 ps
     - ``pass7``
   * - ``fhr_top``, latest register of the top or a partition
     - 691.4 ps
     - 408.3 ps
     - ``pass7``, tree stage, placement wires (``make clock-spread``)
   * - ``fhr_top``, ``core_clk``, mean and spread of its registers
     - 646.4 ps, 51.1 ps
     - 372.0 ps, 55.3 ps
     - ``pass7``, tree stage, placement wires
   * - ``fhr_top``, registers of the central region, spread
     - 46.9 ps
     - 45.2 ps
     - ``pass7``, tree stage, placement wires
   * - ``fhr_top``, registers of the partitions against that mean
     - +0.3 to +2.0 ps
     - +11.1 to +12.6 ps
     - ``pass7``, tree stage, placement wires
   * - ``fhr_top``, registers of partition ``p`` against ingress slice ``p`` on ``mac{p}_clk``
     - -20.3 to +29.7 ps
     - -1.3 to +34.3 ps
     - ``pass7``, tree stage, placement wires
   * - ``fhr_top``, latest register of the top or a partition
     - 725.1 ps
     - 441.4 ps
     - ``pass7``, routed and extracted
   * - ``fhr_top``, ``core_clk``, mean and spread of its registers
     - 636.9 ps, 87.9 ps
     - 373.6 ps, 71.1 ps
     - ``pass7``, routed and extracted
   * - ``fhr_top``, registers of the partitions against that mean
     - +27.6 to +45.4 ps
     - +28.2 to +44.2 ps
     - ``pass7``, routed and extracted
   * - ``fhr_top``, registers of partition ``p`` against ingress slice ``p`` on ``mac{p}_clk``
     - -68.0 to +51.4 ps
     - -17.0 to +28.4 ps
     - ``pass7``, routed and extracted
   * - ``fhr_top``, port registers against their mean arrival
     - within the 5% bar of sign-off's ``clocks`` check (58 of 58 items)
     - within the bar
     - ``pass7``, sign-off

The tree of the top misses three of its targets. On the routed wires of
run ``pass7`` its latest register clocks at 725.1 ps at SS against 500 ps,
the registers of the central region spread over 49.4 ps against 15 ps and
the top's registers over 87.9 ps against 50 ps. The clock pins of
``u_port4`` and ``u_port5`` are reached about 16 ps later than those of the
other partitions.

Port budgets
------------

The SDC of each mode drives every input with ``BUFx4_ASAP7_75t_R``, loads
every output with 5 fF and applies 5% early and late derates to cells and
nets. Your logic outside the block gets the external delays below, with a
minimum of 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``rx{p}_tdata``, ``rx{p}_tkeep``, ``rx{p}_tlast``, ``rx{p}_tvalid`` in, ``rx{p}_tready`` out
     - ``mac{p}_clk``
     - 1,100 ps
     - 2,000 ps
   * - ``lane{p}_*`` out, ``lane{p}_tready`` in
     - ``core_clk``
     - 450 ps
     - 2,000 ps
   * - ``status_data``, ``status_valid`` out, ``status_ready`` in
     - ``core_clk``
     - 500 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out``, bits ``4p`` and ``42+p``
     - ``mac{p}_clk``
     - 512 ps, a fifth of the period
     - 2,000 ps
   * - ``scan_in``, ``scan_out``, every other bit
     - ``core_clk``
     - 222.2 ps, a fifth of the period
     - 2,000 ps
   * - ``core_rst_n``
     -
     - at most 1,111 ps from the pin, clock latency ignored, no hold check
     - held at 1
   * - ``mac{p}_rst_n``
     -
     - at most 2,560 ps from the pin, clock latency ignored, no hold check
     - held at 1
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1

Note that ``lane{p}_tready`` drives the load enable of the lane slice's
output register with no register in between, so its 450 ps is a hard limit.
In run ``pass9`` the port paths meet their budgets in sign-off through the
partition's views, and in flat timing at SS as well.

Resets
------

``core_rst_n`` and ``mac0_rst_n`` to ``mac7_rst_n`` are active low. They are
asserted asynchronously and released through a two-flop synchronizer in each
clock domain, so you can drive them from any domain. No sequence is
required. At power-up, assert them all and release them in any order. Each
reset can be asserted alone at any time, for at least the time that the
interface specification (Resets) gives.

.. list-table::
   :header-rows: 1

   * - Reset, alone
     - Clears
     - Leaves alone
     - Seen at the pins
   * - ``core_rst_n``
     - every core-clock register of the top and the partitions, the lane slices included. After the release each partition clears both tables (256 cycles) and each lane sends a null transfer on each of its 16 carriers
     - the MAC-clock registers, and the beats that each ingress slice holds
     - ``lane{p}_tvalid`` and ``status_valid`` are low from the first ``core_clk`` edge in reset. Every ``rx{p}_tready`` falls and rises again after the table clear. Messages in flight are lost
   * - ``mac{p}_rst_n``
     - the MAC-clock registers of partition ``p`` and of ingress slice ``p``
     - every other port, the lanes and the tables
     - ``rx{p}_tready`` falls at the next MAC edge and rises 6 MAC cycles after the release. A message that port ``p`` was forwarding is closed and counted in ``MAC_RESET_CUTS``

Wait for ``rx{p}_tready`` instead of counting cycles. After its own reset a
MAC must restart its stream at a frame boundary. After a core reset alone the
MAC may go on with the frame that it was sending, and the block discards the
rest of it. The interface specification (Resets) gives every edge and the
fate of each beat.

In test mode each reset synchronizer passes its reset pin straight through,
which gives the tester control of the resets. Hold every reset released while
``test_mode`` is 1 unless the tester drives it, because neither the views nor
the shift SDC time a path through that bypass. Keep ``test_mode`` and
``scan_en`` at 0 in functional operation.

Scan
----

The block has 50 scan chains. Each holds the flops of one clock, so none
needs a lockup latch. In ``shift`` mode, ``scan_en`` and ``test_mode`` are
1, every clock runs at 100 MHz and the resets are held released. The clock
gates take their test enable from ``scan_en``. The flops of the reset
synchronizers are on no chain, because they have an asynchronous clear and
the kit has no scan flop with one. Every link of a chain inverts, because
the kit's scan flop has only ``QN``. The scan stage writes the chains with
their clocks and flops in order to ``scan_chains.txt`` in the build folder of
each level.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Flops
     - Clock
     - Length
   * - ``4p``
     - partition ``p``, MAC domain
     - ``mac{p}_clk``
     - 990 (``pass7``)
   * - ``4p+1`` to ``4p+3``
     - partition ``p``, core domain
     - ``core_clk``
     - 1,148, 1,147 and 1,147 (``pass7``)
   * - 32 to 41
     - the top's core flops, lane slices included
     - ``core_clk``
     - 1,001 or 1,002 (``pass7``)
   * - ``42+p``
     - ingress slice ``p``
     - ``mac{p}_clk``
     - 149 (``pass7``)

Chains 32 to 41 hold the top's 10,014 core flops. On the routed levels of
run ``pass7`` both scan shift simulations pass through every chain, and the
64 links between the top's scan ports and the partitions' chains hold.

Technology set-up
-----------------

``make platform`` runs ``flow/setup_platform.py``, which copies the ASAP7
platform of OpenROAD-flow-scripts (``$FLOW_HOME/platforms/asap7``) into
``build/platform/asap7`` and deletes the SLVT views from the copy: the
Liberty files named ``*_SLVT_*`` and the LEF and GDS of the 28-track SL
library. It changes nothing else. The script fails when it finds no SLVT
view, when one is left behind or when a link in the copy dangles, and it
copies again only when the source changes. In run ``pass7`` it removed 26
views. Read the views of the block against this copy, so that your tools
see the same libraries as the block.

Both routed netlists of run ``pass7`` hold no SLVT instance, and RVT takes
87.7% of the cells in the partition and 80.6% of the 67,450 in the top
(``make vt-share``).

Hand-off views
--------------

``make views`` routes both levels from a clean checkout and writes their
views to ``build/views/fhr_port`` and ``build/views/fhr_top``.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``fhr_port`` or ``fhr_top``)
     - Content
   * - ``LEVEL.gds``
     - layout of the finished level, with the partitions merged into the top
   * - ``LEVEL.lef``
     - abstract, written with ``write_abstract_lef -bloat_occupied_layers``, supply pins on the level's top supply layer
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model at SS (0.63 V, 100 C), FF and TT
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL.spef``
     - extracted parasitics of the routed level
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, written by OpenSTA from the routed level
   * - ``setup_platform.py``
     - the technology set-up script, which copies the ASAP7 platform without its SLVT views

The project's SDC files source a helper of the sign-off command to place
each port budget at the mean clock arrival of the registers. The hand-off
SDC files are written by ``flow/common/handoff_sdc.tcl`` after those
constraints are read on the routed level. Every budget in them therefore
stands resolved, with the register that it counts from as
``-reference_pin``, and the files can be read in any SDC tool.

Each timing model is written by ``flow/common/views.tcl`` in a separate
OpenROAD session for its corner, because a session with several corners gave
every model the slow clock-to-output. The session reads that corner's RVT and
LVT libraries and SRAM models (for the top also the partition's model of the
same corner), the routed database and the extracted parasitics of the routed
level, and propagates the clocks through them. Its constraints
(``flow/fhr_port/views.sdc`` and ``flow/fhr_top/views.sdc``) hold only the
clocks at their functional periods, ``test_mode`` at 0 and each reset timed
against its own clock, so that the model carries the recovery check of its
synchronizer. They set no driving cell, because the model would count it into
every arc.

A model leaves out these parts of the timing:

* Paths wholly inside the level, which it takes as met.
* Driving cells, loads, port budgets and derates, which come from your
  constraints.
* Scan shift, because it is written with ``test_mode`` at 0.
* Slew limits on the input pins. The views of runs ``pass3`` and ``pass7``
  have no ``max_transition`` on any pin (both levels, every corner), so
  your tools will not flag a slow input.
  Keep every input within the 320 ps slew limit that sign-off applies.
* Separate parasitics for the fast corner, because one set of RC rules serves
  the slow and the fast corner.

The project has measured the models in these cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Run
   * - Hold at FF across the partition boundary
     - flat timing misses by 16.1 ps from ``u_crossbar/g_lane[7].output_data[36]`` into ``u_port7/u_queue_manager/receive_beat[36]``, a path that the partition's view showed met
     - ``pass3``
   * - Setup at SS on ``lane0_tdata[30]``
     - -123.0 ps in sign-off through the partition's view, -178.7 ps in flat timing
     - ``pass3``
   * - Slew at the partitions' input pins
     - 168 pins over 320 ps on the extracted wires, up to 1,000 ps on ``u_port4/cfg_req_wdata[11]``, unseen by repair and sign-off through the view
     - ``pass3``
   * - Hold at FF into the partitions, routed top with the slices
     - -8.1 ps in sign-off through the partition's view, -16.7 ps in flat timing (``u_crossbar/g_lane[5].output_data[64]`` into ``u_port5``)
     - ``trial8r``
   * - Hold at FF into the partitions, routed top with the current tree
     - -12.1 ps in flat timing, from ``u_crossbar/g_lane[5].output_data[53]`` into ``u_port5/u_queue_manager/receive_beat[53]``. Sign-off through the partition's view was not read on this path
     - ``pass6``
   * - Hold at FF into the partitions, routed top of release 1.0
     - +4.4 ps in flat timing (``u_cfg_decoder/cfg_req_valid[4]`` into ``u_port4``). Sign-off through the views misses hold only inside the top
     - ``pass7``
   * - Hold at FF into the partitions, routed top with the trimmed tree
     - +18.6 ps through the partition's model, -3.5 ps in flat timing (``u_crossbar/g_lane[5].output_data[62]`` into ``u_port5/u_queue_manager/receive_beat[62]``). The model was written with an ideal edge at the clock pins, which saw 37 to 62 ps of slew at FF
     - ``pass9``
   * - The model of the top against flat timing
     - not yet measured
     -

The model of the top is written with the models of the partitions in place,
so a miss that they hide at the partition boundary is hidden in it as well.
Since run ``pass3`` the top repairs hold into the partitions with at least
20 ps of margin at FF to cover this. In run ``trial8`` those paths ended at
+24.9 ps at FF after the tree stage, still judged through the partition's
view. The check for such misses is flat timing of the block (``make
flat-timing``, on the netlists and parasitics of both levels). On the routed
top of run ``trial8r`` it read -16.7 ps at FF into ``u_port5``, where sign-off
through the partition's view read -8.1 ps, so the view hides 8.6 ps there.
The global-route stage now repairs those paths with 36 ps of margin, and on
the routed top of run ``pass7`` flat timing reads +4.4 ps at FF across the
boundary.

Each partition model holds one clock latency, found with an ideal edge at
the partition's clock pins. A slow edge at a pin makes the partition's
registers clock later than the model says, which the model hides at every
input for hold and at every output for setup. On ``pass9``'s routed top the
hold constraint of ``u_port5/xbo_data[62]`` is 89.6 ps in the model and
104.0 ps with the model written at the pin's 62 ps of slew. Drive each
partition clock pin with a sharp edge, or write the models at the slew that
your tree delivers there.

What is available now
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - ``fhr_port`` views
     - built by ``make signoff`` in run ``pass9`` (commit ``994b8db``) from the signed-off partition, with an ideal edge at the clock pins (see Hand-off views)
   * - ``fhr_top`` views
     - built in run ``pass9`` from the routed top, which gives SIGNOFF PASS at its level (setup +5.2 ps at SS, hold +3.0 ps at FF). Flat timing misses hold at FF across the partition boundary by 3.5 ps, as listed in ``signoff/pending``, so the block as a whole is not signed off
   * - SDC, ``func`` and ``shift``
     - current for both levels
   * - Technology set-up script
     - current
