Run C: clock tree and routing of run B2's placement
===================================================

Run C continues run B2's placement (identical when placed again, at 8 threads) through the clock tree and global route with repair. C1 ran on the flow of commit d18ee1b and stopped in global route. C2 adds the scan enable's buffer tree and types the clock tree's nets as signals during global route. Timing below is at SS with the FF corner loaded for hold, on placement or global-route estimates.

Clock tree
----------

The tree is the tree builder's, with RVT buffers (BUFx4 to BUFx12), wires estimated on M5, clock gates resized from ICGx1 to ICGx4, and no insertion delay for gates and macros (see the trials in ``run_b.rst``)::

    [INFO FLW-0032] tree built: worst setup slack -307.3 ps, worst hold slack -380.4 ps
    [INFO RSZ-0094] Found 2893 endpoints with setup violations.
    [INFO RSZ-0046] Found 9627 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4358 hold buffers.
    [WARNING FLW-0035] hold repair stopped: RSZ-0060
    [INFO FLW-0033] after repair: worst setup slack -266.2 ps, total -93787.8 ps, worst hold slack -354.2 ps

C2, with the scan enable buffered ahead of the tree (842 buffers)::

    [INFO FLW-0032] tree built: worst setup slack -334.8 ps, worst hold slack -343.2 ps
    [INFO RSZ-0094] Found 3062 endpoints with setup violations.
    [INFO RSZ-0046] Found 9233 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4403 hold buffers.
    [INFO FLW-0033] after repair: worst setup slack -282.7 ps, total -86369.4 ps, worst hold slack -331.7 ps

In C1 the register arrivals of ``clk`` spread from 181 ps (``passthru.l2rtn_out[336]_reg``) to 809 ps (``front.packer.write_beat[0][179]_reg``). On the same tree built over run B1's placement, the arrivals split by kind:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - 10th percentile
     - median
     - 90th percentile
   * - ``clk``, ungated
     - 6,781
     - 389 ps
     - 409 ps
     - 440 ps
   * - ``clk`` and ``hclk``, behind a clock gate
     - 11,688
     - 543 ps
     - 609 ps
     - 638 ps
   * - ``hclk``, ungated
     - 644
     - 213 ps
     - 219 ps
     - 223 ps

Registers behind the 98 clock gates are clocked about 200 ps after the ungated ones, because each gate's own subtree adds two or three levels below a gate that sits as deep as an ungated register. The first run of the stage stopped when hold repair reached its buffer bound (21,787 buffers at a quarter of the cells) with most of the 9,627 misses left, which is what the spread produces. The bound is now 5% of the cells, and the stage goes on with the misses reported.

A chain of delay buffers ahead of the ungated registers' tree was tried on the same database. The highest buffer whose subtree holds only registers is a leaf buffer, since gates and registers share every branch above the leaves, so one chain cannot delay the ungated registers alone. Balancing the gated subtrees inside the tree builder, or giving the gates a tree whose depth allows for their subtrees, is the open fix.

Global route
------------

C1 restricted every net typed clock to M5 to M7, the bus nets and the clock tree's 400 nets alike. Global route still overflowed after twenty rounds of rip-up and was stopped after about 30 minutes. The bus alone had routed cleanly there in run B2. The clock tree's nets are now typed as signals while they are globally routed.

The second attempt, with that change, overflowed again and was stopped after ten more rounds. Its log named the cause::

    [WARNING GRT-0281] Net scan_en has a large fanout of 19198 terminals.

The scan enable is held at 0 by case analysis in the functional constraints, so placement's repair never buffered it, and the global-route probe of run B2 had skipped it as a large-fanout net. The clock tree stage now releases the case analysis for one ``repair_design``, which built a tree of 842 buffers, and sets it again.

The third attempt (C2, on the flow of the commit that adds this record) still ended with congestion, and the stage stopped as it should::

    M4              622233        240689           38.68%             2 /  0 / 60
    M5              868820        307987           35.45%             0 /  5 / 175
    M6              622425        239311           38.45%             8 /  0 / 2908
    M7              867326        137239           15.82%             0 /  2 / 12
    Total          4316969       1625971           37.66%            10 /  7 / 3155
    [ERROR GRT-0116] Global routing finished with congestion.

A diagnostic global route of the same database with congestion allowed (3 rounds, outside the flow) gave 2,008 overflows, binned by 10 um:

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - overflow
   * - M6
     - north stage region, x 100 to 150 um, y 140 to 154 um
     - about 750
   * - M6
     - south stage region, x 100 to 140 um, y 0 to 20 um
     - about 420
   * - M5
     - the packing ring's pin channel, x 100 to 110 um, y 30 to 100 um
     - about 210

The congestion picture of the diagnostic route (``run_c2_grt_congestion.png``, layout in ``run_c2_grt_layout.png``) shows the same three places. The overflow is back where run B1 had it, over the stage regions, but from other nets. In run B2 the stage flops had no clock tree and no scan enable to reach, because global route skipped both as large-fanout nets. Now the clock leaves, the scan enable's new tree and the hold buffers reach 1,104 flops stacked one a row in 35 um wide regions, between the vias of the bus on M5 and M7, and their horizontal wiring crowds M6. The M5 overflow lies in the packing ring's pin channel, where the macro pins face each other, and its cause was not traced.

A second diagnostic route with M6 kept at 0.10 instead of 0.25 (also outside the flow, 3 rounds) gave 1,099 overflows (M5 327, M6 707, M7 65) against 2,008, so track capacity alone does not clear the stage regions.

The fixes for the next run are a lower density and a taller region for each stage, so that clock and scan enable can reach their columns from the side, and the register-tree balance described above, which would remove most of the 4,403 hold buffers. Detailed route, fill, the GDS, the views and a whole ``signoff run`` were therefore not reached in this run.

Figures before and after the changes of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - C1
     - C2
   * - buffers on the scan enable
     - 0
     - 842
   * - worst setup slack after the tree and repair
     - -266.2 ps
     - -282.7 ps
   * - total negative slack
     - -93.8 ns
     - -86.4 ns
   * - worst hold slack after bounded repair
     - -354.2 ps
     - -331.7 ps
   * - hold buffers
     - 4,358
     - 4,403
   * - global route
     - stopped, not converging
     - 3,155 overflows, stage failed
