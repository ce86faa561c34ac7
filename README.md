Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout after detailed route, run Y](runs/run_y_route_layout.png)

The block is **not signed off**. Run Y (`runs/run_y.rst`) is the last whole run: `make signoff` from a clean clone of commit f3bd39c with an empty build folder, which stopped in the ECO stage's detailed route on `DRT-1231`; the final stage, the views, the project's own checks and a whole `signoff run` in both modes at SS, TT and FF were then run by hand in the same clone on the routed database, with the Makefile's commands. Its verdict is SIGNOFF FAIL: 17 checks pass; bench, coverage, mutants, gatesim and goals fail or were not judged on `test=cleared`, which the header path of 3fd427e fixes after f3bd39c, `drc` fails only on its stale pending row (no marker in the judged rules), and routing, LVS, slack, clocks and electrical are open under their pending rows. Against run X (ff87263), run Y has register slices on every west and east port, reset copies beside each interface, 26 pending-write entries, the packer's byte mask behind the beat rotator, 16 superblock records, clock-gate enables from registers, a clock tree redesigned from its sinks with its upper nets on M5 to M7, and the ECO stage in `make`. Setup at sign-off is -0.087 ns at SS on 348 endpoints (run X -0.165 ns on 2,820), led by the allocator's pool pointer loop, and met at TT and FF; the `clk` tree's insertion delay at SS is 141 to 232 ps with 91 ps of skew (run X 222 to 414 ps, 266 ps). The commits after f3bd39c that are in this checkout and not in run Y are listed under *Status*.

Targets and results
-------------------

Figures are from run Y, made in a clean clone of commit f3bd39c at 8 threads (sign-off on the routed database without the ECO stage, see above), unless the last column names another run. The design is flat, so the flat timing of the whole block is the sign-off timing. Sign-off's figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | sign-off, extracted: worst setup slack -0.087 ns at SS (348 of 41,693 endpoints, 3.99 ns in all), led by the allocator's pool pointer loop (`alloc.place` to `alloc.head`); +0.112 ns at TT, +0.177 ns at FF | Y |
| the same, before routing | 937 ps | placed -25.2 ps (ideal clocks, TNS -0.22 ns), after the clock tree and repair -58.2 ps (TNS -0.60 ns), at global route -85.8 ps (TNS -8.47 ns); ECO repair on the routed database -33.1 ps before its route | Y |
| hold at SS and FF, 8 ps uncertainty | met | sign-off: met at SS and TT, -0.006 ns at FF (10 endpoints); `rst_n` removal in shift met | Y |
| `clk` skew and insertion delay, extracted (`report_clock_skew`) | as small as the tree allows | SS: latency 140.9 to 232.1 ps, skew 91.2 ps; registers 177.5 to 223.3 ps | Y |
| `clk` port-register skew (sign-off) | 0.047 ns | met at SS, TT and FF (23.6 ps from the mean at most at SS); clock slew 60.6 ps at TT on 4 pins (60 ps allowed) | Y |
| slew, capacitance, port buffers | Liberty and SDC limits | 209 pins over the slew limit at SS (worst 0.636 ns, test-enable pins of the split clock gates), none over the capacitance limit; every port buffered | Y |
| cells | about 80,000, the measured base netlist, in place of the 48,000 trial estimate; 160,000 for sign-off's size check | 81,178 synthesized standard cells and 18 macros (11,233 um2 of standard cells) | Y |
| `PENDING_ENTRIES` | 24 to 48, smallest with 2N - k of 48 cycles or more | 26 (k = 3, 49 cycles hidden) | Y |
| throughput while output-bound | 1.0 beat a cycle | 1.000 in sign-off's bench; `test=cleared` 0.992 at 49 cycles of fabric latency in run Y, 1.000 since 3fd427e (CI at 6b0355d) | Y, CI |
| fully cleared tile | at most 2 cycles | 2.000 in CI at 6b0355d; not measured in run Y | CI |
| outline | rectangle 1.6:1, long edges north and south | 250.992 x 156.870 um die (39,373 um2), 1.600 | Y |
| utilization | 48% (synthesized cells over core outside macros) | 47.7% synthesized, 57.2% routed; 47.5% synthesized at 6b0355d | Y, CI |
| SLVT share | at most 25% | 0% (6.2% LVT) | Y |
| scan | 12 chains, one clock each | 11 `clk` chains of 1,651 to 1,652 flops and 1 `hclk` chain of 1,175; the shift simulation passes on every chain of the final netlist | Y |
| clock gating | clock gates from synthesis | 107 gates for `clk` from synthesis, split by the tree stage into 767 by placed group | Y |
| signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, upper clock nets on M5 to M7, supply pins on M9 | Y |
| global-route overflow | 0 | **0** | Y |
| detailed route | no violation | 88 violations after four rounds; sign-off finds 66 rule violations in 13 rule groups, 8 of them shorts | Y |
| DRC (kit deck), LVS | no error beyond a stock block's | DRC: no marker in the judged rules on 84 of 416 windows; LVS 5 shorts | Y |
| antennas | none | the kit defines no antenna rule, so sign-off has nothing to judge | Y |
| static IR drop at SS, SRAMs at 3 mW each | at most 2% a rail | `ir` passes | Y |
| power at SS on the workload | stated | 160.3 mW (estimate, SRAMs at 3 mW each) | Y |
| four-state check after reset | no control output unknown | every checked output known, on the synthesized and the final netlist | Y |

Status
------

Commits after f3bd39c, in this checkout and not in run Y: the header path of six lines (3fd427e, design review row R4-5, `test=cleared` 650 W beats in 650 cycles), the pool pointer's and the tile sequencer's loops restructured (25a3ab9, 6c01cef, 12162d0, 26781be), the ECO stage's check of kept wires against the router's workers (e0d60c2, untested in a detailed route), the final revision's plan and its review, the clock tree's review, and the records. CI passes at 6b0355d, whose code is this checkout's but for `flow/pnr/eco.tcl`.

Closed:

- specification, interface, integration notes, review table and the allocator's Murphi models (`make model`); the final revision's plan (4x-multisample surfaces) with its review, rows F-1 to F-9
- RTL of every unit with the 18 macros behind wrappers, frozen at a6e757c; every change since is listed with its reason under *RTL freeze* in `doc/spec.rst`: the port slices, reset copies and 26 pending-write entries (20da227), the beat rotator's mask (608ece7), 16 superblock records (ee88d7a, row R3-4), clock-gate enables from registers (434e9e3), the header path (3fd427e) and the two loops
- testbench, coverage and mutants in CI at 6b0355d: bench 16 of 16, coverage passing, mutants passing with survivors 21, 23 and 24, of which 21 and 24 are caught since 782a749 (below); the bench's new cases for the slices were each seen to fail on a broken copy of the RTL (`runs/bench.rst`)
- port slices: no `tb_*`, `cmp_*` or `axi_*` input reaches a clock gate, a memory's write port or an array's entry enables, and run X's port families are gone from sign-off's timing in run Y
- clock tree: insertion delay at SS 141 to 232 ps and skew 91 ps (run X 222 to 414 ps, 266 ps), port-register skew met at every corner, no balance chains, 2,211 hold buffers after the tree stage (run V 3,559)
- `rst_n` removal in shift, hold at SS and TT, setup at TT and FF, DRC in the judged rules, equivalence, `rtl`, crossings, grid, power, IR drop, macros, parasitics, corners, SDC, constraints, exceptions, placement, structure, size, design and lock pass in run Y
- the ECO stage's lost patch shapes: extraction rewrote every wire and dropped them, and the stage now extracts only in sessions that do not write the database (probe Y2: 43 routing violations at sign-off against run X2's 35,264)
- the outline: fixed at 250.992 x 156.870 um in the flow settings, for both revisions
- size: the planned size is the measured base netlist, about 80,000 cells, since the block stays far above the 48,000-cell trial estimate at every accepted `PENDING_ENTRIES`; `make unit_stat` gives cells, flops and area by unit (*First synthesis and the pending-write table size*, section "Cells by unit")
- CI in 19.8 minutes at 541945e and 20.4 minutes at 6b0355d, with the flow through placement beside the bench, coverage and mutants, while sign-off of run Y shared the machine

Open, each in `signoff/pending` with its figure, or in the review table:

- timing: setup -0.087 ns at SS on 348 endpoints, led by the pool pointer's loop, which commits after run Y restructure; hold -0.006 ns at FF on 10 endpoints; both without the ECO stage's repair, whose route stopped in run Y
- the ECO stage's route stopped on `DRT-1231` in run Y; the fix of e0d60c2 is untested in a detailed route
- routing: 88 violations after detailed route, 66 rule violations and 8 shorts at sign-off, which LVS sees as 5 shorts
- electrical: 209 slew pins at SS, at the test-enable pins of the split clock gates on `scan_en`, which the tree stage does not buffer again
- clock slew 60.6 ps at TT on 4 pins
- gatesim: `test=backpressure` on the final netlist from seed 2, whose stall-length requirement the random start did not meet (a bench weakness); since 0b8a413 `slice_stalls` paces every stall length after every pause on `tb_ready` and `cmp_ready` and passes on RTL seeds 1 to 40, not yet run at gate level
- design review rows C-1 to C-4 and C-6 (the tree's light leaves, one-sided port windows, stage leaf buffers outside their regions, sizing by delay), R4-14 (n <= 2m fully cleared tiles behind each tile with payload; `test=cleared` gives 0.892 beats a cycle at n = 12 and m = 4, printed and not held to 1.0 until the requirement for such streams is decided) and F-2 (payloads shorter than a beat below one beat a cycle in both revisions, found by a probe)
- the final revision (4x-multisample surfaces): plan and review done; the Murphi models of its plane slots and of the allocator pipeline with plane tiles (`model/murphi/planes.m` and `plane_pipeline.m`, 122 s and 100 s on one thread) pass, and their counterexamples are bench cases still to be written (*Allocator pipeline*, section "Final revision"); its make targets and sign-off configuration are in place and were tried through placement with its pins taken from run Y (probes F1 and F2, `runs/final_flow.rst`); with a draft RTL patch its synthesized utilization of 48.3% misses the requirements' 52%, as the specification expects; RTL patch, bench and runs not landed

Limits of the project's own checks:

- The scan shift simulation runs on a shift view of the netlist (the cones of every scan flop's SI, SE and CLK pins) with the project's own flop models.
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

It runs two sides at once. One synthesizes the block, builds the floorplan and power grid, swaps in scan flops, places the design with its chains, and then checks the placed design against the floorplan and scan targets (`flow/check_floorplan`) beside `signoff run --early` on the placed database, at 5 threads. The other runs `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants` at `-j 10`. Each side prints its time. From a clean clone with an empty HOME, `.ci/run` passed in 1,188 s at 541945e and `make ci` in 1,224 s at 6b0355d, both while run Y's sign-off shared the machine.

Other targets: `make grt` (global route probe), `make picture_grt`, `make picture_route`, `make cts`, `make route`, `make eco`, `make final` (GDS), `make views` (hand-off views), `make scan-sim`, `make xcheck`, `make clock_reports`, `make unit_stat`, `make signoff` (everything from a clean checkout, then `signoff run` and the project's own checks), and `make model` (the Murphi models, outside CI). Each stage writes its database under `build/fce` and is redone only when the content of its inputs changes, the thread count included.

The final revision (4x-multisample surfaces) is built by the same targets with the prefix `final_`, such as `make final_synth`, `make final_place`, `make final_views` and `make final_signoff`, in `build/final`. `make final_sources` copies `rtl/`, `tb/` and `model/` to `build/final/src`, applies `eco/final_rtl.patch` and `eco/final_tb.patch` with `patch -p1` and no fuzz, and writes the design file of those sources with the bench runs of `eco/final_bench_tests.txt`, one a line. The final revision's floorplan takes every pin from the base revision's `build/fce/6_final.odb`, so the base revision must have reached its final stage first. `make signoff_all` runs `make signoff` and then `make final_signoff`. `signoff/fce_final.toml` holds the final revision to the same limits and compares its pins, pin order and outline with the base revision's final database.

Tools
-----

The project needs these installed tools: OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7 platform of that flow, Verilator, Icarus Verilog (for `make scan-sim` and `make xcheck`), KLayout, rumur (for `make model`), tcllib, and `signoff`, the sign-off command that judges the design. Only a `signoff run` that ends in SIGNOFF PASS counts as signed off. `.ci/run` checks for the tools and installs tcllib when it is missing.

Documents
---------

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and their behaviour
- `doc/integration.rst`: pin order, resets, clocks and software rules
- `doc/allocator.rst`: the allocator pipeline and its Murphi models
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
