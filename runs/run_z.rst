Run Z: scan enable repair, longer detailed route, ECO stage stopped again
========================================================================

Run Z is ``make signoff`` from a clean clone of commit 9c62604 with an empty build folder, at ``FLOW_THREADS=8``. Bench, model and synthesis jobs and probe Z1 shared the machine. Against run Y (f3bd39c) it has:

- the header path of six lines (3fd427e, design review row R4-5) and the pool pointer's and tile sequencer's loops restructured (25a3ab9, 6c01cef, 12162d0, 26781be)
- the ECO stage's check of kept wires against the first round's router workers (e0d60c2)
- slew repair of the scan enable's nets in the tree stage and the ECO stage, with its case analysis released, and the ECO's slew repair allowed on the ``l2rtn`` bus between its stages (9c62604)
- detailed route and the ECO's route going on to round 20 instead of stopping after round 3 (9c62604)

``make signoff`` stopped in the ECO stage's detailed route on ``DRT-1231``, as run Y's did, but in the route's third round::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin front.tile_queue.port_clear\[42\]_reg/D does not have access point
    Error: eco.tcl, 325 DRT-1231
    eco: failed with status 1 after 3754 s

The final stage, the views, the project's own checks and a whole ``signoff run`` were then run by hand in the same clone on the routed database (``5_route.odb``), with the Makefile's commands, as in run Y. Run Z's sign-off figures are therefore those of the routed database without the ECO's repair.

Stage by stage
--------------

Synthesis gave 80,602 cells with the macros (11,197 um2 of standard cells, 47.5% of the core outside the macros). Stage times at 8 threads: synthesis 139 s, placement 870 s, clock tree 464 s, global route 453 s, detailed route 5,187 s (peak 31.4 GB), the ECO stage 3,754 s until it stopped.

.. list-table::
   :header-rows: 1

   * - stage
     - run Y
     - run Z
   * - placed: setup, TNS (ideal clocks)
     - -25.2 ps, -0.22 ns
     - -24.1 ps, -0.06 ns, worst ``alloc.reduce_pointer`` to ``alloc.grant_fields``
   * - tree built, before repair: setup, hold
     - -335.6 ps, -60.7 ps
     - -140.4 ps, -71.1 ps
   * - clock tree stage: clock cells, hold buffers
     - 363 leaf buffers, 767 clock gates for 107 gates; 2,211 hold buffers
     - 374 leaf buffers, 777 clock gates for 110 gates (``clk``); 2,817 hold buffers, repair stopped at its margin (``RSZ-0064``)
   * - after the tree stage: setup, TNS, hold
     - -58.2 ps, -0.60 ns, -12.4 ps
     - -45.3 ps, -0.19 ns, -39.1 ps
   * - global route: overflow, wire
     - **0**, 926,410 um
     - **0**, 940,547 um; 68 upper clock nets on M5 to M7 with double spacing
   * - setup and hold at global route
     - -85.8 ps, TNS -8.47 ns, hold -5.8 ps
     - -102.1 ps, TNS -8.32 ns, hold -20.8 ps, worst ``front.packer.fill[1]`` to ``staged_beat``
   * - detailed route: violations after rounds 0 to 3, and at its end
     - 32,774, 3,957, 2,622, 88; stopped after round 3
     - 31,655, 3,888, 2,591, 61; 8 after round 4, **2** from round 6 to round 20
   * - routed, extracted (the ECO stage's first timing): setup, TNS, endpoints, hold at SS and FF
     - -86.5 ps, -4.08 ns, 373, +20.9 and -6.1 ps
     - -112.2 ps, -12.55 ns, 657, +9.2 and -9.7 ps
   * - ECO repair, before its route
     - -33.1 ps, 19 endpoints, hold met
     - -26.8 ps, TNS -0.34 ns, 42 endpoints; hold +19.0 ps at SS, -9.4 ps at FF on 1 endpoint; 154 cells added, 921 resized, 31 slew buffers in 41 nets
   * - ECO route: nets routed again, violations after its rounds
     - 920 nets; stopped in round 0
     - 6,072 nets (4,828 of them by the access check); 18,221 after round 0, 1,641 after round 1, stopped in round 2

The two violations left by detailed route are M4 spacing between the upper packing-ring macros' lowest pin (``rd_out[0]``, 48 nm above the macro's edge) and the blockage of the lower macro, which abuts it::

    violation type: Metal Spacing
        srcs: inst:front.packer.g_ring\[0\].ring_memory.sram net:front.packer.g_ring\[2\].ring_memory.read_data\[0\]
        bbox = (91.9120, 78.4800) - (91.9480, 78.5280) on Layer M4

No wire can reach that pin without crossing the spacing to the lower macro. Commit f242b49 puts the upper pair four M4 tracks (0.192 um) above the lower one.

Sign-off
--------

Against run Y, at SS unless named.

.. list-table::
   :header-rows: 1

   * - check
     - run Y
     - run Z
   * - setup
     - -0.087 ns, 348 endpoints, 3.99 ns
     - -0.112 ns, 689 of 41,577 endpoints, 12.82 ns; 312 endpoints from ``front.tile_seq.active`` to ``front.packer.staged_beat``, 65 from ``axi_wready`` to ``axi_wr.axi_wdata`` (-0.020 ns), 53 from ``front.packer.fill`` to ``staged_beat``
   * - hold
     - -0.006 ns at FF, 10 endpoints
     - -0.009 ns at FF, 7 endpoints (``passthru.stage`` scan hops), met at SS and TT
   * - slew
     - 209 pins, worst 0.636 ns
     - 259 pins, worst 0.543 ns, still at the split clock gates' SE pins: the tree stage's repair now buffers the scan enable (a BUFx24 drives 100 SE pins over 41 x 81 um), but on placement estimates, and the routed net misses the limit; the ECO's repair, which sees it, did not reach the database
   * - routing
     - 66 violations, 8 shorts
     - **2** violations (M4 spacing at the packing ring's ``rd_out[0]``, above), no short, no open net
   * - LVS
     - 5 shorts
     - **clean** (its pending row stale)
   * - gatesim
     - failed on ``test=backpressure`` seed 2 and ``test=cleared``
     - **passes** (its pending row stale)
   * - clock slew at TT, project's clock report
     - 60.6 ps on 4 pins
     - 23.5 ps worst, no pin over 60 ps, against sign-off's 65.2 ps (below); the two disagree and the report's extraction is to be compared with sign-off's
   * - ``clk`` latency and skew, extracted, SS
     - 140.9 to 232.1 ps, 91.2 ps; registers 177.5 to 223.3 ps
     - 141.9 to 231.6 ps, 89.7 ps (macros' pins at both ends); registers 176.5 to 228.8 ps, port registers within 27.9 ps of the mean
   * - clock slew at TT (sign-off)
     - 60.6 ps on 4 pins
     - 65.2 ps on 12 of 19,294 clock pins (``alloc.queue_fields[6][6]_reg``); port-register skew met at every corner
   * - DRC, IR drop, power, equivalence, ``rtl``, mutants
     - pass
     - pass; power 160.6 mW at SS on the workload (estimate, SRAMs at 3 mW each)
   * - verdict
     - FAIL, 17 passed
     - FAIL, 22 passed; ``lvs`` and ``gatesim`` fail only on their pending rows, under which nothing fails any more; open: routing, slack, clocks, electrical

Probe Z2: the ECO stage with the check of three rounds
------------------------------------------------------

The check of e0d60c2 tested kept wires only against the router's first round, whose workers are seven gcells from the grid's origin. The router's second and third rounds shift them by -2 and -5 gcells, and ``port_clear[42]_reg/D``'s net touched its pin in a third-round worker without the pin's access point. Commit 9c0ff38 checks all three grids. On run Z's routed database the old check flags 4,835 nets and passes ``port_clear[42]``'s, and the new one flags 5,669, that net included.

Probe Z2 ran the ECO stage of 9c62604 with 9c0ff38 on a copy of run Z's routed database (8 threads, the route held to 6). Its repair matched run Z's, and it routed 6,894 nets again (5,650 by the check). Round 0 ended with 21,028 violations, and in round 1, at 33.3 GB, the kernel's out-of-memory killer stopped it while run Z's sign-off compiled its simulations beside it (the probe ran with a raised OOM score so that sign-off would keep running). Whether the route passes its third round is therefore not shown. The stage needs the machine to itself, as its comment says.

Not run
-------

- The ECO stage to its end, and sign-off on its database (above).
- The bench of main after 9c62604 (slice_stalls paced, the held-header case, the row R4-14 stream held to one beat a cycle) on run Z's netlists: run Z's sign-off ran the bench of 9c62604.
