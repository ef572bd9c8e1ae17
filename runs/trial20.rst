Top tree with the critical branch on the central tree, trial
============================================================

Run ``trial20`` built the top's tree stage again at four threads in a clone
of commit ``8cb4a8c`` with the change in ``runs/trial20/tree.patch`` (a
``git diff`` of ``flow/fhr_top/cts.tcl`` and
``flow/fhr_top/cts_partitions.tcl``), from the scan stage's database of the main-line build
at that commit (ten threads, whose tree stage repeats the figures of
``pass8``) and that build's partition views. Nothing before the tree stage
was rebuilt. The two sessions of ``make top-cts`` were run by hand with the
stage's environment, because the clone held only the stamps and not the
earlier stages' databases. Each database was judged by ``make clock-spread``
on placement's wires.

Cause
-----

Per-register arrivals were read on the baseline's tree stage database in a
session of their own, each register's clock path traced to the port. The
trunk reaches its last buffer's output at 206.2 ps at SS (124.1 ps at FF).
Below the central branch's root the tree has five levels, and its ungated
registers arrive at 640 to 680 ps. Every other path is delayed to that
arrival, so every register of the top sits behind one to seven BUFx4 delay
buffers. The critical branch took four of them at its root, 136 ps at SS
and 70 ps at FF.

At SS the central region's 41.4 ps lies between leaves. Its 679 leaf nets
clock their registers within 5.4 ps of each other (median 0.6 ps), while the
leaf means run from 647.1 to 686.3 ps. The gated and ungated registers'
means lie within 4 ps. The trim had not settled after ten passes (44 leaves
still resized in the last). It ended at 657.1 to 684.2 ps, and the slew
repair after it sized up 70 leaves, which left 642.0 to 686.4 ps.

At FF the delay buffers shrink more than the central tree's loaded stages.
With SS balanced exactly, the central region would still spread over
29.1 ps at FF (FF arrival less 0.574 times the SS arrival), and the
critical branch's registers sit 13.6 ps early against the rest.

The insertion target can't be met at SS with this trunk. The partitions'
registers clock 218.6 to 304.4 ps after their pin, so the pins would have to
be reached by 195.6 ps, which is earlier than the trunk's last buffer drives
(206.2 ps).

Fix
---

The critical branch's root is fed from the central tree, from the nearest
net two buffer levels below the central root (``clknet_1_0_0_central_clock``,
7.0 um from it), after the clock gates are hung. Its registers then pass
the trunk, the central root and two loaded tree levels, and arrive on time
without root delays. The allocator's loop still parts below the critical
root, and paths between the critical and central registers now part inside
the central tree, not at the trunk's end. The balance walks down from the branches
fed by the trunk, so the critical branch is reached once, through the
central tree.

Leaves over 55 ps of clock slew are sized up within the trim's passes and are
never sized below that size again. The trim runs twelve passes, and no
repair after it moves the balanced leaves.

The first build of the second session excluded the west branch, because its
feed is found by the trunk's net names and the repair had put a wire buffer
(``wire10068``) on it. Its 75 registers stayed at 445.4 ps, and the session
was stopped. The branches are now found by walking up from each root.

.. code-block:: text

   Critical branch fed from clknet_1_0_0_central_clock, 7.0 um from its root
   Branches fed from the trunk: central, east, west
   Trim pass 12: registers from 648.9 to 690.8 ps at SS, target 663.5 ps, 56 leaves resized (0 for slew), 0 delayed
   Slew pass 1: 0 leaves sized up, 2 over 55 ps that can't be
   Clock tree built, after repair
     slow  setup WNS   -11.6 ps TNS    -215.0 ps  hold WNS    23.7 ps TNS       0.0 ps
     fast  setup WNS   264.5 ps TNS       0.0 ps  hold WNS    11.0 ps TNS       0.0 ps
   Register clock slew at SS: worst 67.1 ps, 7 pins over 60 ps
   clock_spread:   central region registers: 7581 pins, 650.7 to 684.9 ps, mean 662.6 ps, spread 34.2 ps, target 15 ps: FAIL

Results
-------

.. list-table:: Tree stage, placement's wires, SS and FF
   :header-rows: 1

   * - Figure (target)
     - baseline
     - ``trial20``
   * - central region (15 ps)
     - 41.4 and 34.6 ps
     - 34.2 and 29.7 ps
   * - the top's core-clock registers (50 ps)
     - 44.4 and 49.2 ps
     - 41.9 and 36.8 ps
   * - partitions against the top's mean (30 ps)
     - -21.2 to +20.3 and -0.6 to +14.6 ps
     - -17.4 to -15.7 and +2.5 to +4.1 ps
   * - partition ``p`` against ingress slice ``p`` (50 ps)
     - -15.8 to +29.4 and -0.8 to +34.9 ps
     - unchanged
   * - latest register (500 ps)
     - 731.6 and 422.5 ps
     - 692.5 and 407.5 ps
   * - critical registers against the rest at FF, SS balanced
     - -13.6 ps
     - -3.7 ps
   * - setup at SS after repair
     - -17.9 ps, TNS -145.1 ps
     - -11.6 ps, TNS -215.0 ps
   * - hold after repair, SS and FF
     - +12.1 and +9.3 ps
     - +23.7 and +11.0 ps
   * - register clock slew at SS
     - 77.0 ps worst, 13 pins over 60 ps
     - 67.1 ps worst, 7 pins over 60 ps
   * - area
     - 113,812 um2
     - 113,815 um2

The critical branch now needs no root delay. 699 of its 827 registers pass
no delay buffer, and the central region's FF spread that SS balance alone
would leave falls from 29.1 to 19.7 ps. Setup and hold improve, while setup
TNS grows by 69.9 ps. The central region still misses its 15 ps at both
corners. Its 312 registers later than 672 ps at SS all sit behind a trim
delay, under a leaf driver at the largest size (BUFx16f or BUFx12f), so
that the delay overshot and the leaf can't take it back. The earliest leaves
sit at BUFx4. The trim inserted 319 delays, against 235 in the baseline,
because leaves held at their slew size are delayed once they are more than
12 ps early. A finer step than one BUFx4 is the next thing to try.

The sessions took 270 s and 2,408 s (peak 2.0 and 2.3 GB), and each
``make clock-spread`` about 150 to 180 s (1.6 GB).

Not run: global route, detailed route, extraction, flat timing on the tree
stage's database, the project's other checks and sign-off. The figures rest
on placement's estimate only, and on the routed wires of ``pass7`` the
spread grew.

The change was kept off the main line while a main-line build routed the
top from the tree stage of commit ``8cb4a8c``. That build was cut off with
its machine before its detailed route ended. Commit ``b3d0119`` applies the
patch to the main line, and run ``pass9`` is the first to route it.
