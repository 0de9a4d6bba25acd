Purslane-URE documents
======================

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - document
     - file
     - contents
   * - specification
     - ``specification.rst``
     - the design, its floorplan, clocking, power and targets
   * - interface document
     - ``interface.rst``
     - ports, link protocols, registers and outcomes
   * - integration notes
     - ``integration.rst``
     - what the chip provides and receives, and the software sequence
   * - design review
     - ``design_review.rst``
     - faults found in the architecture, their fixes and coverage
