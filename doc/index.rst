Fagnano-L2 documents
====================

The slice is described in three documents:

* `Slice specification <specification.rst>`_, the design with its
  pipeline, floorplan, clocking and budgets.
* `Slice interface <interface.rst>`_, what you see at the ports and
  registers.
* `Design review <design_review.rst>`_, the faults found in the plan and
  how each is covered.
