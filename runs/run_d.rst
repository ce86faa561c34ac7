Run D: first pass to GDS and sign-off
=====================================

Run D is the first attempt at the whole flow, from the 24-entry netlist through the clock tree and routing towards the GDS, the hand-off views and a whole ``signoff run``. It ended in the first rounds of detailed route. It keeps the synthesis and scan netlists of run B (commit a6e757c's RTL) and changes the floorplan and the clock tree after run C. Its first three attempts stopped in the clock tree stage (D1 and D2 on commit b9873f2, D3 on 9d7bfa9), and D4 went on, with the clock tree of commit eb4536c, the global route of 87fda80 and the detailed route of a3ccd7b. All ran ``make signoff`` at 8 threads.

Floorplan and placement
-----------------------

Global route after the clock tree overflowed M6 over the ``l2rtn`` stage regions in run C2. The bus takes every vertical track of the corridor on M5 and M7, so each stage flop's clock, scan enable and scan chain need horizontal tracks within its region, and ten rows gave too few. The regions are now sized at a density of 0.20 instead of 0.45::

    [INFO FLW-0003] passthru_stage_1: 552 registers in 35.33 x 22.95 um
    [INFO FLW-0003] passthru_stage_2: 552 registers in 35.33 x 22.95 um

The M5 overflow of run C2 lay in the pin channel of the packing pair, whose east macro has its pins on the corridor's west edge. That channel is now 16 um wide. The west macros of both pairs moved 6 um west, and the other macros did not move.

Placement at SS in D1 (density 0.60), on ideal clocks::

    [INFO FLW-0010] placed at SS: worst slack -24.2 ps, total negative slack -298.7 ps

Clock tree
----------

The tree builder still clocks registers behind the 98 clock gates two or three levels after the ungated registers. After the tree is built, each group of ungated sinks on a leaf net now gets a chain of its own, a buffer that drives the group and delay cells ahead of it, grown one cell a round until the group's median arrival is within 20 ps of the gated registers' median. Clock gates and buffers on the same leaf keep their arrival. The macros' clock pins are taken off the clock before the tree is built and hung on the nearest leaf net of the register tree afterwards, with a chain driven from beside the pin.

Arrivals at SS in D1, on placement parasitics (10th percentile, median and 90th percentile)::

    [INFO FLW-0044] before balance: clk  ungated 6805: 390 / 406 / 431 ps  gated 11151: 547 / 596 / 711 ps
    [INFO FLW-0045] clk: 1056 buffers balance the ungated sinks
    [INFO FLW-0045] hclk: 99 buffers balance the ungated sinks
    [INFO FLW-0046] after balance and legalization: clk  ungated 6805: 574 / 583 / 593 ps  gated 11151: 538 / 589 / 700 ps
    [INFO FLW-0046] after balance and legalization: hclk  ungated 644: 384 / 388 / 394 ps  gated 537: 388 / 394 / 396 ps

The ungated ``clk`` sinks include the 24 macro clock pins.

D1 to D3
--------

D1 placed at a density of 0.60. The tree was built and balanced as above, but legalizing after repair failed::

    [INFO FLW-0032] tree built: worst setup slack -373.9 ps, worst hold slack -315.4 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 80 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 642 instances:
    [ERROR DPL-0036] Detailed placement failed.

The cells that found no site were the allocator's queue registers (``alloc.queue_fields``, ``alloc.bypass_queue_fields``, 267 of them), the header cache's pending data, and the hold buffers, repair buffers and gated-subtree buffers among them. The register arrays had been placed at the density limit, and the balance chains, the subtree buffers and the repair cells left no room within the legalizer's default reach of about 27 um.

D2 let the legalizer move cells up to 100 um and let hold repair break setup, since hold repair held to setup had stopped after 80 buffers. Hold repair then reached its bound of 4,446 buffers, but the stage ended at::

    [INFO FLW-0033] after repair: worst setup slack -1742.4 ps, total -1017840.8 ps, worst hold slack -224.9 ps

The worst path runs through six HB4xp67 hold cells of 170 to 370 ps each, on a path that already failed setup, and a leaf buffer of the clock (``clkbuf_leaf_159_clk``) that the legalizer had moved far from its loads took 356 ps. D2 was stopped at the start of global route.

D3 placed at a density of 0.55, let the legalizer reach 40 um after repair, and kept hold repair to setup::

    [INFO FLW-0010] placed at SS: worst slack -51.2 ps, total negative slack -803.8 ps
    [INFO FLW-0046] after balance and legalization: clk  ungated 6805: 582 / 594 / 608 ps  gated 11151: 545 / 596 / 623 ps
    [INFO FLW-0032] tree built: worst setup slack -291.3 ps, worst hold slack -156.3 ps
    [INFO RSZ-0032] Inserted 4446 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 32 instances:

The 90th percentile of the gated registers fell from 700 to 623 ps with the lower density. Hold repair now reached its bound, and 32 cells (24 of them allocator queue registers) still found no site within 40 um. D4 keeps that reach and retries with 150 um only when it fails, so that only the cells without a nearer site move further.

Clock gate cloning (probe)
--------------------------

A probe outside the flow split each clock gate into copies of at most 24 sinks each (430 copies of 98 gates), each placed among its sinks, before the tree was built. The gated registers' median arrival fell only from 596 to 552 ps, since each copy still sits at the depth of a leaf and drives its sinks through a buffer level. The probe then failed to legalize the copies, and cloning was not taken into the flow.

D4: clock tree
--------------

D4 legalized after repair within 150 um, on its second try::

    [INFO RSZ-0032] Inserted 4446 hold buffers.
    [WARNING FLW-0048] legalizing within 40 20 um failed (DPL-0036), tried again within 150 75 um
    [INFO FLW-0033] after repair: worst setup slack -424.5 ps, total -97866.5 ps, worst hold slack -64.5 ps

Hold improved from -156.3 ps at the built tree to -64.5 ps. The worst setup path starts at the allocator's grant pointer (``alloc.grant_pointer[0]_reg``), whose fanout through three buffers and a NAND2 takes 570 ps before the queue registers' field logic, and ends at a queue register behind a clock gate. The gating checks of run D's probes (enables from about 900 ps of logic, against a gate clock about 190 ps ahead of the launching registers) stay among the worst paths.

D4: global route
----------------

With the tree's non-default rules, global route disabled one net's rule after every ten rounds of rip-up and had not ended after 25 minutes. The rules are now removed before global route, and the route ends with its overflow::

    M4              620769        296309           47.73%             5 /  0 / 1724
    M5              868000        444250           51.18%             1 /  7 / 1086
    M6              622425        311645           50.07%             9 /  0 / 8945
    Total          4312559       2021188           46.87%            22 / 10 / 12219
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO FLW-0040] global route: worst setup slack -1395.2 ps, total -1590582.4 ps, worst hold slack -306.9 ps

That is four times run C2's overflow, at a lower placement density and with taller stage regions. Repair on the congested route (``repair_design``, 89,927 nets to check) made no progress in 15 minutes and was stopped, so the stage now goes on without repair, and detailed route is bounded at six rounds, so that the run reaches the GDS and sign-off.

The congestion map of the global route (``run_d4_grt_congestion.png``, layout in ``run_d4_grt_layout.png``) shows the overflow in three places. The largest is over the north half of the header cache's west macro and the channel beside it, where M6 is full. The layout picture shows why: the allocator's logic lies in two parts, a band along the north edge between the AHB registers, the north stage region and the header cache, and the south-east beside the owner records, so its wires cross the header cache on M6. The second place is around both stage regions, which now stand seven columns wide, and the third a horizontal band between the header cache and the owner records (allocator and AXI master). A lower density alone did not spread this, and it added 10 ps to the placed slack. The next fix is placement guidance for the allocator (a region or soft fence beside the owner records and header cache), so that its two parts are not pulled apart by the north-edge pins and the header cache.

Clock reports after the tree
----------------------------

``flow/scripts/clock_report.tcl`` was run on the tree stage's database at each corner, on placement parasitics, outside ``make`` while detailed route ran. ``report_clock_skew`` gives for ``clk``:

.. list-table::
   :header-rows: 1

   * - corner
     - latest register
     - earliest register
     - setup skew
   * - SS
     - 628.6 ps (``alloc.sb_ready_reg``)
     - 335.9 ps (``_126005_``)
     - 305.9 ps
   * - TT
     - 437.7 ps
     - 237.7 ps
     - 217.8 ps
   * - FF
     - 330.7 ps
     - 181.6 ps
     - 169.3 ps

The pair is the extreme of the whole domain, not the 10th to 90th percentile range of the balance, and its early end is one of the unnamed registers that synthesis rebuilt from a read address (see ``rtl_names`` in the open items). Why the balance left that register about 250 ps early was not traced.

D4: detailed route
------------------

Detailed route took 15 minutes for pin access and 43 minutes for its first round on 8 threads, with a peak of 30 GB, and ended that round with 70,569 violations::

    [INFO DRT-0199]   Number of violations = 70569.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   4934    295   2770     96   2508    155   1790    157   1710     50    130
    eolKeepOut           0  12204      0   4222      0   5428      0   2840      0   1014      0    114
    [INFO DRT-0267] cpu time = 05:24:30, elapsed time = 00:43:19, memory = 28189.65 (MB), peak = 30418.93 (MB)

Wire length was 1,173 mm with 1.24 million vias. At that rate the five further rounds of the bound would not have ended in the time left, and with that many violations a GDS and a sign-off run of the result would have judged mostly the overflow. The stage was stopped in its second round, so the run has no routed database, no GDS, no views and no whole ``signoff run``, and ``runs/signoff.csv`` was not written.

What failed or went unchecked
-----------------------------

- Global route overflowed (12,219), and detailed route was stopped after its first round (70,569 violations).
- Fill, antenna check, GDS, hand-off views, the scan shift simulation on the final netlist, the four-state check, the clock reports on extracted parasitics and the whole ``signoff run`` were not reached. The clock reports above are on placement parasitics.
- Timing after the clock tree misses setup by 424.5 ps and hold by 64.5 ps, and global-route parasitics without repair by 1395.2 ps and 306.9 ps.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - C2
     - D4
   * - stage regions
     - 35.3 x 10.3 um
     - 35.3 x 23.0 um
   * - placement density, placed worst slack
     - 0.60, -62.1 ps
     - 0.55, -51.2 ps
   * - ``clk`` median arrival, ungated and gated
     - 409 and 609 ps
     - 594 and 596 ps
   * - worst setup slack after the tree and repair
     - -282.7 ps
     - -424.5 ps
   * - worst hold slack after the tree and repair
     - -331.7 ps
     - -64.5 ps
   * - hold buffers
     - 4,403
     - 4,446
   * - global-route overflow after the tree
     - 3,155
     - 12,219
   * - detailed route
     - not reached
     - stopped after one round, 70,569 violations

The next run keeps the allocator in one place (its two parts pull its wires across the header cache), repairs on global-route parasitics only once the overflow is gone, and takes the synthesis change for register names.

Register names in synthesis (probe)
-----------------------------------

A synthesis outside the flow, with ``memory_collect`` and ``memory_map`` run right after ``hierarchy -check`` in ``flow/synth/synth.tcl`` (not committed), gave 77,137 cells against 77,052 (macros included). The queue registers keep their RTL bit numbers (``alloc.queue_fields[0][30]_reg`` holds bit 30, and bits 24 to 29, which are constant, are gone), and no flop is left without a register name (15 unnamed ``DFFHQNx1`` flops before). Timing, placement and the sign-off comparison with the RTL were not run on that netlist. The change joins the next run, whose netlist then differs from run D's.
