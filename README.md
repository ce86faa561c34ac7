Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout after detailed route, run AA](runs/run_aa_route_layout.png)

The block is **not signed off**. Run AA (`runs/run_aa.rst`) is the last whole run: `make signoff` from a clean clone of commit 7202c2a with an empty build folder, at 12 threads, every stage of it through the ECO stage's route to the final database, the views, the project's own checks and `signoff run`. It lays out the RTL drop that mends `HEAD` after `rst_n` alone, a pool that ends at the top of the address space, fully cleared tiles behind a waiting header line, commits and events across `rst_n`, and times `rst_n` through the reset copies' clear arcs. Its verdict is SIGNOFF FAIL, 19 checks passing: setup -0.154 ns at SS, hold -0.060 ns at FF, port-register skew, 29 slew pins and `rst_n` removal in shift are open; bench, coverage, mutants, gatesim, crossings and routing failed on causes that the commits after 7202c2a mend without touching the RTL, constraints or flow (the bench's commit sweep, two unlisted crossings, a stale pending row), and CI at fb6d383 passes bench, coverage and mutants on that RTL. The commits after 7202c2a change only the testbench, the final revision's bench patch, the pending list and documents (listed under *Status*); the RTL, constraints and flow of this checkout are run AA's.

Targets and results
-------------------

Figures are from run AA (commit 7202c2a, 12 threads) unless the last column names another run. The design is flat, so the flat timing of the whole block is the sign-off timing. Sign-off's figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | sign-off, extracted: worst setup slack -0.154 ns at SS (164 of 42,811 endpoints, 4.70 ns in all), led by `alloc.compare_drain_direct[3]` to `alloc.reduce_room_drain[29]`, launched 106 ps late below the clock net `clkbuf_leaf_47_clk` | AA |
| the same, before routing and in the ECO | 937 ps | placed -24.8 ps (ideal clocks, TNS -0.09 ns), after the clock tree and repair -120.5 ps (TNS -0.97 ns), at global route -141.4 ps (TNS -8.95 ns) and -140.6 ps after sizing there (TNS -1.68 ns); routed -141.5 ps (TNS -2.87 ns), the ECO's repair -119.9 ps (TNS -0.82 ns) and -153.7 ps after its route (TNS -3.66 ns, 127 endpoints) | AA |
| hold at SS and FF, 8 ps uncertainty | met | sign-off: -0.060 ns at FF (7 endpoints), -0.042 ns at TT and -0.014 ns at SS (1), all at the `passthru.stage[294]` to `[295]` scan hop, captured late below the same clock net; `rst_n` removal in shift -0.054 ns at SS on 3 of the 5 reset copies (met in run Z), because the flow now repairs `rst_n`'s paths through their clear arcs and `rst_n` arrives sooner | AA |
| `rst_n` to the gated outputs and the `hclk` side, through the reset copies' clear arcs | one `clk` period less the port's external delay | met: worst `axi_awvalid` +63.2 ps (358.8 ps against 422.0 ps), `tb_ready` +179.1 ps, `hclk` synchronizer +358.9 ps, on the final database at SS | AA |
| `clk` skew and insertion delay, extracted (`report_clock_skew`) | as small as the tree allows | SS: latency 143.3 to 231.2 ps, skew 87.9 ps (macro clock pins at both ends); registers 170.3 to 224.8 ps, port registers within 20.7 ps of the mean | AA |
| `clk` port-register skew (sign-off) | 0.047 ns | 0.053 ns at SS, 0.057 ns at TT, 0.060 ns at FF (217 of 1,806 port registers over at SS; `passthru.stage[391]` at 365 ps against a mean of 313 ps) | AA |
| clock slew at TT | 60 ps | met (sign-off); the project's clock report reads 23.5 ps | AA |
| slew, capacitance, port buffers | Liberty and SDC limits | 29 pins over the slew limit at SS (worst 0.385 ns), 11 at TT and 16 at FF (worst 0.338 ns at split clock gates' SE pins), against 259 in run Z; none over the capacitance limit; every port buffered | AA |
| cells | about 80,000, the measured base netlist, in place of the 48,000 trial estimate; 160,000 for sign-off's size check | 83,253 synthesized standard cells and 18 macros (11,527 um2 of standard cells) | AA |
| `PENDING_ENTRIES` | 24 to 48, smallest with 2N - k of 48 cycles or more | 26 (k = 3, 49 cycles hidden) | AA |
| throughput while output-bound | 1.0 beat a cycle | 1.000 in the bench's workload, the stream of design review row R4-14 and the waiting-header streams at n = 4, 6 and 8 (0.892, 0.942, 0.827 and 0.789 before the mend) | CI at 6599e97 |
| fully cleared tile | at most 2 cycles | 2.000, also behind a waiting header line (2.266 before the mend) and in the final revision's 4x streams (2.079 and 2.258 before) | CI at 6599e97, final bench |
| outline | rectangle 1.6:1, long edges north and south | 250.992 x 156.870 um die (39,373 um2), 1.600 | AA |
| utilization | 48% (synthesized cells over core outside macros) | 48.9% synthesized, 59.7% routed | AA |
| scan | 12 chains, one clock each | 11 `clk` chains and 1 `hclk` chain; the shift simulation passes on every chain of the final netlist | AA |
| signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, upper clock nets on M5 to M7, supply pins on M9 | AA |
| global-route overflow | 0 | **0** | AA |
| detailed route | no violation | **0** after round 5 of the route and round 7 of the ECO's route | AA |
| DRC (kit deck), LVS | no error beyond a stock block's | DRC passes, LVS clean | AA |
| antennas | none | the kit defines no antenna rule, so sign-off has nothing to judge | AA |
| static IR drop at SS, SRAMs at 3 mW each | at most 2% a rail | `ir` passes | AA |
| power at SS on the workload | stated | 161.0 mW (estimate, SRAMs at 3 mW each) | AA |
| four-state check after reset | no control output unknown | every checked output known, on the synthesized and the final netlist | AA |

Status
------

Commits after 7202c2a, in this checkout and not in run AA: the crossings of the event handshake and the commit acknowledge listed in sign-off's configuration (fb6d383; `signoff run --only crossings` on run AA's database then passes), the pending row of routing removed, the commit sweep of `test=resets` judged at each AHB read's sampling edge and the bench's ready checks skipping an edge at which `rst_n` falls in the same time step (95fede8), the final revision's `test=plane_slots` brought to the rule that fully cleared tiles take no slot (97bda7e), the review table's rows R5-1 to R5-11, and this record. Run AA's own sign-off ran the bench of 7202c2a, whose commit sweep still had the false failures that 95fede8 removes (see *Open*).

CI: `.ci/run` from a clean clone of fb6d383 (the last commit that changes code or configuration) with an empty HOME passed in 2,211 s while run AA's sign-off shared the machine: the flow through placement and its checks in 1,369 s at 5 threads, and the bench 16 of 16, coverage and mutants at `-j 10`. It passed at 6599e97 too, in 2,632 s beside run AA's detailed route.

Closed:

- specification, interface, integration guide for both revisions, review table and the allocator's Murphi models (`make model`, four models; `writes.m` took 319 s on a loaded machine, over the five-minute bound)
- RTL of every unit with the 18 macros behind wrappers, frozen at a6e757c; every change since is listed with its reason under *RTL freeze* in `doc/spec.rst`
- the RTL drop of run AA, each mend with a bench case that fails before it and passes after it (`runs/bench.rst`): `HEAD` kept through `rst_n` alone, the 35-bit pool end, fully cleared tiles in a 32-entry bypass queue in tile order with WL taking header and payload lines in turn (design review rows R4-14, R5-10, R5-11), commits across `rst_n` taken once through an `hclk` reset synchronizer of the block's own (R5-1), events across either reset in a handshake of their own (R5-2 to R5-5)
- `rst_n` timed through the reset copies' clear arcs in every flow stage, the Liberty views and sign-off's `func` mode, and met (above)
- testbench, coverage and mutants: CI at 6599e97 passes bench 16 of 16, coverage and mutants
- routing: detailed route and the ECO stage's route end with no violation; the ECO stage's route ran to its end for the first time
- the final revision's RTL (`eco/final_rtl.patch`) and bench (`eco/final_tb.patch`, 12 runs), applied by `make final_sources`; all 12 runs pass in a direct Verilator build of the final sources (`runs/bench.rst`)

Open, each in `signoff/pending` with its figure, or in the review table:

- timing: setup -0.154 ns at SS on 164 endpoints, hold -0.060 ns at FF on 7, `clk` port-register skew 0.053 ns at SS against 0.047 ns, and `rst_n` removal in shift -0.054 ns at SS on 3 reset copies; the removal and the functional bound on the same `rst_n` paths pull against each other (the functional margin at `axi_awvalid` is 63.2 ps)
- gate-level simulation with the mended commit sweep: run AA's gatesim failed only `test=resets`, on the old sweep; a sign-off of bench and gatesim with the sweep of 95fede8 on run AA's netlists was stopped unfinished at the end of this session's time
- the clock net `clkbuf_leaf_47_clk` (132 ps at SS against 36 to 50 ps for its neighbours) launches the worst setup path 106 ps late and captures the worst hold hop, a `passthru.stage` scan input, late; its cause is not traced
- electrical: 29 slew pins at SS, worst 0.385 ns
- the project's clock report reads 23.5 ps of clock slew at TT on run AA's final database, as on run Z's, against sign-off's figure above; the two are still to be reconciled
- the waiting-header stream of input A with 20 fully cleared tiles behind each tile gave 0.999 beats a cycle on a throwaway stimulus at 25a5112 (n = 4 to 12 give 1.000 and are in the bench); not held by a bench case
- the Murphi models of the allocator take header lines before payload lines at WL, so the turn-taking of the mend is not model-checked; `writes.m` took 319 s, over the five-minute bound, on a loaded machine
- a bypass entry takes format and color from the applied surface descriptors, which is sound because a tile reaches the sequencer at least one edge after a commit written before it is captured; `doc/allocator.rst` states that margin, which a shorter tile-queue path or a longer commit synchronizer would break
- the block now holds about 110 fully cleared tiles behind a held response before `tb_ready` falls, against about 300 before the mend (legal at the ports)
- design review row R5-3: an `rst_n` that falls less than 8 ns after `hresetn` is released counts as both resets for events, which are then dropped (stated in the interface specification; no bench case)
- design review rows C-1, C-2, C-3, C-5, C-6 and C-7 (tree balanced at the clock pins, one-sided port windows, leaf nets' layers, write and read pins of the register files), F-2 (payloads shorter than a beat below one beat a cycle in both revisions)
- the final revision: no layout; synthesized utilization 49.8% against the requirements' 52% (`final_utilization`); its bench's 12-run form has not finished through sign-off's own build, whose `-O1` compile of the final bench ran for over 100 minutes beside run AA's sign-off
- hand-off views: run AA's base views exist (GDS, LEF, Liberty at SS, TT and FF with arcs from `rst_n`, netlist, SPEF, an SDC a mode); the final revision's have not been built
- no ECO script or metal patch became unneeded with this layout: `eco/` holds only the final revision's RTL and bench patches, which `make final_sources` applies

Limits of the project's own checks:

- The scan shift simulation runs on a shift view of the netlist (the cones of every scan flop's SI, SE and CLK pins) with the project's own flop models.
- The bench's ready checks skip a clock edge at which `rst_n` falls in the same time step, since the zero-delay reset gates switch after the edge's sampling there (95fede8).
- The four-state check treats `axi_wlast` as known only while `axi_wvalid` is 1, as AXI allows; it is unknown while `axi_wvalid` is 0.
- Sign-off's mutants at f7fa291 (`signoff run signoff/fce.toml --only mutants`) catch 29 of 30 drawn over all modules and 20 of 20 in control logic. Survivor 21 (bit 4 of the packer's superblock record count at 0) is caught by `test=pool`, which now fills all 16 records, and survivor 24 (owner record 1 written at bank 3's slot) by `test=superblock_gaps`. Survivor 23 inverts `fill[1]` in the packer's compare of byte 43 (`6'h2b >= start`), which cannot change the result, so it is equivalent to the design and no test can catch it; sign-off's proof does not finish in its time.
- The kit has no layout for the fakeram and register-file macros, so the GDS holds each as an empty cell of its name, and the macros' power (3 mW each) is the specification's basis, not a measured figure. Power and IR-drop figures are therefore estimates.
- `flow/check_floorplan` reports the synthesized cells and their area without holding them to a size; sign-off's `size` check judges the cell count against the specification's limits.
- The specification's limits give `cells = 160000` as a ceiling at twice the planned size, but sign-off reads `cells` as the planned size and allows 1.5 times it (`size_ratio`), so its size check would pass up to 240,000 cells.
- `signoff lock` in the working repository passes; in run H's clone, placed beside the locked limits, `lock` passed too.

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It runs two sides at once. One synthesizes the block, builds the floorplan and power grid, swaps in scan flops, places the design with its chains, and then checks the placed design against the floorplan and scan targets (`flow/check_floorplan`) beside `signoff run --early` on the placed database, at 5 threads. The other runs `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants` at `-j 10`. Each side prints its time. From a clean clone of fb6d383 with an empty HOME, `.ci/run` passed in 2,211 s while run AA's sign-off shared the machine.

Other targets: `make grt` (global route probe), `make picture_grt`, `make picture_route`, `make cts`, `make route`, `make eco`, `make final` (GDS), `make views` (hand-off views), `make scan-sim`, `make xcheck`, `make clock_reports`, `make unit_stat`, `make signoff` (everything from a clean checkout, then `signoff run` and the project's own checks), and `make model` (the Murphi models, outside CI). Each stage writes its database under `build/fce` and is redone only when the content of its inputs changes, the thread count included.

The final revision (4x-multisample surfaces) is built by the same targets with the prefix `final_`, such as `make final_synth`, `make final_place`, `make final_views` and `make final_signoff`, in `build/final`. `make final_sources` copies `rtl/`, `tb/` and `model/` to `build/final/src`, applies `eco/final_rtl.patch` and `eco/final_tb.patch` with `patch -p1` and no fuzz, and writes the design file of those sources with the bench runs of `eco/final_bench_tests.txt`, one a line. The final revision's floorplan takes every pin from the base revision's `build/fce/6_final.odb`, so the base revision must have reached its final stage first. `make signoff_all` runs `make signoff` and then `make final_signoff`. `signoff/fce_final.toml` holds the final revision to the same limits and compares its pins, pin order and outline with the base revision's final database.

Tools
-----

The project needs these installed tools: OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7 platform of that flow, Verilator, Icarus Verilog (for `make scan-sim` and `make xcheck`), KLayout, rumur (for `make model`), tcllib, and `signoff`, the sign-off command that judges the design. Only a `signoff run` that ends in SIGNOFF PASS counts as signed off. `.ci/run` checks for the tools and installs tcllib when it is missing.

Documents
---------

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and their behaviour
- `doc/integration.rst`: the integration guide of both revisions (pins, clocks and resets, port budgets, the `l2rtn` bus, power, views, software)
- `doc/allocator.rst`: the allocator pipeline and its Murphi models
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
