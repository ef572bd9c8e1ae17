ECO routing on the partition
============================

The top's ECO stage (``make top-eco``) met hold on run ``pass6``'s
extracted wires, but its detailed route took up the whole top (1.47
million violations 30% into the first pass) and was stopped. This
experiment asks, on a smaller database, whether a fresh session's detailed
route keeps the wiring of the nets that an ECO does not touch.

Set-up
------

Database: the partition's routed database ``7_2_route.odb``, whose stage
stamp equals that of the partition in runs ``pass6`` and ``pass7``
(commit ``65ced6d`` onwards, ten threads). Script
``runs/eco_routing/eco_route_test.tcl``, at two threads, in two variants
side by side:

* eight ``BUFx2`` buffers inserted on two-pin nets beside their loads, by
  odb, then detailed placement with every other cell locked, and the wires
  of the 16 touched nets destroyed;
* variant A: ``global_route -start_incremental`` and ``-end_incremental``
  with the partition's layer adjustment (0.25 on M2 to M5) set, so that
  every net has a guide, then ``detailed_route``;
* variant B: a full ``global_route``, then the guides of every net but the
  16 cleared (``dbNet clearGuides``), then ``detailed_route``.

Each result was written as DEF beside the original, and
``runs/eco_routing/compare_nets.py`` compared every net's routed
statements.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - wires in track assignment
     - 182,439
     - 52
   * - router violations after the first pass, at the end
     - 1, 0
     - 1, 0
   * - detailed route's time (two threads), peak memory
     - 1,211 s, 8.3 GB
     - 1,212 s, 8.1 GB
   * - nets whose wiring changed, of the 23,616 of the original
     - 8 (the buffers' input nets)
     - 8 (the buffers' input nets)
   * - new nets
     - 8
     - 8

.. code-block:: text

   A nets 23616 23624 changed 8 new 8 ['beat_data\\[17\\]', 'beat_data\\[18\\]', ... 'net4']
   B nets 23616 23624 changed 8 new 8 ['beat_data\\[17\\]', 'beat_data\\[18\\]', ... 'net4']

Both variants leave every untouched net's wiring as it was. The router's
time does not follow the size of the change: each pass visits the whole
die (pin access 5.5 minutes, then two passes of about 7 minutes each at two
threads), as for a full route of the partition.

What follows
------------

The top's failed ECO session, unlike variant A, set no global-route layer
adjustment before its incremental global route. Whether that made the
router take up the whole top was not established: the top's ECO was not
run again in this run. The top's ECO stage now sets the global-route
stage's adjustment and clears the guides of every net that it does not
touch (variant B), so that track assignment and the router see only the
touched nets. It stays outside the chain to GDS until it has routed a top.
