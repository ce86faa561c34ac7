Run V: whole pass with room over the header cache and the allocator's registered selects, and probe U
=====================================================================================================

Run V is ``make signoff`` from a clean clone of commit dca6b7a with an empty build folder, at ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``. Against run N it has:

- the scan chains in clock-leaf order at the clock tree stage (de4d021, judged by probe R in run N's record)
- the allocator's registered selects (aa3497d): the grant stage reads the entry's header line and fields into registers, and the bypass queue keeps its head entry's fields in a register
- room over the north half of the header cache's free columns during global placement (9418eb1, judged by probe U below)
- the ``l2rtn`` stage registers fixed at their arranged places during global placement, with their regions lifted (dca6b7a, see run U below)

Run T
-----

Run T was ``make signoff`` from a clean clone of 451e999 (run N's flow with de4d021), at 8 threads. Its clock tree stage repeated probe R: 2,538 leaf changes along the chains against 13,224, 4,407 hold buffers, legalization after repair falling back to a 150 x 75 um window, setup -438.6 ps (TNS -106.5 ns) and hold -25.8 ps after the stage. It was stopped in its global route, once probe U had shown no overflow after the tree, and left no other figures.

Probe U: room over the header cache
-----------------------------------

Run N's placement put the header cache's free columns at a higher density in their north half, where the cache's write-data pins lie, than further south. Its tree stage then filled them, and the legalization after repair fell back to a 150 um window and moved 983 cells 20 to 90 um out of them (run N's record). Standard-cell area over row area in run N's databases, by ``flow/scripts/box_density.tcl`` (boxes in die coordinates):

.. list-table::
   :header-rows: 1

   * - box (um)
     - run N placed
     - run N after the tree
     - probe U placed
     - probe U after the tree
   * - west column, x 141 to 154.4, y 120 to 155.6
     - 0.724
     - 0.838
     - 0.385
     - 0.408
   * - west channel, x 171.1 to 185.1, y 120 to 155.6
     - 0.869
     - 0.960
     - 0.525
     - 0.702
   * - east channel, x 218.6 to 232.6, y 120 to 155.6
     - 0.795
     - 0.960
     - 0.491
     - 0.557
   * - west channel, y 71.5 to 120
     - 0.539
     - 0.632
     - 0.679
     - 0.756
   * - east channel, y 71.5 to 120
     - 0.760
     - 0.868
     - 0.764
     - 0.812
   * - under the header cache, x 140 to 250, y 40 to 71.5
     - 0.580
     - 0.626
     - 0.698
     - 0.736

Probe U is commit 9418eb1's placement stage on run N's scan netlist, then its clock tree stage (with the chain order of de4d021) and its global route, each by ``openroad -threads 4`` on the stage script. The placement keeps partial blockages at 60% over the north half of the three free columns beside the cache (the column between the bus corridor and bank 0, and the two channels between facing banks) during global placement, and removes them before legalization, since the detailed placer takes any blockage for a hard one::

    [INFO FLW-0060] room kept at 60% in 142.9 113.5 154.4 155.5 um
    [INFO FLW-0060] room kept at 60% in 171.1 113.5 185.1 155.5 um
    [INFO FLW-0060] room kept at 60% in 218.6 113.5 232.6 155.5 um

.. list-table::
   :header-rows: 1

   * - on run N's scan netlist
     - run N (8 threads)
     - run T (8 threads)
     - probe U (4 threads)
   * - placed setup, TNS
     - -78.4 ps, -6.71 ns
     - -78.4 ps, -6.71 ns
     - -69.3 ps, -14.86 ns
   * - legalization after the tree's repair
     - fell back to 150 x 75 um
     - fell back to 150 x 75 um
     - within 40 x 20 um, largest move 17.9 um
   * - after the tree stage: setup, TNS, hold
     - -359.3 ps, -123.7 ns, -97.3 ps
     - -438.6 ps, -106.5 ns, -25.8 ps
     - -200.0 ps, -28.3 ns, -34.4 ps
   * - global route: overflow, wire
     - 4,081, 1,379,489 um
     - stopped
     - **0**, 1,081,540 um
   * - setup and hold at global route
     - -1750.5 ps, TNS -1689 ns, hold -320.0 ps
     - stopped
     - -233.4 ps, TNS -85.9 ns, hold -40.7 ps

Probe U's hold repair reported ``Inserted 250 hold buffers`` while its database holds 4,928 HB4xp67 cells against run N's 6,831, so the tool's count is not taken as the number of buffers. The placer moved the units as a whole as well (the packer and the payload queue's logic stand elsewhere than in run N), so the gain is not put down to the columns alone. The room was adopted in 9418eb1. The pictures of probe U at global route are ``probe_u_grt_layout.png`` and ``probe_u_grt_congestion.png``.

Run U and the stage regions
---------------------------

Run U, ``make signoff`` from a clean clone of 7d935ff (the room and the allocator change), stopped in its placement stage, and CI at the same commit the same way::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The global placer counts the partial blockages' site fill against the free area of each placement region too. Each ``l2rtn`` stage region (935 um2 for 205 um2 of cells) was then placed at a target density of 0.86 (``Utilization: 85.889 %`` for each region, 22.6% in run N), and the north region diverged. In probe U, on run N's netlist, the same regions were placed at 0.85 and converged. A check that kept the stage registers fixed in their groups failed at once (``GPL-0304``: the placer still placed the empty regions). Commit dca6b7a arranges the stage registers and their inverters before global placement, fixes them, and replaces each region and its group by a hard blockage of its box until legalization, when the regions and groups come back. A 4-thread check of that placement stage on run U's scan netlist ran through (placed -87.1 ps, TNS -0.37 ns, both regions back with their boxes).

The allocator change
--------------------

Commit aa3497d follows run N's sign-off timing at SS, whose worst setup paths ran through two selects in the allocator: 725 endpoints from ``alloc.bypass_read`` to the AXI write data (-1.938 ns) and about 1,500 from ``alloc.grant_pointer`` and ``alloc.queue_fields`` to the header cache's pending data and the bypass queue (-1.925 to -0.969 ns). On its RTL, before this run, ``signoff run --only bench,coverage,mutants,goals`` at 3 threads passed (bench 16 of 16, coverage 4 of 4, mutants with survivors 21 and 24, the two known equivalent ones, one beat a cycle and two cycles a cleared tile), and ``--only rtl`` on its synthesized netlist (80,628 cells against 80,040), with the floorplan database standing in for the final one, proved 20,164 of 20,164 registers, 952 outputs and 2,668 macro inputs equal to the RTL.

Run V stage by stage
--------------------

Synthesis gave 80,610 standard cells and 18 macros (+67.9% over the 48,000 estimate; run N 80,040), and the floorplan stage, which sizes the outline from the netlist's own cell area, a die of 250.992 x 156.870 um (run N 250.560 x 156.600). Stage times at 8 threads: synthesis 133 s, placement 922 s, clock tree 878 s, global route 549 s, detailed route 3,816 s (peak 31.6 GB), final 73 s, views 110 s and one session a corner for the Liberty views (82, 96 and 82 s).

.. list-table::
   :header-rows: 1

   * - stage
     - run N
     - run V
   * - placed: setup, TNS (ideal clocks)
     - -78.4 ps, -6.71 ns
     - -87.1 ps, -0.37 ns
   * - clock tree stage: hold endpoints, HB4xp67 cells after the stage
     - 8,157 (repair at its bound), 6,831
     - 2,977 (repair finished), 3,559
   * - legalization after the tree's repair
     - fell back to 150 x 75 um
     - within 40 x 20 um
   * - after the tree stage: setup, TNS, hold
     - -359.3 ps, -123.7 ns, -97.3 ps
     - -86.2 ps, -6.66 ns, -30.3 ps
   * - global route: overflow, wire
     - 4,081, 1,379,489 um
     - **0**, 926,017 um
   * - setup and hold at global route
     - -1750.5 ps, TNS -1689 ns, hold -320.0 ps
     - -110.8 ps, TNS -39.0 ns, hold -29.3 ps
   * - detailed route, violations after each round
     - 66,468, 21,271, 19,640, 10,831
     - 32,224, 3,662, 2,584, 79
   * - routed standard cells, utilization
     - 92,780, 61.6%
     - 88,517, 59.5%

Run V's global route::

    M5              882351        193653           21.95%             0 /  0 /  0
    M6              829028        231140           27.88%             0 /  0 /  0
    Total          4598001       1316845           28.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 926017 um
    [INFO FLW-0040] global route: worst setup slack -110.8 ps, total -38970.6 ps, worst hold slack -29.3 ps

The worst paths after the tree stage and at global route are no longer in the allocator: from ``axi_awready`` to a clock gate's enable (-86.2 ps after the tree) and from the payload queue's head to the packer's fill and staged beat (-110.8 ps at global route). The pictures at global route are ``run_v_grt_layout.png`` and ``run_v_grt_congestion.png``.

The scan shift simulation passed on all 12 chains of the final netlist (11 ``clk`` chains of 1,706 to 1,707 flops, one ``hclk`` chain of 1,175), the four-state check found every checked output known after reset on both netlists, and ``flow/check_floorplan`` passed (aspect 1.600, utilization 48.0% synthesized and 59.5% routed with 88,517 standard cells, SLVT 0%, LVT 5.4%; the cell estimate stands as pending). Clock reports on extracted parasitics, one session a corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` latency (ps), run N
     - run V
     - setup skew (ps), run N
     - run V
   * - SS
     - 233.5 to 427.5
     - 275.2 to 425.2
     - 272.1
     - 221.7
   * - TT
     - 160.6 to 292.5
     - 191.7 to 290.0
     - 189.9
     - 158.5
   * - FF
     - 119.6 to 215.5
     - 143.7 to 214.3
     - 143.4
     - 123.4

Sign-off
--------

``signoff run signoff/fce.toml -j 8 --record`` took 68 minutes and ended::

    SIGNOFF FAIL fce (not signed off): 22 passed; failed: drc; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_beats_per_cycle=1 bench_cleared_tile_cycles=2 synth_cells=80610 die_area_um2=39373 core_area_um2=38497 cell_area_um2=14028 wire_length_um=7.6283e+05 power_mw=158.87 period_ns=0.937 setup_slack_ns=-0.15003 hold_slack_ns=-0.050938 ...

``drc`` judged no marker in the rules that stock blocks don't break, on 84 of the die's 416 windows, and fails only on its pending row, which nothing failed under any more, so the row is removed::

    FAIL  drc          3 of 4 items passed, 3361 s
            fail pending/*: nothing fails under the pending row fce:drc: remove the row
            note: 84015 markers lie in 18 rules that stock blocks break too, and are not judged

``rtl`` proved 20,165 registers' next states, 952 outputs and 2,668 macro inputs of the final netlist equal to the RTL. Bench, coverage (99.7% of lines, 99.6% of branches), mutants (survivors 21 and 24, the two known equivalent ones), ``goals``, the gate-level bench, IR drop (1.80% on VDD, 1.68% on VSS), power (158.9 mW), macros, grid, equivalence, crossings and the SDC checks pass. The open checks, each under its pending row:

.. list-table::
   :header-rows: 1

   * - check
     - run N
     - run V
   * - setup at SS, TT, FF (ns)
     - -1.938 (6,469 of 41,794 endpoints), -1.234, -0.809
     - -0.150 (1,636 of 42,229), +0.074, +0.163
   * - hold at SS, TT, FF (ns)
     - -0.316 (1,245), not recorded, -0.289 (2,457)
     - -0.007 (1), -0.019 (4), -0.028 (128)
   * - ``rst_n`` removal in shift at SS (ns)
     - met
     - -0.051 (2 endpoints)
   * - pulse width, output setup (ns)
     - -0.397 (76 clock pins), -0.126 (``axi_bready``)
     - met, met
   * - slew, capacitance at SS (pins)
     - 4,395, 115
     - 13, 0
   * - port buffers
     - every port
     - ``scan_out[8]`` without one
   * - port-register skew at SS (ns), clock slew at TT
     - 0.195 (356 of 3,085), 834.7 ps on 728 pins
     - 0.066 (3 of 3,084), 98.9 ps on 46 pins
   * - routing violations, shorts
     - 10,723, 2,719
     - 64 in 10 rule groups, 5
   * - DRC markers, LVS shorts
     - 825 in 11 rules, 192
     - none, 5

The worst setup path at SS runs from the packer's landing select to the AXI write data (``front.packer.landing_macro[1]_reg`` to ``axi_wr.axi_wdata[122]_reg``), the path that *RTL freeze* in the specification has named since run G. Of the 1,636 failing endpoints, 486 are reached from the packer in the AXI master's write data and queue (worst -0.150 ns), 521 from the payload queue's head in the packer (-0.108 ns), and the rest lie within 0.09 ns, among them the allocator's retire pointer to its done bits (123, -0.046 ns) and the AXI ready inputs to clock-gate enables. The hold misses are all on the owner records' write data (``alloc.owner_data[0][8]_reg`` to ``alloc.owners[0].ram.sram/wd_in[8]``), the removal miss on ``rst_n`` to ``cdc.reset_sync.first_reg`` in the shift mode, and the worst clock slew on the payload queue's landing registers. ``scan_out[8]`` sits on the net between ``passthru.stage[355]_reg`` and its stage inverter: chain 8 ends on that ``l2rtn`` stage register, and the placement stage holds the bus nets while it buffers the scan ports, so the port got no buffer. The 64 routing violations and 5 shorts are spread over the die: end-of-line and spacing rules on M2 to M4 and cut spacing on V4, among them M3 spacing to the supply rails and M4 spacing at macro pins. Sign-off's figures are in ``runs/signoff.csv``.

CI (``.ci/run`` in a clean clone of dca6b7a with an empty home, ``FLOW_THREADS=4``) passed in 64.5 minutes, beside this run. At 7d935ff it had failed in placement like run U.

Probe W: the ECO stage on run V's routed database
-------------------------------------------------

The ECO stage of the branch ``flow-eco`` (``flow/pnr/eco.tcl``, rebased onto 7d935ff) ran outside ``make`` on a copy of run V's ``5_route.odb``, by ``openroad -threads 8``. A first attempt at 4 threads, beside run V's sign-off, was stopped by the probe's own memory guard (under 6 GB available) in its detailed route. The second, alone on the machine::

    [INFO FLW-0061] routed: worst setup slack -150.0 ps, total -46817.5 ps, 1802 endpoints; worst hold slack -6.6 ps at SS, -27.8 ps at FF, 27 endpoints
    [INFO FLW-0062] repair: 490 cells added, 1173 resized
    [INFO FLW-0065] 3497 nets to route
    [ERROR DRT-1231] Pin front.payload_queue.head.landing_data\[98\]_reg/SE does not have access point

Its setup repair on the extracted parasitics (sizing, pin and threshold swaps only) took the worst setup slack from -150.0 to -99.0 ps and the failing endpoints from 1,802 to 686 (their total from -46.8 to -7.9 ns), and its hold repair, which aims at 8 ps of margin, the worst hold from -27.8 to -10.0 ps with 490 hold buffers. The incremental detailed route of the 3,497 changed nets then stopped after 14 minutes on ``DRT-1231``, at 38.7 GB, on the scan-enable pin of a payload queue register. The stage needs to destroy the wires of the nets at such pins as well and route again; it stays on its branch. The figures after the repair are the repair's own, on the extracted parasitics with the changed cells not yet routed.

Diagnosis and next steps
------------------------

The room over the header cache removed the congestion that run N's tree stage created: the tree stage legalizes within its window, hold repair finishes, global route has no overflow, and detailed route converges in its four rounds. What remains is small and mostly local:

- setup at SS: 1,636 endpoints, worst -150 ps, from the packer's landing select and the payload queue's head. The route stage repairs nothing on the route's parasitics; the ECO stage (branch ``flow-eco``, probe W) repaired setup to -99.0 ps and hold to -10.0 ps on run V's extracted parasitics, and needs its incremental route to survive ``DRT-1231`` before it joins ``make``
- hold at the owner records' write data and ``rst_n`` removal in shift: a few endpoints, for the same ECO stage and a look at the removal path's constraint
- ``scan_out[8]``: the branch ``scan-port-buffer`` releases the bus nets while the placement stage buffers the scan ports. Its placement stage on run V's scan netlist at 4 threads put all 24 scan ports on a buffer of their own (run V's placement: ``scan_out[8]`` on the register's QN and its stage inverter), with the same placed slack (-87.1 ps, TNS -0.37 ns). It waits for CI before it is merged
- the 64 routing violations and 5 shorts: a few rounds more of detailed route, or the ECO's route
- the outline moves with each netlist; it has to be fixed before the final RTL's re-close
