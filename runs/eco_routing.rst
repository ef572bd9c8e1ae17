ECO routing on the partition
============================

The top's ECO stage (``make top-eco``) met hold on run ``pass6``'s
extracted wires, but its detailed route took up the whole top (1.47
million violations 30% into the first pass) and was stopped. This run
tests on a smaller database whether the detailed route of a fresh session
keeps the wiring of the nets that an ECO does not touch.

Set-up
------

The run started from the partition's routed database ``7_2_route.odb``,
whose stage stamp equals that of the partition in runs ``pass6`` and
``pass7`` (commit ``65ced6d`` onwards, ten threads). The script
``runs/eco_routing/eco_route_test.tcl`` ran at two threads, in two variants
side by side:

* In both, eight ``BUFx2`` buffers are inserted by odb on two-pin nets
  beside their loads. Detailed placement follows with all other cells
  locked, and the wires of the 16 touched nets are destroyed.
* Variant A runs ``global_route -start_incremental`` and
  ``-end_incremental`` with the partition's layer adjustment (0.25 on M2 to
  M5) set, so that every net has a guide, and then ``detailed_route``.
* Variant B runs a full ``global_route``, clears the guides of all nets but
  the 16 (``dbNet clearGuides``), and then runs ``detailed_route``.

Each result was written as DEF beside the original, and
``runs/eco_routing/compare_nets.py`` compared the routed statements of each
net.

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

Both variants leave the wiring of every untouched net as it was. The
router's time does not follow the size of the change, because each pass
visits the whole die (pin access 5.5 minutes, then two passes of about
7 minutes each at two threads), as for a full route of the partition.

What follows
------------

The top's failed ECO session, unlike variant A, set no global-route layer
adjustment before its incremental global route. Whether that made the
router take up the whole top was not established, because the top's ECO
was not run again in this run. The top's ECO stage now sets the adjustment
of the global-route stage and clears the guides of all nets that it does
not touch (variant B). Track assignment and the router then see only the
touched nets. It stays outside the chain to GDS until it has routed a top.

Extraction before the route
---------------------------

The top's ECO session, unlike both variants, extracted the routed wires
before its repair and route. ``runs/eco_routing/extraction_test.tcl`` ran
on the partition's routed database of run ``pass8`` (the same stage stamp
as above) at one thread. It wrote the nets as DEF, ran
``extract_parasitics`` as the ECO does, wrote them again, and then ran one
pass of ``detailed_route`` with no change to the design.

.. code-block:: text

   [INFO RCX-0045] Extract 23616 nets, 222293 rsegs, 222293 caps, 308663 ccs
   extracted nets 23616 23616 changed 23597 new 0
   routed statements 463,379 before, 58,100 after; patches (RECT) 36,464 before, 0 after
       Completing 30% with 294268 violations.
       Completing 100% with 752992 violations.

Extraction rewrote the wiring of 23,597 of the 23,616 nets into long paths
and dropped every patch that the router had added. The router then found
752,992 violations at the end of its first pass, against one in the
variants above, in which the session did not extract. This matches the
top's ECO in ``pass6``. The run was stopped after that pass.

The top's ECO stage now extracts in a session of its own
(``flow/fhr_top/eco_extract.tcl``) that writes the SPEF and is never
saved, and the ECO session reads the routed database afresh with that
SPEF. The partition's ECO already kept its extraction out of the saved
database, because its swaps are applied in a second session. The top's
stage has not yet routed a top.
