Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout after global route, run B2](runs/run_b_grt_layout.png)

The block is **not signed off**. The open items are listed under Status and in `signoff/pending`.

Targets and results
-------------------

Figures are from the runs named in the last column, recorded in `runs/` with their commits (B2: 51c1149, C: d18ee1b and the commit that adds its record, bench: 8b4468b, synthesis: a6e757c).

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | placed: worst slack -62.1 ps, TNS -3.28 ns (ideal clocks); after the clock tree and repair: -282.7 ps, TNS -86.4 ns | C2 |
| hold at SS and FF, 8 ps uncertainty | met | -331.7 ps after the clock tree (hold repair bounded at 4,403 buffers) | C2 |
| cells | about 48,000 | 77,109 synthesized (79,104 at the first synthesis, 32 entries) | synthesis |
| `PENDING_ENTRIES` | 24 to 48, nearest 48,000 cells | 24 | synthesis |
| throughput while output-bound | 1.0 beat a cycle | 1.000 | bench, 8b4468b |
| fully cleared tile | at most 2 cycles | 2.000 | bench, 8b4468b |
| outline | rectangle 1.6:1, long edges north and south | 247.5 x 154.7 um die, 1.600 | B2 |
| utilization | 48% (synthesized cells over core outside macros) | 47.9% (55.1% placed, with scan and repair cells) | B2 |
| SLVT share | at most 25% | 0% (6.7% LVT) | synthesis |
| scan | 12 chains, one clock each | 11 `clk` chains of 1,629 to 1,630 flops, 1 `hclk` chain of 1,175; a shift simulation passes all 12 on the placed netlist | B2 |
| clock gating | clock gates from synthesis | 98 ICGs | synthesis |
| signal layers | M1 to M7, M8 and M9 for power | routing set to M2 to M7, supply pins on M9 | B2 |
| global-route overflow | 0 | 0 before the clock tree (B2), 3,155 after it (C2) | B2, C2 |
| static IR drop | at most 2% per rail, SRAMs at 3 mW | not run | |
| port budgets, DRC, LVS, antennas | as the specification | not run | |

Status
------

Closed:

- specification, interface, integration notes, review table and the allocator's Murphi models (`make model`)
- RTL of every unit with the 18 macros behind wrappers, `PENDING_ENTRIES` set to 24 after the first synthesis
- testbench: all 16 items pass, mutants 29 of 30 and 20 of 20, coverage 100% of lines and 99.8% of branches (`runs/bench.rst`)
- floorplan, power grid, scan swap and placement with 12 chains; global route without overflow (run B2, `runs/run_b.rst`)
- scan shift simulation through all 12 chains and the four-state check of control outputs after reset, on the placed and synthesized netlists

Open, each in `signoff/pending` with its figure where it has one:

- the cell count is 61% over the 48,000 estimate (77,109 cells)
- placed worst slack is -62.1 ps at SS against an aim of -47 ps
- the clock tree clocks registers from 170 to 775 ps, which leaves setup at -283 ps and hold at -332 ps after the tree; registers behind the 98 clock gates are clocked about 200 ps after the ungated ones, and the macros' clock pins are not yet on the register tree as planned (`runs/run_b.rst`, `runs/run_c.rst`)
- global route after the clock tree fails with 3,155 overflows over the `l2rtn` stage regions (run C2), so detailed route, fill, GDS and the hand-off views have not been made; the detailed-route stage has never run, and the final and view stages have run only on a placed database and on a small test design
- no whole `signoff run` has been made, so equivalence, crossings, timing at every corner and mode, power, IR drop, DRC and LVS are unchecked
- the allocator's pool end (a 34-bit sum) and the tile sequencer's run register are the worst placed paths, and a select register far from the AXI master's 256-bit data multiplexer is the worst on global-route estimates; no RTL change has been made for them yet
- RTL freeze is not declared

Limits of the project's own checks:

- The scan shift simulation runs on a shift view of the netlist (the cones of every scan flop's SI, SE and CLK pins) with the project's own flop models, and only on the placed database so far.
- The four-state check treats `axi_wlast` as known only while `axi_wvalid` is 1, as AXI allows; it is unknown while `axi_wvalid` is 0.
- Mutant 23 survives. It inverts a bit that the packer's compare with 43 ignores, so no test can catch it, but the tool's proof did not finish.
- The branch of the reset synchronizer's bypass under `test_mode` is not covered by the functional bench.
- The kit has no layout for the fakeram and register-file macros, so the GDS holds each as an empty cell of its name.
- CI takes more than twice its 20-minute aim, most of it in placement.

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It synthesizes the block, builds the floorplan and power grid, swaps in scan flops, places the design with its chains, checks the placed design against the floorplan and scan targets (`flow/check_floorplan`), runs `signoff run --early` on the placed database, and runs the testbench and its mutants through `signoff run signoff/fce.toml --only lock,design,bench,mutants`. It took 46 minutes on 6 threads (`FLOW_THREADS`) from a clean clone of d18ee1b and 38 minutes on the default 8 at 9088390, against an aim of 20.

Other targets: `make grt` (global route probe), `make picture_grt`, `make cts`, `make route`, `make final` (GDS), `make views` (hand-off views), `make scan-sim`, `make xcheck`, `make clock_reports`, `make signoff` (everything from a clean checkout, then `signoff run` and the project's own checks), and `make model` (the Murphi models, outside CI). Each stage writes its database under `build/fce` and is redone only when the content of its inputs changes.

Tools
-----

The project needs these installed tools: OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7 platform of that flow, Verilator, KLayout, rumur (for `make model`), tcllib, and `signoff`, the sign-off command that judges the design. Only a `signoff run` that ends in SIGNOFF PASS counts as signed off. `.ci/run` checks for the tools and installs tcllib when it is missing.

Documents
---------

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers and their behaviour
- `doc/integration.rst`: pin order, resets, clocks and software rules
- `doc/allocator.rst`: the allocator pipeline and its Murphi models
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
