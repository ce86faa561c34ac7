Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout at global route after the clock tree, run G](runs/run_g_grt_layout.png)

The block is **not signed off**. Run E (`runs/run_e.rst`) is the last whole `make signoff` from a clean checkout that reached a verdict: synthesis, scan, placement, clock tree, routing, GDS, hand-off views, the project's own checks and a whole `signoff run`. Its verdict is SIGNOFF FAIL, with nine of the sign-off checks failed (timing, electrical, clocks, routing, LVS, DRC, IR drop, macros and the gate-level bench). Each miss is listed under Status and in `signoff/pending` with its figure. Run F (`runs/run_f.rst`) was stopped at global route with 33,951 overflows. Run G (`runs/run_g.rst`), from commit c7c241a with the placement stage from db3c991, carries the final RTL but for the open row R3-3, the port buffers placed with their logic, the scan enable buffered and the chains by position; it reached global route with 4,889 overflows and setup at -1089.7 ps, and was stopped after 2 hours 35 minutes in the incremental global route that followed the electrical repair, before detailed route. The route stage now routes the whole design again after the repair (commit 25ce3df, tested only in a probe). The RTL was frozen at commit a6e757c, and the changes made since are listed with their reasons under *RTL freeze* in `doc/spec.rst`.

Targets and results
-------------------

Figures are from run E, made by `make signoff` at 8 threads (sign-off at 12) in a clean clone at commit 6b041a3, resumed at the clock tree stage with commit 2f8511c and at detailed route with 8ae49de, unless the last column names another run. Run G's figures come from a clean clone of c7c241a, with the placement stage from db3c991, at 8 threads. The design is flat, so the flat timing of the whole block is the sign-off timing, and no hierarchy needs a timing run of its own. Sign-off figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | sign-off, extracted: worst setup slack -2.887 ns at SS, -2.079 ns at TT, -1.525 ns at FF, 6,300 of 40,474 endpoints failing at SS; placed -81.8 ps (ideal clocks), after the clock tree and repair -544.9 ps | E |
| the same, before routing | 937 ps | placed -47.4 ps (ideal clocks), after the clock tree and repair -255.3 ps (TNS -35.4 ns), at global route -1089.7 ps before electrical repair | G |
| hold at SS and FF, 8 ps uncertainty | met | sign-off: -0.624 ns at SS, -0.556 ns at FF (2,438 and 3,855 endpoints); after the clock tree -76.7 ps with hold repair at its bound of 4,427 buffers | E |
| the same, before routing | met | after the clock tree -66.5 ps, with hold repair at its bound of 4,588 buffers (7,111 endpoints failing before it) | G |
| pulse width, removal, outputs | met | pulse width -0.840 ns at clock pins behind 2 ns of clock slew; `rst_n` removal -0.317 ns in the shift mode; output `axi_awvalid` -0.374 ns | E |
| `clk` skew and insertion delay, extracted (`report_clock_skew`) | as small as the tree allows | SS: latency 183.7 to 420.2 ps, setup skew 260.0 ps; TT: 126.8 to 287.6 ps, 181.0 ps; FF: 94.9 to 213.7 ps, 136.3 ps | E |
| `clk` port-register skew (sign-off) | 0.047 ns | 0.416 ns at SS (1,614 of 3,084 port registers over) | E |
| slew, capacitance, port buffers | Liberty and SDC limits | 4,971 pins over the slew limit and 139 over the capacitance limit at SS; 106 input ports without a buffer | E |
| cells | about 48,000 | 77,119 synthesized standard cells and 18 macros (+60.7%); 86,404 after routing without taps and fill; 79,810 synthesized (+66.3%) with the packer's hold and its waiver | E, G |
| `PENDING_ENTRIES` | 24 to 48, nearest 48,000 cells | 24 | synthesis |
| throughput while output-bound | 1.0 beat a cycle | 1.000 in the RTL bench's workload and in `test=cleared` (one tile of four one-line superblocks and eight fully cleared tiles, repeated) at commit 0a52326, after 0.961 at 4621aea (design review R3-3); 0.998 in one gate-level run of run E's netlist, before the packer's hold (1,278 W beats in 1,280 cycles) | E, bench |
| fully cleared tile | at most 2 cycles | 2.000 | E |
| outline | rectangle 1.6:1, long edges north and south | 247.968 x 154.980 um die, 1.600 | E |
| utilization | 48% (synthesized cells over core outside macros) | 47.7% synthesized, 60.3% routed | E |
| SLVT share | at most 25% | 0% (5.4% LVT) | E |
| scan | 12 chains, one clock each | 11 `clk` chains of 1,627 to 1,628 flops, 1 `hclk` chain of 1,175; the shift simulation passes on every chain of the final netlist | E |
| clock gating | clock gates from synthesis | 98 ICGs | synthesis |
| signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, supply pins on M9 | E |
| global-route overflow | 0 | 6,308 after the clock tree (M6 4,541); run G 4,889 (M6 4,368) | E, G |
| detailed route | no violation | 11,179 violations after four rounds; sign-off finds 3,013 shorts and 11,158 rule violations | E |
| DRC (kit deck), LVS | no error beyond a stock block's | DRC 686 markers in 14 rules that stock blocks don't break, in 80 of 400 windows; LVS 195 shorts | E |
| antennas | none | the kit defines no antenna rule, so sign-off has nothing to judge | E |
| static IR drop at SS, SRAMs at 3 mW each | at most 2% a rail | 8.75% on VDD, 7.26% on VSS (estimate) | E |
| power at SS on the workload | stated | 159.1 mW (estimate, SRAMs at 3 mW each) | E |
| four-state check after reset | no control output unknown | every checked output known, on the synthesized and the final netlist | E |

Status
------

Closed:

- specification, interface, integration notes, review table and the allocator's Murphi models (`make model`)
- RTL of every unit with the 18 macros behind wrappers, frozen at a6e757c; the packer changes of commits 36e12de, 450eec2 and 4621aea and the header cache change of 0a52326 followed from failing tests and a review (see *RTL freeze*)
- testbench: every bench item passes at 0a52326, with coverage of 99.9% of lines and 99.8% of branches and 28 of 30 mutants caught (`runs/bench.rst`)
- the W channel's idle cycles (run E's gate-level bench, the rewrite test from 3 of 40 seeds, and runs of one-line superblocks ahead of a 32-line one): the packer carries a superblock's padding with its last chunk and holds the first superblock of a burst for a 64-beat lead
- the hold's stall behind runs of fully cleared tiles (design review R3-2): the hold is also waived while the records are full, which took the bench's stream from 0.320 to 0.961 beats a cycle, and the header line lookup now takes any header cache bank without a waiting write (design review R3-3), which took it to 1.000 (`runs/bench.rst`)
- the scan enable's 19,855 pins stood on one unbuffered net through run F, because the mode's case analysis kept repair off it; the placement stage now repairs it (359 buffers in run G)
- one `make signoff` from a clean checkout through GDS, views (SPEF, LEF, SDC, netlist, Liberty at SS, TT and FF) and a whole `signoff run` (run E, started again once at the clock tree stage after a legalization fix, with the earlier stages kept); run G, the next, on the RTL of 4621aea, stopped before detailed route
- scan: 12 chains stitched by placement, shifted through on the final netlist
- sign-off passes design, bench, coverage, mutants, size, structure, equivalence, the comparison with the RTL (register names now match), crossings, placement, grid, parasitics, corners, power, SDC, constraints, exceptions and goals

Open, each in `signoff/pending` with its figure:

- the cell count is 66.3% over the 48,000 estimate, so the scan netlist alone fills 59% of the rows and the placer raises its density from 0.55 to 0.67
- timing: setup -2.887 ns and hold -0.624 ns at sign-off, with no repair after the clock tree stage; slew, capacitance, clock slew and port-register skew fail for the same reason
- global route overflows 6,308 times in run E and 4,889 in run G, mostly on M6 in the rows beside the `l2rtn` stage regions and in the packing ring's channel (`runs/run_g_grt_congestion.png`); run G's first placement, routed without the clock nets and the scan enable, had none, so most of the rest comes with the clock tree, its 1,149 balance buffers and 4,588 hold buffers; detailed route left 11,179 violations in run E, which sign-off's routing, LVS and DRC checks see
- static IR drop is 8.75% on VDD and 7.26% on VSS in run E, worst at the west queue SRAMs, whose only path to the grid was M5 straps of 0.12 um; the denser grid of commit 2c70e75 read 2.38% and 2.08% in a probe on run E's layout, and sign-off has not measured it
- three abutting macro pairs overlapped by 16 to 34 nm in run E; the floorplan is fixed (commit c4b66f4), and a count of the macro boxes on run G's clock-tree database (outside `make`) found no overlap among the 18, but sign-off's macro check has not run on it
- 106 input ports reached logic without a buffer in run E; the placement stage now buffers every port except the `l2rtn` bus before global placement (784 buffers in run G), not yet run to sign-off
- the RTL changes named in *RTL freeze* for the packer's landing select and the clock-gate enables remain open, and the W-channel fixes have no gate-level run yet

Limits of the project's own checks:

- The scan shift simulation runs on a shift view of the netlist (the cones of every scan flop's SI, SE and CLK pins) with the project's own flop models.
- The four-state check treats `axi_wlast` as known only while `axi_wvalid` is 1, as AXI allows; it is unknown while `axi_wvalid` is 0.
- Sign-off's mutants at 0a52326 left three survivors. `closed` inverted in the load of the packer's hold count survived at 87c4f71, because sign-off's mutant inverts it for record 10 alone and the `hold_latency` case of `test=superblock_gaps` reached only records 2, 3 and 5 with a close that tells the two apart. Since commit f6f790a the case reaches all 32 records, and in CI at bafbaee the mutant is caught (20 of 20 in control logic, 28 of 30 over all modules). `superblock_count[5]` held at 0 is equivalent, because at most 16 of the 32 superblock records are in use at once (design review, row R3-4, open). `fill[1]` inverted in the packer's byte range inverts a bit that the compare ignores. `compare_start[16]` held at 1 in the allocator's pending-write compare survived at f0fc7a2 and was not drawn at 0a52326, so it still has no test that kills it. No bench run puts more than 15 superblock records in use (a pool stall in a probe reached 16), so bit 4 of that count is never set in the bench either, and a mutant holding it at 0 would survive.
- The kit has no layout for the fakeram and register-file macros, so the GDS holds each as an empty cell of its name, and the macros' power (3 mW each) is the specification's basis, not a measured figure. Power and IR-drop figures are therefore estimates.
- `flow/check_floorplan` takes the 48,000-cell estimate as met within 10%, and reports a miss that `signoff/pending` lists under its key as pending instead of failing.
- In the clean clone of run E, sign-off's `lock` check had no locked limits beside it to compare; `signoff lock` in the working repository passed.

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It synthesizes the block, builds the floorplan and power grid, swaps in scan flops, places the design with its chains, checks the placed design against the floorplan and scan targets (`flow/check_floorplan`), runs `signoff run --early` on the placed database, and runs the testbench, its coverage and its mutants through `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants`. From a clean clone of 5c9a957, with an empty HOME, `.ci/run` passed in 37.3 minutes at `FLOW_THREADS=4` while run G shared the machine, against an aim of 20. Its verdict is SIGNOFF PARTIAL with bench, coverage and mutants open on the failing `test=cleared`, which `signoff/pending` lists.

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
