Garfish-FHR documents
=====================

Garfish-FHR routes eCPRI fronthaul streams from eight 25GbE ports to eight
baseband lanes. Start with the specification for the design and its
floorplan, and use the interface specification when you verify or integrate
the block.

* `Garfish-FHR specification <specification.rst>`_ describes the design, its floorplan, clocking and budgets.
* `Garfish-FHR interface specification <interface.rst>`_ gives the ports, frame outcomes and registers as you verify them.
* `Garfish-FHR design review <design_review.rst>`_ lists the faults found in the plan, their fixes and the runs that cover them.
* `Protocol models <protocol_models.rst>`_ describes the Murphi models of the credit and lock protocol and what they check.
* `Garfish-FHR integration notes <integration.rst>`_ gives what you need to place the block in the chip.
* `Garfish-FHR runs <../runs/runs.rst>`_ holds the table of runs and the records of the runs that decided something.
