Garfish-FHR documents
=====================

Garfish-FHR routes eCPRI fronthaul streams from eight 25GbE ports to eight
baseband lanes. Start with the specification for the design and its floorplan,
and use the interface specification when you verify or integrate the block.

.. toctree::
   :maxdepth: 1

   specification
   interface
   design_review
   protocol_models
   integration

Run records are kept in the ``runs`` folder of the repository, beside the
table of runs, and are added as the flow produces them.
