Run H: whole pass with the whole global route after the electrical repair
=========================================================================

Run H is ``make signoff`` from a clean clone of commit 99bf8b0 beside the locked limits, at ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``. Its build folder was seeded with run G's, so synthesis, floorplan, power grid, scan swap, placement and clock tree were kept by their content stamps, since none of their inputs had changed. Every stage from the route stage on ran afresh. Against run G it routes the whole design again after the electrical repair, in place of the incremental route (commit 25ce3df). Its RTL is that of run G (commit 4621aea), without the header cache change of commit 0a52326.

Global route and electrical repair
----------------------------------

The first route repeated run G's exactly (4,889 overflows, 1,331,761 um, setup -1089.7 ps). The electrical repair then ran for about an hour::

    [INFO RSZ-0034] Found 793 slew violations.
    [INFO RSZ-0036] Found 27 capacitance violations.
    [INFO RSZ-0039] Resized 277 instances.
    [INFO RSZ-0038] Inserted 1887 buffers in 792 nets.
    [WARNING FLW-0048] legalizing within 40 20 um failed (DPL-0036), tried again within 150 75 um
    max displacement           47.9 u

The whole route after it took 37 minutes and ended with three times the overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              555674        292303           52.60%             3 /  1 / 215
    M3              832125        532408           63.98%             0 /  4 / 932
    M4              652695        332658           50.97%             7 /  1 / 1528
    M5              879275        450551           51.24%             1 /  5 / 1856
    M6              826617        374194           45.27%             9 /  1 / 8041
    M7              836921        229454           27.42%             1 /  5 / 1889
    Total          4583307       2211568           48.25%            21 / 17 / 14461
    [INFO GRT-0018] Total wirelength: 1541138 um
    [INFO FLW-0042] after electrical repair: worst setup slack -2313.6 ps, total -1695305.9 ps, worst hold slack -1127.4 ps

Demand rose by 15% for 1,887 buffers, so the second route found the rows after the repair's legalization more crowded than the repair itself explains, and detoured. The worst setup path is run G's, from the bypass queue's read pointer to the AXI write data, with a NAND2x1 and an AND3x1 now taking 943 ps and 808 ps on their detoured wires. The electrical repair sizes no gate for delay, and the stage leaves setup repair to a later round. The worst hold path ends at a landing register of the payload queue in the south-west corner, whose clock passes two clock-balance delay cells of 418 ps and 491 ps and a 294 ps wire. The tree's nets are routed as signals, and in the congested corner they take the same detours::

     418.0  826.6 ^ clock_balance_clk_1047/Y (HB2xp67_ASAP7_75t_R)
     491.2 1317.7 ^ clock_balance_clk_738/Y (HB4xp67_ASAP7_75t_R)
      83.1 1400.9 ^ clock_balance_clk_379/Y (BUFx4_ASAP7_75t_R)
     294.0 1694.9 ^ front.payload_queue.head.landing_data[267]_reg/CLK (SDFHx1_ASAP7_75t_R)
                 -1127.4   slack (VIOLATED)

The congestion map of the route after the repair (``run_h_grt_congestion.png``, drawn from the stage's database) shows where the extra demand went. Run G's map had the rows beside both stage regions and the packing ring's channel in red. Those stay, and the area between the west queue macros and west of them, where the payload queue's landing registers sit, is now red throughout. The worst hold path above ends there.

Detailed route
--------------

Detailed route ran its rounds 0 to 3 on 8 threads in 1 hour 59 minutes, with a peak of 36.8 GB, and left far more violations than run E (11,179 after the same rounds from 6,308 overflows)::

    [INFO DRT-0199]   Number of violations = 117298.
    [INFO DRT-0199]   Number of violations = 54280.
    [INFO DRT-0199]   Number of violations = 52475.
    [INFO DRT-0199]   Number of violations = 39969.
    Total wire length = 1279696 um.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 73429 filler instances.

The final database, GDS, SPEF and the three Liberty views followed in about six minutes.

Project checks
--------------

The scan shift simulation passed on all 12 chains of the final netlist (11 ``clk`` chains of 1,687 flops and one ``hclk`` chain of 1,175), and the four-state check found every checked output known after reset on the synthesized and on the final netlist. The clock reports on extracted parasitics, one session a corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` latency (ps)
     - setup skew (ps)
   * - SS
     - 222.2 to 424.3
     - 271.9
   * - TT
     - 157.9 to 288.9
     - 189.1
   * - FF
     - 121.8 to 214.0
     - 142.5

Sign-off
--------

``signoff run signoff/fce.toml -j 8 --record`` took 42 minutes and ended::

    SIGNOFF FAIL fce (not signed off): 15 passed; failed: macros, ir, goals; open: bench, coverage, mutants, gatesim, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_beats_per_cycle=1 synth_cells=79792 die_area_um2=39238 core_area_um2=38363 cell_area_um2=14454 wire_length_um=1.2797e+06 power_mw=164.9 period_ns=0.937 setup_slack_ns=-2.4369 hold_slack_ns=-1.1127 timed_endpoints=85405 exceptions=18 excepted_endpoints=2350 max_delays_ns=26.124

Two of the three failures are gains. The macro check and the static drop passed, and failed only on their pending rows from run E, which nothing failed under any more::

    pass drop/VDD 1.8732 % (at most 2), 11.8 mV at front.tile_queue.clear_memory.sram (23.62, 48.624)
    pass drop/VSS 1.7463 % (at most 2), 11 mV at front.payload_queue.g_memory[0].memory.sram (5.26, 17.664)
    pass overlap 0 overlaps

The third, ``goals``, is an error: the bench's ``test=cleared`` failed on this RTL, as row R3-3 of the design review expects, so the run measured no figure ``bench_cleared_tile_cycles``. The same test fails ``bench``, ``coverage``, ``mutants`` (which need the whole bench passing) and ``gatesim`` on both netlists, under their pending rows. On the RTL of commit 0a52326 and later, the bench, coverage and mutants pass (``bench.rst``).

Every input port now meets a buffer (``port_buffers`` passed, against 106 unbuffered ports in run E). The other open checks, with the worst of each:

.. list-table::
   :header-rows: 1

   * - check
     - run H
     - run E
   * - setup at SS, TT, FF
     - -2.437, -1.613, -1.107 ns; 6,701 of 41,802 endpoints at SS
     - -2.887 ns at SS, 6,300 of 40,474
   * - hold at SS, TT, FF
     - -1.113, -0.757, -0.580 ns; 873, 1,641 and 3,064 endpoints
     - -0.626 ns at SS, 2,438 endpoints
   * - output setup
     - -0.337 ns at SS, ``tb_ready`` from the reset synchronizer
     - -0.374 ns, ``axi_awvalid``
   * - pulse width
     - -0.484 ns at SS, 20 clock pins
     - -0.840 ns
   * - ``rst_n`` removal in shift
     - -0.068 ns at SS
     - -0.317 ns
   * - ``clk`` port-register skew at SS
     - 1.061 ns against 0.047, 346 of 3,086 port registers
     - 0.416 ns, 1,614 of 3,084
   * - clock slew at TT
     - 820.9 ps against 60, 471 of 19,746 pins
     - 1.27 ns, 1,357 pins
   * - slew and capacitance at SS
     - 3,878 pins over the slew limit (worst 13.2 ns) and 178 over the capacitance limit (75.1 fF)
     - 4,971 and 139
   * - routing
     - 44,847 violations in 39 rule groups, 22,967 of them shorts, no open net
     - 11,158 violations and 3,013 shorts
   * - LVS
     - 270 shorts, VDD to VSS among them
     - 195
   * - DRC (rules that stock blocks don't break)
     - 2,056 markers in 17 rules, on 84 of 416 windows
     - 686 in 14 rules, on 80 of 400

The worst setup path is run G's and the route stage's, from the bypass queue's read pointer to the AXI write data. The worst hold path and the worst pulse width, port skew and clock slew all lie at the payload queue's landing registers in the south-west corner, behind the detoured clock-balance cells described above. The routing violations cluster there and round the west queue macros.

Diagnosis
---------

The whole route after the electrical repair made the congestion three times worse, and detailed route could not resolve it. Most of what sign-off sees follows from that one area: the landing registers between the west queue macros, where the repair's legalization and the second route put the clock-balance cells and their wires on detours. The route stage should therefore not route the design again from scratch after an electrical repair whose legalization falls back to a 150 um window. The causes that remain upstream are the hold repair after the tree (7,111 endpoints, stopped at its bound of 4,588 buffers, most of them in the same rows) and the cell count (66% over the estimate).

Changes that follow
-------------------

- The header cache change of commit 0a52326 (design review, row R3-3) closes the bench, coverage and mutant checks, and with them ``goals``. Sign-off's gate-level bench has not run on it.
- The inverters behind the ``l2rtn`` stage flops are fenced with them (commit 76188ab). In run G's clock-tree database 426 of the 1,104 pins on the stage-to-stage nets stood outside the corridor, and 413 of the 552 bus nets ran outside it on M5 and M6. A probe of that commit at 4 threads (probe I in the run table: synthesis to the clock tree in a copy of the working tree, then a global route of 3 congestion rounds, against the same route of run G's clock-tree database) had no such pin outside and 173 bus nets with detours. The probe's own clock tree, however, failed its legalization within 40 x 20 um and moved cells up to 114 um, and its route overflowed 36,457 times against 7,889 for run G's database with the same three rounds. The change is therefore judged at placement only, and the next run has to show it at global route.
- The pending rows of the macro check and the static drop are removed, since both passed.

Not run
-------

No timing repair ran after the clock tree stage, and no ECO. Sign-off's gate-level bench ran on run H's netlists, whose RTL predates commit 0a52326.
