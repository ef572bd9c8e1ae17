Allocator loop from registers of its own, trial
===============================================

Run ``trial19`` took the allocator's loop of ``trial18b`` further, in five
variants on the top's flow through the scan stage, each in a clone of its
own at four threads with the partition of run ``pass7`` (commit
``6d1124a``). Each was judged with ideal clocks on placement's wires at SS
by ``runs/trial18/loop_endpoints.tcl`` (the head's lane aim added to its
groups) and by the worst path into the input buffers' heads, pointers and
counts. The variants build on each other.

Cause
-----

In ``trial18b`` the loop's worst path spent 205 ps from the clock to its
first logic gate: the head carrier flop's inverted output, an inverter at
the input buffer's output, and two fanout buffers into the eight lanes'
checks. It ended with two ``BUFx2`` in series, each driving 24 loads of the
head select (192 ps), since the grant's OR drove the head select, the pop
select and the credit of its input buffer on one net.

.. code-block:: text

   g_input[2].u_buffer/head_carrier[9]$_DFF_P_/QN (SDFHx1)    88.1
   g_input[2].u_buffer/_0998_/Y (INVx1)                      143.9
   fanout6387/Y (BUFx2), u_allocator/wire6389/Y (BUFx12)      293.4
   ... credit check, request, round robin, grant             665.8
   ... OR of the lanes' grants                               836.2
   g_input[0].u_buffer/fanout1364/Y (BUFx3)                  937.9
   g_input[0].u_buffer/u_head_select ... /Y (AO21x2)        1004.4
   slack (MET)                                                 33.0

Variants
--------

* ``trial19a``: the head registers are stored inverted, so that the flops'
  inverted outputs drive the allocator straight. The top is synthesized
  with its hierarchy kept, and an inverter at a module's output is not
  merged into the next module's logic.
* ``trial19b``: as ``trial19a``, and each head carries its one-hot carrier
  twice, one copy for lanes 0 to 3 and one for lanes 4 to 7, each zero
  unless the head is aimed at its half, so that a carrier bit drives four
  lanes' checks and not eight.
* ``trial19c``: as ``trial19b``, and each head has a one-hot lane aim
  register of eight bits, so that a lane's check starts from a register of
  its own and not from the valid flag and a compare of the destination.
* ``trial19d``: as ``trial19c``, and the grant reaches the head select and
  the pop through two OR gates of their own (``fhr_any``), each a module of
  its own so that synthesis keeps both.
* ``trial19e``: the RTL of ``trial19d``, with placement's setup repair
  asked for 85 ps of margin in place of 55 ps.

.. list-table:: Worst path into each group, scan stage, ideal clocks, SS
   :header-rows: 1

   * - Into
     - ``trial18b``
     - ``19a``
     - ``19b``
     - ``19c``
     - ``19d``
     - ``19e``
   * - head carrier
     - +35.9 ps
     - +36.9 ps
     - +38.6 ps
     - +57.8 ps
     - +57.5 ps
     - +85.6 ps
   * - head lane aim
     - none
     - none
     - none
     - at least +52.1 ps
     - +52.2 ps
     - +81.8 ps
   * - head destination, valid, last
     - +41.1, +33.0, +36.1 ps
     - +58.1, +64.7, +85.7 ps
     - +46.2, +101.5, +104.1 ps
     - +80.7, +112.4, +118.1 ps
     - +70.4, +72.7, +74.9 ps
     - +94.1, +101.4, +92.8 ps
   * - count, read pointer, link credit
     - +36.8, +34.4, +34.6 ps
     - +33.9, +34.3, +34.7 ps
     - +55.0, +54.6, +54.0 ps
     - +52.3, +52.1, +53.2 ps
     - +77.1, +71.3, +57.7 ps
     - +101.5, +90.0, +87.4 ps
   * - ready flags (lock, credit)
     - +44.3, +51.9 ps
     - +35.5, +38.4 ps
     - +50.2, +70.7 ps
     - +67.2, +133.2 ps
     - +69.6, +101.2 ps
     - +89.2, +123.7 ps
   * - **the loop**
     - **+33.0 ps**
     - **+33.9 ps**
     - **+38.6 ps**
     - **+52.1 ps**
     - **+52.2 ps**
     - **+81.8 ps**
   * - the top, any path
     - +30.7 ps
     - +29.3 ps
     - +37.6 ps
     - +44.4 ps
     - +36.8 ps
     - +58.1 ps
   * - core clock after placement's repair
     - not read
     - +37.0 ps
     - +48.2 ps
     - +55.1 ps
     - +54.5 ps
     - +71.4 ps
   * - design area after placement
     - not read
     - 112,897 um2
     - 113,011 um2
     - 113,077 um2
     - 113,061 um2
     - 113,064 um2

In ``trial19c`` and ``trial19d`` the loop stopped at placement's repair
margin: the core clock read +55.1 and +54.5 ps after placement's repair and
lost 2 to 3 ps in the scan stage's legalization. With the margin at 85 ps
(``trial19e``) the loop reached +81.8 ps for 3 um2 more area. Its worst
path then starts at a first-beat flag (``head_first``) and ends at a head's
lane aim:

.. code-block:: text

   u_allocator/head_first[5]$_SDFF_PN1_/QN ... -> g_input[6].u_buffer/head_aim_n[1]$_DFF_P_/D
   slack (MET)                                                 81.8

The top's worst path in ``trial19c`` to ``trial19e`` is not in the loop:
the ``CREDIT`` read-back from the decoder's queue index
(``cfg_req_addr``), whose fanout runs through about ten buffers into the
multiplexers of 128 queues, to ``lane_read_credit`` (+58.1 ps in
``trial19e``). It is a one-cycle path that the tree stage's setup repair
takes up. In ``trial19a`` the top's worst was in the decoder, and in
``trial19b`` in a lane slice.

The RTL of ``trial19e`` was then written in an equivalent form in two
places for Icarus, which the four-state simulation uses and which rejected
a variable index ahead of a constant one: the lane's carrier copy is a
wire of the lane's generate block, and the halves' decode is a generate
loop. The stages of ``trial19e`` above, and its run through global route
below, used the earlier form. No equivalence check between the two forms
was run.

Tests
-----

The top's and the partition's sign-off checks of function ran on the final
RTL of ``trial19e`` at one job each (``signoff run ... --only
design,bench,mutants,coverage -j 1``), as did ``make four-state``:

.. code-block:: text

   fhr_top   PASS  bench        23 of 23 items passed, 484 s
             PASS  coverage     3 of 3 items passed, 470 s
             PASS  mutants      2 of 2 items passed, 2428 s
                   note: survivor 0 (all): rtl/fhr_xbar_input_buffer.sv:195: 'popped_valid && rst_n' stuck at 0
                   in 'popped_valid && rst_n && popped_dest == 4'(d)', in the logic of g_input[2].u_buffer.popped_aim
   fhr_port  PASS  bench        16 of 16 items passed, 337 s
             PASS  coverage     3 of 3 items passed, 420 s
             PASS  mutants      2 of 2 items passed, 1068 s
   four_state: PASS

The throughput and latency figures equal those of ``pass7``
(``bench_port_rate_min=0.4337``, ``bench_xbar_latency_max=5``). The top's
surviving mutant leaves input 2's head without a lane aim for one cycle
after each pop when its head aims at lane 6, so that input can then be
granted only every second cycle. The burst test checked one beat per cycle
through the crossbar for port 0 alone, so the fault went unseen.

The burst test now also queues every port behind a slow sender on its own
lane and on every other lane, and requires a run of 8 beats in consecutive
cycles among the 24 beats after the first. With the mutant applied by hand
to inputs 2, 5 and 7 in turn, it fails with runs of 1 beat. On the final
bench the top's mutation run (``--only design,bench,mutants,coverage -j
2``, 1,542 s) caught 30 of 30 mutants, 20 of 20 in control logic, with
bench and coverage passing. The test lasts 12,202 core cycles in place of
3,704. On the unchanged RTL some bursts paused for one cycle after 6
beats, which the specification's lane throughput does not allow. The
README lists that gap as open.

Tree and global route
---------------------

``trial19e`` went on through the tree stage and global route at 14
threads, with the partition of ``pass7``. The flow's own reports gave these
figures, at SS for setup and FF for hold:

.. list-table:: ``trial19e`` after the scan stage
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Run time
   * - tree, after repair
     - -0.1 ps
     - +12.9 ps (func), +11.8 ps (shift)
     - 1,433 s
   * - global route, judged
     - +3.4 ps
     - +20.0 ps
     - 1,413 s

Global route left no pin over the electrical limits. In ``pass7`` the same
stage read -51.4 ps of setup. The detailed route was started but was cut
off, with the machine that ran it, before it ended. Its logs and databases
went with that machine, so this record keeps the figures above without the
tool's lines, and no routed or extracted figure of ``trial19e`` exists. In
``pass7`` setup fell by about 20 ps from global route to the extracted
routed design, so the loop's margin at the routed stage is not known.

What follows
------------

The RTL of ``trial19e`` (``trial18b`` with the four changes above) and
placement's 85 ps margin are in the main line. Global route's hold repair
at the top now asks for 20 ps in place of 12 ps, which gave the +20.0 ps of
hold above. The next full rebuild from a clean clone routes this main line.
