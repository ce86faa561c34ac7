Lovosice-FCE integration
========================

Lovosice-FCE is one hard block in ASAP7, 250.992 x 156.870 um, placed once in the tile writeback path of each shader core. It takes tiles from the tile buffer and the compressor on its west edge, writes compressed tiles to the L2 fabric over an AXI4 write port on its east edge, is configured over AHB-Lite on its north edge, and carries the shader core's L2 read return bus from its north edge to its south edge. Signals use M1 to M7, and M8 and M9 carry power. The behaviour at the ports and in the registers is defined in the interface specification (*Lovosice-FCE interface*), and the floorplan, budgets and power grid behind the figures below are derived in the specification (*Lovosice-FCE specification*).

The block has two revisions. The base revision is the one built and measured so far. The final revision adds 4x-multisample surfaces through encodings that the base revision reserves, and is specified to keep the outline, the port list and the pins, the pass-through latency, the register map and the 26 pending writes. Neither revision is signed off. Measured figures below are from run Y, the last whole run of the base revision, unless another run is named beside them. No run has built the final revision yet, and it has no measured timing, power, IR drop, pin positions or hand-off views.

Pins
----

Every interface has its pins on the edge that faces its neighbour. The floorplan stage places the ``l2rtn`` bus and the four clock and reset pins at positions that it computes from the outline, which both revisions share. The pin placer places the other pins inside the edges and ranges given below, next to the logic that the pin reaches, once after the floorplan and again after global placement.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 14 28

   * - edge
     - ports, in order along the edge
     - pins
     - layers
     - placed by
   * - north, west to east
     - ``ahb_*``, ``scan_*`` and ``test_mode``, mixed, within die x 37.649 to 101.832 um
     - 141
     - M5, M7
     - pin placer
   * - north
     - ``hresetn``, ``rst_n``, ``hclk``, ``clk`` at die x 103.932, 104.892, 105.852 and 106.812 um
     - 4
     - M5
     - floorplan stage
   * - north
     - ``l2rtn_in[0]`` to ``l2rtn_in[551]`` in bit order, die x 107.868 to 143.120 um
     - 552
     - M5 (even bits), M7 (odd bits)
     - floorplan stage
   * - south, west to east
     - ``l2rtn_out[0]`` to ``l2rtn_out[551]`` in bit order, each below its input bit
     - 552
     - M5 (even bits), M7 (odd bits)
     - floorplan stage
   * - west, south to north
     - ``tb_*`` and ``cmp_*``, mixed, anywhere on the edge
     - 403
     - M4, M6
     - pin placer
   * - east, south to north
     - ``axi_*``, mixed, anywhere on the edge
     - 374
     - M4, M6
     - pin placer

Pins of the floorplan stage are 0.024 um wide on M5 and 0.032 um on M7, and 0.432 um long. The pin placer keeps at least 0.128 um between the centres of its pins on one layer.

The pin placer keeps each group to its edge, range and layers, but not to an order. The bits of a bus are interleaved with other buses and out of bit order, and a changed netlist or placement moves them. The LEF of a base build is therefore the only exact record of its pin positions. The final revision's flow does not run the pin placer: its pins stage copies every signal pin's shapes from the base revision's final database and fixes them, so the final revision has exactly the base revision's pins, and its sign-off compares pins, pin order and outline with that database. Run Y placed the groups as follows (die coordinates in um, x on the north edge and y on the west and east edges).

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - edge
     - ports
     - span, run Y
   * - north
     - ``ahb_hwdata[28:8]`` and ``ahb_hwdata[31]``
     - 37.740 to 40.764
   * - north
     - ``ahb_hrdata``, ``ahb_hwdata[7:0]``, ``ahb_haddr[7:0]``, ``ahb_hsize``, ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_htrans[1]``, ``ahb_hreadyout``, ``ahb_irq``
     - 56.892 to 74.320
   * - north
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``, ``ahb_haddr[31:8]``, ``ahb_hwdata[30:29]``, ``ahb_htrans[0]``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_hburst``, ``ahb_hresp``
     - 95.340 to 101.820
   * - west
     - ``cmp_data``
     - 7.760 to 88.528
   * - west
     - ``cmp_sub``, ``cmp_bytes``, ``cmp_plane`` and ``cmp_eop``, in that order
     - 8.940 to 49.260
   * - west
     - ``tb_clear`` and ``tb_desc``
     - 37.968 to 73.296
   * - west
     - ``tb_valid``, ``cmp_valid``, ``tb_ready`` and ``cmp_ready``, in that order
     - 56.028 to 57.612
   * - east
     - ``axi_awaddr[39:6]``, ``axi_wstrb`` except bits 14 and 20, ``axi_bresp[0]``, and the constant AW bits ``awlen[0]``, ``awsize[0]``, ``awsize[2]``, ``awburst[0]`` and ``awcache[1]``
     - 0.732 to 9.680
   * - east
     - ``axi_wdata``, ``axi_wstrb[14]``, ``axi_wstrb[20]`` and ``axi_awcache[0]``, with the handshakes, ``axi_awid[4:0]``, ``axi_bid``, ``axi_wlast`` and ``axi_bresp[1]`` between 42.780 and 58.832
     - 35.536 to 104.988
   * - east
     - ``axi_awaddr[5:0]``, ``axi_awid[5]`` and the other constant AW bits, which are 0
     - 153.516 to 155.856

The port list with each port's function is in the interface specification, section "Ports".

L2 return pins
~~~~~~~~~~~~~~

The 552-bit L2 read return bus crosses the block in the L2's pin order. ``l2rtn_in`` enters in the middle of the north edge with bit 0 at the west end and the bits rising to the east, in pairs 0.128 um apart. Each ``l2rtn_out`` bit leaves the south edge directly below its input bit, at the same x and on the same layer. Odd bits are on M7 at die x 107.856 + 0.064 ``i`` um for bit ``i``. Even bits are on M5, on the M5 track nearest to the same formula, which is at most 0.024 um from it. Bit 0 is at 107.868 um and bit 551 at 143.120 um, and the floorplan stage stops when the bus does not have 552 bits. The neighbours to the north and south must place their pins of this bus at the same x and on the same layers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - uncertainty, setup and hold
     - insertion delay at SS, run Y
   * - ``clk``
     - 937 ps (1.067 GHz)
     - 10 ns
     - 28 ps, 8 ps
     - 140.9 to 232.1 ps over all sinks, 177.5 to 223.3 ps to registers (mean 206.1 ps)
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 28 ps, 8 ps
     - not in a run record

Both clocks are asynchronous to each other, and all registers use the rising edge. The block has no divider, clock multiplexer or generated clock, and each clock has a tree of its own from its north pin. The port budgets below count from the mean arrival of the clock at the block's registers. The parent's tree must therefore deliver ``clk`` to the pin earlier by the block's insertion delay, to clock the block's registers together with the parent's port registers. Sign-off holds the port registers within 47 ps of the mean, and run Y has them within 23.6 ps at SS. Clock jitter and any skew to the pin beyond the block's uncertainties must come out of the parent's external delays.

``rst_n``
~~~~~~~~~

``rst_n`` resets the ``clk`` domain and is also the ARESETn of the AXI write port, so the L2 fabric's port must be reset with it. The block accepts an asynchronous assertion and release. ``rst_n`` must stay low for at least 2.5 ns (one ``hclk`` period). Its assertion clears a two-flop synchronizer and the three reset copies behind it, and a second synchronizer on ``hclk`` through which the AHB side sees the ``clk`` domain's reset at once. The copies force ``tb_ready``, ``cmp_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` to 0 at once through the gate after each output's register. Because the fabric shares the signal, the parent must still release it on a rising ``clk`` edge, as AXI requires of ARESETn. The release passes the synchronizer, and all three copies rise together.

.. list-table::
   :header-rows: 1

   * - rising ``clk`` edge after ``rst_n`` rises
     - block
   * - first and second
     - the synchronizer's stages take the release, and the domain stays in reset
   * - third
     - the copies rise, and the domain leaves reset at every port at once with ``axi_bready`` at 1
   * - fourth
     - the first B transfer can be taken

The other ``clk`` flops take the logic's copy as a synchronous reset on the edges at which it is 0, up to and including the third edge, and ``clk`` must therefore run through the release. After the release the domain is unconfigured, and ``tb_ready`` and ``cmp_ready`` stay 0 until a commit with ``LOAD_HEAD`` is taken (see Software). The pass-through is not reset. Every path from the ``rst_n`` pin is held to one ``clk`` period inside the block and has no hold check.

``hresetn``
~~~~~~~~~~~

``hresetn`` resets the AHB slave and its registers. The slave uses it directly as a synchronous reset, and ``hclk`` must run while ``hresetn`` is 0, and ``hresetn`` must be released on a rising ``hclk`` edge, as AMBA requires. It is timed as an AHB input with the AHB external delay, and reaches the ``clk`` side of the handshakes through a two-flop synchronizer. The slave takes a transfer whose address phase is in the first ``hclk`` cycle after the release. ``ahb_hreadyout`` is not gated by ``rst_n``, and the slave answers reads while the ``clk`` domain is in reset.

``scan_en`` and ``test_mode`` must be 0 in functional operation.

Port budgets
------------

The external delays are the specification's and stand in the locked sign-off limits. Each is the parent's share of the cycle and counts from the mean arrival of the clock at the block's registers. At an input it is the time from that edge to the data's arrival at the pin, and at an output the time from the pin to the parent's next capture edge. The minimum external delay is 0 on all ports.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - inside the block (ps)
   * - west
     - ``tb_*``, ``cmp_*``
     - ``clk``
     - 330
     - 330
     - 579
   * - east
     - ``axi_*``
     - ``clk``
     - 470
     - 515
     - 439 in, 394 out
   * - north in, south out
     - ``l2rtn_in``, ``l2rtn_out``
     - ``clk``
     - 420
     - 420
     - 489
   * - AHB
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,250
     - 1,250
     - 1,222
   * - test, ``func``
     - ``scan_in[10:0]``, ``scan_out[10:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 281 (30%)
     - 281 (30%)
     - 628
   * - test, ``func``
     - ``scan_in[11]``, ``scan_out[11]``, ``scan_en``
     - ``hclk``
     - 750 (30%)
     - 750 (30%)
     - 1,722
   * - every port, ``shift``
     - all but the clocks, ``rst_n`` included as a ``clk`` input
     - ``clk``, ``hclk`` at 10 ns
     - 3,000 (30%)
     - 3,000 (30%)
     - 6,972

The parent must provide the following at each port:

- a path from its launching register to each input pin that arrives within the input delay, and a path from each output pin to its capture register that fits in the output delay with the capture register's setup time and skew
- input data that does not change before the block's mean clock arrival, and capture registers that meet hold on outputs that can change from that arrival on
- a driver on each input no weaker than a BUFx4_ASAP7_75t_R with at most 5 fF of load on its side, and at most 5 fF on each output, clock pins included

The block is signed off with these drivers and loads, and the parent places its port buffers or registers at the pins to stay within them. Every west and east input reaches its first register through a port buffer and a few gates, and none reaches a clock gate's enable, a memory or a register array. Every west and east output that changes leaves a register through a port buffer, with only the reset gate between them on the five gated outputs. The ``l2rtn`` pins meet the stage registers without a port buffer. Hold at the ports was met at SS, TT and FF in run Y. The parent times its side against the Liberty models, which carry the block's side of each path.

The fabric must answer each write within 49 ``clk`` cycles of its AW transfer for the block to sustain one W beat a cycle, and must accept 26 writes outstanding with IDs 0 to 25 (see Software, section "Write errors").

L2 return bus
-------------

``l2rtn_out`` is ``l2rtn_in`` delayed by exactly two ``clk`` cycles, bit for bit. The two register stages have no reset and no enable, and the bus passes in any reset state of the block as long as ``clk`` runs. Stage 1 stands in a region just inside the north edge and stage 2 in one just inside the south edge, each across the corridor of die x 107.832 to 143.160 um, and the bus runs between them on M5 and M7. Each stage is a port register of its edge and is timed with the 420 ps external delay. The stages are scanned in bit order. While ``scan_en`` is 1 they shift scan data, and ``l2rtn_out`` carries it. The pins are given in section "L2 return pins".

Power
-----

The VDD and VSS pins are the M9 straps of the block's grid, 2.0 um wide and 7.2 um apart for each net, from die y 1.071 to 155.799 um. VSS straps are centred at die x 3.08 + 7.2 ``n`` um and VDD straps at 6.68 + 7.2 ``n`` um, for ``n`` = 0 to 33. The grid is derived in the specification, section "Power grid".

The block's power at SS on the testbench's workload is 160.3 mW (run Y). It is the standard-cell power of the routed netlist with extracted parasitics, from the cell activity of the workload over its steady window (1,300 to 15,500 ns, after the first 1,024 W beats and before the last 400), plus 3 mW for each of the 18 SRAMs, 54 mW in all. The kit's fakeram views carry no usable power figures, so 3 mW a macro is the specification's basis for both power and IR drop and not a measured value, and the power and IR-drop figures are estimates. The final revision adds no macro. Its power has not been measured.

The static IR drop inside the block is at most 2% of the supply per rail at SS, 12.6 mV of the 0.63 V supply on VDD and on VSS each. Sign-off feeds each rail at the points where the chip's micro-bumps are expected to land on the block's M9 straps, not along the whole length of each strap, because a grid held at the supply along all its top straps shows almost no drop. The assumed bump map is given in the table below. Each bump's landing pad is taken as 16 um square and covers up to three straps of its rail. Sign-off reads each strap under a pad as three feed points 8 um apart, 204 points on each rail. The points are written into the sign-off configuration by ``flow/scripts/power_sources.py``.

.. list-table::
   :header-rows: 1

   * - rail
     - bump columns, die x (um)
     - bump rows, die y (um)
     - bumps
   * - VDD
     - 6.68, 49.88, 93.08, 136.28, 179.48, 222.68
     - 11, 54.2, 97.4, 140.6
     - 24
   * - VSS
     - 24.68, 67.88, 111.08, 154.28, 197.48, 240.68
     - 11, 54.2, 97.4, 140.6
     - 24

The chip's bump map must give the block at least this density of bumps on each rail. Sign-off's IR-drop check passes in run Y, and the last figures in a run record are run X's, 1.80% on VDD and 1.68% on VSS. The drops of the levels add, so the chip's drop up to the bumps comes on top of the block's 2% and must fit in the rest of the chip's budget.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1, every clock gate open through its test enable
   * - ``test_mode``
     - 0
     - 1, ``rst_n`` reaches the ``clk`` flops and the ``hclk`` side's view of their reset without the synchronizers
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - inputs unused, outputs follow the last flop of each chain
     - chains 0 to 10, shifted on ``clk``
   * - ``scan_in[11]``, ``scan_out[11]``
     - input unused, output follows the last flop of the chain
     - chain 11, shifted on ``hclk``

Both clocks run at 10 ns in ``shift``. Each chain holds flops of one clock only and needs no lockup latch. The eight flops of the two ``rst_n`` synchronizers, five on ``clk`` with the three reset copies and three on ``hclk``, stay out of the chains. Run Y has 11 ``clk`` chains of 1,651 to 1,652 flops and one ``hclk`` chain of 1,175. The longest chain takes 1,652 shift cycles, 16.52 us at 100 MHz. A chain may invert between its input and output, because the kit's scan flop has only an inverted output. ``make scan-sim SCAN_DB=build/fce/6_final.odb``, which ``make signoff`` runs, traces the chains of the final database and lists each chain's clock, length and inversion in ``build/fce/sim/scan_chains.txt``. The netlist gives the order of the flops. The constraints time only the ``func`` and ``shift`` modes, and a capture cycle (``scan_en`` at 0 with ``test_mode`` at 1) is not among them.

Hand-off views
--------------

The Makefile builds all views from a clean checkout, ``make views`` for the base revision in ``build/fce`` and ``make final_views`` for the final revision in ``build/final``. Each target ends by listing the files below, and none of them is committed. ``make views`` runs all stages before it, and ``make signoff`` builds the views and then runs the checks. The base and final revisions have the same outline, pins and pin order. The final revision's floorplan takes every pin from the base revision's final database and fixes it there, and its sign-off compares the pins, their order and the outline with that database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - target
     - contents
   * - GDS
     - ``6_final.gds``
     - ``final``
     - the routed layout. The kit has no layout for the fakeram and register-file macros, so each is an empty cell of its master's name at its place, which the chip's GDS must supply.
   * - DEF
     - ``6_final.def``
     - ``final``
     - the placed and routed design
   * - netlist
     - ``6_final.v``
     - ``final``
     - Verilog netlist with the scan chains, without fill, decap and tap cells
   * - LEF
     - ``6_final.lef``
     - ``views``
     - abstract: outline, signal pins with their layers and shapes, the VDD and VSS straps on M9, and an obstruction over the whole outline on M1 to M9
   * - Liberty
     - ``6_final_SS.lib``, ``6_final_TT.lib``, ``6_final_FF.lib``
     - ``views``
     - timing models (libraries ``fce_ss``, ``fce_tt`` and ``fce_ff``) from the extracted layout, written from the constraints without their driving cell, because the parent drives the clock pins from its tree
   * - SPEF
     - ``6_final.spef``
     - ``views``
     - parasitics extracted from the routed layout
   * - SDC
     - ``6_final_func.sdc``, ``6_final_shift.sdc``
     - ``views``
     - the ``func`` and ``shift`` constraints with propagated clocks, as read on the built clock tree

The ASAP7 kit has one set of extraction rules and no RC corners, so there is one SPEF, and it goes with all three Liberty corners.

The parent routes nothing across the block, since the LEF obstructs all layers up to M9. Run Y's views were written by the Makefile's commands on the routed database without the ECO stage, whose route had stopped, and their timing was not checked beyond their writing. The SRAMs have only a typical timing view, derated by 10% in sign-off, and SRAM timing in the views rests on that view. The final revision has no views yet.

Software
--------

Configuration is written into the AHB registers and takes effect when software writes ``COMMIT``. The rules below keep the tiles in flight consistent with the configuration that they took. They hold in both revisions, and the final revision's additions follow under "Software with 4x surfaces".

Start-up
~~~~~~~~

After both resets the ``clk`` domain is unconfigured and holds ``tb_ready`` and ``cmp_ready`` at 0.

1. Write the surface descriptors that the first tiles use, ``POOL_BASE``, ``POOL_SIZE``, ``POOL_HEAD`` (normally the pool base) and ``POOL_RELEASE`` (equal to the head while no lines are live).
2. Write ``COMMIT`` with ``COMMIT`` and ``LOAD_HEAD`` set.
3. Read ``STATUS`` until ``UNCONFIGURED`` is 0. The tile buffer and the compressor may send from then on.
4. Clear ``EVENTS`` and write ``IRQ_ENABLE`` for the events that software handles.

Header lines must lie outside the pool, which the block does not check.

Commits
~~~~~~~

A write to a configuration register or to ``COMMIT`` while a commit is outstanding is held with AHB wait states until ``COMMIT_BUSY`` falls, after the acknowledge. A commit still outstanding when ``rst_n`` falls stays outstanding through the reset and is taken after it, and such a write would hold the AHB bus for as long as the reset lasts. Software therefore reads ``COMMIT`` (or ``STATUS.COMMIT_BUSY``) until it is 0 before each configuration write, and does not write ``COMMIT`` while ``STATUS.CLK_IN_RESET`` is 1.

``LOAD_HEAD`` loads the allocator's pool pointer from ``POOL_HEAD``. A commit without it leaves the pool pointer running, which is the normal case during traffic.

Releasing pool lines
~~~~~~~~~~~~~~~~~~~~

The block does not reclaim pool lines. When the readers of a surface no longer need its older tiles, software advances ``POOL_RELEASE`` and commits without ``LOAD_HEAD``. The new release pointer takes effect as soon as the commit reaches the ``clk`` domain, also in the middle of a tile, and a run that waits for release can be granted from then on. The release pointer must stay within the pool and must never pass the pool pointer. ``HEAD`` shows the pool pointer as last reported, which can lag the allocator but never runs ahead of it, so a release pointer up to the value read is safe.

A pool stall sets ``STATUS.POOL_STALL`` and the event ``POOL_EMPTY``. A one-sample tile takes at most 128 pool lines, 32 for each superblock. Software that releases only whole tiles, after all of a tile's header lines have their responses, needs a pool of at least 160 lines for one-sample tiles (128 lines of one tile, 31 that a wrap can skip and the line that always stays unused). With a smaller pool such software can wait for ever, and it must release up to ``HEAD`` instead. With a pool of at least 64 lines, the smallest that the block allows, a release up to ``HEAD`` always lets the next run in.

Changing a surface or the pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A surface descriptor that no queued or accepted tile uses can be rewritten and committed at any time, which allows surfaces to be double-buffered. A descriptor in use, ``POOL_BASE``, ``POOL_SIZE`` or a ``LOAD_HEAD`` may change only while ``STATUS.IDLE`` is 1. Otherwise tiles already accepted may take the new values, and a fully cleared tile's header line may be written to an address that is neither the old one nor the new one. The header areas of the surfaces in use must not overlap.

1. Stop the tile buffer from sending tiles that use the descriptor, or all tiles for a change of the pool.
2. Wait 16 ``hclk`` cycles, because ``STATUS`` can lag the ``clk`` domain by that much.
3. Read ``STATUS`` until ``IDLE`` is 1.
4. Write the registers, commit, and let the tile buffer go on.

Write errors
~~~~~~~~~~~~

The block keeps 26 writes outstanding (``awid`` 0 to 25) and sustains one W beat a cycle while the fabric answers each write within 49 cycles of its AW transfer (the interface specification, section "Pending writes"). Responses may come in any order. An SLVERR or DECERR response sets ``EVENTS.AXI_ERROR``, and the block goes on and still writes the tile's header. A response with an ID that is not in use sets ``EVENTS.UNKNOWN_ID``. Both point to a fault in the fabric or the memory map, and the surface written at that time should be treated as suspect.

After ``rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~

Every tile, payload and pending write in the ``clk`` domain is dropped, and the fabric is reset with it. Headers of the dropped tiles are not written, and the tile buffer must send those tiles again, starting at a tile boundary. The AHB registers keep their values. ``EVENTS.CLK_RESET`` is set and ``STATUS.CLK_IN_RESET`` is 1 while the reset lasts.

1. Read ``STATUS`` until ``CLK_IN_RESET`` is 0.
2. Write ``POOL_HEAD`` with a line beyond every run that a written header may reference. ``HEAD`` can miss the runs of the last two status reports before the reset. A header of such a run can only have been written if the run's lines were drained, at most 43 lines in those 32 ``hclk`` cycles, plus up to 31 lines skipped at the pool's end. ``HEAD`` + 128 lines is clear of them, or the pool base + 128 lines when fewer than 128 lines remain before the pool's end. The new pointer must not pass the release pointer. Resetting the pointer to the pool base would overwrite live lines.
3. Write ``COMMIT`` with ``COMMIT`` and ``LOAD_HEAD`` set, and read ``STATUS`` until ``UNCONFIGURED`` is 0.
4. Clear ``EVENTS.CLK_RESET``.

A protocol error holds the inputs off until ``rst_n``. Recovery from ``STATUS.HALTED`` is therefore an ``rst_n`` followed by these steps.

After ``hresetn`` alone
~~~~~~~~~~~~~~~~~~~~~~~

The AHB registers, ``EVENTS`` and ``IRQ_ENABLE`` read 0, and ``ahb_irq`` is low. The ``clk`` domain goes on with the configuration that it has, and a commit that was in flight either took effect with the committed values or did not happen. ``STATUS`` and ``HEAD`` hold current values again within 16 ``hclk`` cycles.

1. Write every configuration register with the values in force, which software keeps.
2. Write ``COMMIT`` with ``COMMIT`` only, never with ``LOAD_HEAD``.
3. Write ``IRQ_ENABLE`` again.

Only then may software change the configuration.

Software with 4x surfaces
-------------------------

The final revision accepts 4x tiles, and its registers, ports and the meaning of the fields that the base revision uses are unchanged. On a stream of one-sample tiles it behaves at the ports as the base revision does, cycle for cycle, and a driver of the base revision runs on it unchanged. No register tells the two revisions apart, and the base revision treats a 4x descriptor as a protocol error, so the driver must be told which revision it runs on. On the west ports a 4x tile takes one of the 64 tiles that the tile buffer may send ahead, and its descriptor must be transferred no later than its first plane 0 beat. The behaviour is defined in the interface specification, section "Final revision: 4x-multisample surfaces".

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - item
     - base revision
     - final revision
   * - descriptor ``samples`` (bits 3:2)
     - must be 0, and any other value is a protocol error
     - 0 for one sample, 1 for four samples. 2 and 3 are protocol errors
   * - header lines of tile ``t``
     - ``header_base + t``
     - one-sample: ``header_base + t``. 4x: ``header_base + 4t + p`` for plane ``p``, and only ``header_base + 4t`` for a fully cleared 4x tile
   * - header bit 58, ``sample_uniform``
     - 0
     - 1 in the header of a fully cleared superblock of a 4x tile
   * - pool lines of one tile
     - up to 128
     - up to 512 for a 4x tile
   * - pool size for release by whole tiles
     - 160 lines
     - 544 lines on a surface used for 4x tiles
   * - slots of one tile
     - at most 1
     - at most 1, or 4 for a 4x tile that is not fully cleared, taken one at a time in plane order
   * - pending configuration applied
     - at the next tile boundary
     - at the next tile boundary, which for a 4x tile comes after plane 3
   * - ``STATUS.IDLE``
     - every accepted tile's header line has its response
     - the same, all four plane lines of a 4x tile included
   * - nonzero ``cmp_plane``
     - protocol error at ``t + 1``
     - protocol error at ``t + 1`` while no 4x tile is in flight, otherwise part of the stream check by ``t + D``

Header area and readers
~~~~~~~~~~~~~~~~~~~~~~~

A surface used for 4x tiles needs four header lines a tile from its header base, and no new register. Like all header lines, these must lie outside the pool. A reader of a 4x tile takes line ``header_base + 4t`` first. A superblock whose header there has ``sample_uniform`` at 1 is cleared in all four samples, and its headers in the three following lines are not used. A fully cleared 4x tile writes only that first line and leaves the other three as an older tile wrote them, which a reader must not take for such a superblock. Every other superblock has its plane ``p`` header in line ``4t + p``, each pointing to a separate run.

One-sample and 4x tiles may use one descriptor, but then the line of one-sample tile ``4t + p`` is also plane ``p``'s line of 4x tile ``t``, and the later tile's header is the one that stays. A driver that mixes sample counts therefore gives each a separate header area.

Pool and stalls
~~~~~~~~~~~~~~~

A 4x tile takes up to 16 runs of 1 to 32 lines, plane 0 superblocks 0 to 3 first, then plane 1, and so on. Software that releases only whole tiles needs ``POOL_SIZE`` of at least 544 lines for a surface used for 4x tiles (512 lines of one tile, 31 that a wrap can skip and the line that always stays unused). With a smaller pool such a tile can find no room for its later runs and never complete, and software must release up to ``HEAD`` instead. With a pool of at least 64 lines, a release up to ``HEAD`` always lets the next run in.

A run or slot that waits stops allocation at its plane, with ``STATUS.POOL_STALL`` and ``EVENTS.POOL_EMPTY`` as in the base revision. The earlier planes are written and their header lines follow their payload responses, ``HEAD`` stands after the last allocated run, and a committed release ends the wait at once, also between planes.

Configuration
~~~~~~~~~~~~~

A 4x tile keeps the configuration that it took at plane 0 for all four planes. A commit is still acknowledged at once, and ``COMMIT_BUSY`` falls as in the base revision, but the pending surface descriptors, ``POOL_BASE``, ``POOL_SIZE`` and ``LOAD_HEAD`` wait for the tile boundary after plane 3. A committed release takes effect at once, also between planes. The procedure of section "Changing a surface or the pool" stays as it is, because ``STATUS.IDLE`` covers all four plane lines.

Protocol errors
~~~~~~~~~~~~~~~

The compressor sends a 4x tile plane by plane. It sends the plane 0 payloads of all uncleared subblocks in subblock order, then those of plane 1, and so on, with ``cmp_plane`` giving the plane of each beat. These are protocol errors in the final revision:

- detected at the port at ``t + 1``: a descriptor with ``samples`` of 2 or 3 or a nonzero reserved field, ``cmp_bytes`` of 0 or over 32, a beat without ``cmp_eop`` that carries fewer than 32 bytes, a fifth beat of one payload, and a nonzero ``cmp_plane`` while no 4x tile is in flight
- detected by ``t + D``, with ``D = 5 + A + C`` as the interface specification defines it: a ``cmp_sub``, on any beat, other than the subblock whose payload is due in the current plane, and a ``cmp_plane`` other than the current plane while a 4x tile is in flight

Recovery is the base revision's, an ``rst_n`` followed by the steps of section "After ``rst_n`` alone". An ``rst_n`` in the middle of a 4x tile drops all its planes, and which of its lines were written before the reset is undefined. The block then expects the tile buffer and the compressor to start again at a tile boundary with plane 0, and a compressor that goes on with the dropped tile's later planes causes a protocol error. An ``hresetn`` alone lets the 4x tile finish all four planes with the configuration that it took.

Throughput
~~~~~~~~~~

With the fabric answering within 49 cycles and every AXI ready at 1, the block writes one W beat a cycle on tiles whose compressor payloads are whole beats, in the final revision on any mix of one-sample and 4x tiles, and a stream of fully cleared tiles takes two cycles a tile. The rates hold for tiles with any number of payload lines and runs of fully cleared tiles of any length, in streams in which no tile has the header line of an earlier tile whose header line is not yet written or still pending. Payload lines that wait behind a run of fully cleared tiles share W with it (*Lovosice-FCE interface*, section "Throughput"). Payloads under a whole beat are not covered. The base revision's RTL gives 0.886 beats a cycle on one-sample tiles at 32 bpp with random clear flags and payloads of 1 to 128 bytes (*Lovosice-FCE specification*, section "Final revision"). The final revision's rate has not been measured.
