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

SIGNOFF_SECTION
