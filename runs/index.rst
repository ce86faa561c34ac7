Runs
====

Each run's record is in the file named in the first column. Slack is at SS with 5% OCV and the specification's uncertainty, on the parasitics of the stage reached (placement estimates, global-route estimates, or extraction). Area is the standard-cell area of the database without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - run A (``run_a.rst``)
     - 335dd35
     - global route (probe)
     - -47.8 ps placed, -568.9 ps global route
     - -1.07 ns placed
     - not timed
     - 4,883
     - not run
     - not recorded
   * - run B1 (``run_b.rst``)
     - a6e757c
     - global route (probe)
     - -31.7 ps placed, -277.6 ps global route
     - -0.22 ns placed
     - not timed
     - 6,378
     - not run
     - 12,970 um2 before placement repair
   * - run B2 (``run_b.rst``)
     - 51c1149
     - global route (probe)
     - -62.1 ps placed, -346.7 ps global route
     - -3.28 ns placed
     - not timed
     - 0
     - not run
     - not recorded
   * - run C1 (``run_c.rst``)
     - d18ee1b
     - clock tree; global route stopped
     - -266.2 ps after the clock tree
     - -93.8 ns
     - -354.2 ps
     - not converging
     - not run
     - not recorded
   * - run C2 (``run_c.rst``)
     - the commit of this record
     - clock tree; global route failed
     - -282.7 ps after the clock tree
     - -86.4 ns
     - -331.7 ps
     - 3,155
     - not run
     - not recorded

   * - run D4 (``run_d.rst``)
     - eb4536c to a3ccd7b
     - detailed route, stopped after one round
     - -51.2 ps placed, -424.5 ps after the clock tree, -1395.2 ps global route
     - -0.80 ns placed, -97.9 ns after the clock tree
     - -64.5 ps after the clock tree, -306.9 ps global route
     - 12,219
     - 70,569 after one round
     - not recorded
   * - run E (``run_e.rst``)
     - 6b041a3 to 8ae49de
     - sign-off, SIGNOFF FAIL
     - -81.8 ps placed, -544.9 ps after the clock tree, -2416.3 ps global route, -2886.6 ps extracted
     - -0.96 ns placed, -279.0 ns after the clock tree, -1750 ns extracted
     - -76.7 ps after the clock tree, -634.5 ps global route, -626.0 ps extracted
     - 6,308
     - 11,179 after detailed route; 686 deck markers in 80 of 400 windows
     - 13,657 um2
   * - run F (``run_f.rst``)
     - 95de116
     - global route, stopped
     - -47.3 ps placed, -589.3 ps after the clock tree, -4208.4 ps global route
     - -0.76 ns placed, -351.1 ns after the clock tree, -2315 ns global route
     - -51.0 ps after the clock tree, -423.4 ps global route
     - 33,951
     - not run
     - not recorded
   * - run G (``run_g.rst``)
     - c7c241a, placement from db3c991
     - global route and its electrical repair; stopped in the incremental route after it
     - -47.4 ps placed, -255.3 ps after the clock tree, -1089.7 ps global route
     - -0.41 ns placed, -35.4 ns after the clock tree, -1366 ns global route
     - -66.5 ps after the clock tree, -228.8 ps global route
     - 4,889
     - not run
     - 13,045 um2 placed, 14,122 um2 after the clock tree
   * - run H (``run_h.rst``)
     - 99bf8b0, stages to the clock tree kept from run G
     - sign-off, SIGNOFF FAIL
     - -1089.7 ps global route, -2313.6 ps after the electrical repair and a whole route, -2436.9 ps extracted
     - -1366 ns global route, -1695 ns after the repair, -2211 ns extracted
     - -228.8 ps global route, -1127.4 ps after the repair, -1112.7 ps extracted
     - 4,889, then 14,461 after the repair
     - 39,969 after detailed route; 2,056 deck markers on 84 of 416 windows
     - 14,454 um2 at sign-off
   * - probe I (``run_h.rst``)
     - 76188ab, outside ``make``, 4 threads
     - global route of 3 rounds after the clock tree
     - -59.5 ps placed, -595.7 ps after the clock tree
     - -1.05 ns placed, -284.8 ns after the clock tree
     - -217.9 ps after the clock tree
     - 36,457 after 3 rounds (run H's database 7,889 with the same rounds)
     - not run
     - not recorded
   * - run J (``run_k.rst``)
     - 9d461ff
     - clock tree (``make cts``), stopped
     - -59.5 ps placed, -600.8 ps after the clock tree
     - -1.05 ns placed, -287.8 ns after the clock tree
     - -218.6 ps after the clock tree
     - not reached
     - not run
     - not recorded
   * - run K (``run_k.rst``)
     - 84bf2bb, synthesis kept from run J
     - sign-off, SIGNOFF FAIL
     - -174.4 ps placed, -435.5 ps after the clock tree, -5022.0 ps global route, -5643.8 ps extracted
     - -2.98 ns placed, -287.0 ns after the clock tree, -3134 ns global route
     - -228.7 ps after the clock tree, -360.8 ps global route, -368.8 ps extracted
     - 8,366
     - 36,555 after detailed route; 2,862 deck markers on 84 of 416 windows
     - 14,209 um2 at sign-off
   * - run L (``run_k.rst``)
     - 45106b6, placement kept from run K
     - clock tree (``make cts``)
     - -417.6 ps after the clock tree
     - -241.5 ns after the clock tree
     - -65.0 ps after the clock tree
     - not reached
     - not run
     - not recorded
   * - run M (``run_n.rst``)
     - 34ebddc, run L's build kept
     - global route, stopped after 13 minutes
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not recorded
   * - run N (``run_n.rst``)
     - 5c613c8
     - sign-off, SIGNOFF FAIL
     - -78.4 ps placed, -359.3 ps after the clock tree, -1750.5 ps global route, -1938.3 ps extracted
     - -6.71 ns placed, -123.7 ns after the clock tree, -1689 ns global route
     - -97.3 ps after the clock tree, -320.0 ps global route, -316.1 ps extracted
     - 4,081
     - 10,831 after detailed route; 825 deck markers on 84 of 416 windows
     - 14,427 um2 at sign-off
   * - probe O (``run_n.rst``)
     - 5c613c8, run N's placement, outside ``make``, 4 threads
     - global route after placement
     - -337.3 ps global route
     - -107.0 ns global route
     - not timed
     - 0
     - not run
     - not recorded
   * - probe P (``run_n.rst``)
     - queue fences in the south-east band, 4 threads
     - global route after placement
     - -87.5 ps placed, -537.7 ps global route
     - -13.3 ns placed, -356.8 ns global route
     - not timed
     - 1,162
     - not run
     - not recorded
   * - probe Q (``run_n.rst``)
     - the allocator's queue fenced west of the header cache, 4 threads
     - clock tree, not routed after it
     - -51.6 ps placed, -240.2 ps global route after placement, -198.2 ps after the clock tree
     - -2.17 ns placed, -77.9 ns global route after placement, -101.8 ns after the clock tree
     - -179.6 ps after the clock tree (331 hold buffers)
     - 0 after placement
     - not run
     - not recorded
   * - probe R (``run_n.rst``)
     - de4d021's chain order on run N's placement, outside ``make``, 4 threads
     - global route after the clock tree
     - -435.2 ps after the clock tree, -2050.5 ps global route
     - -102.9 ns after the clock tree, -2129 ns global route
     - -25.8 ps after the clock tree, -391.4 ps global route
     - 3,681
     - not run
     - not recorded
   * - probe S (``run_n.rst``)
     - Q and R together, 4 threads
     - clock tree
     - -196.9 ps after the clock tree
     - -262.6 ns after the clock tree
     - -201.4 ps after the clock tree (17 hold buffers)
     - not reached
     - not run
     - not recorded
   * - run T (``run_v.rst``)
     - 451e999, ``make signoff``, 8 threads
     - global route, stopped
     - -78.4 ps placed, -438.6 ps after the clock tree
     - -6.71 ns placed, -106.5 ns after the clock tree
     - -25.8 ps after the clock tree
     - not reached
     - not run
     - not recorded
   * - probe U (``run_v.rst``)
     - 9418eb1's placement (room over the header cache) on run N's scan netlist, outside ``make``, 4 threads
     - global route after the clock tree
     - -69.3 ps placed, -200.0 ps after the clock tree, -233.4 ps global route
     - -14.86 ns placed, -28.3 ns after the clock tree, -85.9 ns global route
     - -34.4 ps after the clock tree, -40.7 ps global route
     - 0
     - not run
     - not recorded
   * - run U (``run_v.rst``)
     - 7d935ff, ``make signoff``, 8 threads
     - placement, failed (GPL-0307)
     - none
     - none
     - none
     - not reached
     - not run
     - not recorded
   * - run V (``run_v.rst``)
     - dca6b7a, ``make signoff``, 8 threads
     - sign-off
     - -87.1 ps placed, -86.2 ps after the clock tree, -110.8 ps global route, -150.0 ps sign-off
     - -0.37 ns placed, -6.66 ns after the clock tree, -38.97 ns global route
     - -30.3 ps after the clock tree, -29.3 ps global route, -6.6 ps at SS and -27.8 ps at FF sign-off
     - 0
     - none in the judged rules, 84 of 416 windows
     - 14,028 um2 at sign-off
   * - probe W (``run_v.rst``)
     - the ECO stage of ``flow-eco`` on run V's routed database, outside ``make``, 8 threads
     - ECO repair; its detailed route stopped (DRT-1231)
     - -150.0 ps routed, -99.0 ps after the repair (estimates for the repaired cells)
     - -46.8 ns routed, -7.9 ns after the repair
     - -27.8 ps at FF routed, -10.0 ps after the repair
     - 0
     - not run
     - not recorded
   * - run X (``run_x.rst``)
     - ff87263, ``make signoff``, 8 threads
     - sign-off
     - -47.5 ps placed, -125.3 ps after the clock tree, -181.6 ps global route, -165.5 ps sign-off
     - -0.38 ns placed, -79.94 ns after the clock tree, -230.8 ns global route, -160.9 ns sign-off
     - -52.9 ps after the clock tree, -64.8 ps global route, -38.9 ps at SS and -60.8 ps at FF sign-off
     - 0
     - 3 markers in the judged rules, 84 of 416 windows
     - 13,743 um2 at sign-off
   * - run X2 (``run_x.rst``)
     - 138f3d9 on the branch ``eco-reroute``, ``make signoff`` on run X's stages up to the route, 8 threads
     - sign-off after the ECO stage
     - -172.6 ps routed, -147.4 ps after the ECO, -129.2 ps sign-off
     - -196.2 ns routed, -21.9 ns after the ECO, -16.2 ns sign-off
     - -60.8 ps at FF routed, -16.4 ps at FF sign-off
     - 0
     - 24,103 of V1.M2.EN.2 and others, 84 of 416 windows; 35,264 routing violations at sign-off
     - 13,773 um2 at sign-off
   * - run Y (``run_y.rst``)
     - f3bd39c, ``make signoff``, 8 threads, stopped in the ECO stage; final, views and sign-off by hand on the routed database
     - sign-off without the ECO
     - -25.2 ps placed, -58.2 ps after the clock tree, -85.8 ps global route, -86.5 ps sign-off
     - -0.22 ns placed, -0.60 ns after the clock tree, -8.47 ns global route, -3.99 ns sign-off
     - -12.4 ps after the clock tree, -5.8 ps global route, +20 ps at SS and -6.1 ps at FF sign-off
     - 0
     - no marker in the judged rules, 84 of 416 windows; 66 routing violations at sign-off
     - 13,481 um2 at sign-off
   * - probe Y1 (``run_y.rst``)
     - the redesigned tree stage on run X's placement, 4 threads
     - global route (probe)
     - -66.2 ps after the clock tree, -172.8 ps global route
     - -1.37 ns after the clock tree, -50.6 ns global route
     - -2.0 ps after the clock tree, -6.1 ps global route
     - 0
     - not run
     - not recorded
   * - probe Y2 (``run_y.rst``)
     - eabb74e, the ECO stage on run X's routed database, 8 threads
     - ECO and sign-off's routing and timing checks
     - -172.6 ps routed, -145.1 ps after the ECO, -127 ps sign-off
     - -196.2 ns routed, -19.7 ns after the ECO, -14.45 ns sign-off
     - -18.2 ps at FF after the ECO, -18 ps at FF sign-off
     - 0
     - not run; 43 routing violations at sign-off
     - not recorded
   * - run Z (``run_z.rst``)
     - 9c62604, ``make signoff``, 8 threads, stopped in the ECO stage's route (round 2); final, views and sign-off by hand on the routed database
     - sign-off without the ECO
     - -24.1 ps placed, -45.3 ps after the clock tree, -102.1 ps global route, -112.2 ps sign-off
     - -0.06 ns placed, -0.19 ns after the clock tree, -8.32 ns global route, -12.82 ns sign-off
     - -39.1 ps after the clock tree, -20.8 ps global route, -9.4 ps at FF sign-off
     - 0
     - DRC passes; 2 routing violations at sign-off, LVS clean
     - 13,496 um2 at sign-off
   * - probe Z2 (``run_z.rst``)
     - 9c62604 with 9c0ff38, the ECO stage on run Z's routed database, 8 threads (route at 6)
     - ECO (probe), stopped by the out-of-memory killer in its route's round 1
     - -112.2 ps routed, -26.8 ps after the ECO's repair
     - -12.55 ns routed, -0.34 ns after the ECO's repair
     - -9.4 ps at FF after the ECO's repair
     - 0
     - not run
     - not recorded
   * - probe F1 (``final_flow.rst``)
     - ea8906e, ``make final_place`` on the base RTL under an empty patch, with run Y's pins, 4 threads
     - placement (probe)
     - -25.0 ps placed
     - -0.11 ns placed
     - not timed
     - not reached
     - not run
     - 12,825 um2 placed
   * - probe F2 (``final_flow.rst``)
     - ea8906e, ``make final_place`` with the RTL patch of e6fe812, with run Y's pins, 4 threads
     - placement (probe)
     - -34.6 ps placed
     - -0.17 ns placed
     - not timed
     - not reached
     - not run
     - 13,023 um2 placed
   * - probe Z1, unchanged tree (``probe_z1.rst``)
     - 9c62604, the tree stage alone on run Z's placement, 4 threads
     - clock tree (probe)
     - -140.4 ps tree built, -45.3 ps after the clock tree
     - -0.19 ns after the clock tree
     - -39.1 ps after the clock tree
     - not run
     - not run
     - not recorded
   * - probe Z1, balanced at the clock pins (``probe_z1.rst``)
     - d73396f, the tree stage alone on run Z's placement, 4 threads
     - clock tree (probe)
     - -163.3 ps tree built, -40.7 ps after the clock tree
     - -0.21 ns after the clock tree
     - -19.2 ps after the clock tree
     - not run
     - not run
     - not recorded
   * - probe AA0 (``run_aa.rst``)
     - d35cb5d, ``make cts`` and the route stage's global route with a sizing probe, 12 threads, on a new machine
     - global route (probe)
     - -93.0 ps placed, -112.9 ps after the clock tree, -131.8 ps global route, -134.4 ps after sizing
     - -1.54 ns placed, -3.05 ns after the clock tree, -20.24 ns global route, -11.00 ns after sizing
     - -1.6 ps after the clock tree, -9.3 ps global route
     - **0**
     - not run
     - not recorded
   * - probe AA1 (``run_aa.rst``)
     - 818702a, ``make place``, 8 threads
     - placement (probe)
     - -65.6 ps placed
     - -0.55 ns placed
     - not timed
     - not reached
     - not run
     - 12,446 um2 synthesized (52.8%)
   * - run AA (``run_aa.rst``)
     - 7202c2a, ``make signoff`` from a clean clone, 12 threads
     - sign-off
     - -24.8 ps placed, -120.5 ps after the clock tree, -140.6 ps global route after sizing, -153.7 ps after the ECO, -0.154 ns at sign-off
     - -0.09 ns placed, -0.97 ns after the clock tree, -1.68 ns global route, -3.66 ns after the ECO, -4.70 ns at sign-off
     - -60.3 ps at FF after the ECO, -0.060 ns at FF at sign-off (7 endpoints)
     - **0**
     - **0** after detailed route and after the ECO's route
     - 11,527 um2 synthesized (48.9%), 59.7% routed
   * - probe AB0 (``run_ab.rst``)
     - c6435c0, ``make signoff`` from a clean clone, 12 threads
     - placement, stopped by RSZ-3006 in the timing-driven placement
     - not reached
     - not reached
     - not timed
     - not reached
     - not run
     - 11,531 um2 synthesized (48.9%)
   * - probe AB1 (``run_ab.rst``)
     - 286d42c, ``make signoff`` from a clean clone, 12 threads, stopped after placement
     - placement
     - -258.5 ps placed
     - -85.76 ns placed
     - not timed
     - not reached
     - not run
     - 11,531 um2 synthesized (48.9%)
   * - run AB (``run_ab.rst``)
     - 93929f7 through placement, b0b502d through detailed route, 9351bbd for the ECO stage, bb8648f from the final stage; ``make signoff`` in a clean clone, 12 threads; sign-off's checks in three ``--only`` groups
     - sign-off (partial)
     - -78.8 ps placed, -125.1 ps after the clock tree, -296.2 ps global route after sizing, -271.1 ps after the ECO, -0.271 ns at sign-off
     - -3.15 ns placed, -4.48 ns after the clock tree, -10.12 ns global route, -4.83 ns after the ECO, -4.92 ns at sign-off
     - -9.5 ps at FF after the ECO, -0.009 ns at FF at sign-off (1 endpoint); ``rst_n`` removal in shift met
     - **0**
     - **0** after detailed route and after the ECO's route
     - 11,540 um2 synthesized (49.0%), 59.1% routed
   * - probe AB2 (``probe_ab2.rst``)
     - run AB's tree database with ``-critical_nets_percentage 30`` on the route stage's first global route, 4 threads
     - global route (probe)
     - -699.9 ps global route before sizing (run AB: -658.3 ps)
     - -46.67 ns global route before sizing (run AB: -47.29 ns)
     - -49.8 ps global route
     - **0**
     - not run
     - as run AB
   * - run AC (``run_ac.rst``)
     - 79dd656; ``make signoff`` in a clean clone, 12 threads
     - global route; stopped as detailed route began
     - -147.0 ps placed, -159.7 ps after the clock tree, -373.5 ps global route and -288.4 ps after sizing
     - -11.00 ns placed, -11.25 ns after the clock tree, -17.01 ns global route after sizing
     - -13.0 ps after the clock tree, -11.4 ps global route
     - **0**
     - not run
     - 11,479 um2 synthesized (48.7%)
   * - probe AC1 (``run_ac.rst``)
     - 79dd656's netlist with the packing ring's channel at 16 um, ``make place``, 4 threads
     - placement (probe)
     - -132.9 ps placed
     - -3.08 ns placed
     - not timed
     - not run
     - not run
     - as run AC
   * - probe AC2 (``run_ac.rst``)
     - 8f89b23; ``make route`` and ``make eco`` in a clean clone, 12 threads
     - the ECO's repair; its route stopped as it began
     - -10.4 ps placed, -31.7 ps after the clock tree, -56.7 ps global route after sizing, -47.3 ps routed and extracted, -47.3 ps after the ECO's repair
     - -0.08 ns placed, -0.22 ns after the clock tree, -0.67 ns global route after sizing, -0.51 ns routed, -0.17 ns after the ECO's repair (6 endpoints)
     - -4.4 ps global route, -9.7 ps at FF routed, +1.7 ps at FF after the ECO's repair
     - **0**
     - **0** after detailed route (round 7)
     - 11,502.6 um2 synthesized (48.8%), 56.0% placed
   * - run AD (``run_ad.rst``)
     - probe AC2's stages through the ECO's repair; the ECO's route, final and views at c514d12, sign-off at 3b57159; 12 threads, ``signoff run -j 13``
     - sign-off (whole run, SIGNOFF FAIL on the stale row ``fce:clocks``; slack and electrical open)
     - -45.9 ps after the ECO's route, -0.046 ns at sign-off (SS), met at TT and FF
     - -0.19 ns after the ECO's route (16 endpoints)
     - +1.5 ps at FF after the ECO's route and at sign-off, met at every corner; ``rst_n`` removal in shift met
     - **0**
     - **0** after the ECO's route (round 6); sign-off's ``routing`` and ``drc`` pass
     - 11,502.6 um2 synthesized (48.8%)
   * - probe AD1 (``run_ad.rst``)
     - run AD's ECO database with ``make skew`` at 2cf0b08 (clock delays), 12 threads
     - detailed route of the whole block again after DRT-1231; stage failed on STA-1652
     - +4.1 ps before the route, -52.6 ps after it
     - -1.17 ns after the route (58 endpoints)
     - -19.1 ps at FF after the route (107 endpoints)
     - **0**
     - **0**
     - as run AD, with 61 delay cells
   * - probe AE1 (``run_ae.rst``)
     - 57605c0 (clock gates for groups of 8 flops), 10 threads
     - global route, stopped
     - -108.0 ps placed, -129.2 ps after the tree's repair
     - -3.18 ns placed, -18.75 ns after the tree
     - -15.4 ps after the tree
     - not read
     - not run
     - 11,368.1 um2 synthesized (48.25%)
   * - probe AE2 (``run_ae.rst``)
     - a355911's RTL with clock gates from 16 flops, 12 threads
     - placement
     - -38.9 ps placed
     - -0.17 ns placed
     - not timed
     - not run
     - not run
     - 50.1% synthesized
   * - run AE (``run_ae.rst``)
     - 8ddaa2e, 12 threads
     - views; sign-off's timing checks alone (slack, electrical, clocks)
     - -22.2 ps placed, -54.3 ps after the tree's repair, -102.1 ps after sizing at global route, -72.8 ps routed, -70.1 ps after the ECO's route, -0.070 ns at sign-off (SS), met at TT and FF
     - -0.09 ns placed, -1.11 ns after the tree, -7.17 ns at global route, -2.11 ns after the ECO's route (127 endpoints)
     - -38.9 ps after the tree, -46.5 ps at global route, -40.3 ps at FF routed, -6.2 ps at FF after the ECO's route and at sign-off (2 endpoints)
     - **0**
     - **0** after the route and the ECO's route; sign-off's ``routing`` and ``drc`` not run
     - 11,485.9 um2 synthesized (48.8%), 56.2% placed
   * - probe AE4 (``run_ae.rst``)
     - the allocator's wide sums as units of their own (before the review's cleanups), 12 threads
     - placement
     - -32.5 ps placed
     - -0.13 ns placed
     - not timed
     - not run
     - not run
     - 48.8% synthesized
   * - probe AE3 (``run_ae.rst``)
     - 8ddaa2e's final revision (``make final_place``, pins of the base revision's floorplan), 3 threads
     - placement
     - -41.9 ps placed
     - -0.23 ns placed
     - not timed
     - not run
     - not run
     - 11,708.6 um2 synthesized (49.7%)

Runs D1 to D3 stopped in the clock tree stage and are described in ``run_d.rst``.

The testbench and the models have records of their own: ``synthesis.rst`` for the cell counts and ``bench.rst`` for the testbench, mutants and coverage.
