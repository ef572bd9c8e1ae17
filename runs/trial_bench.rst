Trial bench and mutants
=======================

The self-checking testbench runs twelve times on the RTL of both levels
(``signoff run ... --only lock,design,bench,mutants``). The figures below
come from the run on commit ``0658014`` in a clean clone, as CI runs it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - ``bench_port_rate_min``
     - 0.4337 beats per core cycle
     - at least 0.43
   * - ``bench_lost_beats``
     - 0
     - 0
   * - ``bench_mac_stall_cycles``
     - 0
     - 0
   * - ``bench_hotspot_lane_rate``
     - 1.0 beats per core cycle
     - at least 1.0
   * - ``bench_xbar_latency_max``
     - 5 cycles
     - at most 8
   * - ``bench_single_carrier_lane_rate``
     - 0.4844 beats per core cycle
     - stated as about 0.47, not bounded

Surviving mutants
-----------------

The first mutant run of the top caught 22 of 30 mutants over all modules,
against the bar of 26, and 16 of 20 in control logic. The survivors sat in
logic that exists once per queue, per carrier or per input, such as the
"credit above zero" flag of lane 1 carrier 6 and the lock check of lane 6
carrier 13. The bench had exercised credits and locks on a few queues only.
Three runs were added: ``queues`` (lock contention and credit exhaustion on
all 128 queues, with CREDIT and LOCK read back), ``carriers`` (all 16
carriers on every lane, with stalls) and ``frames`` (payload sizes 0 to 16
on each port, partial configuration commands and a clear of all counters).
``workload`` now requires LAT_MAX to equal 5 without contention and 0
right after a clear.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``fhr_top``
     - all modules
     - 22 of 30
     - 28 of 30
   * - ``fhr_top``
     - control logic
     - 16 of 20
     - 20 of 20
   * - ``fhr_port``
     - all modules
     - 28 of 30
     - 30 of 30
   * - ``fhr_port``
     - control logic
     - 14 of 20
     - 20 of 20

Two survivors remain at the top. A reset synchronizer whose ``test_mode``
input is stuck at 1 releases the MAC reset two cycles early, which the
interface specification allows ("a few cycles later"). A queue manager whose
round robin between carriers becomes a fixed priority still sends a beat
every cycle, and the interface specification states no fairness between the
carriers of one lane. Both stay as survivors. The second one shows a gap in
the specification, which states no bound on how long a waiting carrier can
be passed over.

Known weakness
--------------

A lane fed from a single carrier leaves one idle cycle after the first beat
of a message, because the queue manager passes that beat straight to the
lane and reads the next one from its bank. The ``burst`` run therefore counts
back-to-back beats from the second beat of the burst. The requirement of one
beat per cycle applies with three or more carriers waiting, and is met.
