Run G: whole pass with the port buffers placed and the scan enable buffered
==========================================================================

Run G is ``make signoff`` from a clean clone of commit c7c241a beside the locked limits, with ``build/`` empty, at ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``. Against run F it puts the port buffers in before the timing-driven global placement, stitches the chains by position again (run E's order), and carries the packer's waiver on full records (commit 4621aea, design review R3-2). The first placement showed the scan enable on one net of 19,855 pins, so the run was stopped in the clock tree stage, and the placement stage was run again from commit db3c991, which repairs that net. Synthesis, floorplan and the scan swap were kept, since their inputs had not changed.

Placement
---------

::

    [INFO RSZ-0027] Inserted 449 BUFx4_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 335 BUFx4_ASAP7_75t_R output buffers.
    [INFO GPL-0042] Number of overflowed tiles: 5283 (4.39%)
    [INFO GPL-0061] Total non-inflated area:     14899.807 um^2 (+14.42%)
    [INFO FLW-0203] 19732 scan flops stitched into 12 chains
    [INFO RSZ-0027] Inserted 12 BUFx4_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 12 BUFx4_ASAP7_75t_R output buffers.
    [INFO RSZ-0038] Inserted 359 buffers in 21 nets.
    [INFO FLW-0010] placed at SS: worst slack -47.4 ps, total negative slack -408.9 ps

The mode's SDC holds ``scan_en`` at 0 by case analysis, and repair passes over a constant net, so in run E and run F the scan enable reached all 19,855 of its pins on one unbuffered net, which global route then routed whole. Lifted for the electrical repair, the net took 359 buffers. The global placer's routability estimate saw more overflowed tiles than in run F (4.39% against 3.85%) with the port buffers among the cells, but the placed wirelength fell: half-perimeter wirelength after legalization 667,638 um, against 737,424 um in run E and 817,361 um in run F. A global route of the first placement (a probe at 4 threads outside ``make``, with the nets of over 1,000 pins left out, which are the clocks and that scan enable) had no overflow and 891,076 um of wire.

Clock tree
----------

::

    [INFO FLW-0045] clk: 1050 buffers balance the ungated sinks
    [INFO FLW-0046] after balance and legalization: clk  ungated 7030: 551 / 560 / 571 ps  gated 11559: 515 / 567 / 620 ps
    [INFO FLW-0032] tree built: worst setup slack -357.6 ps, worst hold slack -118.1 ps
    [INFO RSZ-0046] Found 7111 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4588 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    [INFO FLW-0033] after repair: worst setup slack -255.3 ps, total -35374.9 ps, worst hold slack -66.5 ps

With the chains by position, 7,111 endpoints failed hold after the tree (run F 3,158), and the repair stopped at its bound of 4,588 buffers. Setup after the tree and its repair is -255.3 ps (run E -544.9 ps, run F -589.3 ps), with a total of -35.4 ns (run E -279.0 ns).

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              556766        268076           48.15%             1 /  0 /  1
    M3              832125        489193           58.79%             0 /  1 / 16
    M4              652695        290811           44.56%             2 /  0 / 39
    M5              879275        389567           44.31%             2 /  5 / 354
    M6              826617        319674           38.67%             9 /  0 / 4368
    M7              836921        173416           20.72%             1 /  3 / 111
    Total          4584399       1930737           42.12%            15 /  9 / 4889
    [INFO GRT-0018] Total wirelength: 1331761 um
    [INFO FLW-0040] global route: worst setup slack -1089.7 ps, total -1365917.3 ps, worst hold slack -228.8 ps
    [INFO RSZ-0034] Found 793 slew violations.
    [INFO RSZ-0038] Inserted 1887 buffers in 792 nets.

Overflow fell from run E's 6,308 to 4,889 and the wirelength from 1,403,873 um to 1,331,761 um, and setup on global-route parasitics from -2416.3 ps to -1089.7 ps, but M6 still holds 4,368 of the overflows. The congestion map (``run_g_grt_congestion.png``, drawn from a global route of run G's clock-tree database with the stage's own settings, at 4 threads outside ``make``, which gave the same totals) shows them in three places. The rows beside both ``l2rtn`` stage regions take most: the stage flops of the bus need horizontal tracks at their pins, and the regions' neighbours are the allocator's and the packer's logic. The channel between the two columns of packing-ring macros is red along its length, and the west queue macros' pin edges are red at their south ends, where the payload queue's landing registers and the compressor's data ports meet (``front.payload_queue.head.landing_data`` and ``cmp_data`` are the nets named most often in the congestion report). The first placement, routed without its clock nets and scan enable, had none of these, so they come with the clock tree and its buffers, of which 5,737 stand in the rows after the tree (1,149 balance buffers and 4,588 hold buffers).

The electrical repair after global route inserted 1,887 buffers and resized 277 cells. The legalization after it failed within 40 x 20 um and passed within 150 x 75 um, with a largest move of 47.5 um. The incremental global route that followed ran on one thread for 2 hours 35 minutes without a line in the log. Stack samples showed it in ``GlobalRouter::updateDirtyRoutes``, alternately collecting the nets near an overflow and maze-routing them again, so each batch of rerouted nets brought the congestion rounds back. The run was stopped there by hand, 4 hours 50 minutes after its start, and nothing after it ran.

Change that followed
--------------------

The route stage now routes the whole design again after the electrical repair, with the same 30 congestion rounds, in place of the incremental route (commit 25ce3df). A probe ran that stage script at 4 threads on run G's clock-tree database with the repair left out, so that only the script and the time of the second route were tested: the first route repeated run G's figures exactly (4,889 overflows, -1089.7 ps), and the second took 18 minutes 36 seconds and gave 5,061 overflows and -1200.5 ps on the unrepaired netlist. The next run therefore reaches detailed route about 21 minutes after its repair ends.

Not run
-------

Detailed route, fill, GDS, the hand-off views, the project's own checks and ``signoff run``. The denser grid's static drop, the macro placement fix and the port and scan-enable buffers are therefore still not judged by sign-off, and run E's sign-off figures stand in the README. No database of this run is committed.

The worst path at global route, before the electrical repair, runs from the allocator's bypass-queue read pointer to the AXI master's data register (a timing run on the database of the congestion map)::

    40   92.4  212.2  118.6  900.9 v place11074/Y (BUFx5_ASAP7_75t_R)
     1   10.6  323.6  464.5 1365.5 ^ _074798_/Y (NAND2x1_ASAP7_75t_R)
     1   37.5  316.3  186.2 1551.7 ^ _074799_/Y (OA211x2_ASAP7_75t_R)
     1   17.9  280.6  275.5 1827.1 ^ _074803_/Y (OR3x1_ASAP7_75t_R)
     1   33.1  530.4  284.0 2111.1 ^ _074811_/Y (AND3x1_ASAP7_75t_R)
                            2470.6   data arrival time
                            -1089.7   slack (VIOLATED)

Single-strength gates drive 10 to 37 fF of routed wire with slews of 280 to 530 ps, from the bypass queue beside the allocator to the write-data register at the east edge, so the miss is mostly electrical, which the repair that follows addresses. The ``hclk`` crossing from ``cdc.reset_sync.second_reg`` misses its one-period bound by 454.7 ps the same way (an INVx3 drives a long wire with 419.7 ps of delay).
