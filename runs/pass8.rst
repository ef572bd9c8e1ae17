Main-line rebuild at afd235f, pass8
===================================

Run ``pass8`` rebuilt both levels from a clean clone of commit ``afd235f``
with ``make signoff NUM_CORES=10``, an empty build folder, on a new machine
that held none of the earlier builds. The commit carries the allocator
loop's own registers (commit ``1271ab8``, run record "Allocator loop from
registers of its own, trial"), placement's 85 ps setup margin at the top
and global route's 20 ps hold repair. The partition's build inputs equal
those of ``pass7``. The run started at 08:56.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - partition, synthesis to final
     - 2,297 s
     - 0 router violations
   * - partition sign-off, beside the top's flow
     - not timed
     - SIGNOFF PASS, the figures of ``pass7``
   * - top synthesis to scan stage
     - 1,603 s
     - 
   * - top tree stage
     - 2,626 s
     - setup -17.9 ps at SS, hold +12.1 ps at SS and +9.3 ps at FF on placement's wires
   * - top global route
     - 3,652 s
     - setup -1.3 ps, hold +9.2 ps at FF, 0 pins over the electrical limits, 1,265,640 um
   * - top detailed route
     - over 11,900 s
     - still running when the run was stopped at 15:10 (10,060 s in ``pass7``)

.. code-block:: text

   Clock tree built, after repair
     slow  setup WNS   -17.9 ps TNS    -145.1 ps  hold WNS    12.1 ps TNS       0.0 ps
     fast  setup WNS   260.5 ps TNS       0.0 ps  hold WNS     9.3 ps TNS       0.0 ps
   Global route, after repair
     slow  setup WNS    -1.3 ps TNS      -1.3 ps  hold WNS    21.7 ps TNS       0.0 ps
     fast  setup WNS   269.3 ps TNS       0.0 ps  hold WNS     9.2 ps TNS       0.0 ps
   Global route judged: setup WNS -1.3 ps, hold WNS 9.2 ps, 0 pins over the electrical limits

Partition
---------

.. code-block:: text

   SIGNOFF PASS fhr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the partition's sign-off equals that of ``pass7`` (setup
+12.4 ps at SS, hold +0.4 ps at FF, 20,626 cells synthesized, 41.6 mW at
TT), so its build repeats on a new machine from the same inputs.

Top
---

The tree stage read -17.9 ps of setup after its repair, against -0.1 ps
in ``trial19e`` on the same RTL in its earlier form, at 14 threads. At
global route the repair took setup to -1.3 ps (+3.4 ps in ``trial19e``
and -51.4 ps in ``pass7``). Global route's hold repair found 1,230
endpoints within its 20 ps margin at first, inserted 13 buffers and then
stopped (``RSZ-0064``) with +9.2 ps left at FF. The resizer stops there
when a further buffer would cost setup, which stood at -1.3 ps.

What was not run
----------------

The run was stopped during the top's detailed route. No routed or
extracted figure of the top, no views, no top sign-off and none of the
project's checks on the routed hierarchy came from this run. The partition
was signed off.

CI (``.ci/run`` in a clean clone with an empty home folder, beside this
run at the lowest priority) passed on commit ``d193e1b`` in 22.6 minutes.
