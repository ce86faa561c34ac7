Run A: first placement and global route
=======================================

Run A took the first netlist (32 pending-write entries, 79,104 cells) through the floorplan, the power grid, the scan swap, placement with scan stitching, and a probing global route, on the flow of commit 335dd35. It decided the floorplan's first cut and showed that the ``l2rtn`` stage registers must be arranged under their pins.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 249.7 x 156.1 um
   * - core
     - 247.5 x 153.9 um, aspect 1.600
   * - utilization (synthesized cells over the core outside macros)
     - 47.9%

The layout picture (``run_a_grt_layout.png``) shows the macros as planned: the tile and payload queues in the west columns, the two facing pairs of packing buffers in the middle, the header cache in the north-east and the owner records in the south-east, with the ``l2rtn`` stage regions along the north and south edges.

Placement
---------

Placed timing at SS, with scan flops, clock gates, 5% derates and 28 ps of setup uncertainty, on ideal clocks::

    placed at SS: worst slack -47.8 ps, total negative slack -1068.0 ps

The worst paths end at the tile sequencer's run register, from the payload queue's head (-47.8 ps), at the allocator's pool check from the release compare (-46.2 ps), at the sequencer's chunk lead bytes, at the packer's fill count and tile header line, and at the allocator's 34-bit head adder. The early sign-off run on the placed database passed the lock, placement, sdc, constrained and exceptions checks, and the project's floorplan check passed.

Global route
------------

.. list-table::
   :header-rows: 1

   * - layer
     - overflow
   * - M4
     - 121
   * - M5
     - 491
   * - M6
     - 4,154
   * - M7
     - 117
   * - total
     - 4,883

Worst slack on global-route parasitics was -568.9 ps. The congestion picture (``run_a_grt_congestion.png``) puts the overflow in two patches at the east ends of the north and south stage regions, where the ``l2rtn`` corridor meets the edges. Placement had scattered each stage's 552 registers over its region, so every bus net jogged east or west on M6 to reach its register and again to reach the pin, and 552 such jogs share a band a few rows high. The bus itself used 47.5 mm of M5 and 38.1 mm of M7.

The fix, now in ``flow/pnr/place.tcl``, arranges each stage's registers one bit a row, column by column, so that bit i of both stages shares the x of its pins and the nets run straight. A global route of an intermediate netlist with this arrangement gave no overflow. Run B checks it on the chosen netlist.
