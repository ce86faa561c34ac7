Run N: whole pass with the RTL's state encodings kept, and probes O to S
=======================================================================

Run N is ``make signoff`` from a clean clone of commit 5c613c8 with an empty build folder, at ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``. Against run K it keeps the RTL's state encodings in synthesis (5c613c8) and has run L's clock tree stage (45106b6: a tie cell a load, INVx3 bus drivers, cells joining the fenced group of their loads).

Run M (a clone of 34ebddc seeded with run L's build, to route run L's tree) was stopped 13 minutes into its global route once the synthesis change had passed its check, since a whole pass without it would fail ``rtl`` again. It decided nothing and left no figures.

Probes O to S ran outside ``make`` at 4 threads (``openroad -threads 4`` on the stage scripts, or ``make grt``/``make cts`` at ``FLOW_THREADS=4`` in their own build folders), so their placements are not run N's where they placed again.

Synthesis and the ``rtl`` check
-------------------------------

Run K's ``rtl`` failed on 36 of 19,946 registers, all in the header cache's line lookup, and its final netlist held ``hdr_cache.line_bank_done[2]_reg`` with no partner in the RTL's two-bit bank select. Yosys's ``fsm`` pass had recoded that register. Commit 5c613c8 passes ``-nofsm`` to the coarse synthesis pass. On its synthesized netlist (80,017 cells against 79,999, two ``line_bank_done`` flops), ``signoff run --only rtl`` with the floorplan database standing in for the final one proved every point, and failed only because the pending row had nothing left to cover::

    pass registers 19939 of 19939 registers' next states proved equal to the RTL
    pass outputs 952 of 952 outputs proved equal to the RTL
    pass macros 2668 of 2668 macro inputs proved equal to the RTL
    fail pending/* nothing fails under the pending row fce:rtl: remove the row

Where the overflow is
---------------------

Run K's congestion report, summed over 10 um bins, put 83% of the overflow over the north third of the header cache (x 160 to 200, y 120 to 156 um): its west channel and the two macros beside it. Of the nets with M6 guides in that box (x 150 to 200, y 118 to 156, read from run K's global-route database), the named ends were mostly the allocator's queues and the cache's write data::

    alloc.bypass_queue_fields 658   hdr_cache.pending_data 445   alloc.queue_fields 425
    hdr_cache.banks 63              alloc.queue_header_line 53   front.packer.sb 49

On run K's tree database the allocator's queue entries spread from x 48 to x 179 along the north band (``queue_fields`` quantiles 5/50/95% at x 48, 145 and 179) and its bypass queue stood in the top of both cache channels (y 127 to 153), so each field crossed the area once for every entry instead of once behind its read multiplexer.

Run N's global route after the tree (below) has the same hot spot and little else: its congestion report puts about 1,700 of 1,768 overflow units in x 160 to 200, y 120 to 156.

Probe O ran ``flow/pnr/grt.tcl`` on run N's placement, before the tree: **no overflow**, 974,581 um of wire, setup -337.3 ps (TNS -107.0 ns). Run N's global route after the tree found 4,081 overflows on 1,379,489 um. The clock tree stage makes the congestion. Comparing run N's placed and tree databases cell by cell:

- 10,897 cells added: 6,831 HB4xp67 (hold buffers and the balance's delay cells), 1,063 BUFx12 and 762 BUFx8 (tree), 425 TIEHI; 2,131 cells resized
- 12,401 cells moved more than 0.5 um, 983 more than 20 um and 396 more than 40 um, by the legalization that fell back to a 150 x 75 um window; those 983 came from the top of the two cache channels and the gap west of the cache (bins x 180/220/140, y 140 and 120) and went 40 to 90 um south, among them 74 clock gates swapped from ICGx1 to ICGx4
- signal half-perimeter wire from 661,354 to 792,437 um, of which 85,637 on nets that existed before and 82,439 on new nets; clock nets from 11,680 to 47,445 um

Run N's 6,459 hold buffers end, by their last load: 3,088 on scan inputs, 607 on flop data inputs, 1,390 on gate inputs, 526 on macro data inputs, 848 on nets that fan out.

Probes
------

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - base
     - stage judged
     - result
   * - O
     - none
     - run N's placement
     - global route after placement
     - no overflow, 974,581 um, setup -337.3 ps, TNS -107.0 ns
   * - P
     - the allocator's queue and bypass queue in exclusive fences in the band between the owner records and the header cache, at 45% after the scan swap (branch ``queue-fences``)
     - synthesis of 5c613c8, placed at 4 threads
     - global route after placement
     - 1,162 overflows (M5 613, M6 465), 1,021,649 um, setup -537.7 ps, TNS -356.8 ns: rejected
   * - Q
     - the allocator's queue in a fence in the gap west of the header cache, level with its write-data pins (10.36 x 82.62 um), the bypass queue as in P (branch ``queue-fences-gap``)
     - the same
     - global route after placement; clock tree stage
     - no overflow, 979,825 um, setup -240.2 ps, TNS -77.9 ns; placed -51.6 ps. At the tree stage hold repair found 8,656 endpoints (worst -339.1 ps, a scan input in ``axi_wr.fifo_data``) and inserted only 331 buffers (RSZ-0064, within margin), leaving hold at -179.6 ps; the cause was not traced, and the probe was not routed
   * - R
     - scan chains in clock-leaf order after the tree (``flow/scripts/scan_restitch.tcl``)
     - run N's placement
     - clock tree stage, global route after it
     - see below: adopted in de4d021
   * - S
     - Q and R together
     - Q's placement
     - clock tree stage
     - hold repair found 4,730 endpoints and inserted 17 buffers (RSZ-0064), hold -201.4 ps, setup -196.9 ps, TNS -262.6 ns: the fences stay off until the hold repair's refusal is understood

Probe R's first attempt stopped in the setup repair on ``EST-0104 inconsistent parasitics state``, because the chains' nets changed under the estimated parasitics; the stage now estimates them again after the restitch. Its second, with each leaf's flops in a snake of 2 um bands, was replaced before its tree was built by the nearest-neighbour order, since bands that thin across a leaf of up to 30 um would have made most links cross the whole leaf.

.. list-table::
   :header-rows: 1

   * - clock tree stage on run N's placement
     - run N (8 threads)
     - probe R (4 threads)
   * - links between two clock leaves along the chains
     - 13,224
     - 2,538
   * - hold endpoints found, hold buffers
     - 8,157, 4,639 (stopped at its bound, RSZ-0060)
     - 3,677, 4,407 (finished)
   * - hold buffers on scan inputs
     - 3,088
     - 848
   * - after the stage: setup, TNS, hold
     - -359.3 ps, -123.7 ns, -97.3 ps
     - -435.2 ps, -102.9 ns, -25.8 ps
   * - legalization after repair
     - fell back to 150 x 75 um
     - fell back to 150 x 75 um
   * - global route after the stage: overflow, wire
     - 4,081, 1,379,489 um
     - 3,681, 1,351,781 um
   * - setup and hold at global route
     - -1750.5 ps, TNS -1689 ns, hold -320.0 ps
     - -2050.5 ps, TNS -2129 ns, hold -391.4 ps

The scan shift simulation (the project's script, on probe R's tree database) passed on all 12 restitched chains. The hold buffers that remain sit mostly in the first ``l2rtn`` stage's region: 698 of them on the stage registers' data inputs from ``l2rtn_in`` (probe R, x 100 to 145, y above 125 um). Setup at global route is worse in probe R, on the same hot spot; the two runs differ in thread count as well as in the chains, so the difference is not put down to the restitch alone.

Global route
------------

Run N's one global route after the tree::

    M5              878880        402380           45.78%             1 /  5 / 710
    M6              826617        331719           40.13%             6 /  1 / 2518
    Total          4583342       1994023           43.51%            18 / 13 / 4081
    [INFO GRT-0018] Total wirelength: 1379489 um
    [INFO FLW-0040] global route: worst setup slack -1750.5 ps, total -1688962.4 ps, worst hold slack -320.0 ps

against run K's 8,366 overflows, 1,562,804 um and -5022.0 ps. The layout and congestion pictures are ``run_n_grt_layout.png`` and ``run_n_grt_congestion.png``. Detailed route started with overflow left, as in run K, so that the pass reaches sign-off.

Detailed route and views
------------------------

Detailed route took 95 minutes at 8 threads, peak 35.2 GB::

    [INFO DRT-0199]   Number of violations = 66468.
    [INFO DRT-0199]   Number of violations = 21271.
    [INFO DRT-0199]   Number of violations = 19640.
    [INFO DRT-0199]   Number of violations = 10831.

against run K's 36,555 after the same rounds. Stage times: synthesis 134 s, placement 969 s, clock tree 1,125 s, global route 3,094 s, detailed route 6,266 s, final 78 s, views 137 s and one session a corner for the Liberty views (83, 102 and 91 s).

The scan shift simulation passed on all 12 chains of the final netlist, the four-state check found every checked output known after reset on both netlists, and ``flow/check_floorplan`` passed (outline 250.560 x 156.600 um, aspect 1.6000, utilization 47.8% synthesized and 61.6% routed with 92,780 standard cells, SLVT 0%, LVT 6.2%; the cell estimate stands as pending at 80,040, +66.8%). Clock reports on extracted parasitics, one session a corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` latency (ps)
     - setup skew (ps)
   * - SS
     - 233.5 to 427.5
     - 272.1
   * - TT
     - 160.6 to 292.5
     - 189.9
   * - FF
     - 119.6 to 215.5
     - 143.4

Sign-off
--------

``signoff run signoff/fce.toml -j 8 --record`` took 64 minutes (CI ran beside it) and ended::

    SIGNOFF FAIL fce (not signed off): 21 passed; failed: rtl; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_beats_per_cycle=1 bench_cleared_tile_cycles=2 synth_cells=80040 die_area_um2=39238 core_area_um2=38363 cell_area_um2=14427 wire_length_um=1.1507e+06 power_mw=163.04 period_ns=0.937 setup_slack_ns=-1.9383 hold_slack_ns=-0.3161 timed_endpoints=85389 exceptions=18 excepted_endpoints=2350 max_delays_ns=26.124

``rtl`` now proves every register, output and macro input of the final netlist equal to the RTL, and fails only on its pending row, which nothing failed under any more, so the row is removed::

    FAIL  rtl          6 of 7 items passed, 2312 s
            fail pending/*: nothing fails under the pending row fce:rtl: remove the row

Bench, coverage, mutants (survivors 22 and 25, as in CI), ``goals``, the gate-level bench, IR drop, power, macros, grid, equivalence and the SDC checks pass. The open checks, each under its pending row:

.. list-table::
   :header-rows: 1

   * - check
     - run K
     - run N
   * - setup at SS, TT, FF (ns)
     - -5.644, -4.886, -4.434
     - -1.938 (6,469 of 41,794 endpoints), -1.234, -0.809
   * - hold at SS, FF (ns)
     - -0.369 (2,587), -0.300 (4,814)
     - -0.316 (1,245), -0.289 (2,457)
   * - pulse width, output setup (ns)
     - -0.421, -0.090
     - -0.397 (76 clock pins), -0.126 (``axi_bready``)
   * - slew, capacitance at SS (pins)
     - 6,646, 254
     - 4,395, 115
   * - port-register skew at SS (ns), clock slew at TT
     - 0.361, 843.2 ps on 925 pins
     - 0.195 (356 of 3,085), 834.7 ps on 728 pins
   * - routing violations, shorts
     - 35,190, 10,771
     - 10,723, 2,719
   * - DRC markers, LVS shorts
     - 2,862 in 16 rules, 403
     - 825 in 11 rules, 192

The worst setup path runs from the allocator's bypass queue read pointer to the AXI write data (``alloc.bypass_read[0]_reg`` to ``axi_wr.axi_wdata[239]_reg``), and at TT and FF from the allocator's queue to the header cache's write data (``alloc.queue_fields[2][62]_reg`` to ``hdr_cache.pending_data[0][96]_reg``). The worst hold is on scan inputs in the same area (``hdr_cache.banks[3].landed[92]_reg`` to ``alloc.bypass_queue_line[5][6]_reg/SI``), and the worst clock slew and pulse width on the bypass queue's registers. Of the 10,723 routing violations, 8,423 lie over the north third of the header cache (x 160 to 200, y 120 to 157 um). Sign-off's figures are in ``runs/signoff.csv``.

CI (``.ci/run`` in a clean clone of de4d021 with an empty home, ``FLOW_THREADS=4``) passed in 63.8 minutes, beside this sign-off.

Diagnosis
---------

Keeping the state encodings closed ``rtl``. The rest of the gain over run K goes with the overflow halving (4,081 against 8,366) with the same floorplan: setup -1.938 against -5.644 ns, routing violations a third of run K's. What is left is one hot spot, the north third of the header cache, where the allocator's queues and the cache's write data meet. Before the tree it routes without overflow (probe O). The clock tree stage adds 10,897 cells over the whole design (hold buffers, tree buffers, delay cells, tie cells), and its legalization, unable to place them within 40 x 20 um, moves 983 cells 20 to 90 um out of the area, which lengthens their nets and fills the routes over the macros.

Changes that follow
-------------------

- Commit de4d021 puts the scan chains in clock-leaf order before hold repair (probe R): the repair finishes instead of stopping at its bound, with 3,088 scan-input hold buffers down to 848. It has not been through a whole run.
- The queue fences (probes P, Q and S) are not adopted: the band fences overflowed at placement, and with the allocator's queue fenced west of the cache the hold repair refused to insert buffers for reasons not yet traced. They stay on the branches ``queue-fences`` and ``queue-fences-gap``.
- The hot spot needs room held for the tree stage's cells before it is placed (a lower density limit over the north third of the header cache and its channel), so that the legalization after the tree stays within its window. Not yet tried.
- No timing repair runs on the route's parasitics; the ECO stage (branch ``flow-eco``) has not been run end to end.
