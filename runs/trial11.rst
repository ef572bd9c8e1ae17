Top tree, gaps and lane slices after trial10, trials
====================================================

Runs ``trial11`` to ``trial15`` built the top at four threads with the
partition's views of run ``pass4``, each from a clean clone of the named
commit with the working changes listed, to judge the changes below at the
tree stage and at global route. The global-route stage of each ended with
its judgement failed (setup more than 5% of the period short), and its
database was kept. ``trial11`` was then routed at eight threads as
``trial11r``.

Causes read on trial10
----------------------

The worst path at trial10's global route ran from
``u_allocator/pending_last[4]`` to ``g_input[3].u_buffer/head_carrier[6]``.
Its launch and capture clock paths part at ``clkbuf_0_central_clock``
(308 ps at SS) and have 434 ps and 395 ps of clock path below it, 186 ps
of that in balancing delays. The 5% derate on both sides costs 40.4 ps of
the path's -70.0 ps, and the skew between the two registers 18.6 ps.

The balance pass delays every branch up to the latest register. The second
pass of moving clock gates up hung 24 gates on two nets, which then drove
22 and 25 loads and slowed the 1,000 registers below them to 778 ps at SS
(trial11), while the median register stood at 602 ps. Then 225 delay
buffers brought the rest up to them.

The slew misses at the spine's west end come from the 6 um gap between
``u_port0`` and the die's edge. The 77 west pins of ``u_port0`` face it,
and the 300 ingress pins of ports 0 to 3 run down it to their slices. The global
route sent part of the load over the partition and along the die's north
edge. ``rx_tdata[36]``, from the slice at (11, 258) um to its pin at (6,
308) um, took 50.5 fF of wire and read 951.7 ps. The MAC clock of port 1
was driven by its port across ``u_port0`` (66.8 fF, 784.6 ps at
``u_port1/mac_clk``). Repair ran on placement's estimate, which doesn't
see the detours.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - Change
   * - ``trial11``
     - ``1b68d47`` with the tree and global-route changes of ``8153425``
       in part
     - Registers within 150 ps of failing setup with ideal clocks (829) on
       a separate branch, so that their balancing delay sits above their
       own root. A BUFx12 at each MAC clock port drives the slice's root
       and the partition's pin. Global route repairs once more on its
       wires.
   * - ``trial12``
     - ``1b68d47`` with all of ``8153425``
     - Gates are moved up only onto nets of fewer than 12 loads, and the
       balance targets the 98th percentile of the registers' arrival.
   * - ``trial13``
     - ``c1c6754`` with ``8153425`` and ``f022d63``
     - 8 um gaps at the west and east edges (6 um before), die 419.248 x
       401.220 um.
   * - ``trial14``
     - ``45da944``
     - The boundary slice writes its skid entry on every accepted beat and
       takes the raw ready as the output register's last select.
   * - ``trial15``
     - ``45da944`` with the working changes to ``cts.tcl`` and
       ``global_route.tcl``
     - A BUFx24 at each MAC clock port, and the final repair of global
       route with the test pins' case analysis lifted. From trial14's
       scan stage.

Results
-------

Tree stage, placement's wires, from the stage's log and ``make
clock-spread``:

.. list-table::
   :header-rows: 1

   * - Run
     - Balance target at SS
     - Setup after repair
     - Loop (heads)
     - Lane ready
     - Central spread SS / FF
     - All the top's registers SS / FF
     - Insertion SS / FF
   * - ``trial10``
     - 716.7 ps
     - -62.1 ps
     - -51.4 ps
     - -62.3 ps
     - not measured
     - not measured
     - not measured
   * - ``trial11``
     - 763.6 ps
     - -68.8 ps
     - -32.0 ps
     - -73.8 ps
     - 52.1 / 34.8 ps
     - 64.5 / 51.3 ps
     - 852.8 / 477.8 ps
   * - ``trial12``
     - 677.8 ps
     - -55.5 ps
     - -38.1 ps
     - -59.1 ps
     - 44.0 / 41.5 ps
     - 47.2 / 56.1 ps
     - 733.2 / 423.6 ps
   * - ``trial13``
     - 692.0 ps
     - -70.4 ps
     - not measured
     - not measured
     - 48.0 / 41.1 ps
     - 48.0 / 54.5 ps
     - 734.0 / 423.9 ps

The targets are 15 ps for the central region, 50 ps for all the top's
registers and 500 ps of insertion, at SS and FF. The partitions stayed
within 14.7 ps of the top's mean and each MAC clock within 35.4 ps of its
slice in every run, against 30 ps and 50 ps.

Global route, after repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - TNS
     - Hold WNS at FF
     - Pins over the electrical limits
     - Worst path
   * - ``trial10``
     - -70.0 ps
     - -14,505.5 ps
     - +12.0 ps
     - 78
     - allocator loop
   * - ``trial11``
     - -57.9 ps
     - -12,898.0 ps
     - +6.8 ps
     - 31
     - allocator loop
   * - ``trial12``
     - -178.0 ps
     - -28,818.8 ps
     - +12.1 ps
     - 36
     - ``lane7_tready`` into its slice, around the east gap
   * - ``trial13``
     - -54.6 ps
     - -7,491.7 ps
     - +10.5 ps
     - 3
     - allocator loop (``pending_last[2]`` to ``head_carrier[7]``)
   * - ``trial14``
     - -57.2 ps
     - -8,382.8 ps
     - +12.0 ps
     - 0
     - allocator loop (``pending_take[83]`` to ``head_carrier[6]``)
   * - ``trial15``
     - -58.2 ps
     - -8,380.9 ps
     - +12.0 ps
     - 0
     - allocator loop

In trial13 the lane ready read -39.4 ps, and the core reset's release from
``u_reset_sync`` into the allocator and the decoder -39.8 ps. Its three
pins over the limits were ``wire8839/A`` (514.4 ps) and
``test_mode_leaf1354/A`` (383.4 ps) on the test-mode net along the south
edge, which repair skipped because the net is constant in the functional
mode, and ``u_port1/mac_clk`` (340.3 ps). Global route took 1,268 mm of
wire with no overflow. trial15 addresses the last two.

In trial14 the lanes' worst path read -27.7 ps and no longer starts at the
ready (``u_lane0/skid_valid`` into the output register). The worst paths
were the loop (-57.2 ps), the status port's count into the decoder
(-52.4 ps, registers of the east branch and of the critical branch) and the
heads into the latency monitor (-41.4 ps). Global route took 1,268 mm of
wire with no overflow, and the stage 21 minutes.

Flat timing on the tree stage of trial13 (the two steps of ``make
flat-timing-tree`` run by hand at two threads) failed. Setup read -70.4 ps
at SS from ``u_status_port/count[2]`` to
``u_cfg_decoder/return_pending[3]``, and -57.5 ps across the boundary from
the ``lane_tvalid`` of ``u_port4`` into the output register of ``u_lane4``.
Hold read -3.8 ps at FF inside ``u_port1`` (staging FIFO), where the
partition's sign-off gave +0.4 ps. Hold across the boundary was +8.2 ps at
FF. Shift mode passed.

Not run on trials 12 to 15: detailed routing, extraction, sign-off. Not
read on ``trial11r``: extraction, sign-off.
