Full rebuild at 1ef2441
=======================

Run ``pass5`` rebuilt both levels from a clean clone of commit ``1ef2441``
with an empty build folder, at ten threads (``NUM_CORES=10 make route``),
on a new machine that held none of the earlier builds. It shows whether the
flow's results repeat from committed files alone.

The partition
-------------

The partition's stages took 16 minutes from synthesis to GDS (detailed
route 526 s). Its flow's final report matches run ``pass4`` to the
tenth of a picosecond:

.. code-block:: text

     slow  setup WNS     9.9 ps TNS       0.0 ps  hold WNS     7.2 ps TNS       0.0 ps
     fast  setup WNS    97.8 ps TNS       0.0 ps  hold WNS     0.1 ps TNS       0.0 ps

``signoff run signoff/fhr_port.toml -j 4 --record`` on this build passed
in 19 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 118 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 1118 s
   SIGNOFF PASS fhr_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures (setup +12.4 ps at SS, hold +0.4 ps at FF, 20,626 cells at
synthesis, 12,849 um2, 41.6 mW at TT) equal those of ``pass4``, so
``runs/signoff.csv`` is unchanged.

The top
-------

The top's stages up to global route took 47 minutes (the tree stage
1,352 s), and the run stopped at global route's judgement with the same
figures as ``trial15``, which was built at four threads:

.. code-block:: text

   Balance pass 7: registers from 642.1 to 690.9 ps at SS, target 671.0 ps, 0 delay buffers
   Register clock slew at SS: worst 152.4 ps, 32 pins over 60 ps
   [INFO GRT-0018] Total wirelength: 1265629 um
   Global route judged: setup WNS -58.2 ps, hold WNS 12.0 ps, 0 pins over the electrical limits

The global-route stage's stamp was then written by hand from its kept
database, without running it again, and detailed route started at ten
threads. Detailed route was still in its guide-tile iterations with one
router violation when this record was written.

Not run in this record: the top's detailed route to its end, its final
stage, extraction and sign-off, ``make views``, flat timing, the scan
shift simulations, ``make four-state`` and ``make vt-share``.
