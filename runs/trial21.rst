Top tree with resizable trim delays, trial
==========================================

Run ``trial21`` built the top's tree stage again at four threads on top of
``trial20``, with the change in ``runs/trial21/tree.patch`` (a ``git diff``
of ``flow/fhr_top/cts_partitions.tcl`` against commit ``e8562c3``). It
started from the same scan stage database and partition views as
``trial20``, and nothing before the tree stage was rebuilt. The two
sessions of ``make top-cts`` were run by hand with the stage's environment,
as in ``trial20``, and the database was judged by ``make clock-spread`` on
placement's wires.

Cause
-----

Every register's clock path and every tree cell's arrivals were dumped from
``trial20``'s tree stage database in a session of their own. In the central
region, 211 registers in 17 leaves clock later than 672 ps at SS. Each of
these leaves is driven by a BUFx16f behind a BUFx4 trim delay, and the delay
alone takes 37 to 59 ps at SS. The large drivers (BUFx12f, BUFx16f) have an
input of 2.2 fF against 1.1 fF on a BUFx12 and 0.5 fF on a BUFx4, at SS in
the kit's Liberty. A delayed leaf that came out late was sized up, which
loaded its BUFx4 further, and at the largest size the trim had nothing left
to move.

On the early side, 699 registers in 63 central leaves clock before 655 ps.
They sit at BUFx4 or BUFx5 (one at BUFx8) with no delay, most of them 8 to
12 ps early, which is inside the 12 ps at which the trim inserts a delay.

Fix
---

The trim now resizes a leaf's trim delay before its driver, one step a pass
through BUFx4, BUFx5, BUFx8, BUFx10 and BUFx12. A late leaf speeds its delay
up, and an early one slows it down, and the driver moves only once the
delay is at the end of its range. A leaf at its smallest size gets a second
delay only when its first is back at BUFx4. The trim runs sixteen passes
instead of twelve. The first session is unchanged.

.. code-block:: text

   Critical branch fed from clknet_1_0_0_central_clock, 7.0 um from its root
   Branches fed from the trunk: central, east, west
   Trim pass 8: registers from 649.0 to 687.0 ps at SS, target 663.5 ps, 187 leaves resized (0 for slew, 183 at their delay), 1 delayed
   Trim pass 12: registers from 650.0 to 692.8 ps at SS, target 663.5 ps, 173 leaves resized (0 for slew, 0 at their delay), 0 delayed
   Trim pass 16: registers from 650.0 to 692.8 ps at SS, target 663.5 ps, 33 leaves resized (0 for slew, 0 at their delay), 0 delayed
   Slew pass 1: 0 leaves sized up, 2 over 55 ps that can't be
   Clock tree built, after repair
     slow  setup WNS   -10.6 ps TNS    -214.0 ps  hold WNS    22.8 ps TNS       0.0 ps
     fast  setup WNS   264.2 ps TNS       0.0 ps  hold WNS    11.1 ps TNS       0.0 ps
   Register clock slew at SS: worst 67.1 ps, 7 pins over 60 ps
   clock_spread:   central region registers: 7581 pins, 652.0 to 678.7 ps, mean 662.9 ps, spread 26.7 ps, target 15 ps: FAIL
   clock_spread:   central region registers: 7581 pins, 366.3 to 392.8 ps, mean 379.2 ps, spread 26.5 ps, target 15 ps: FAIL

Results
-------

The register counts in the table come from the same dump, taken on each
database.

.. list-table:: Tree stage, placement's wires, SS and FF
   :header-rows: 1

   * - Figure (target)
     - baseline
     - ``trial20``
     - ``trial21``
   * - central region (15 ps)
     - 41.4 and 34.6 ps
     - 34.2 and 29.7 ps
     - 26.7 and 26.5 ps
   * - the top's core-clock registers (50 ps)
     - 44.4 and 49.2 ps
     - 41.9 and 36.8 ps
     - 41.2 and 34.3 ps
   * - partitions against the top's mean (30 ps)
     - -21.2 to +20.3 and -0.6 to +14.6 ps
     - -17.4 to -15.7 and +2.5 to +4.1 ps
     - -17.6 to -15.9 and +2.3 to +3.9 ps
   * - partition ``p`` against ingress slice ``p`` (50 ps)
     - -15.8 to +29.4 and -0.8 to +34.9 ps
     - unchanged
     - unchanged
   * - latest register (500 ps)
     - 731.6 and 422.5 ps
     - 692.5 and 407.5 ps
     - 692.9 and 407.5 ps
   * - central registers later than 672 ps at SS
     - 2,090 in 216 leaves
     - 211 in 17 leaves
     - 44 in 5 leaves
   * - central registers earlier than 655 ps at SS
     - 83 in 7 leaves
     - 699 in 63 leaves
     - 182 in 16 leaves
   * - central region's FF spread that SS balance alone would leave
     - 29.1 ps
     - 19.7 ps
     - 20.2 ps
   * - setup at SS after repair
     - -17.9 ps, TNS -145.1 ps
     - -11.6 ps, TNS -215.0 ps
     - -10.6 ps, TNS -214.0 ps
   * - hold after repair, SS and FF
     - +12.1 and +9.3 ps
     - +23.7 and +11.0 ps
     - +22.8 and +11.1 ps
   * - register clock slew at SS
     - 77.0 ps worst, 13 pins over 60 ps
     - 67.1 ps worst, 7 pins over 60 ps
     - 67.1 ps worst, 7 pins over 60 ps
   * - trim delays
     - 235 BUFx4
     - 319 BUFx4
     - 319 (184 BUFx12, 12 BUFx5, 123 BUFx4)
   * - area
     - 113,812 um2
     - 113,815 um2
     - 113,838 um2

The central region's spread falls by 7.5 ps at SS and 3.2 ps at FF, and
the two corners are now nearly equal. The FF spread that SS balance alone
would leave stays near 20 ps, so FF needs more than SS balance to reach
15 ps. The central region still misses its 15 ps at both corners. Its five
late leaves are BUFx16f behind a trim delay already at BUFx12. On four of
them the delay still takes 45 to 54 ps, because the net above it carries
47 to 72 ps of slew (two BUFx12 of the critical branch with 10 and 16
loads, and one of the central tree). The 16 early leaves are the same kind
as before, 8 to 12 ps early at BUFx4 or BUFx5 with no delay. Now that a delay can be taken back, the next step is to insert
delays from 8 ps early. The delay change stopped after pass 11 and the last
five passes only resized drivers, so the trim's one turn per leaf may also
be what stops it. The latest register of the top, at 692.9 ps, sits outside
the central region, as in ``trial20``.

The first session took 298 s (peak 2.1 GB), the second 2,181 s (peak
2.3 GB), and ``make clock-spread`` 135 s (1.6 GB).

Not run: global route, detailed route, extraction, flat timing on the tree
stage's database, the project's other checks and sign-off. The figures rest
on placement's estimate only, and on the routed wires of ``pass7`` the
spread grew. No second variant was run within the run's time limit, so the
lower delay threshold is untried.

Commit ``eb3fc1b`` applies the change to the main line (``git apply
runs/trial21/tree.patch`` on top of ``trial20``'s), and run ``pass9`` is
the first to route it. The lower delay threshold is not in it.
