Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout at global route, run N](runs/run_n_grt_layout.png)

The block is **not signed off**. Run N (`runs/run_n.rst`) is the last whole `make signoff` from a clean checkout: commit 5c613c8 with an empty build folder, every stage from synthesis to GDS, the hand-off views, the project's own checks and a whole `signoff run` in both modes at SS, TT and FF. Its verdict is SIGNOFF FAIL. Synthesis now keeps the RTL's state encodings, so `rtl` proves every register, output and macro input equal to the RTL, and fails only on the pending row that it no longer needs (removed since). Bench, coverage, mutants, `goals` and the gate-level bench pass. Timing, electrical, clocks, routing, LVS and DRC are open under their pending rows: the one global route after the clock tree has 4,081 overflows (run K 8,366), nearly all over the north third of the header cache, and setup at sign-off is -1.938 ns (run K -5.644 ns). Commit de4d021, after run N, puts the scan chains in clock-leaf order at the clock tree stage (judged by probe R at that stage and at global route, not yet in a whole run). The RTL was frozen at commit a6e757c, and the changes made since are listed with their reasons under *RTL freeze* in `doc/spec.rst`.

Targets and results
-------------------

Figures are from run N, made by `make signoff` at 8 threads in a clean clone at commit 5c613c8 with an empty build folder, unless the last column names another run. Probe R is the clock tree stage of de4d021 on run N's placement at 4 threads, with its global route. The design is flat, so the flat timing of the whole block is the sign-off timing, and no hierarchy needs a timing run of its own. Sign-off figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | sign-off, extracted: worst setup slack -1.938 ns at SS, -1.234 ns at TT, -0.809 ns at FF, 6,469 of 41,794 endpoints failing at SS, from the bypass queue's read pointer to the AXI write data; no timing repair after the clock tree stage | N |
| the same, before routing | 937 ps | placed -78.4 ps (ideal clocks), after the clock tree and repair -359.3 ps (TNS -123.7 ns), at global route -1750.5 ps; probe R -435.2 ps after the tree, -2050.5 ps at global route | N, R |
| hold at SS and FF, 8 ps uncertainty | met | sign-off: -0.316 ns at SS, -0.289 ns at FF (1,245 and 2,457 endpoints); after the clock tree -97.3 ps, with hold repair at its bound of 4,639 buffers (8,157 endpoints failing before it); probe R (chains in clock-leaf order) 3,677 endpoints, repair finished at -25.8 ps | N, R |
| pulse width, outputs | met | pulse width -0.397 ns at 76 clock pins; output setup -0.126 ns (`axi_bready`) | N |
| `clk` skew and insertion delay, extracted (`report_clock_skew`) | as small as the tree allows | SS: latency 233.5 to 427.5 ps, setup skew 272.1 ps; TT: 160.6 to 292.5 ps, 189.9 ps; FF: 119.6 to 215.5 ps, 143.4 ps | N |
| `clk` port-register skew (sign-off) | 0.047 ns | 0.195 ns at SS (356 of 3,085 port registers over); clock slew 834.7 ps at TT on 728 pins | N |
| slew, capacitance, port buffers | Liberty and SDC limits | 4,395 pins over the slew limit and 115 over the capacitance limit at SS; every port meets a buffer | N |
| cells | about 48,000 | 80,040 synthesized standard cells and 18 macros (+66.8%) | N |
| `PENDING_ENTRIES` | 24 to 48, nearest 48,000 cells | 24 | synthesis |
| throughput while output-bound | 1.0 beat a cycle | 1.000 in sign-off's bench on the RTL and on both netlists | N |
| fully cleared tile | at most 2 cycles | 2.000 | N |
| outline | rectangle 1.6:1, long edges north and south | 250.560 x 156.600 um die, 1.600 | N |
| utilization | 48% (synthesized cells over core outside macros) | 47.8% synthesized, 61.6% routed (92,780 cells without taps and fill) | N |
| SLVT share | at most 25% | 0% (6.2% LVT) | N |
| scan | 12 chains, one clock each | 11 `clk` chains and 1 `hclk` chain, the `clk` chains within 5%; the shift simulation passes on every chain of the final netlist, and on probe R's restitched chains | N, R |
| clock gating | clock gates from synthesis | 98 ICGs | synthesis |
| signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, supply pins on M9 | N |
| global-route overflow | 0 | 4,081 on the stage's one route (M6 2,518, M5 710), none before the clock tree (probe O); probe R 3,681 | N, O, R |
| detailed route | no violation | 10,831 violations after four rounds; sign-off finds 10,723 rule violations, 2,719 of them shorts, 8,423 over the north third of the header cache | N |
| DRC (kit deck), LVS | no error beyond a stock block's | DRC 825 markers in 11 rules that stock blocks don't break, on 84 of 416 windows; LVS 192 shorts | N |
| antennas | none | the kit defines no antenna rule, so sign-off has nothing to judge | N |
| static IR drop at SS, SRAMs at 3 mW each | at most 2% a rail | passes (1.87% on VDD and 1.75% on VSS in run H) | N, H |
| power at SS on the workload | stated | 163.0 mW (estimate, SRAMs at 3 mW each) | N |
| four-state check after reset | no control output unknown | every checked output known, on the synthesized and the final netlist | N |

Status
------

Closed:

- specification, interface, integration notes, review table and the allocator's Murphi models (`make model`)
- RTL of every unit with the 18 macros behind wrappers, frozen at a6e757c; the packer changes of commits 36e12de, 450eec2 and 4621aea and the header cache change of 0a52326 followed from failing tests and a review (see *RTL freeze*)
- testbench, coverage and mutants: sign-off's bench, coverage and mutant checks pass in run N and in CI at de4d021 (survivors 22 and 25), and the gate-level bench passes on both netlists; the `held_lines` case of `test=overlap` (commit dbefead) catches the pending-write compare mutants of every entry (`runs/bench.rst`)
- `goals`: one beat a cycle while output-bound and two cycles a fully cleared tile, measured by sign-off in run N
- one `make signoff` from a clean checkout through GDS, views (SPEF, LEF, SDC, netlist, Liberty at SS, TT and FF, one session a corner) and a whole `signoff run` in both modes at every corner: run N at 5c613c8 (run K before it)
- `rtl`: the final netlist matches the RTL in run N, since synthesis keeps the RTL's state encodings (5c613c8)
- static IR drop, macros, port buffers, power, grid, parasitics, corners, SDC, constraints, exceptions, crossings, placement, equivalence, structure, size, design and lock pass in run N
- scan: 12 chains stitched by placement and, since de4d021, put in clock-leaf order at the clock tree stage; shifted through on run N's final netlist and on probe R's restitched chains

Open, each in `signoff/pending` with its figure:

- the cell count is 66.8% over the 48,000 estimate, so the placer raises its density from 0.55 to 0.68 and the macro channels fill to what it allows
- timing: setup -1.938 ns and hold -0.316 ns at sign-off in run N. The route stage does not repair on the route's parasitics, and no ECO stage repairs the routed database yet (one was tried on run H's database outside `make`: its repair took setup from -2.437 to -1.465 ns on estimates, and its route of the changed nets ran out of memory, see `runs/run_k.rst`; it waits on the branch `flow-eco`)
- the clock tree stage: in run N hold repair stops at its bound with 8,157 endpoints failing, and the legalization after it falls back to a 150 um window, moving 983 cells more than 20 um out of the north third of the header cache. With the chains in clock-leaf order (de4d021, probe R) the repair finishes, but the legalization still falls back
- routing: 4,081 overflows on the one global route, none before the tree; 10,831 violations after detailed route, which sign-off's routing (10,723), LVS (192 shorts) and DRC (825 markers) checks see, most over the north third of the header cache where the allocator's queues and the cache's write data meet. Fencing the queues (probes P, Q, S) did not help and is not adopted
- slew, capacitance, clock slew, pulse width and port-register skew fail with the routing, worst at the allocator's bypass queue
- design review R3-4: at most 16 of the packer's 32 superblock records are in use at once
- the RTL changes named in *RTL freeze* for the packer's landing select and the clock-gate enables remain open; the worst setup path of runs G and H, from the bypass queue's read pointer to the AXI write data, calls for one too
- the macro placement table and die size in `doc/spec.rst` are the first cut (247.536 x 154.710 um) and no longer match the floorplan stage (250.560 x 156.600 um, header cache and queue channels of 14 um since 84bf2bb)

Limits of the project's own checks:

- The scan shift simulation runs on a shift view of the netlist (the cones of every scan flop's SI, SE and CLK pins) with the project's own flop models.
- The four-state check treats `axi_wlast` as known only while `axi_wvalid` is 1, as AXI allows; it is unknown while `axi_wvalid` is 0.
- Sign-off's mutants at 0a52326 left three survivors. `closed` inverted in the load of the packer's hold count survived at 87c4f71, because sign-off's mutant inverts it for record 10 alone and the `hold_latency` case of `test=superblock_gaps` reached only records 2, 3 and 5 with a close that tells the two apart. Since commit f6f790a the case reaches all 32 records, and in CI at bafbaee the mutant is caught (20 of 20 in control logic, 28 of 30 over all modules). `superblock_count[5]` held at 0 is equivalent, because at most 16 of the 32 superblock records are in use at once (design review, row R3-4, open). `fill[1]` inverted in the packer's byte range inverts a bit that the compare ignores. `compare_start[16]` held at 1 in the allocator's pending-write compare survived at f0fc7a2. It acts on one entry's compare, and the bench caught it on 8 of the 24 entries. The `held_lines` case of `test=overlap` (commit dbefead) catches it on all 24, held at 1 and at 0, on copies of the RTL outside sign-off (`runs/bench.rst`). Sign-off's mutant check in run N and in CI at de4d021, with that case in the bench, left only survivors 22 and 25. No bench run puts more than 15 superblock records in use (a pool stall in a probe reached 16), so bit 4 of that count is never set in the bench either, and a mutant holding it at 0 would survive.
- The kit has no layout for the fakeram and register-file macros, so the GDS holds each as an empty cell of its name, and the macros' power (3 mW each) is the specification's basis, not a measured figure. Power and IR-drop figures are therefore estimates.
- `flow/check_floorplan` takes the 48,000-cell estimate as met within 10%, and reports a miss that `signoff/pending` lists under its key as pending instead of failing.
- `signoff lock` in the working repository passes; in run H's clone, placed beside the locked limits, `lock` passed too.

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It synthesizes the block, builds the floorplan and power grid, swaps in scan flops, places the design with its chains, checks the placed design against the floorplan and scan targets (`flow/check_floorplan`), runs `signoff run --early` on the placed database, and runs the testbench, its coverage and its mutants through `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants`. From a clean clone of de4d021, with an empty HOME, `.ci/run` passed in 63.8 minutes at `FLOW_THREADS=4` while run N's sign-off shared the machine, against an aim of 20. Its verdict is SIGNOFF PARTIAL, with bench, coverage and mutants passing (`runs/bench.rst`).

Other targets: `make grt` (global route probe), `make picture_grt`, `make picture_route`, `make cts`, `make route`, `make final` (GDS), `make views` (hand-off views), `make scan-sim`, `make xcheck`, `make clock_reports`, `make signoff` (everything from a clean checkout, then `signoff run` and the project's own checks), and `make model` (the Murphi models, outside CI). Each stage writes its database under `build/fce` and is redone only when the content of its inputs changes.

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
