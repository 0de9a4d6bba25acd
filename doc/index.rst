Purslane-URE documents
======================

.. toctree::
   :maxdepth: 2
   :hidden:

   specification
   interface
   integration
   shift_mode
   design_review
   model
   verification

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
   * - integration guide
     - ``integration.rst``
     - what the chip provides and receives, the pins, power and the software
       sequence
   * - shift and capture guide
     - ``shift_mode.rst``
     - test mode, scan chains, shift timing and shift power
   * - design review
     - ``design_review.rst``
     - faults found in the architecture, their fixes and the checks that
       show them
   * - protocol models
     - ``model.rst``
     - the Murphi models, their results and counterexamples
   * - verification results and known misses
     - ``verification.rst``
     - the results of releases 1.0 and 1.1, the surviving mutants and their
       proofs, and every known miss
