Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout after global route, run D4](runs/run_d4_grt_layout.png)

The block is **not signed off**. Run D4 went through global route and one round of detailed route, and was stopped there. No GDS, hand-off views or whole `signoff run` exist yet, so there is no sign-off verdict and `runs/signoff.csv` is not written. Each miss found so far is listed under Status and in `signoff/pending`. The RTL is frozen at commit a6e757c (see *RTL freeze* in `doc/spec.rst`).

Targets and results
-------------------

Figures are from run D4 (`runs/run_d.rst`), made by `make signoff` at 8 threads, with the clock tree of commit eb4536c, global route of 87fda80 and detailed route of a3ccd7b, unless the last column names another run. The design is flat, so the flat timing of the whole block is the sign-off timing, and no hierarchy needs a timing run of its own.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | placed: worst slack -51.2 ps, TNS -0.80 ns (ideal clocks); after the clock tree and repair: -424.5 ps, TNS -97.9 ns; on global-route parasitics without repair: -1395.2 ps, TNS -1590.6 ns | D4 |
| hold at SS and FF, 8 ps uncertainty | met | -64.5 ps after the clock tree (hold repair bounded at 4,446 buffers); -306.9 ps on global-route parasitics | D4 |
| clock arrivals, `clk` registers | balanced | ungated 582 / 594 / 608 ps, gated 545 / 596 / 623 ps (10th percentile, median, 90th percentile, SS, placement parasitics) | D4 |
| `clk` skew, whole domain (`report_clock_skew`, placement parasitics) | as small as the tree allows | 305.9 ps at SS, 217.8 ps at TT, 169.3 ps at FF | D4 |
| cells | about 48,000 | 77,034 synthesized standard cells and 18 macros | synthesis |
| `PENDING_ENTRIES` | 24 to 48, nearest 48,000 cells | 24 | synthesis |
| throughput while output-bound | 1.0 beat a cycle | 1.000 | bench, 8b4468b |
| fully cleared tile | at most 2 cycles | 2.000 | bench, 8b4468b |
| outline | rectangle 1.6:1, long edges north and south | 247.5 x 154.7 um die, 1.600 | D4 |
| utilization | 48% (synthesized cells over core outside macros) | 47.9% (55.0% placed, with scan and repair cells) | D4 |
| SLVT share | at most 25% | 0% (3.9% LVT placed) | D4 |
| scan | 12 chains, one clock each | 11 `clk` chains of 1,629 to 1,630 flops, 1 `hclk` chain of 1,175 | D4 |
| clock gating | clock gates from synthesis | 98 ICGs | synthesis |
| signal layers | M1 to M7, M8 and M9 for power | routing set to M2 to M7, supply pins on M9 | D4 |
| global-route overflow | 0 | 12,219 after the clock tree (M6 8,945) | D4 |
| detailed route | no violation | 70,569 violations after the first round, stopped | D4 |
| static IR drop, DRC, LVS, antennas, port budgets, power | as the specification | not yet recorded | |

Status
------

Closed:

- specification, interface, integration notes, review table and the allocator's Murphi models (`make model`)
- RTL of every unit with the 18 macros behind wrappers, frozen at a6e757c
- testbench: all 16 items pass, mutants 29 of 30 and 20 of 20, coverage 100% of lines and branches with the reset synchronizer's scan bypass excluded; bench, coverage and mutants run in CI
- floorplan, power grid, scan swap and placement with 12 chains; the clock tree balanced by delay chains, with the macros' clock pins on the register tree

Open, each in `signoff/pending` with its figure where it has one:

- the cell count is 60.5% over the 48,000 estimate (77,034 standard cells)
- placed worst slack is -51.2 ps at SS against an aim of -47 ps
- after the clock tree, setup is -424.5 ps (TNS -97.9 ns) and hold -64.5 ps with hold repair at its bound of 4,446 buffers; clock-gate enables from about 900 ps of logic meet a gate clock about 190 ps ahead of the registers that launch them, and the allocator's grant pointer drives its queue registers through long wires (`runs/run_d.rst`)
- global route after the clock tree overflows 12,219 times (M6 8,945), over the header cache, around the `l2rtn` stage regions and between the header cache and the owner records, because the allocator is placed in two parts; on that route setup is -1395.2 ps and hold -306.9 ps, and no repair was made on it
- detailed route is bounded at six rounds while global route overflows; its first round took 43 minutes and left 70,569 violations, and the stage was stopped in its second round
- the comparison of the netlist with the RTL fails on names: synthesis removes constant bits of register arrays and renumbers the rest, and rebuilds some read-address registers without names (fix in the synthesis script, `rtl_names`)
- the RTL changes that the runs call for (the packer's landing select, the clock-gate enables) were not made before the freeze, and stand as reasons for changes after it (*RTL freeze* in `doc/spec.rst`)
- fill, GDS, the hand-off views, the scan shift simulation on the final netlist, the four-state check on it, the clock reports on extracted parasitics, static IR drop, power and a whole `signoff run` have not been run; a run of the checks that need only the RTL and the synthesized netlist, on a placed stand-in, found the scan outputs' stale buffers (since removed before routing) and the name mismatch above
- `make signoff` has not yet run from a clean checkout to its end

Limits of the project's own checks:

- The scan shift simulation runs on a shift view of the netlist (the cones of every scan flop's SI, SE and CLK pins) with the project's own flop models.
- The four-state check treats `axi_wlast` as known only while `axi_wvalid` is 1, as AXI allows; it is unknown while `axi_wvalid` is 0.
- Mutant 23 survives. It inverts a bit that the packer's compare with 43 ignores, so no test can catch it, but the tool's proof did not finish.
- The kit has no layout for the fakeram and register-file macros, so the GDS holds each as an empty cell of its name, and the macros' power (3 mW each) is the specification's basis, not a measured figure. Power and IR-drop figures are therefore estimates.
- `flow/check_floorplan` takes the 48,000-cell estimate as met within 10%, and reports a miss that `signoff/pending` lists under its key as pending instead of failing.

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It synthesizes the block, builds the floorplan and power grid, swaps in scan flops, places the design with its chains, checks the placed design against the floorplan and scan targets (`flow/check_floorplan`), runs `signoff run --early` on the placed database, and runs the testbench, its coverage and its mutants through `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants`. From a clean clone of 9d7bfa9, with an empty HOME, it passed in 52 minutes on the default 8 threads (`FLOW_THREADS`) while a flow run shared the machine, against an aim of 20. Placement takes 27 of those minutes.

Other targets: `make grt` (global route probe), `make picture_grt`, `make picture_route`, `make cts`, `make route`, `make final` (GDS), `make views` (hand-off views), `make scan-sim`, `make xcheck`, `make clock_reports`, `make signoff` (everything from a clean checkout, then `signoff run` and the project's own checks), and `make model` (the Murphi models, outside CI). Each stage writes its database under `build/fce` and is redone only when the content of its inputs changes.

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
