Probe Z1: the clock tree balanced at the register clock pins
=============================================================

The balanced stage stays on branch ``clock2`` (commits d73396f and 849101a) and is not in the flow. A second run of it on the same database at the same thread count gave 308 delay buffers and 2,565 hold buffers against 309 and 2,576, so the stage does not repeat exactly, and its TNS after repair was worse. Both are to be understood before it is merged.

The tree stage was run alone on a copy of run Z's placed database (``3_place.odb`` of 9c62604), at ``FLOW_THREADS=4``, once with the stage of 9c62604 and once with commit d73396f, which balances the tree at the register clock pins (design review, rows C-1 and C-6). Each run is the Makefile's stage command by hand, with ``FCE_IN`` and ``FCE_OUT`` in a folder of its own, followed by ``flow/scripts/clock_report.tcl`` at SS, TT and FF with ``FCE_PARASITICS=estimate``. Global route was not run, because run Z's detailed route held about 31 GB and left 7 to 11 GB free. Every figure below therefore rests on placement estimates, with clock wires on M5.

Cause
-----

With the tree balanced only to the leaf drivers' inputs, each register adds its own leaf's delay, and leaves hold 1 to 20 registers. The old rounds stepped a cell one size towards the mean and could not slow a light leaf. On run Z's placement they left the registers' clocks at 316.1 to 401.5 ps at SS.

The new rounds try each master of a cell's list in place and keep the one that leaves the registers below the cell's parent nearest the mean, and a delay round puts a buffer ahead of each leaf that stays more than 12 ps early. A first version measured each try against the wrong parasitics. ``swapMaster`` drops the estimated parasitics of the net at the cell's input, and the timer then times that net without its wire::

    clknet_4_5__leaf_clk   Wire capacitance: 19.659   before the swap
    clknet_4_5__leaf_clk   Wire capacitance: 0.000    after the swap

Every try therefore looked faster than it was (one swap moved the mean of all 18,113 registers by 14 ps), and that version left the registers at 303.4 to 417.2 ps after its first tree round. The stage now estimates that net again right after each swap, before any timing query (``est::estimate_parasitic_net``). A whole tree round then gives the same arrivals before and after a full ``estimate_parasitics``, 359.63 and 359.64 ps mean.

Results
-------

Arrivals are late rising arrivals at the register clock pins, from the clock report on each stage's written database.

.. list-table::
   :header-rows: 1

   * - figure
     - 9c62604
     - d73396f
   * - ``clk`` registers at SS: range, mean
     - 316.1 to 401.5 ps, 359.2 ps
     - 327.4 to 397.7 ps, 359.9 ps
   * - ungated registers at SS: p10 to p90
     - 343.8 to 375.1 ps
     - 353.7 to 367.0 ps
   * - gated registers at SS: p10 to p90
     - 346.8 to 374.8 ps
     - 351.3 to 370.9 ps
   * - ``clk`` registers at TT, FF: range
     - 231.8 to 314.6 ps, 184.0 to 268.3 ps
     - 241.5 to 307.2 ps, 191.9 to 257.6 ps
   * - ``l2rtn`` stages 1 and 2, farthest from the mean at SS
     - 23.0, 22.7 ps
     - 12.5, 14.6 ps
   * - port registers (1,810), farthest from the mean at SS, TT, FF
     - 28.8, 30.5, 36.3 ps
     - 18.0, 20.8, 26.2 ps
   * - macros at SS
     - 293.3 to 397.6 ps
     - 294.1 to 385.0 ps
   * - ``report_clock_skew`` setup at SS, FF (clock gates and macros included)
     - 137.7, 115.4 ps
     - 125.1, 101.6 ps
   * - ``report_clock_latency`` at SS
     - 257.6 to 401.5 ps
     - 258.1 to 397.7 ps
   * - clock-pin slew, worst at SS; at TT and pins over 60 ps
     - 72.4 ps; 51.6 ps, 0
     - 74.4 ps; 51.6 ps, 0
   * - leaf buffers, clock gates, tree buffers, delay buffers
     - 407, 804, 161, 0
     - 407, 804, 161, 309
   * - tree built, before repair: setup, endpoints and their TNS, hold
     - -140.4 ps, 1,193, -30.46 ns, -71.1 ps
     - -163.3 ps, 1,128, -29.01 ns, -63.7 ps
   * - hold endpoints found, hold buffers
     - 2,197, 2,817
     - 2,161, 2,576
   * - after the stage's repair: setup, TNS, hold (``FLW-0033``)
     - -45.3 ps, -186.7 ps, -39.1 ps
     - -40.7 ps, -210.7 ps, -19.2 ps
   * - stage time at 4 threads, peak memory
     - 8.3 min, 2.1 GB
     - 14.8 min, 2.1 GB

``hclk`` is unchanged at 182.1 to 196.0 ps, since all its leaves stand within the 8 ps margin. The worst setup path before repair is a split clock gate's enable (``_132429__part_1/ENA``), which repair meets. After repair the worst paths are the allocator's own, ``alloc.place[74]_reg -> alloc.compare_consumed[33]_reg`` at -40.7 ps against -45.3 ps. TNS after repair is 24 ps worse, on 19 endpoints left by setup repair against 13, and the largest change is at ``alloc.grant_pool_ok_reg`` (-23.5 ps against -11.8 ps). Before repair the new tree has 65 fewer failing endpoints and 1.45 ns less TNS, so the loss comes from where repair stopped on a few allocator paths, not from the tree as a whole.

The stage of d73396f was run a second time on the same copy and threads. Its stage lines are the same (``tree built: worst setup slack -163.3 ps, worst hold slack -63.7 ps`` and ``after repair: worst setup slack -40.7 ps, total -210.7 ps, worst hold slack -19.2 ps``), but the delay round added 308 buffers against 309 and hold repair 2,565 against 2,576, so the stage is not bit-exact from run to run. The tree's cells in the first run were:

.. list-table::
   :header-rows: 1

   * - level
     - masters (count)
   * - tree buffers
     - BUFx4 (42), BUFx8 (66), BUFx12f (34), BUFx16f (18), BUFx24 (1)
   * - leaf gates
     - ICGx2 (58), ICGx3 (28), ICGx4 (38), ICGx5 (595), ICGx5p33DC (54), ICGx6p67DC (1), ICGx8DC (30)
   * - leaf buffers
     - BUFx3 (12), BUFx4 (99), BUFx5 (210), BUFx6f (60), BUFx8 (10), BUFx12f (16)
   * - delay buffers
     - BUFx2 (47), BUFx3 (174), BUFx4 (34), BUFx5 (33), HB1xp67 (21)

The route stage typed a clock net as an upper tree net only if its loads were buffers or clock gates, so a net that feeds an HB1xp67 delay buffer would have been routed as a signal. Commit 849101a counts HB cells among the tree's loads.

A third run tried sizing the leaves for slew first, where a leaf over 60 ps at SS took any master that brought it under. It gave 60.1 ps at SS and 47.0 ps at TT as the worst clock-pin slew, but registers at 326.2 to 402.1 ps at SS, 2,649 hold buffers, and setup -39.1 ps with TNS -232.9 ps after repair. The DC gates that it chose load their parents with 5.7 fF, which made their siblings late. Since 47.0 ps at TT is still above the 45.1 ps at which run Y's failing leaf was estimated, it was not kept.

Run Y's clock-pin slew
----------------------

Sign-off's four pins over 60 ps at TT in run Y are ``axi_wr.fifo_data[0][12,11,17,25]_reg/CLK`` (60.3 to 60.6 ps). All four hang on ``_133590__part_3``, an ICGx5 that drives 20 registers spread over 21 by 30 um. Its net totals 13.1 fF in the SPEF and about 73 um of wire, routed mostly on M3 and M4, where the estimate assumes M5. The tree stage estimated the same pin at 45.1 ps at TT. The ``l2rtn`` stage registers read 26.5 ps at most, and all 56 stage leaf buffers stand inside their regions' groups, each within the rows of its registers. The pins therefore come from the leaf net's layers (design review, row C-5), not from the stage regions (row C-4).

Not run
-------

Global route, detailed route, extraction and sign-off were not run on either tree. The four slew pins of run Y are explained but not fixed, and the clock report after extraction is the check for them in the next whole run.
