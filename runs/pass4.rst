Partition sign-off on the new bench
===================================

Run ``pass4`` started a full pass from a clean clone of commit ``353b7b1``
at eight threads. It built the partition to GDS and stopped the top in its
clock tree stage to free the machine. The partition's RTL and flow are those
of ``b7505aa``, because among the partition's files later commits change
only the top-level scan count in the package. The top's later trials
(``trial7`` and ``trial8``) used this partition's views.

The partition routed with 0 router violations. The final report of its
flow read setup +9.9 ps at SS and hold +0.1 ps at FF.

Sign-off
--------

The partition's bench changed after ``pass3``: the top's ingress slices
now stand between the bench and the partition's ``rx_tready``, and a
partition-alone bench (``tb/fhr_port_tb.sv``) checks that ready's edges.
``signoff run signoff/fhr_port.toml -j 4 --record`` was run on this
partition's database from a clone of commit ``57db816``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1555 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS fhr_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass3``
     - ``pass4``
   * - setup at SS
     - +8.7 ps
     - +12.4 ps
   * - hold at FF
     - +4.6 ps
     - +0.4 ps
   * - die area (goal 12,900 um2)
     - 12,899.5 um2
     - 12,849 um2
   * - power at TT
     - 41.6 mW
     - 41.6 mW
   * - mutants, all and control
     - 30 of 30, 20 of 20 (old bench)
     - 30 of 30, 20 of 20 (the survivor of the top's bench caught by the partition-alone bench)

The lock check was not applicable in that clone, which stands outside the
project's folder tree. ``runs/signoff.csv`` takes this run's figures. The
partition's hold margin of 0.4 ps at FF is thinner than in ``pass3``.
Flat timing was not run on this partition.
