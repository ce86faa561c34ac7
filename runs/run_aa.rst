Run AA: the RTL drop of the rst_n, pool-end and waiting-header mends
===================================================================

Run AA is ``make signoff`` from a clean clone of commit 7202c2a with an empty build folder, at ``FLOW_THREADS=12`` and ``SIGNOFF_THREADS=12``, on a new machine. It lays out one RTL drop with six mends, each with a bench case that fails before it and passes after it (``runs/bench.rst``):

- ``HEAD`` keeps its value through ``rst_n`` alone until a ``LOAD_HEAD`` commit is applied (57b0f3d..41caa86)
- a pool that ends at the top of the 40-bit address space is placed by the pool rule (35-bit pool end)
- fully cleared tiles never take a slot or the header cache and wait in a 32-entry bypass queue in tile order, WL takes header and payload lines in turn, and a bypass entry keeps the surface number instead of format and color (design review, rows R4-14, R5-10, R5-11)
- a commit that ``COMMIT_BUSY`` shows as outstanding when ``rst_n`` falls is taken once after the reset, through an ``hclk`` reset synchronizer of its own (rows R5-1)
- events raised before either reset cross in a handshake of their own, the event flops take an event in the cycle ``rst_n`` falls, and the handshake comes up clear after any order of the two resets (rows R5-2 to R5-5)
- ``rst_n`` is timed through the reset copies' clear arcs in every flow stage, the views and sign-off's ``func`` mode (``sta_preset_clear_arcs_enabled``)

With them, three flow changes and one RTL change that earlier runs and the probes below called for:

- the allocator's release and drain compares written as one two-input adder (7765d7d)
- setup repair by sizing and threshold swaps on global-route parasitics in the route stage (855b5ab)
- the ECO stage's route in a stage of its own, started again on every net from a new global route when the partial route stops on ``DRT-1231`` (def7d37)

Probes before the run
---------------------

A placement, tree stage and global route of d35cb5d, the last commit before the drop, at 12 threads on the new machine (the CI placement of 620ad15 gave the same -93.0 ps at 5 threads, so the thread count was not the cause)::

    [INFO FLW-0010] placed at SS: worst slack -93.0 ps, total negative slack -1542.2 ps
    [INFO FLW-0033] after repair: worst setup slack -112.9 ps, total -3047.9 ps, worst hold slack -1.6 ps
    [INFO FLW-0040] global route: worst setup slack -131.8 ps, total -20241.7 ps, worst hold slack -9.3 ps

After the tree stage the worst path ran from ``alloc.head[2]`` to ``alloc.compare_release_direct[33]`` through 25 cells. The RTL wrote it ``{1'b0, release_q} - {1'b0, head} - 1'b1``. Yosys's ``alumacc`` makes such a sum a three-operand ``$macc``, which ``maccmap`` builds without the Kogge-Stone carry tree that the flow maps two-input adders to; a two-line module of each form through the same ``synth`` and ``abc`` showed the ``$macc`` against a single ``$alu``. Commit 7765d7d writes both compares as ``x + ~head``, the same value.

The same session then sized cells on the global-route parasitics (``repair_timing -sequence sizeup,swap,vt_swap``, unchanged cells held in place, incremental global route)::

    [INFO FLW-0090] probe after sizing: worst setup slack -134.4 ps, total -10996.4 ps, 613 endpoints, worst hold slack -9.3 ps

TNS halved with no overflow and hold unchanged, so commit 855b5ab makes it part of the route stage.

Placement of 818702a (the drop with the first form of the bypass queue, 8 threads) gave -65.6 ps and TNS -0.55 ns, but synthesis gave 89,387 cells and 12,446 um2, 52.8% of the core outside the macros against the specification's 48% within one point. The bypass entry then shrank from 110 to 46 bits (row R5-11): 82,775 cells, 11,493 um2, 48.8%.

A placement of the rehearsal's scan database with the clear arcs timed (0816cdb, 2 threads) showed the ``rst_n`` paths for the first time. Without the variable the timer finds none of them; with it, the rehearsal's own placement missed the 1-period bound on every gated output, because no repair had seen these paths and the ``rst_n`` input buffer stood 162 um from its pin beside the reset copies:

.. list-table:: slack from ``rst_n`` at SS, placement estimates (ps)
   :header-rows: 1

   * - endpoint
     - required
     - rehearsal placement, arcs timed
     - placement with the arcs in every stage
   * - ``tb_ready``, ``cmp_ready``
     - 607.0
     - -53.9, -55.0
     - +125.4, +127.8
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``
     - 422.0
     - -98.7, -100.5, -90.8
     - +5.7, +5.3, +16.2
   * - ``hclk`` synchronizer
     - 911.9 to 924.7
     - +188.1
     - +235.3

Stage by stage
--------------

Synthesis gave 83,253 standard cells and the 18 macros (11,527 um2 of standard cells, 48.9% of the core outside the macros, against 48% within one point). Stage times at 12 threads: synthesis 172 s, placement 1,455 s (CI and bench builds beside it), clock tree 582 s, global route with its sizing 683 s, detailed route 3,910 s, the ECO's extraction 43 s and repair 179 s, the ECO's route 2,944 s, final 63 s, views 385 s.

.. list-table::
   :header-rows: 1

   * - stage
     - run Z (9c62604, 8 threads)
     - run AA (7202c2a, 12 threads)
   * - placed: setup, TNS (ideal clocks)
     - -24.1 ps, -0.06 ns
     - -24.8 ps, -0.09 ns
   * - tree built, before repair: setup, hold
     - -140.4 ps, -71.1 ps
     - -164.4 ps, -99.5 ps
   * - after the tree stage: setup, TNS, hold; hold buffers
     - -45.3 ps, -0.19 ns, -39.1 ps; 2,817
     - -120.5 ps, -0.97 ns, -52.3 ps; 3,171 (2,335 endpoints, repair stopped at its margin)
   * - global route: overflow, wire
     - **0**, 940,547 um
     - **0**, 972,119 um; 86 upper clock nets on M5 to M7
   * - setup at global route, before and after sizing
     - -102.1 ps, TNS -8.32 ns (no repair)
     - -141.4 ps, TNS -8.95 ns; after sizing -140.6 ps, TNS -1.68 ns, 92 endpoints
   * - detailed route: violations after rounds 0 to 5
     - 31,655, 3,888, 2,591, 61, 8, 2; 2 to round 20
     - 34,755, 4,256, 2,804, 113, 3, **0**
   * - routed, extracted: setup, TNS, endpoints; hold at SS and FF
     - -112.2 ps, -12.55 ns, 657; +9.2, -9.7 ps
     - -141.5 ps, -2.87 ns, 196; -12.7, -59.3 ps (46 endpoints)
   * - ECO repair, before its route
     - -26.8 ps, -0.34 ns, 42 endpoints
     - -119.9 ps, -0.82 ns, 29 endpoints; hold -59.3 ps at FF on 7; 329 cells added (45 slew buffers in 52 nets), 288 resized
   * - ECO route: nets routed again, violations after its rounds
     - 6,072 nets; stopped in round 2 on ``DRT-1231``
     - 6,589 nets (5,642 by the access check); 20,040, 2,021, 1,419, 49, 6, 6, 6, **0**; no ``DRT-1231``
   * - after the ECO, extracted
     - not reached
     - -153.7 ps, TNS -3.66 ns, 127 endpoints; hold -13.9 ps at SS, -60.3 ps at FF, 7 endpoints

The ECO stage's route reached the end for the first time: the access check over the router's first three rounds (9c0ff38) left no kept net without an access point, and the fallback of def7d37 was not needed. The packing ring's gap (f242b49) removed the two M4 spacing violations of run Z, and detailed route ended with none.

One clock net leads both the worst setup and the worst hold path. ``clkbuf_leaf_47_clk``, a BUFx16f at (141.9, 128.0) um that drives 11 loads within 24 x 18 um (seven BUFx12f, three ICGx5 and a CKINVDCx16), takes 132 ps at SS and 116 ps at FF, against 36 to 50 ps for its neighbours. Registers below it are clocked late: ``alloc.compare_drain_direct[3]`` launches at 401 ps against 295 ps for ``alloc.reduce_room_drain[29]``, which costs the worst setup path (the drain room's 34-bit add after the compare) 106 ps, and ``passthru.stage[295]``, whose scan input comes straight from ``passthru.stage[294]`` under the next leaf, is captured 95 ps late at FF (-59.3 ps of hold). The hop's net is a bus net of the ``l2rtn`` corridor, which the repairs hold fixed, so no hold buffer can go on it. The tree stage's trimming did not take this buffer down, and the cause of its delay (its input slew from ``clkbuf_4_13__f_clk``, which drives 14 loads over 42 x 86 um, or the net's wire) was not traced in this run.

``rst_n`` paths
---------------

``rst_n`` is timed through the reset copies' clear arcs in every stage and in sign-off's ``func`` mode. On the final database with its SPEF at SS (``openroad`` with the flow's settings, ``find_timing_paths -from rst_n``), every path meets its bound of one ``clk`` period less the port's external delay:

.. list-table:: slack from ``rst_n`` on the final database, SS (ps)
   :header-rows: 1

   * - endpoint
     - arrival
     - required
     - slack
   * - ``tb_ready``
     - 427.9
     - 607.0
     - 179.1
   * - ``cmp_ready``
     - 416.6
     - 607.0
     - 190.4
   * - ``axi_awvalid``
     - 358.8
     - 422.0
     - 63.2
   * - ``axi_wvalid``
     - 358.1
     - 422.0
     - 63.9
   * - ``axi_bready``
     - 347.6
     - 422.0
     - 74.4
   * - ``cdc.hclk_sync.first[0]`` (the ``hclk`` side's view of the domain's reset copy)
     - 567.4
     - 926.3
     - 358.9
   * - ``cdc.hclk_reset_sync`` (the ``hclk`` side's own reset synchronizer, its D pins)
     - 208.7
     - 939.5
     - 730.8

863 endpoints have a path from ``rst_n``, and the worst is ``axi_awvalid``. The Liberty views written by ``make views`` have arcs from ``rst_n`` to the five gated outputs.

Sign-off
--------

Run AA's own ``signoff run`` (configuration of 7202c2a) and a second one of its timing checks on the same final database with the configuration of fb6d383 (``signoff run signoff/fce.toml --only slack,clocks,electrical``, 6 jobs):

.. list-table::
   :header-rows: 1

   * - check
     - run Z
     - run AA
   * - setup
     - -0.112 ns at SS, 689 endpoints, 12.82 ns
     - -0.154 ns at SS, 164 of 42,811 endpoints, 4.70 ns; ``alloc.compare_drain_direct[3]`` to ``alloc.reduce_room_drain[29]``
   * - hold
     - -0.009 ns at FF, 7 endpoints
     - -0.060 ns at FF (7 endpoints), -0.042 ns at TT, -0.014 ns at SS, all at the ``passthru.stage[294]`` to ``[295]`` scan hop
   * - ``rst_n`` removal in shift
     - met
     - -0.054 ns at SS, -0.042 ns at TT, -0.031 ns at FF on 3 of 5 reset copies (``cdc.reset_sync`` core, west and east stages)
   * - slew
     - 259 pins, worst 0.543 ns
     - 29 pins at SS (worst 0.385 ns), 11 at TT, 16 at FF (worst 0.338 ns at split clock gates' SE pins); none over the capacitance limit
   * - ``clk`` port-register skew
     - met at every corner
     - 0.053 ns at SS, 0.057 ns at TT, 0.060 ns at FF against 0.047 ns (217 of 1,806 port registers at SS; ``passthru.stage[391]`` at 365 ps, mean 313 ps)
   * - clock slew at TT
     - 65.2 ps on 12 pins
     - met
   * - crossings
     - pass
     - fail, 6 of 8, in run AA's own sign-off: the event handshake's synchronizers and the commit acknowledge, now decoded from two state bits, were not listed. With the entries of fb6d383, ``signoff run --only crossings`` on run AA's database passes (the acknowledge listed as ``other``, not verified)
   * - placement, grid, equivalence, LVS, size, structure, design, lock
     - pass
     - pass
   * - routing
     - 2 violations
     - **no violation**, no short; the check failed only on its pending row, which is removed

The ``rst_n`` removal miss is new. The eco stage's two delay cells sit only in front of the synchronizer's first two stages, and the three copies behind them took ``rst_n`` late enough in run Z because its input buffer stood 162 um away. Now that every stage repairs ``rst_n``'s paths through the copies' clear arcs against the functional bound, the buffer sits near the pin and ``rst_n`` reaches the copies 54 ps too soon for their removal check in shift. The functional bound leaves 63.2 ps at ``axi_awvalid``, so a delay in front of the copies that mends the removal would take nearly all of it.

DRC, IR drop, power, parasitics, corners, macros and ``rtl`` pass as well. Run AA's own bench failed ``test=resets`` (15 of 16), on the false failures of its commit sweep and its ready check that 95fede8 removes, which left coverage and mutants unjudged (ERROR) and failed gatesim on the same run (22 of 24). CI at 6599e97 and at fb6d383, on the same RTL with the mended sweep, passes bench 16 of 16, coverage and mutants.

Run AA's verdict, after 16,451 s of ``make signoff``::

    SIGNOFF FAIL fce (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, crossings, routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the six failed checks, bench, coverage, mutants and gatesim fail on the bench of 7202c2a and routing on its stale pending row, and crossings on its configuration; the commits after 7202c2a mend all three causes without touching the RTL, constraints or flow. Power at SS on the workload is 161.0 mW (estimate, SRAMs at 3 mW each), and sign-off's figures are in ``runs/signoff.csv``.

Not run
-------

- A second layout of the drop: the hold, setup and port-skew misses all sit below ``clkbuf_leaf_47_clk``, whose delay was not traced, and no ECO of the clock net was tried.
- Run AA's own sign-off ran the bench of 7202c2a, whose commit sweep judged reads by when they finished (mended in 95fede8, after the run started). Bench, coverage and mutants with the mended sweep pass in CI at 6599e97, on the same RTL.
- The final revision was not laid out. Its 12 bench runs pass in a direct Verilator build of its sources; sign-off's own ``-O1`` build of the final bench was stopped after about 150 minutes of compiling.
