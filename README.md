Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout of run AE's final database](runs/run_ae_final_layout.png)

The block is **not signed off**, and this checkout's layout misses setup, hold, slew and capacitance. It mends two throughput faults, fully cleared tiles held behind header lines that only agree with theirs in bits 11 to 0 (design review row R9-1) and W idling behind runs of fully cleared tiles before a large first superblock (row R7-1), and forms three terms of the allocator's head loop off the loop. The layout of that RTL, run AE (`runs/run_ae.rst`, pictured), ran from synthesis to the hand-off views at 8ddaa2e. Sign-off's timing checks on it (`signoff run --only slack,electrical,clocks`; the whole sign-off was not run) pass `clocks` and give setup -0.070 ns at SS on 127 endpoints in the allocator's 35-bit sums, hold -6.2 ps at FF on 2 scan inputs, and 25 pins over the slew limit and 2 over the capacitance limit at SS, so it is worse than run AD in setup and hold and better in the slew count. After run AE the allocator's five wide sums became units that synthesis maps alone, which takes them from about 790 ps to 480 to 580 ps without wires; that tree has been placed (probe AE4) and not laid out further. The last layout with a whole sign-off run is run AD (`runs/run_ad.rst`), of the RTL before these changes (its netlist is what synthesis gave at c514d12). Its `signoff run` at 3b57159 ended in SIGNOFF FAIL with 25 checks passed, `slack` (setup, -46 ps at SS on 16 endpoints in the allocator's head loop) and `electrical` (35 pins over the slew limit at SS, 29 of them the scan enable's pins at split clock gates) open, and `clocks` failed only on a stale row of the pending list. The layout rows of the table below are run AD's, and the rows that rest on the RTL and the bench are this checkout's, as the last column says.

Targets and results
-------------------

The design is flat, so the flat timing of the whole block is the sign-off timing. `runs/signoff.csv` holds run AD's 43 sign-off figures, written by its `signoff run --record`.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | sign-off, extracted: worst setup slack -0.046 ns at SS (16 endpoints, TNS -0.186 ns), +0.118 ns at TT, +0.178 ns at FF; worst `alloc.place[74]` to `alloc.compare_consumed[32]`, a ripple of eleven OR3 cells that ABC built from the separate terms of the pool pointer's upper-bit step; run AA -0.154 ns, run AB -0.271 ns | AD |
| the same, before sign-off | 937 ps | placed -10.4 ps (ideal clocks, TNS -0.08 ns), after the clock tree and repair -31.7 ps, at global route -56.7 ps after sizing there (0 overflow), routed and extracted -47.3 ps, after the ECO's route -45.9 ps (TNS -0.19 ns, 16 endpoints); run AA placed -24.8 ps and -153.7 ps after the ECO's route | AD |
| hold at SS and FF, 8 ps uncertainty | met | met at every corner in both modes: worst +1.5 ps at FF, +9.6 ps at TT, +21.3 ps at SS in `func` | AD |
| `rst_n` removal in shift | met | met: +59.6 ps at SS, +33.7 ps at TT, +21.0 ps at FF, on the reset copies' clear pins (run AA -0.054 ns at SS) | AD |
| `rst_n` to the gated outputs and the `hclk` side, through the reset copies' clear arcs | one `clk` period less the port's external delay | met: worst `axi_wvalid` +14.7 ps (407.3 ps against 422.0 ps), `axi_awvalid` +17.4 ps, at SS | AD |
| `clk` skew and insertion delay, extracted (`report_clock_skew`) | as small as the tree allows | latency 141.5 to 235.8 ps with macro clock pins at both ends, registers 173.5 to 226.2 ps, setup skew 114.5 ps at SS (`make clock_reports`); run AA 87.9 ps | AD |
| `clk` port-register skew (sign-off) | 0.047 ns | met at every corner: 29.8 ps worst (sign-off's `clocks` check; the project's clock report: port registers within 21.7 ps of the mean at SS) | AD |
| clock slew at TT | 60 ps | met: 58.0 ps worst (sign-off's `clocks` check, every item passed; the project's clock report reads 23.6 ps at TT); run AB 65.9 ps on 6 pins | AD |
| slew, capacitance, port buffers | Liberty and SDC limits | 35 pins over the slew limit at SS (worst 0.372 ns at `_078078_/B`; 29 are the scan enable's SE pins at split clock gates, 0.32 to 0.36 ns), 17 at TT and 29 at FF; none over the capacitance or fanout limit; every port buffered. Run AA 29 at SS, 11 at TT and 16 at FF; run AB 54 at SS | AD |
| cells | about 80,000, the measured base netlist, in place of the 48,000 trial estimate; 160,000 for sign-off's size check | 80,948 synthesized cells and the 18 macros at 8ddaa2e (11,485.9 um2 of standard cells, `flow/check_floorplan` on run AE's placement); run AD 83,147 (11,502.6 um2), of which sign-off's `size` counts 75,764 | AE, AD |
| `PENDING_ENTRIES` | 24 to 48, smallest with 2N - k of 48 cycles or more | 26 (k = 3, 49 cycles hidden); the bypass queue holds 20 entries and the waiting-line table `N` + 8 | RTL at 8ddaa2e |
| throughput while output-bound | 1.0 beat a cycle | 1.000 on every stream of `test=cleared` at 26 entries and in `make bench_n48`, in both revisions: the workload, the row R4-14 stream, the waiting-header streams, tiles of 8 to 128 payload lines each followed by 32 to 128 fully cleared tiles, two header-line layers on one surface (row R9-1; 0.449 to 0.851 before the mend) and a large first superblock behind runs of fully cleared tiles (row R7-1; 0.993 to 0.997 before, 1.000 also at 24 and 37 entries); open: 0.999 at 48 entries in the final revision on one mixed stream with 4 fully cleared tiles a group (row R7-4) | bench at a355911 and 8ddaa2e, `runs/bench.rst` |
| fully cleared tile | at most 2 cycles | 2.000 in the base revision; in the final revision `cleared_4x` 2.436 (2.600 at 48 entries) and the 4x waiting-header stream 2.016 with W busy in every cycle, because the first 4x tile's last plane writes after the run and the AW transfers repeat every 2N cycles (row R7-5) | bench at 8ddaa2e |
| outline | rectangle 1.6:1, long edges north and south | 250.992 x 156.870 um die (39,373 um2), 1.600 | AD |
| utilization | 48% (synthesized cells over core outside macros) | 48.8% synthesized at 8ddaa2e and 56.2% placed (`flow/check_floorplan` on run AE's placement); run AD 48.8% synthesized and 59.1% routed | AE, AD |
| scan | 12 chains, one clock each | 11 `clk` chains and 1 `hclk` chain; `make scan-sim` on the final database: all 12 chains shift | AD |
| signal layers | M1 to M7, M8 and M9 for power | signals on M7 and below, VDD and VSS straps from M1 to M9, every pin on its edge with signal pins on M7 or below and supply pins on M9 (`flow/check_floorplan` on the final database) | AD |
| global-route overflow | 0 | **0** | AD |
| detailed route | no violation | **0** after round 7 of the route and round 6 of the ECO's route; sign-off's `routing` check passes (5 of 5) | AD |
| DRC (kit deck), LVS | no error beyond a stock block's | DRC passes (3 of 3; the deck ran on 84 of the die's 416 windows, and 85,763 markers in 18 rules that stock blocks break too are not judged); LVS passes (7 of 7; the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins) | AD |
| antennas | none | the kit defines no antenna rule, so sign-off has nothing to judge | AD |
| static IR drop at SS, SRAMs at 3 mW each | at most 2% a rail | `ir` passes: 1.82% worst (11.5 mV), static, with the 204 source points of the configuration | AD |
| power at SS on the workload | stated | 161.3 mW, of which 125.9 mW the macros and 2.6 mW leakage (estimate, SRAMs at 3 mW each) | AD |
| four-state check after reset | no control output unknown | every checked output known, on the synthesized and the final netlist (`make xcheck`) | AD |

Status
------

The layout rows come from run AD, whose final database was built from the tree of c514d12 (its netlist) with the flow of 3b57159. `make signoff` on this checkout builds the layout of its own tree, which is run AE's (8ddaa2e) with the allocator's wide sums as units of their own, and which no run has laid out past placement. `signoff/pending` gives run AE's figure for each check and stage that it misses, beside run AD's.

CI: `.ci/run` passed here on 8a0205b, run AE's tree with its records, in 2,691 s with an empty HOME (the flow through placement and `signoff run --early` in 859 s; lock, design, bench 16 of 16, coverage 6 of 6 and mutants with survivors 23, 24 and 102, then `make bench_n48`). The commits after it make the allocator's wide sums units of their own in the RTL, the synthesis script and the unit statistics script, and change documents; CI has not been run on them. On them every bench run passes in a direct Verilator build, and `signoff run --only lock,design` passes.

Closed:

- specification, interface, integration guide for both revisions, review table and the allocator's Murphi models (`make model`, four models, each under five minutes on one thread: `writes.m` 173 s, `allocator.m` 174 s, `planes.m` 139 s, `plane_pipeline.m` 62 s, run beside a layout)
- RTL of every unit with the 18 macros behind wrappers, frozen at a6e757c; every change since is listed with its reason under *RTL freeze* in `doc/spec.rst`
- a fully cleared tile waits only for an earlier header line equal to its own (row R9-1): the waiting-line table compares the header-line bits that a bypass entry keeps, 23 to 0 (25 to 0 in the final revision), which are equal exactly where the lines of one surface are; `test=cleared`'s streams of two header-line layers on one surface (tile `p` and `p` + 4,096, 8 to 128 payload lines, 16 to 64 pairs of fully cleared tiles) give 1.000 at 26 and 48 entries in both revisions, against 0.449 to 0.851 on the RTL before, and the final revision's bench also holds 4x layer pairs; reviewed in rows R9-2 to R9-8
- behind runs of fully cleared tiles after tiles with little payload, a 32-line first superblock no longer idles W (row R7-1): the bypass queue holds 20 entries; `test=cleared`'s two streams give 1.000 at 24, 26, 37 and 48 entries in both revisions, against 0.993 to 0.997 before
- tiles with payload followed by runs of fully cleared tiles (row R6-1): a fully cleared tile's header line goes ahead of waiting header lines of other lines, checked against a waiting-line table, and WL takes header lines first; `test=cleared` holds tiles of 8 to 128 payload lines followed by 32 to 128 fully cleared tiles, on another surface and on the same one, and a burst of 24 small tiles, at 26 entries and in `make bench_n48`, in both revisions, all failing on the RTL before the mend; `test=rewrite` holds the order of two writes to one header line, and in the final revision also where a fully cleared tile meets the equal line of a waiting tile of the other sample count
- the final revision times its outputs as the base revision does on one-sample streams: port traces of 16-line and 8-line tiles each followed by 48 fully cleared tiles, and of `test=workload`, match cycle for cycle at 26 entries (direct Verilator builds at 79dd656 with the final patch); the compare of 4x lines (19134f6) leaves the final revision's port traces of `test=workload`, `cleared`, `rewrite`, `pool` and `backpressure` unchanged
- run AB's four regressions against run AA, traced in `runs/probe_ab2.rst` and `runs/run_ac.rst`: sign-off setup at SS -0.046 ns (run AA -0.154, run AB -0.271), placement -10.4 ps (run AA -24.8, run AB -78.8) after the synthesis pass that runs techmap got the Kogge-Stone map, clock slew at TT met (run AB 65.9 ps on 6 pins) with leaf groups at most 24 um wide, and the packing ring's read path gone from the worst paths with the ring's channel at 18 um
- `rst_n`: removal in shift met at every corner and the functional bound through the copies' clear arcs met on run AD's final database; `flow/check_floorplan` holds the delay cells on the five clear pins and the west and east copies beside their outputs
- hold at every corner in both modes, routing with no violation and no global-route overflow, the scan shift simulation and the four-state checks on run AD's final database
- sign-off checks passed by run AD: lock, design, size, structure, grid, LVS, placement, crossings, parasitics, corners, equivalence, coverage, routing, bench (16 of 16), exceptions, constrained, sdc, `rtl`, macros, DRC, mutants (with survivors 23, 24 and 102, below), gatesim (24 of 24), power, IR drop and goals, and every item of `clocks`

Open, each in `signoff/pending` with its figure, or in the review table:

- the layout of this checkout's RTL, run AE at 8ddaa2e (`runs/run_ae.rst`), in sign-off's timing checks only: setup -0.070 ns at SS on 127 of 43,585 endpoints (TNS -2.106 ns), led by `alloc.compare_drain_direct` to `alloc.reduce_room_drain` and `alloc.pool_end_q` to `alloc.grant_before_distance`, 34- and 35-bit sums of registers that synthesis maps into chains of about 20 cells (mapped alone, such a sum takes 478 ps at SS without wires, against 756 to 844 ps in the flat netlist, and this checkout maps them so: its placement, probe AE4, gives -32.5 ps, led by `alloc.bypass_peek` to `alloc.select_line`, the 20-entry bypass select at HS); hold -6.2 ps at FF on 2 endpoints (`passthru.stage[509]` to `passthru.stage[510]`'s SI); 25 pins over the slew limit at SS (worst 0.530 ns at `front.packer.ring_read_data[106]_reg/D`), 6 at TT and 9 at FF, and 2 over the capacitance limit (28.2 fF against 23.0 fF); `rst_n`'s functional bound met by only 0.2 ps; sign-off's `clocks` check passes (16 of 16). `make scan-sim` and `make xcheck` pass on its final database; its whole sign-off was not run
- setup at SS in run AD's sign-off, of the RTL before this checkout: -0.046 ns on 16 endpoints, all in the allocator's head loop (`compare_consumed` and `distance`), where ABC built the carry into the upper bits of the pool pointer's step as a ripple of OR3 cells. This checkout forms that step, the replay's distance and the bypass entry's carry off the loop (run AE's placement -22.2 ps, run AD's -10.4 ps). A clock-delay ECO on run AD's routed database (`flow/pnr/eco_skew.tcl`, outside the build; it runs at 2cf0b08 as `make skew`) reached +4.1 ps before its route, but its route stopped on DRT-1231 and routed the whole block again to -52.6 ps and hold -19.1 ps at FF (probe AD1, `runs/run_ad.rst`)
- slew at SS in run AD's sign-off: 35 pins against run AA's 29, 29 of them the scan enable's SE pins at split clock gates (0.32 to 0.36 ns against 0.32 ns), which the tree stage buffered on placement estimates; 17 at TT (run AA 11) and 29 at FF (run AA 16). The tree and ECO stages now repair 20% under the limits, which no finished layout has yet shown
- mutants: sign-off's draw at 8ddaa2e, as in run AD, leaves survivors 23 (the packer's `fill[1]` in `6'(q) >= start`, equivalent to the design), 24 (a constant bit in `owner_slot[macro]`, the owner records' address) and 102 (`cdc.event_flush` stuck at 0, control); 24 and 102 have no better test yet
- design review rows R7-4 and R7-5: the final revision's `test=cleared +multisample` fails on `cleared_4x` (2.436 at 8ddaa2e, 2.600 at 48 entries) and the 4x waiting-header stream (2.016), which count the 4x tile's last plane line and an AW pattern that repeats every 2N cycles while W is busy in every cycle, and at 48 entries on the mixed stream with 4 fully cleared tiles a group (0.999, not traced); `fce_final:bench` in `signoff/pending`
- design review row R8-2: the final revision's head loop maps into a longer ripple than the base revision's; its synthesized netlist at 19134f6 missed setup by 71.7 ps on 185 endpoints with ideal clocks. This checkout's final revision places at -41.9 ps (TNS -0.23 ns, `make final_place` at 3 threads with the pins of the base revision's floorplan, a probe in `runs/run_ae.rst`), led by `alloc.distance` and `alloc.reduce_room_drain`
- the interface requires the header areas of the surfaces in use not to overlap, because the waiting-line table keys on the surface and the low bits of the header line
- payload lines behind a run of fully cleared tiles wait until the run's header lines have gone, so a tile's writes can be delayed by the run's length (interface specification, "Throughput")
- the waiting-line table leaves out slots granted while it is full (more than `N` + 8 slots between `send` and `alloc`, seen only with held or late responses), and fully cleared tiles then keep tile order until it is whole again; no bench case fills it, the Murphi model `allocator.m` does
- the Murphi models keep slot numbers without lap bits, where the RTL's pointers carry lap bits, and compare whole header lines where the RTL compares the surface and line bits 23 to 0 (25 to 0 in the final revision), which are equal exactly where the lines of one surface are; the models were not run again on this checkout's RTL, whose bypass queue and tables they model at smaller sizes
- a bypass entry rebuilds its header line and takes format and color from the applied surface descriptors, which is sound only while software keeps the rule that a descriptor in use changes only while `STATUS.IDLE` is 1 (interface specification, "Configuration"; row R6-3)
- a stream of 4 tiles with one 32-byte payload each and 2 fully cleared tiles, repeated, gives 0.998 beats a cycle at 48 entries (1.000 at 26), seen in a probe and not traced
- design review row R5-3: an `rst_n` that falls less than 8 ns after `hresetn` is released counts as both resets for events, which are then dropped (stated in the interface specification; no bench case)
- design review rows C-1, C-2, C-3, C-5, C-6 and C-7, F-2 (payloads shorter than a beat below one beat a cycle in both revisions)
- the final revision: no layout and no sign-off run; synthesized utilization 49.7% at 8ddaa2e against the requirements' 52% (`final_utilization`; 50.4% at 19134f6 before the sideband entries' clock gates)
- hand-off views: `make views` builds the base views (GDS, LEF, Liberty at SS, TT and FF, each written in a session of its own, netlist, SPEF, SDC of both modes); run AD's were built, and run AE's at 8ddaa2e, and the final revision's have not been built
- `flow/pnr/eco_skew.tcl` is the only ECO script that the layout does not use; it stays outside the build and CI and runs at 2cf0b08 (`make skew` there)

Limits of the project's own checks:

- The scan shift simulation runs on a shift view of the netlist (the cones of every scan flop's SI, SE and CLK pins) with the project's own flop models.
- The bench's ready checks skip a clock edge at which `rst_n` falls in the same time step, since the zero-delay reset gates switch after the edge's sampling there (95fede8).
- `make bench_n48` builds the bench and the design at 48 entries through the define `FCE_PENDING_ENTRIES`; sign-off's bench builds the delivered 26.
- `flow/pnr/reset_delays.tcl` times `rst_n`'s removal in shift only to choose the copies' delay cells in the ECO stage; sign-off's `slack` check is the judge.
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

It runs two sides at once. One synthesizes the block, builds the floorplan and power grid, swaps in scan flops, places the design with its chains, and then checks the placed design against the floorplan and scan targets (`flow/check_floorplan`) beside `signoff run --early` on the placed database, at 5 threads. The other runs `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants` at `-j 10`, and beside it `make bench_n48`, which builds the bench and the design at 48 pending-write entries and runs `test=cleared` and `test=workload` there (`make final_bench_n48` does the same for the final revision, outside CI). Each side prints its time.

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
