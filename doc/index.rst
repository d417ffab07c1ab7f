Dirty-page tracking engine
==========================

The engine logs every write to one HBM3E stack in a dirty bitmap of one bit per 64 KB page and, on
command, copies the dirty pages coherently to the migration DMA. It is built in ASAP7 at 900 MHz and, since
release 1.3, as a 1 GHz speed grade in the same slot.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Document
     - Contents
   * - Specification (``spec.rst``)
     - Design, units, pipelines cycle by cycle, address map, clocking, resets, floorplan, and the
       derived sizes and margins
   * - Interface (``interface.rst``)
     - Ports, commands, stream formats, the hold contract, ordering and reset behaviour at the ports
   * - Integration (``integration.rst``)
     - Choosing a revision, pins, supplies, the clock tree, resets, partners' duties, scan test,
       SRAM views, power, the known fault and the hand-off views
   * - Design review (``design_review.rst``)
     - Findings of the plan's reviews, their fixes and the runs that cover them
   * - Protocol models (``models.rst``)
     - The protocol models, what they cover and their results
   * - Release history (``release_history.rst``)
     - Status, targets table and notes of releases 1.0, 1.1 and 1.2, as they stood at release 1.2
