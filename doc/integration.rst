Garfish-FHR integration notes
=============================

Garfish-FHR is delivered as one hard macro, ``fhr_top``, which contains eight
placed instances of the hardened partition ``fhr_port``. You integrate it as a
block of 415.248 x 401.760 um in ASAP7 without the SLVT implant. That is the
die of run ``pass2``. Its
ports, formats and registers are defined in the Garfish-FHR interface
specification, and its construction in the Garfish-FHR specification.

Hand-off contents
-----------------

The Makefile of the repository builds the hand-off views from a clean checkout
with the installed tools. ``make views`` routes both levels and puts the views
of each level in ``build/views/fhr_port`` and ``build/views/fhr_top``. Each
Liberty model is written in a session of its own corner, from an SDC without a
driving cell, with the clocks propagated through the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - View
     - ``fhr_top``
     - ``fhr_port``
   * - GDS
     - yes, with the partitions merged
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model, per sign-off corner (SS at 0.63 V and 100 C, FF for hold)
     - yes
     - yes
   * - Verilog netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, one per mode (``func``, ``shift``)
     - yes
     - yes
   * - Technology set-up script
     - one for both levels
     -

The technology set-up script copies the ASAP7 platform into the build folder
without the SLVT libraries and changes nothing else. Run it before you read
any of the views, so that your tools see the same libraries as the block. The
SRAMs (``fakeram7_256x32`` and ``fakeram_256x64``) have typical-only views, so
timing through them is an estimate and is derated by 10%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency, ``func``
     - Frequency, ``shift``
     - Setup / hold uncertainty in the SDC
   * - ``core_clk``
     - 900 MHz
     - 100 MHz
     - 33 / 8 ps
   * - ``mac0_clk`` to ``mac7_clk``
     - 390.625 MHz each
     - 100 MHz
     - 77 / 8 ps

Each MAC clock is asynchronous to the core clock and to the other MAC clocks,
and you can supply them from independent sources. The uncertainty in the SDC
must cover the jitter of the clocks that you supply. Each ``rx{p}`` interface
is timed against ``mac{p}_clk`` at the pin, so bring the MAC clock to the
block together with its data.

Resets
------

``core_rst_n`` and ``mac0_rst_n`` to ``mac7_rst_n`` are active low. Assertion
is asynchronous, and the release is synchronized inside the block, so you can
drive them from any clock domain. Hold a reset asserted for at least 8 cycles
of the slowest running clock (20.5 ns in functional operation). The other side
of each staging FIFO must see the reset through its synchronizer.

No sequencing is required. You can assert each reset alone at any time, and
the block stays consistent. At power-up, assert all of them and release them
in any order. After ``core_rst_n`` is released the block clears its tables for
256 core cycles and sends 16 null transfers on each lane, and ``rx{p}_tready``
rises once both resets of port ``p`` are released and the clear has finished.
Wait for ``rx{p}_tready`` instead of counting cycles. After
``mac{p}_rst_n`` the block takes the first transfer on ``rx{p}`` as the start
of a frame, so the MAC must restart its stream at a frame boundary. After a
core reset alone the MAC may go on with the frame it was sending, and the
block discards the rest of it. Keep ``test_mode`` and ``scan_en`` at 0 in
functional operation.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``rx{p}_*``, ``mac{p}_clk``, ``mac{p}_rst_n``
     - West, in port order, each clock and reset beside its port
   * - ``lane{p}_*``
     - East, in port order
   * - ``status_*``
     - East, between lanes 3 and 4
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - South, at the centre
   * - ``scan_in``, ``scan_out``, bits 15 to 0 (ports 0 to 3)
     - North
   * - ``scan_in``, ``scan_out``, bits 39 to 16 (ports 4 to 7 and the top's core chains)
     - South
   * - ``scan_in``, ``scan_out``, bits 47 to 40 (the top's MAC chains)
     - South, between partitions 4 and 5

The SDC assumes that every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF. Your logic outside the block gets these parts of each period.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay, in and out
     - Clock
   * - ``rx{p}_*``
     - 1,100 ps
     - ``mac{p}_clk``
   * - ``lane{p}_*``
     - 450 ps
     - ``core_clk``
   * - ``status_*``
     - 500 ps
     - ``core_clk``
   * - ``scan_in``, ``scan_out``
     - a fifth of the period (2 ns)
     - shift clocks

Note that ``lane{p}_tready`` goes to the enable of the lane output register
without a register at the pin, so the 450 ps budget on it is a hard limit.

The keep-out of 40 x 60 um, centred at one third of the block width from the
west edge and at half its height, is free of cells and of M1 to M7. It is
reserved for the chip's process monitor and thermal sensor.

Power
-----

The block's power grid is on M8 and M9, and its supply pins are the M9
stripes. Join your grid to them along their length. Inside the block the top
grid reaches the partitions' supply pins on M5 through M6 and M7.

The static IR drop limit of 3% per rail is shared out between the levels: 1%
in each partition and 2% in the top, measured from the M9 pins. The drop in
your grid up to those pins is outside this budget. The IR analysis takes 4 mW
for each 256 x 64 SRAM and 2 mW for each 256 x 32, which is 20 mW per
partition and 160 mW for the block (estimates).

Scan
----

The block has 50 scan chains, and each of them is on one clock. In the
``shift`` mode, ``scan_en`` and ``test_mode`` are 1 and all clocks run at 100
MHz. The clock gates take their test enable from ``scan_en``, and
``test_mode`` makes each reset synchronizer pass its reset pin straight
through, which gives the tester control of the resets. Shift each chain with
the clock in the table below. Because no chain crosses clocks, the clocks
can shift together or one at a time.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Flops
     - Clock
     - Length
   * - ``4p``
     - Partition ``p``, MAC domain
     - ``mac{p}_clk``
     - 990
   * - ``4p+3 : 4p+1``
     - Partition ``p``, core domain
     - ``core_clk``
     - 1,147 or 1,148
   * - 41 to 32
     - The top, core domain
     - ``core_clk``
     - 1,001 or 1,002 (estimate)
   * - ``42+p``
     - The top, ingress slice of port ``p``
     - ``mac{p}_clk``
     - 149

The partitions' lengths are those of run ``pass3``. The top's ingress chains
are those of run ``trial8``'s scan stage. Its 10,014 core flops were on eight
chains there, and the core chains' lengths above are those flops split ten
ways, which no run has stitched yet.

What is available now
---------------------

.. list-table::
   :header-rows: 1

   * - View
     - State
   * - ``fhr_port`` GDS, LEF, Liberty, netlist, SPEF, SDC
     - built by ``make views`` from the routed partition, which is signed off (run ``pass3``)
   * - ``fhr_top`` GDS, LEF, Liberty, netlist, SPEF, SDC
     - built by ``make views`` from the routed top of run ``pass3``, which is not signed off: it misses setup by 128.0 ps at SS and hold by 16.8 ps at FF, and the other misses stand in ``signoff/pending``. Use these views for floorplanning and early integration only
   * - SDC, ``func`` and ``shift`` modes
     - written for both levels
   * - Technology set-up script
     - available

Every slack through an SRAM is an estimate, because the SRAMs have
typical-only views.
