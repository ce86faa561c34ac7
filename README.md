Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout after detailed route, run Z](runs/run_z_route_layout.png)

The block is **not signed off**. Run Z (`runs/run_z.rst`) is the last whole run: `make signoff` from a clean clone of commit 9c62604 with an empty build folder, which stopped in the ECO stage's detailed route on `DRT-1231` in the route's third round; the final stage, the views, the project's own checks and a whole `signoff run` in both modes at SS, TT and FF were then run by hand in the same clone on the routed database, with the Makefile's commands. Its verdict is SIGNOFF FAIL: 22 checks pass; `lvs` and `gatesim` fail only because their pending rows had nothing left to cover (LVS clean, gate-level simulation passing), and routing (2 violations), slack, clocks and electrical are open under their pending rows. The commits after 9c62604 that are in this checkout and not in run Z are listed under *Status*; they change the RTL, so the next whole run is needed before any figure below applies to this checkout.

Targets and results
-------------------

Figures are from run Z, made in a clean clone of commit 9c62604 at 8 threads (sign-off on the routed database without the ECO stage, see above), unless the last column names another run. The design is flat, so the flat timing of the whole block is the sign-off timing. Sign-off's figures are in `runs/signoff.csv` (run Z's, and `bench_cleared_runs_12_beats_per_cycle` from the bench of f7fa291).

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | sign-off, extracted: worst setup slack -0.112 ns at SS (689 of 41,577 endpoints, 12.82 ns in all), led by `front.tile_seq.active` to the packer's `staged_beat` (312 endpoints) and `axi_wready` to `axi_wr.axi_wdata` (65, -0.020 ns) | Z |
| the same, before routing and in the ECO | 937 ps | placed -24.1 ps (ideal clocks, TNS -0.06 ns), after the clock tree and repair -45.3 ps (TNS -0.19 ns), at global route -102.1 ps (TNS -8.32 ns); the ECO's repair on the routed database -26.8 ps (TNS -0.34 ns) before its route, which stopped | Z |
| hold at SS and FF, 8 ps uncertainty | met | sign-off: met at SS and TT, -0.009 ns at FF (7 endpoints, scan hops in the `l2rtn` stages); `rst_n` removal in shift met | Z |
| `clk` skew and insertion delay, extracted (`report_clock_skew`) | as small as the tree allows | SS: latency 141.9 to 231.6 ps, skew 89.7 ps (SRAM clock pins at both ends); registers 176.5 to 228.8 ps | Z |
| `clk` port-register skew (sign-off) | 0.047 ns | met at SS, TT and FF (port registers within 27.9 ps of the mean at SS) | Z |
| clock slew at TT | 60 ps | 65.2 ps on 12 of 19,294 clock pins (sign-off) | Z |
| slew, capacitance, port buffers | Liberty and SDC limits | 259 pins over the slew limit at SS (worst 0.543 ns, test-enable pins of the split clock gates), none over the capacitance limit; every port buffered | Z |
| cells | about 80,000, the measured base netlist, in place of the 48,000 trial estimate; 160,000 for sign-off's size check | 80,584 synthesized standard cells and 18 macros (11,197 um2 of standard cells) | Z |
| `PENDING_ENTRIES` | 24 to 48, smallest with 2N - k of 48 cycles or more | 26 (k = 3, 49 cycles hidden) | Z |
| throughput while output-bound | 1.0 beat a cycle | 1.000 in sign-off's bench; the stream of design review row R4-14 (12 fully cleared tiles behind each tile of four one-line superblocks) gives 0.892 on the RTL of f7fa291 and later, a listed miss | Z, f7fa291 |
| fully cleared tile | at most 2 cycles | 2.000 in sign-off's bench; 2.079 in the final revision's `cleared_4x` stream, which is the same row R4-14 | Z, final bench |
| outline | rectangle 1.6:1, long edges north and south | 250.992 x 156.870 um die (39,373 um2), 1.600 | Z |
| utilization | 48% (synthesized cells over core outside macros) | 47.5% synthesized, 57.2% routed (13,496 um2) | Z |
| scan | 12 chains, one clock each | 11 `clk` chains and 1 `hclk` chain; the shift simulation passes on every chain of the final netlist | Z |
| clock gating | clock gates from synthesis | 110 gates for `clk` from synthesis, split by the tree stage into 777 by placed group | Z |
| signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, upper clock nets on M5 to M7, supply pins on M9 | Z |
| global-route overflow | 0 | **0** | Z |
| detailed route | no violation | 2 after round 20 (M4 spacing at the packing ring's `rd_out[0]` against the abutting macro); sign-off finds the same 2, no short | Z |
| DRC (kit deck), LVS | no error beyond a stock block's | DRC passes, LVS clean | Z |
| antennas | none | the kit defines no antenna rule, so sign-off has nothing to judge | Z |
| static IR drop at SS, SRAMs at 3 mW each | at most 2% a rail | `ir` passes | Z |
| power at SS on the workload | stated | 160.6 mW (estimate, SRAMs at 3 mW each) | Z |
| four-state check after reset | no control output unknown | every checked output known, on the synthesized and the final netlist | Z |

Status
------

Commits after 9c62604, in this checkout and not in run Z:

- RTL: the allocator's idle term no longer waits for the slot ring's retire pointer (27ac3a5), found by the final revision's bench and present in the base RTL: `STATUS.IDLE` came up to 233 cycles after the last header response; `doc/spec.rst`, *RTL freeze*, names it
- bench: `slice_stalls` paced through every stall length and phase (0b8a413), tests that catch mutants 21 and 24 (782a749), the row R4-14 stream held to one beat a cycle by a sign-off goal, which it misses (a failing bench run would leave coverage and mutants unjudged, as CI at cfedc9e showed), and `test=pool`'s held header response with `STATUS.IDLE` checked within 47.8 ns (c47ef1f)
- flow: the packing ring's upper macros 0.192 um above the lower ones (f242b49), the ECO stage's access check over the router's first three rounds (9c0ff38), and the final revision's targets, pins stage and configuration
- the final revision's RTL patch, bench patch and Murphi models; the integration guide for both revisions; probes Z1 (clock tree balanced at the clock pins, branch `clock2`, not merged) and Z2 (the ECO stage with 9c0ff38, stopped by the out-of-memory killer)

CI: `.ci/run` from a clean clone of 620ad15 with an empty HOME passed in 1,490 s (flow through placement and its checks in 1,033 s at 5 threads, beside the bench 16 of 16, coverage and mutants at `-j 10`; mutants leave only survivor 23, which is equivalent to the design). The commits after 620ad15 change only documents. CI at cfedc9e had failed: its bench held the row R4-14 stream to one beat a cycle, and sign-off's coverage and mutants, which need every run to pass, were left unjudged; a sign-off goal now holds that rate instead. Placement in CI at 620ad15 gave -93.0 ps at SS (TNS -1.54 ns), led by `cdc.config_update_request` to `alloc.distance`, a path across the die, against -24.1 ps in run Z at 9c62604 and 8 threads; its cause is not yet traced.

Closed:

- specification, interface, integration guide for both revisions, review table and the allocator's Murphi models (`make model`, four models, each under five minutes on one thread)
- RTL of every unit with the 18 macros behind wrappers, frozen at a6e757c; every change since is listed with its reason under *RTL freeze* in `doc/spec.rst`
- testbench, coverage and mutants: run Z's sign-off passes bench 16 of 16, coverage and mutants (survivors 21, 23, 24 at 9c62604; 21 and 24 are caught since 782a749, and 23 is equivalent to the design)
- routing and LVS shorts: detailed route now runs to round 20, and run Z's sign-off finds no short, LVS clean and DRC passing
- port slices, `rst_n` removal in shift, port-register skew at every corner, hold at SS and TT, setup at TT and FF, equivalence, `rtl`, crossings, grid, power, IR drop, macros, parasitics, corners, SDC, constraints, exceptions, placement, structure, size, design and lock pass in run Z
- the final revision's RTL (`eco/final_rtl.patch`: 82,259 cells and 11,414 um2, 48.4%, in a synthesis with 27ac3a5) and bench (`eco/final_tb.patch`, 12 runs), applied by `make final_sources`; its pins come from the base revision's final database

Open, each in `signoff/pending` with its figure, or in the review table:

- timing: setup -0.112 ns at SS on 689 endpoints and hold -0.009 ns at FF on 7, both without the ECO stage's repair (-26.8 ps before its route in run Z); placement of this checkout in CI gave -93.0 ps (`cdc.config_update_request` to `alloc.distance`), not yet traced
- the ECO stage's route stopped on `DRT-1231` in run Z's third round; 9c0ff38 checks all three first rounds' workers and is untested in a detailed route (probe Z2 was killed for memory in round 1)
- electrical: 259 slew pins at SS at the split clock gates' SE pins: the tree stage buffers the scan enable on placement estimates, which the routed nets miss; the ECO stage's repair sees them
- clock slew 65.2 ps at TT on 12 pins; the project's clock report reads 23.5 ps on the same database and is to be compared with sign-off's extraction
- routing: 2 M4 spacing violations at the packing ring's `rd_out[0]`, which f242b49 should remove (not yet run)
- throughput: design review row R4-14 (a fully cleared tile takes the header cache three times), 0.892 beats a cycle (goal `bench_cleared_runs_12_beats_per_cycle`) and 2.079 cycles a fully cleared 4x tile (the final revision's `cleared_4x`, a failing run that leaves the final revision's coverage and mutants unjudged) on such streams; an RTL change of both revisions, with a review, is needed
- design review rows C-1, C-2, C-3, C-5, C-6 and C-7 (tree balanced at the clock pins, one-sided port windows, leaf nets' layers, write and read pins of the register files), F-2 (payloads shorter than a beat below one beat a cycle in both revisions)
- the final revision: no layout yet; its bench's 12-run form has not run through sign-off's own build (its `-O1` compile took over 58 minutes beside other jobs); synthesized utilization 48.3% against the requirements' 52% (`final_utilization`), as the specification expects
- hand-off views of both revisions: built by `make views` and `make final_views`, and only run Z's base views exist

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
- `doc/integration.rst`: the integration guide of both revisions (pins, clocks and resets, port budgets, the `l2rtn` bus, power, views, software)
- `doc/allocator.rst`: the allocator pipeline and its Murphi models
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
