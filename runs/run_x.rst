Run X: whole pass with the landing select moved and the outline fixed
======================================================================

Run X is ``make signoff`` from a clean clone of commit ff87263 with an empty build folder, at ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``. CI at the same commit and, from its detailed route on, the ECO stage's first attempt (below) shared the machine. Against run V it has:

- the packer's ring read landing behind the macro select in one 256-bit register (42b1361), because run V's worst setup path and 1,158 failing endpoints started at the landing select
- the outline fixed at run V's die, 250.992 x 156.870 um, in the flow settings (ff87263)
- the scan ports buffered with the ``l2rtn`` bus released (6189284), since run V's ``scan_out[8]`` met its chain's last flop without a buffer

Stage by stage
--------------

Synthesis gave 80,125 standard cells and 18 macros (run V 80,610), 11,093 um2 of standard cells, which fill 47.1% of the fixed core outside the macros. Every macro stands where run V had it. Stage times at 8 threads: synthesis 141 s, placement 1,017 s, clock tree 785 s, global route 468 s, detailed route 3,692 s (peak 31.8 GB), final 56 s, views 90 s and 73, 69 and 84 s for the Liberty views. The sign-off run took 62 minutes, and the whole target 2 hours 56 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - run V
     - run X
   * - placed: setup, TNS (ideal clocks)
     - -87.1 ps, -0.37 ns
     - -47.5 ps, -0.38 ns
   * - tree built, before repair: setup, hold
     - -232.4 ps, -87.9 ps
     - -227.0 ps, -90.6 ps
   * - clock tree stage: hold endpoints found, repair
     - 2,977, finished
     - 2,555, stopped at its margin (``RSZ-0064``) at -15.8 ps on ``passthru.stage[391]_reg/SI``
   * - after the tree stage: setup, TNS, hold
     - -86.2 ps, -6.66 ns, -30.3 ps
     - -125.3 ps, -79.94 ns, -52.9 ps
   * - global route: overflow, wire
     - **0**, 926,017 um
     - **0**, 931,181 um
   * - setup and hold at global route
     - -110.8 ps, TNS -39.0 ns, hold -29.3 ps
     - -181.6 ps, TNS -230.8 ns, hold -64.8 ps
   * - detailed route: violations after rounds 0 to 3
     - 32,224, 3,662, 2,584, 79
     - 31,365, 3,491, 2,488, 84
   * - routed, extracted (the ECO stage's first timing): setup, TNS, endpoints, hold at SS and FF
     - -150.0 ps, -46.8 ns, 1,802, -6.6 and -27.8 ps
     - -172.6 ps, -196.2 ns, 2,914, -38.9 and -60.8 ps

The layout and congestion map at global route are ``run_x_grt_layout.png`` and ``run_x_grt_congestion.png``.

Sign-off
--------

``SIGNOFF FAIL fce (not signed off): 22 passed; failed: drc; open: routing, lvs, slack, clocks, electrical``. The project's own checks passed: the scan shift on all 12 chains of the final netlist (11 ``clk`` chains of 1,635 to 1,636 flops, one ``hclk`` chain of 1,175), the four-state check on the synthesized and the final netlist, and ``flow/check_floorplan`` (outline 1.600, 47.1% synthesized, 58.3% routed with 87,990 cells, LVT 5.8%, no SLVT), with the cell count pending as before.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run V
     - run X
   * - setup at SS
     - -0.150 ns, 1,636 of 42,229 endpoints, 43.9 ns
     - -0.165 ns, 2,820 of 40,675 endpoints, 160.9 ns
   * - setup at TT, FF
     - +0.074, +0.163 ns
     - +0.036, +0.140 ns
   * - hold at SS, TT, FF
     - -0.007, -0.019, -0.028 ns (1, 4, 128 endpoints)
     - -0.039, -0.053, -0.061 ns (2, 5, 23 endpoints)
   * - ``rst_n`` removal in shift at SS, TT, FF
     - -0.051, -0.040, -0.034 ns
     - -0.110, -0.081, -0.063 ns
   * - ``clk`` port-register skew at SS (0.047 ns allowed)
     - 0.066 ns, 3 of 3,084 over
     - 0.090 ns, 49 of 3,086 over (TT 39, FF 1)
   * - clock slew at TT (60 ps allowed)
     - 98.9 ps, 46 pins
     - 145.7 ps, 130 pins, worst at ``alloc.bypass_queue_line[5][24]_reg/CLK``
   * - slew at SS, port buffers
     - 13 pins (worst 0.442 ns), ``scan_out[8]`` without a buffer
     - 15 pins (worst 0.360 ns), every port buffered
   * - routing, LVS
     - 64 violations in 10 rule groups, 5 shorts
     - 61 violations in 12 rule groups, 4 shorts
   * - DRC on 84 of 416 windows
     - no marker in the judged rules
     - 2 of ``M4.AUX.3`` (M4 may not bend) at (71.72, 139.58), 1 of ``V6.S.1-2-3`` at (29.07, 43.95)
   * - power on the workload, IR drop
     - 158.9 mW, 1.80% and 1.68%
     - 157.2 mW, 1.80% and 1.68%
   * - registers proved against the RTL
     - 20,165
     - 19,387

The landing select's paths are gone. The worst setup families at SS are now (endpoint counts from sign-off's SS table)::

    -0.1655   488 front.payload_queue.head.head_data[]_reg -> front.packer.staged_beat[]_reg/D
    -0.1530  1510 cmp_valid -> front.payload_queue.sideband[][]_reg/D
    -0.1452     1 axi_awready -> _131908_/ENA
    -0.1283    23 alloc.place[]_reg -> alloc.head[]_reg/D

The first is the payload queue's head through the packer's beat rotator, unchanged since run V (-0.108 ns there). The second grew from -0.034 ns in run V. Its worst path carries a hold buffer of 131 ps right behind the port buffer of ``cmp_valid``, which delays every load of the port, and the captured register's clock arrives 78 ps before the mean arrival that the port's input delay is taken from::

         1.8062    0.0152    0.0386    0.9136 v input319/Y (BUFx4_ASAP7_75t_L)
         2.8152    0.0679    0.1311    1.0447 v hold13776/Y (HB4xp67_ASAP7_75t_R)
    ...
                        0.0489    0.0016    1.3891 ^ front.payload_queue.sideband[53][8]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                           -0.1530   slack (VIOLATED)

Both that and the wider port-register skew (49 registers over at SS against 3) come from the clock tree's arrivals at port registers after routing, which the tree stage balances on estimates, together with the tree stage's hold repair on port nets. Neither was changed between runs V and X, and the different placement of the new netlist moved them. The rest of the slack is the shortfall that no repair after the clock tree stage addresses yet, and the ECO stage below is the first that does.

The 61 routing violations and 4 shorts are what detailed route left (84 markers after round 3). Two of them make the two DRC markers of ``M4.AUX.3``, at the short of ``VDD`` and ``net9198`` on M4. The ``V6.S.1-2-3`` marker sits at a cut-spacing violation on ``_048445_`` at (29.07, 43.95). Run V drew 84 of the same 416 windows and had no such marker there.

What was not run in run X: the ECO stage, which is not in ``make`` at ff87263 (see run X2 below), and any timing at the hand-off views' level beyond their writing.

ECO stage on run X's database (run X2)
--------------------------------------

The branch ``eco-reroute`` (commit a6e037f) adds an ECO stage to ``make`` between detailed route and final (``flow/pnr/eco.tcl``). It extracts the routed database, repairs slew, setup by sizing, pin and threshold swaps, and hold within 1% of the cells in buffers, puts two delay cells in front of the reset synchronizer's reset pins, legalizes only the added and resized cells, and routes every signal net again from its guides with the route stage's four rounds. In probe W the detailed route that kept the old wires had 1,162,333 violations at 30% of its first round against 5,659 in run V's route stage, and stopped on ``DRT-1231``. Routed from the guides, the same round on run X's database stood at 5,963 at 30%.

Run X2 is ``make signoff`` on that branch, in a build folder holding run X's stages up to the detailed route, which ``make`` kept because their inputs are unchanged. The stage's lines on run X's database::

    [INFO FLW-0061] routed: worst setup slack -172.6 ps, total -196154.0 ps, 2914 endpoints; worst hold slack -38.9 ps at SS, -60.8 ps at FF, 23 endpoints
    [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
        final |       0 |     919 |        0 |      0 |    17 |    +0.0% | -138.324 |   -59953.5 |   -18437.0 |    973 | _131908_/ENA
        final |       0 |     244 |            0 |    +0.1% | -18.279 | -43.499 | passthru.stage[391]_reg/SI
    [INFO FLW-0062] repair: 254 cells added, 864 resized
    [INFO FLW-0066] 88379 nets routed again

The first attempt ran beside run X's sign-off and CI. Its detailed route reached 33.4 GB in its second round, and the kernel's out-of-memory killer stopped it (``eco: failed with status 137 after 2909 s``). The second attempt ran with the machine otherwise free from its detailed route on.

The second attempt took 65 minutes (50 of them in detailed route, peak 34.6 GB) and left 89 violations after round 3 (31,597, 3,791, 2,452, 89), with no antenna violation::

    [INFO FLW-0063] after the ECO: worst setup slack -147.4 ps, total -21882.4 ps, 1215 endpoints; worst hold slack -11.7 ps at SS, -16.4 ps at FF, 8 endpoints

Its final stage then failed in the project's GDS check (``vias: 946912 in the DEF, 1018928 in the GDS``). The check counted a DEF via only after a point, and the route had written stacked vias one after another at one point. Commit 138f3d9 on the branch counts a via after another via too. It gives 1,018,928 for run X2's DEF, and the same counts as before for runs X (1,016,989) and V (1,023,396), which matched their GDS. ``make signoff`` then went on from the final stage.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run X
     - run X2 (ECO)
   * - setup at SS
     - -0.165 ns, 2,820 of 40,675 endpoints, 160.9 ns
     - -0.129 ns, 905 of 40,675 endpoints, 16.2 ns, worst ``axi_awready`` to a clock gate's enable
   * - hold at SS, TT, FF
     - -0.039, -0.053, -0.061 ns
     - -0.012, -0.013, -0.016 ns (1, 3, 8 endpoints), worst at ``passthru.stage[391]_reg/SI`` behind a bus net that the stage holds
   * - ``rst_n`` removal in shift
     - -0.110 ns at SS
     - met
   * - output setup at SS
     - -0.005 ns (``cmp_ready``)
     - -0.016 ns (``cmp_ready``)
   * - slew at SS
     - 15 pins
     - 2 pins (worst 0.346 ns)
   * - port-register skew at SS, clock slew at TT
     - 0.090 ns (49), 145.7 ps (130 pins)
     - 0.088 ns (49), 148.3 ps (130 pins)
   * - routing at sign-off
     - 61 violations in 12 rule groups, 4 shorts
     - 35,264 violations in 25 rule groups (21,197 ``Min_Area`` on M2, 6,252 ``Corner_Spacing`` on M3), 6 shorts
   * - DRC on 84 of 416 windows, LVS
     - 3 markers; 4 shorts
     - 24,103 of ``V1.M2.EN.2`` and 2,108 of ``M3.S.6`` among others; 5 shorts, and 20 M2 shapes of the database missing from the GDS
   * - verdict
     - SIGNOFF FAIL, 22 passed
     - SIGNOFF FAIL, 22 passed (drc failed; routing, lvs, slack, clocks, electrical open)

The repair did what it was meant to: setup endpoints fell from 2,820 to 905 and TNS from 160.9 to 16.2 ns, hold came within 17 ps, and the delay cells closed ``rst_n``'s removal in shift at every corner. The routed database is much worse, though. The router's own count after round 3 was 89, like the route stage's 84, while sign-off's routing check finds 35,264 violations on the database and the kit's DRC 24,103 M2 enclosures of V1. The shapes that the router adds to meet minimum area and via enclosure are the likely loss, between the router's last round and the database that the stage writes, and the cause is not found yet. The 20 shapes missing from the GDS stand where the final stage's KLayout read reported ``Joining path (or parts of it) because of short-edged begin or end segments`` on M2 (21 such warnings, none in run X).

The ECO stage therefore stays on the branch ``eco-reroute`` and out of ``make`` on main until its routed database is as clean as the route stage's. CI passed at a6e037f (61.0 min) and at 138f3d9 (51.7 min) on that branch.
