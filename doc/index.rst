========================
Leopon-HRU Documents
========================

The documents of the block are listed below in reading order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Content
   * - Leopon-HRU Highlight Recovery Unit (the specification)
     - The plan of the block: function, arithmetic to the bit, stripe
       control, clocking, floorplan, power grid and sign-off targets.
   * - Leopon-HRU Interface Specification
     - Ports, register map, settings commit, resets and the outcome of
       concurrent requests, complete enough to verify from.
   * - Leopon-HRU Integration Notes
     - What the SoC must provide and constrain at the top, power feed points
       and hand-off views.
   * - Leopon-HRU ECO 1: Recovered-Pixel Count
     - The plan of release 1.1's functional ECO on release 1.0's layout:
       the count, its RTL, the layout stage and its sign-off.
   * - Leopon-HRU Per-Stage Slack Table
     - Worst setup and hold slack of every pipeline stage on the signed-off
       layout, generated from it.
   * - Leopon-HRU Per-Stage Slack Table, 1.5 GHz Grade
     - The same table on the 1.5 GHz grade's layout at 666 ps, with a row
       for each class of clock-gate enable.
   * - Leopon-HRU Design Review
     - Faults found in the plan, their fixes and the tests and runs that
       cover them.
