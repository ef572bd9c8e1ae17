Garfish-FHR documents
=====================

Garfish-FHR routes eCPRI fronthaul streams from eight 25GbE ports to eight
baseband lanes. Start with the specification for the design and its
floorplan, and use the interface specification when you verify or integrate
the block.

* `Garfish-FHR specification <specification.rst>`_: the design, its floorplan, clocking and budgets.
* `Garfish-FHR interface specification <interface.rst>`_: ports, frame outcomes and registers, as you verify them.
* `Garfish-FHR design review <design_review.rst>`_: the faults found in the plan, their fixes and the runs that cover them.
* `Protocol models <protocol_models.rst>`_: the Murphi models of the credit and lock protocol and what they check.
* `Garfish-FHR integration notes <integration.rst>`_: what you need to place the block in the chip.
* `Garfish-FHR runs <../runs/runs.rst>`_: the table of runs and the records of the runs that decided something.
