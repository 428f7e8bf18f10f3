Fagnano-L2 documents
====================

The slice is described in five documents:

* `Slice specification <specification.rst>`_, the design with its
  pipeline, floorplan, clocking, budgets and verification.
* `Slice interface <interface.rst>`_, what you see at the ports and
  registers.
* `Protocol models <protocol_models.rst>`_, the Murphi models of the
  ordering and replay rules, with their results.
* `Design review <design_review.rst>`_, the faults found in the plan and
  how each is covered.
* `Hand-off views <handoff.rst>`_, the views that chip integration takes
  and how they are made.
