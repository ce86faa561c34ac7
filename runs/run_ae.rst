Run AE: the mends of rows R7-1 and R9-1 and the head loop's terms, placed
=========================================================================

Run AE lays out the RTL that mends rows R7-1 and R9-1 (design review): the waiting-line table compares the header-line bits that a bypass entry keeps, the bypass queue holds 20 entries, the head loop's consumed length and replay distance are formed off the loop, and the bypass entry's carry is formed as the allocation queue takes the entry. Its flow adds slew margins to the repairs of the clock tree stage (20%) and the ECO stage (20%), for the scan enable's SE pins that run AD left over the limit. Every figure below is from ``make`` at 12 threads on copies of the named commit's tree unless the row says otherwise.

Placement
---------

The larger tables first took their area from clock gates for every group of 8 flops or more (57605c0). Synthesis then gave 48.25% of the core outside the macros, but placement gave::

    [INFO FLW-0010] placed at SS: worst slack -108.0 ps, total negative slack -3175.3 ps

and the tree stage's repair left ``-129.2 ps, total -18751.1 ps``, so the run was stopped in global route (probe AE1). Its worst paths ran through the head loop's adders, ``alloc.head[0]`` to ``alloc.compare_release_direct[34]`` through 21 cells, and after the tree ``alloc.compare_drain_direct[2]`` to ``alloc.reduce_room_drain[33]`` with the capture clock 53 ps ahead of the launch. To tell the change's cost from the machine's, 088eabe's tree, whose netlist is run AD's, was placed again on this machine at 12 threads and gave run AD's figures to the tenth of a picosecond (``-10.4 ps, total negative slack -82.9 ps``). The RTL of a355911 with gates from 16 flops gave ``-38.9 ps, total -167.0 ps`` (probe AE2), led by ``alloc.reduce_pointer[2]`` to ``alloc.grant_header_carry`` (-38.9 ps), the bypass entry's 24-bit carry behind the allocation queue's select. The gates of small groups had brought 201 gates whose enables come from the grant, the sequencer's take and the packer's merge, and they cost 69 ps at placement. 8ddaa2e therefore gates only the payload queue's 128 sideband entries among groups under 16 flops, whose enables come from registers, and the queue forms the carry as it takes the entry (c1c4282). Synthesis gives 48.75%.

.. list-table::
   :header-rows: 1

   * - tree
     - clock gates
     - synthesized utilization
     - placed WNS
     - placed TNS
   * - 088eabe (run AD's netlist)
     - from 16 flops
     - 48.8%
     - -10.4 ps
     - -82.9 ps
   * - a355911 (probe AE2)
     - from 16 flops
     - 50.1%
     - -38.9 ps
     - -167.0 ps
   * - 57605c0 (probe AE1)
     - from 8 flops
     - 48.25%
     - -108.0 ps
     - -3,175.3 ps
   * - 8ddaa2e (run AE)
     - from 16 flops, and the sideband entries
     - 48.75%
     - -22.2 ps
     - -93.1 ps

Run AE's placement is led by the head loop's room compares, ``alloc.pool_size_q[0]`` to ``alloc.reduce_room_drain[33]`` (-22.2 ps) and ``alloc.release_q[2]`` to ``alloc.compare_release_direct[33]`` (-12.4 ps), each a 34- or 35-bit sum of registers, and ``flow/check_floorplan`` passes on it (48.8% synthesized, 56.2% placed, 11 ``clk`` chains and 1 ``hclk`` chain). The ABC delay target is no lever on those sums: synthesis with ``-D 780`` in place of 937 wrote the same netlist byte for byte.

Clock tree and global route
---------------------------

::

    [INFO FLW-0032] tree built: worst setup slack -156.1 ps, worst hold slack -73.4 ps
    [INFO FLW-0033] after repair: worst setup slack -54.3 ps, total -1111.8 ps, worst hold slack -38.9 ps
    [INFO FLW-0040] global route: worst setup slack -617.1 ps, total -51904.9 ps, worst hold slack -46.5 ps
    [INFO FLW-0073] after sizing: worst setup slack -102.1 ps, total -7168.9 ps, 392 endpoints, worst hold slack -46.5 ps

Global route has no overflow (30.2% of the resources used, M2 and M3 at 46%). After the tree the same sums lead (``alloc.release_q[2]`` to ``alloc.compare_release_direct[33]`` -54.3 ps, ``alloc.compare_drain_direct[3]`` to ``alloc.reduce_room_drain[33]`` -49.6 ps, ``alloc.pool_end_q[0]`` to ``alloc.grant_before_distance[34]`` -38.2 ps), and at global route the W data select (``axi_wr.landing_source[1]`` to ``axi_wr.axi_wdata[193]``, -102.1 ps), the drain room (-81.3 ps) and the packer's header line of a tile (``front.tile_queue.head.head_data[0]`` to ``front.packer.tile_header_line[2][29]``, -75.8 ps). Run AD stood at -31.7 ps after the tree and -56.7 ps (59 endpoints) after the sizing at global route, so run AE is worse by about 45 ps at this stage, with nearly seven times the endpoints. Its detailed route was started to see the routing, hold and the slew repair's margins on a finished layout, and not as a candidate for sign-off.

The final revision's placement (probe AE3)
------------------------------------------

``make final_place`` at 8ddaa2e, at 3 threads and with the pins of run AE's floorplan in place of a final database (``FINAL_PINS=build/fce/2_floorplan.odb``; the pins are placed in the floorplan and never move), synthesizes the final revision to 49.7% of the core outside the macros and places it at::

    [INFO FLW-0010] placed at SS: worst slack -41.9 ps, total negative slack -229.1 ps

led by ``alloc.distance[34]`` (-41.9 ps) and ``alloc.reduce_room_drain[33]`` (-23.5 ps), the same head-loop sums as the base revision's. Design review row R8-2 had the synthesized netlist of 19134f6 at -71.7 ps with ideal clocks and no wires. The probe says nothing about the later stages.

Detailed route and the ECO
--------------------------

The detailed route (3,149 s) ended with no violation. The ECO stage (201 s) then read it::

    [INFO FLW-0061] routed: worst setup slack -72.8 ps, total -3767.1 ps, 233 endpoints; worst hold slack 9.4 ps at SS, -40.3 ps at FF, 10 endpoints
    [INFO FLW-0085] core copy: HB1xp67_ASAP7_75t_R in front of its clear pin, removal in shift 137.7 ps at SS and 48.1 ps at FF
    [INFO FLW-0062] repair: 333 cells added, 371 resized
    [INFO FLW-0067] after the repair, before the route: worst setup slack -70.4 ps, total -2118.1 ps, 127 endpoints; worst hold slack 9.4 ps at SS, -5.6 ps at FF, 2 endpoints

Its slew repair, 20% under the limits on the routed wires, found 192 nets and put 177 buffers on them, where the tree stage, also 20% under, had found 71 on placement estimates.

The ECO's route (2,431 s) ended with no violation::

    [INFO FLW-0063] after the ECO: worst setup slack -70.1 ps, total -2106.0 ps, 127 endpoints; worst hold slack 8.3 ps at SS, -6.2 ps at FF, 2 endpoints

The final stage and the views followed. ``flow/check_floorplan`` passes on the final database (48.8% synthesized, 59.5% routed, 86,548 standard cells, 8.3% LVT, delay cells in front of the 5 clear pins, 12 chains).

Sign-off's timing checks
------------------------

``signoff run signoff/fce.toml --only slack,electrical,clocks -j 6`` ran on the final database. The whole sign-off was not run, so nothing below is a verdict on the layout. Against run AD's whole sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - run AD
     - run AE
   * - setup at SS (``func``)
     - -0.046 ns, 16 endpoints, TNS -0.186 ns
     - -0.070 ns, 127 of 43,585 endpoints, TNS -2.106 ns
   * - setup at TT and FF
     - +0.118 ns, +0.178 ns
     - met
   * - hold at FF
     - +1.5 ps
     - -6.2 ps on 2 endpoints, ``passthru.stage[509]`` to ``passthru.stage[510]``'s SI, in both modes
   * - ``rst_n``'s functional bound
     - +14.7 ps (``axi_wvalid``)
     - +0.2 ps (``axi_bready``)
   * - removal in shift
     - met
     - met
   * - pins over the slew limit at SS, TT, FF
     - 35, 17, 29
     - 25, 6, 9
   * - worst slew at SS
     - 0.372 ns (``_078078_/B``)
     - 0.530 ns (``front.packer.ring_read_data[106]_reg/D``), then 0.499 ns at ``wire14839/A``
   * - pins over the capacitance limit
     - none
     - 2 at every corner (``_103089_/Y`` 28.2 fF and ``_102993_/Y`` 27.3 fF against 23.0 fF)
   * - clocks
     - every item passed
     - every item passed (16 of 16)

The worst setup paths are the allocator's sums of registers: ``alloc.compare_drain_direct[3]`` to ``alloc.reduce_room_drain[33]`` (-70.1 ps, the drain room wrapped into the pool), ``alloc.pool_end_q[0]`` to ``alloc.grant_before_distance[34]`` (-67.7 ps, the replay's distance, which a355911 moved to GR), ``alloc.head[7]`` (-49.9 ps) and ``alloc.release_q[1]`` to ``alloc.compare_release_direct[33]`` (-49.0 ps). Each is one 34- or 35-bit sum of two registers, which synthesis maps into chains of about 20 cells where the Kogge-Stone carry tree needs about 8. Moving a sum from one stage to the next therefore only moves the miss: the replay's distance missed by 25.7 ps in run AD's replay cycle and misses by 67.7 ps at GR here. The ABC delay target does not reach these chains (the same netlist at 780 ps and at 937 ps). Mapped alone, the same sum is short: a module that registers two 35-bit inputs and their sum ``{1'b0, a[33:0]} + {1'b1, ~b[33:0]}``, taken through the synthesis script's passes (the Kogge-Stone map in both ``synth`` passes, ``dfflibmap`` and ``abc`` with the speed script, the flow's barred cells and ``-D 937``), arrives at 478.3 ps at SS through 11 cells without wires (OpenSTA). In the flat netlist the same sum into ``alloc.compare_release_direct[34]`` arrives at 756.0 ps on run AD's netlist and 843.7 ps on 57605c0's, both without wires, so the flat mapping costs these sums about 300 ps. The next step is to synthesize the allocator's wide sums as modules of their own, kept apart until ABC has mapped them, and the run is not repeated before that.

The scan enable's SE pins at split clock gates, 29 of run AD's 35 slew pins at SS, are no longer among them (one SE pin at FF, 0.327 ns). The slew margins therefore did what they were for, but two nets of the packing ring's read data into its registers reach 0.53 ns, and two repair buffers exceed their capacitance limit, which run AD did not have.

On the final database ``make scan-sim`` shifts all 12 chains, and ``make xcheck`` on the final netlist finds every checked output known after reset. Not run on run AE: the whole sign-off and ``make clock_reports``.

The wide sums as units of their own (probe AE4)
-----------------------------------------------

After run AE the five wide sums of the allocator's room and distance compares became instances of ``fce_sum``, which the synthesis script keeps apart until ABC has mapped them and then flattens into the block. Without wires (OpenSTA at SS) the synthesized netlist then arrives at ``alloc.compare_release_direct[34]`` in 480.6 ps against 790.1 ps, at ``alloc.grant_before_distance[34]`` in 483.8 ps against 792.3 ps and at ``alloc.reduce_room_drain[33]`` in 579.2 ps against 801.4 ps, and the synthesized utilization stays at 48.8%. Its placement (``make place``, 12 threads, on a copy of the tree before the review's cleanups of comments and the ``opt_hier`` pass) gave::

    [INFO FLW-0010] placed at SS: worst slack -32.5 ps, total negative slack -131.6 ps

with none of the sums among the worst paths. ``alloc.bypass_peek[2]`` to ``alloc.select_line[33]`` leads (-32.5 ps), HS's select of the bypass entry at ``peek`` among 20 entries, its surface's header base and the carry's 10-bit add, then ``front.payload_queue.head.head_data[7]`` to ``front.packer.pending_low`` (-6.2 ps). Run AE's placement was -22.2 ps with the sums among the worst, so the figure alone does not decide, because placements of one netlist family spread by tens of picoseconds here. The tree stage, the routes and the sign-off of this tree have not been run. The packer's sum of the header base and the tile number was tried as a unit too, and mapped slower (+18.0 ps against +53.6 ps at synthesis), because its base comes through the descriptor select, so it stays in the block.
