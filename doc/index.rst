Decoder documents
=================

The decoder matches the syndrome defects of four distance-7 surface-code
patches in ASAP7 at 800 MHz, with eight copies of one hardened tile and a
shared top.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Decoder specification <spec.rst>`_
     - function, clocks and resets, sizing, floorplan, clocking, power grid,
       timing budgets and test
   * - `Interface specification <interface.rst>`_
     - ports, registers and the outcome of requests that meet
   * - `Design review <design_review.rst>`_
     - the faults found in the plan, their fixes and the tests that cover
       them
   * - `Integration notes <integration.rst>`_
     - hand-off views, connection, start-up, power and test access
   * - `Verification <verification.rst>`_
     - reference model, testbench runs and the case file format
