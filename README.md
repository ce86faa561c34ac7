Lovosice-FCE
============

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared subblocks from the compressor, replaces cleared subblocks by constant-color payloads, packs each superblock into 64-byte lines from a memory pool, and writes payload and header lines over a 256-bit AXI4 write port. An AHB-Lite slave holds the configuration. The block also carries the neighbouring 552-bit L2 read return bus from its north edge to its south edge through two register stages. It is built flat in ASAP7 at 1.067 GHz with 18 SRAM macros.

![layout at global route, run V](runs/run_v_grt_layout.png)

The block is **not signed off**. Run V (`runs/run_v.rst`) is the last whole `make signoff` from a clean checkout: commit dca6b7a with an empty build folder, every stage from synthesis to GDS, the hand-off views, the project's own checks and a whole `signoff run` in both modes at SS, TT and FF. Its verdict is SIGNOFF FAIL: 22 checks pass, `drc` fails only on its pending row, which nothing failed under any more (removed since), and routing, LVS, slack, clocks and electrical are open under their pending rows. Against run N, placement keeps room over the north half of the header cache's free columns (9418eb1), the allocator registers the two selects that run N's worst paths ran through (aa3497d), and the scan chains are in clock-leaf order (de4d021). Global route after the clock tree ends without overflow (run N 4,081), detailed route leaves 79 violations (10,831), and setup at sign-off is -0.150 ns at SS and met at TT and FF (run N -1.938 ns). The RTL was frozen at commit a6e757c, and the changes made since are listed with their reasons under *RTL freeze* in `doc/spec.rst`.

Targets and results
-------------------

Figures are from run V, made by `make signoff` at 8 threads in a clean clone at commit dca6b7a with an empty build folder, unless the last column names another run. The design is flat, so the flat timing of the whole block is the sign-off timing, and no hierarchy needs a timing run of its own. Sign-off's figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| main clock `clk` at SS with 5% OCV, 28 ps setup uncertainty | 937 ps (1.067 GHz) | sign-off, extracted: worst setup slack -0.150 ns at SS (1,636 of 42,229 endpoints, 43.9 ns in all), from the packer's landing select to the AXI write data; +0.074 ns at TT, +0.163 ns at FF; no timing repair after the clock tree stage | V |
| the same, before routing | 937 ps | placed -87.1 ps (ideal clocks, TNS -0.37 ns), after the clock tree and repair -86.2 ps (TNS -6.66 ns), at global route -110.8 ps (TNS -39.0 ns) | V |
| hold at SS and FF, 8 ps uncertainty | met | sign-off: -0.007 ns at SS (1 endpoint), -0.019 ns at TT (4), -0.028 ns at FF (128), all at the owner records' write data; after the clock tree -30.3 ps, hold repair finished with 2,977 endpoints found; `rst_n` removal -0.051 ns in shift at SS | V |
| pulse width, outputs | met | met | V |
| `clk` skew and insertion delay, extracted (`report_clock_skew`) | as small as the tree allows | SS: latency 275.2 to 425.2 ps, setup skew 221.7 ps; TT: 191.7 to 290.0 ps, 158.5 ps; FF: 143.7 to 214.3 ps, 123.4 ps | V |
| `clk` port-register skew (sign-off) | 0.047 ns | 0.066 ns at SS (3 of 3,084 port registers over); clock slew 98.9 ps at TT on 46 pins (60 ps allowed) | V |
| slew, capacitance, port buffers | Liberty and SDC limits | 13 pins over the slew limit at SS (worst 0.442 ns), none over the capacitance limit; `scan_out[8]` has no port buffer | V |
| cells | about 48,000 | 80,610 synthesized standard cells and 18 macros (+67.9%) | V |
| `PENDING_ENTRIES` | 24 to 48, nearest 48,000 cells | 24 | synthesis |
| throughput while output-bound | 1.0 beat a cycle | 1.000 in sign-off's bench on the RTL and on both netlists | V |
| fully cleared tile | at most 2 cycles | 2.000 | V |
| outline | rectangle 1.6:1, long edges north and south | 250.992 x 156.870 um die, 1.600 (run N 250.560 x 156.600: the floorplan stage sizes it from each netlist) | V |
| utilization | 48% (synthesized cells over core outside macros) | 48.0% synthesized, 59.5% routed (88,517 cells without taps and fill) | V |
| SLVT share | at most 25% | 0% (5.4% LVT) | V |
| scan | 12 chains, one clock each | 11 `clk` chains of 1,706 to 1,707 flops and 1 `hclk` chain of 1,175, the `clk` chains within 5%; the shift simulation passes on every chain of the final netlist | V |
| clock gating | clock gates from synthesis | 98 ICGs | synthesis |
| signal layers | M1 to M7, M8 and M9 for power | routing on M2 to M7, supply pins on M9 | V |
| global-route overflow | 0 | **0** after the clock tree (run N 4,081) | V |
| detailed route | no violation | 79 violations after four rounds; sign-off finds 64 rule violations in 10 rule groups, 5 of them shorts | V |
| DRC (kit deck), LVS | no error beyond a stock block's | DRC: no marker in the rules that stock blocks don't break, on 84 of 416 windows; LVS 5 shorts | V |
| antennas | none | the kit defines no antenna rule, so sign-off has nothing to judge | V |
| static IR drop at SS, SRAMs at 3 mW each | at most 2% a rail | 1.80% on VDD, 1.68% on VSS | V |
| power at SS on the workload | stated | 158.9 mW (estimate, SRAMs at 3 mW each) | V |
| four-state check after reset | no control output unknown | every checked output known, on the synthesized and the final netlist | V |

Status
------

Closed:

- specification, interface, integration notes, review table and the allocator's Murphi models (`make model`)
- RTL of every unit with the 18 macros behind wrappers, frozen at a6e757c; the packer changes of commits 36e12de, 450eec2 and 4621aea, the header cache change of 0a52326 and the allocator change of aa3497d followed from failing tests, a review and a sign-off report (see *RTL freeze*)
- testbench, coverage and mutants: sign-off's bench, coverage (99.7% of lines, 99.6% of branches) and mutant checks pass in run V and in CI at dca6b7a (survivors 21 and 24), and the gate-level bench passes on both netlists; the `held_lines` case of `test=overlap` (commit dbefead) catches the pending-write compare mutants of every entry (`runs/bench.rst`)
- `goals`: one beat a cycle while output-bound and two cycles a fully cleared tile, measured by sign-off in run V
- one `make signoff` from a clean checkout through GDS, views (SPEF, LEF, SDC, netlist, Liberty at SS, TT and FF, one session a corner) and a whole `signoff run` in both modes at every corner: run V at dca6b7a (runs K and N before it)
- `rtl`: the final netlist matches the RTL in run V (20,165 registers' next states, 952 outputs, 2,668 macro inputs)
- global route without overflow after the clock tree, and a clock tree stage whose hold repair finishes and whose legalization stays within its window (run V)
- DRC on the kit deck: no marker in the judged rules in run V
- static IR drop, macros, port buffers but one, power, grid, parasitics, corners, SDC, constraints, exceptions, crossings, placement, equivalence, structure, size, design and lock pass in run V
- scan: 12 chains stitched by placement and put in clock-leaf order at the clock tree stage; shifted through on run V's final netlist
- the specification's outline and macro table and the integration notes' die size and pin positions follow run V's floorplan (they followed the first cut until 9277ce4)

Open, each in `signoff/pending` with its figure:

- the cell count is 67.9% over the 48,000 estimate, so the placer raises its density from 0.55 to 0.70
- timing: setup -0.150 ns at SS (1,636 endpoints), hold -0.007 to -0.028 ns at the owner records' write data, and `rst_n` removal -0.051 ns in shift at sign-off in run V. The route stage does not repair on the route's parasitics, and no ECO stage in `make` repairs the routed database yet: the stage on the branch `flow-eco` (probe W, `runs/run_v.rst`) repaired run V's database on its extracted parasitics from -150.0 to -99.0 ps of setup (686 endpoints against 1,802) and from -27.8 to -10.0 ps of hold at FF, with 490 hold buffers and 1,173 cells resized (figures before the changed nets were routed), and its incremental detailed route then stopped on `DRT-1231` (a pin without an access point)
- routing: 79 violations after detailed route, 64 rule violations and 5 shorts at sign-off, which LVS sees as 5 shorts
- clock slew 98.9 ps at TT on 46 pins against 60 ps, and port-register skew 0.066 ns on 3 port registers; 13 pins over the slew limit at SS
- `scan_out[8]` meets its chain's last flop without a port buffer: chain 8 ends on an `l2rtn` stage register, whose net the placement stage held while it buffered the scan ports. The fix (the bus released for that buffering) is on the branch `scan-port-buffer`: on run V's scan netlist at 4 threads it puts all 24 scan ports on a buffer of their own with the same placed slack, but it is not merged, since CI could not run on it before this record
- the floorplan stage sizes the outline from each netlist's cell area, so the outline moved from 250.560 x 156.600 um (run N) to 250.992 x 156.870 um with the allocator change; it has to be fixed before the final RTL is closed in the same outline
- design review R3-4: at most 16 of the packer's 32 superblock records are in use at once
- the RTL changes named in *RTL freeze* for the packer's landing select and the clock-gate enables remain open: run V's worst setup path at SS runs from the landing select (`front.packer.landing_macro[1]`) to the AXI write data

Limits of the project's own checks:

- The scan shift simulation runs on a shift view of the netlist (the cones of every scan flop's SI, SE and CLK pins) with the project's own flop models.
- The four-state check treats `axi_wlast` as known only while `axi_wvalid` is 1, as AXI allows; it is unknown while `axi_wvalid` is 0.
- Sign-off's mutants at 0a52326 left three survivors. `closed` inverted in the load of the packer's hold count survived at 87c4f71, because sign-off's mutant inverts it for record 10 alone and the `hold_latency` case of `test=superblock_gaps` reached only records 2, 3 and 5 with a close that tells the two apart. Since commit f6f790a the case reaches all 32 records, and in CI at bafbaee the mutant is caught (20 of 20 in control logic, 28 of 30 over all modules). `superblock_count[5]` held at 0 is equivalent, because at most 16 of the 32 superblock records are in use at once (design review, row R3-4, open). `fill[1]` inverted in the packer's byte range inverts a bit that the compare ignores. `compare_start[16]` held at 1 in the allocator's pending-write compare survived at f0fc7a2. It acts on one entry's compare, and the bench caught it on 8 of the 24 entries. The `held_lines` case of `test=overlap` (commit dbefead) catches it on all 24, held at 1 and at 0, on copies of the RTL outside sign-off (`runs/bench.rst`). Sign-off's mutant check in run V and in CI at dca6b7a, with that case in the bench, left only survivors 21 and 24 (the same two mutants as 22 and 25 in run N). No bench run puts more than 15 superblock records in use (a pool stall in a probe reached 16), so bit 4 of that count is never set in the bench either, and a mutant holding it at 0 would survive.
- The kit has no layout for the fakeram and register-file macros, so the GDS holds each as an empty cell of its name, and the macros' power (3 mW each) is the specification's basis, not a measured figure. Power and IR-drop figures are therefore estimates.
- `flow/check_floorplan` takes the 48,000-cell estimate as met within 10%, and reports a miss that `signoff/pending` lists under its key as pending instead of failing.
- `signoff lock` in the working repository passes; in run H's clone, placed beside the locked limits, `lock` passed too.

Building and testing
--------------------

The test command, which CI runs, is:

    make ci

It synthesizes the block, builds the floorplan and power grid, swaps in scan flops, places the design with its chains, checks the placed design against the floorplan and scan targets (`flow/check_floorplan`), runs `signoff run --early` on the placed database, and runs the testbench, its coverage and its mutants through `signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants`. From a clean clone of dca6b7a, with an empty HOME, `.ci/run` passed in 64.5 minutes at `FLOW_THREADS=4` while run V shared the machine, against an aim of 20. At 7d935ff it had failed in placement (GPL-0307), as run U did, which dca6b7a fixed. Its verdict is SIGNOFF PARTIAL, with bench, coverage and mutants passing (`runs/bench.rst`).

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
