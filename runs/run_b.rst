Run B: the chosen netlist through global route
==============================================

Run B took the 24-entry netlist (77,109 cells, commit a6e757c) through the floorplan, scan swap, placement and a global-route probe. Its first attempt, B1, repeated run A's overflow with the stage registers already under their pins. The cause was found in the route guides, and B2 (commit 51c1149) routed without overflow.

B1: placement and global route
------------------------------

Placement met the aim for placed timing::

    [INFO FLW-0203] 19099 scan flops stitched into 12 chains
    [INFO FLW-0010] placed at SS: worst slack -31.7 ps, total negative slack -220.7 ps

The two worst paths end at the tile sequencer's run register (from the payload queue's head valid) and at the allocator's pool end (a 34-bit sum of the committed pool base and size). Global placement ended at a routability inflation of 53% over 12,970 um2 of cells, which shows how little room the core leaves once scan has swapped 19,099 flops.

Global route overflowed more than run A::

    M4   3 /  0 /   85
    M5   0 /  8 / 2422
    M6  11 /  0 / 3755
    M7   0 /  3 /  116
    Total            6378
    [INFO FLW-0021] global route at SS: worst slack -277.6 ps, total negative slack -73118.9 ps

A count of overflow by 10 um bins put the M6 overflow over the two stage regions (x 120 to 140 um) and the M5 overflow in a column at x 140 to 150 um, just east of the corridor, over the whole height. The registers sat under their pins (bit 0 at x 106.13 um, its register at 106.16 um), yet the stage nets had 7.7 mm of M6 between them. Each stage-1 output also feeds the scan input of the next flop in its chain, and the chains were ordered by horizontal bands, so they hopped between the columns of a stage. The whole net is typed clock during global route to keep the bus on M5 to M7, so every hop had to run on M6, the only horizontal layer there. The M5 column held bus nets that no longer fitted the corridor: the 25% layer adjustment on M5 and M7 left the corridor with less than the bus and the straps need. 39 of the bus nets crossed x 142 to 150 um on M5.

B2: chains in bit order, M5 and M7 less reduced
-----------------------------------------------

The layout and congestion pictures of B2's global route are ``run_b_grt_layout.png`` and ``run_b_grt_congestion.png``.


The scan stitch now chains each stage in bit order, column by column, as one run of its chain, so that consecutive flops are in adjacent rows of one column. The layer adjustment stays 0.25 on M2, M3, M4 and M6 and is 0.10 on M5 and M7.

.. list-table::
   :header-rows: 1

   * - figure
     - B1
     - B2
   * - placed worst slack at SS
     - -31.7 ps
     - -62.1 ps
   * - placed total negative slack
     - -220.7 ps
     - -3,280.3 ps
   * - global-route overflow
     - 6,378
     - 0
   * - M6 guides of the bus nets
     - 16.0 mm
     - 8.6 mm
   * - worst slack on global-route parasitics (ideal clocks)
     - -277.6 ps
     - -346.7 ps

The placed slack of B2 is worse than B1's by 30 ps, which is the spread that the bounded setup repair of placement shows from one placement to the next. Global-route parasitics show much longer paths than placement. The worst runs from an unnamed select register through six buffers across the die (274 ps on one BUFx12f) to the AXI write master's 256-bit data multiplexer and its FIFO, 1,212 ps against 937 ps. The select is needed by every bit of the W data path, in the south-east, and is made next to the packing ring in the middle. A copy of that register near the AXI master is the RTL fix, not yet made.

Clock tree trials on B1
-----------------------

The clock tree builder splits each clock into a tree for the clock gates and macros and a tree for the registers. Probes on B1's placed database, without repair, gave:

.. list-table::
   :header-rows: 1

   * - tree
     - register arrivals (SS, placement parasitics)
     - worst setup slack
   * - stock, gates as ICGx1
     - gate pins at 341 ps, registers up to 720 ps
     - -329.9 ps
   * - stock, gates as ICGx4
     - 229 to 800 ps
     - -313.5 ps
   * - ICGx4, no insertion delay for gates and macros
     - 180 to 698 ps
     - -220.2 ps
   * - ICGx4, gates moved onto the register tree by level
     - 242 to 902 ps
     - -427.0 ps
   * - ICGx4, gates moved onto the register tree by measured arrival
     - 228 to 879 ps
     - -371.7 ps

The register tree (6,781 ungated registers) has five to six levels and clocks its registers at about 540 ps, while the 97 clock gates sit on a shallow tree of their own at about 300 ps and their subtrees add two or three levels. Moving each gate onto the register tree, at the net whose arrival plus the gate's own subtree matched the ungated median, did not narrow the spread, because arrivals moved again once the gates' old tree was removed and the cells were legalized. The flow uses the third variant for now. The spread of arrivals is the largest timing problem of the block, and its fix is open.

A first version of the stage attached the macro clock pins to leaf buffers found by name. The pattern also matched leaves of ``hclk`` and of gated nets, so an owner-record macro was clocked by ``hclk``. That version was stopped and never used for a result.
