Lovosice-FCE integration
========================

Lovosice-FCE is delivered as one hard block in ASAP7, 250.992 x 156.870 um (run V), placed once in each shader core's writeback path. It writes compressed tiles to the L2 fabric over an AXI4 write port on its east edge, takes tiles from the tile buffer and the compressor on its west edge, is configured over AHB-Lite on its north edge, and passes the shader core's L2 read return bus from its north edge to its south edge. Signals use M1 to M7, and M8 and M9 carry power. Ports, registers and the behaviour at them are defined in the interface specification (*Lovosice-FCE interface*). The floorplan, budgets and power grid behind the numbers below are derived in the specification (*Lovosice-FCE specification*).

Hand-off views
--------------

The Makefile builds every view from a clean checkout of the block, ``make views`` for the base revision in ``build/fce`` and ``make final_views`` for the final revision in ``build/final``. Each target ends by listing the files below. None of them is committed. The base and final revisions have the same outline, pins and pin order, and one set of LEF and pin data serves both. The final revision's floorplan takes every pin from the base revision's final database and fixes it there, and its sign-off compares the pins, their order and the outline with that database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``6_final.gds``
     - the routed layout. The SRAMs are the kit's fakeram abstracts, which have no layout of their own.
   * - LEF
     - ``6_final.lef``
     - outline, pins with their layers and positions, routing obstructions on M1 to M7, and the VDD and VSS pins on M9
   * - Liberty
     - ``6_final_SS.lib``, ``6_final_TT.lib``, ``6_final_FF.lib``
     - timing model of the block at the SS, TT and FF corners, from the routed layout
   * - netlist
     - ``6_final.v``
     - the final Verilog netlist, scan chains included, without fill, decap and tap cells
   * - SPEF
     - ``6_final.spef``
     - parasitics extracted from the routed layout
   * - SDC
     - ``6_final_func.sdc``, ``6_final_shift.sdc``
     - the block's constraints for the ``func`` and ``shift`` modes, as read on the built clock tree

The ASAP7 kit has one set of extraction rules and no RC corners, so there is one SPEF, and it goes with all three Liberty corners.

The block is timed with each input driven by a BUFx4_ASAP7_75t_R and each output loaded with 5 fF. The chip must meet the external delays of the specification's section "Timing budgets" at every port, and its drivers and loads must be no weaker or heavier than these.

Pins
----

The pins of each interface sit on the edge that faces its neighbour: the tile buffer and the compressor on the west, the L2 fabric on the east, the AHB fabric, clocks, resets and test on the north, and the L2 read return bus on the north and south. Their counts, layers and places are given in the specification, section "Pins".

L2 return pins
~~~~~~~~~~~~~~

The 552-bit L2 read return bus crosses the block in the L2's pin order. ``l2rtn_in`` enters at the middle of the north edge with bit 0 at the west end and the bits rising to the east. Each ``l2rtn_out`` bit leaves the south edge directly below its input bit, at the same x and on the same layer. Even bits are on M5 and odd bits on M7. Bit ``i`` has the nominal x of 107.856 + 0.064 ``i`` um in die coordinates, from 107.856 to 143.120 um (run V), and sits on the free track of its layer nearest to that position that keeps the bits of its layer in order. Next to a power strap a bit can therefore lie up to about 0.7 um from its nominal position, and the LEF gives the exact positions. The neighbours to the north and south must place their pins of this bus to match.

``l2rtn_out`` is ``l2rtn_in`` delayed by two ``clk`` cycles. The two register stages have no reset. The bus passes in any reset state of the block, as long as ``clk`` runs.

Clocks and resets
-----------------

``clk`` is the main clock at 1.067 GHz, and ``hclk`` the AHB fabric clock at 400 MHz. They need no phase relation. The block has no divider or clock multiplexer, and each clock has its own tree from its north pin.

``rst_n`` resets the ``clk`` domain and is also the ARESETn of the AXI write port, so the L2 fabric's port must be reset with it. The block accepts an asynchronous assertion and release and synchronizes the release inside. Because the fabric shares the signal, it must still be released on a rising ``clk`` edge as AXI requires of ARESETn. The ``clk`` domain leaves reset on the third rising ``clk`` edge after ``rst_n`` rises, when ``tb_ready``, ``cmp_ready`` and ``axi_bready`` may first rise, so the fabric's first write response can be taken at the fourth.

``hresetn`` resets the AHB slave and must be released on a rising ``hclk`` edge, as AMBA requires. It is timed as an AHB input with the AHB external delay. The slave takes a transfer in the first ``hclk`` cycle after the release.

``scan_en`` and ``test_mode`` must be 0 in functional operation.

Software
--------

Configuration is written into the AHB registers and takes effect when software writes ``COMMIT``. The rules below keep the tiles in flight consistent with the configuration that they took.

Start-up
~~~~~~~~

After both resets the ``clk`` domain is unconfigured and holds ``tb_ready`` and ``cmp_ready`` at 0.

1. Write the surface descriptors that the first tiles use, ``POOL_BASE``, ``POOL_SIZE``, ``POOL_HEAD`` (normally the pool base) and ``POOL_RELEASE`` (equal to the head while no lines are live).
2. Write ``COMMIT`` with ``COMMIT`` and ``LOAD_HEAD`` set.
3. Read ``STATUS`` until ``UNCONFIGURED`` is 0. The tile buffer and the compressor may send from then on.
4. Write ``IRQ_ENABLE`` for the events that software handles.

Commits
~~~~~~~

A write to a configuration register or to ``COMMIT`` while a commit is outstanding is held with AHB wait states until the commit is acknowledged. While ``rst_n`` holds the ``clk`` domain in reset, an outstanding commit stays outstanding, and such a write would hold the AHB bus for as long as the reset lasts. Software therefore reads ``COMMIT`` (or ``STATUS.COMMIT_BUSY``) until it is 0 before each configuration write, and does not write ``COMMIT`` while ``STATUS.CLK_IN_RESET`` is 1.

``LOAD_HEAD`` loads the allocator's pool pointer from ``POOL_HEAD``. A commit without it leaves the pool pointer running, which is the normal case during traffic.

Releasing pool lines
~~~~~~~~~~~~~~~~~~~~

The block does not reclaim pool lines. When the readers of a surface no longer need its older tiles, software advances ``POOL_RELEASE`` and commits without ``LOAD_HEAD``. The new release pointer takes effect as soon as the commit reaches the ``clk`` domain, also in the middle of a tile, and ends a pool stall at once. The release pointer must stay within the pool and must never pass the pool pointer. ``HEAD`` shows the pool pointer as last reported, which can lag the allocator but never runs ahead of it, so a release pointer up to the value read is safe.

A pool stall sets ``STATUS.POOL_STALL`` and the event ``POOL_EMPTY``. A tile takes at most 128 pool lines, 32 for each superblock.

Changing a surface or the pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A surface descriptor that no queued or accepted tile uses can be rewritten and committed at any time, which allows surfaces to be double-buffered. A descriptor in use, ``POOL_BASE``, ``POOL_SIZE`` or a ``LOAD_HEAD`` may change only while ``STATUS.IDLE`` is 1. Otherwise tiles already accepted would take the new values.

1. Stop the tile buffer from sending tiles that use the descriptor, or all tiles for a change of the pool.
2. Wait 16 ``hclk`` cycles, because ``STATUS`` can lag the ``clk`` domain by that much.
3. Read ``STATUS`` until ``IDLE`` is 1.
4. Write the registers, commit, and let the tile buffer go on.

After ``rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~

Every tile, payload and pending write in the ``clk`` domain is dropped, and the fabric is reset with it. Headers of the dropped tiles are not written, and the tile buffer must send those tiles again. The AHB registers keep their values. ``EVENTS.CLK_RESET`` is set and ``STATUS.CLK_IN_RESET`` is 1 while the reset lasts.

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

Write errors
~~~~~~~~~~~~

The block keeps 26 writes outstanding (``awid`` 0 to 25) and sustains one W beat a cycle while the fabric answers each write within 49 cycles of its AW transfer (the interface specification, section "Pending writes"). An SLVERR or DECERR response sets ``EVENTS.AXI_ERROR``, and the block goes on and still writes the tile's header. A response with an ID that is not in use sets ``EVENTS.UNKNOWN_ID``. Both point to a fault in the fabric or the memory map, and the surface written at that time should be treated as suspect.

Power
-----

The VDD and VSS pins are the M9 straps of the block's grid, across its full height (specification, section "Power grid"). The chip reaches them through its micro-bumps, as below.

The block's power is the standard-cell power of the final netlist at SS, with extracted parasitics, plus 3 mW for each of the 18 SRAMs. The cell activity comes from the testbench's workload run on the final netlist, over the window in which it measures the sustained rate of one W beat a cycle (from 1,300 to 15,500 ns, after the configuration and the first 1,024 beats and before the last 400). The kit's fakeram views carry no usable power figures, so 3 mW a macro is the specification's basis for both power and IR drop and not a measured value, and the power figures are estimates.

The static IR drop inside the block is at most 2% of the supply per rail at SS. Sign-off feeds each rail at the points where the chip's micro-bumps are expected to land on the block's M9 straps, not over the whole length of every strap, because a grid held at the supply along all its top straps shows almost no drop. The assumed bump map gives each rail a bump every 43.2 um across the M9 straps, centred on a strap of its own (VDD from 6.68 um and VSS from 24.68 um off the die's west edge), and every 43.2 um along them, in four rows at 11, 54.2, 97.4 and 140.6 um from the die's south edge. Each bump's landing pad is taken as 16 um square. The rail's straps stand 7.2 um apart, so a pad covers up to three of them, and sign-off reads each strap under the pad as three feed points, 8 um apart. The points are written into the sign-off configuration by ``flow/scripts/power_sources.py``. The chip's bump map must give the block at least this density of bumps on each rail, and the chip's own drop up to the bumps comes on top of the block's 2%.

Scan
----

With ``scan_en`` and ``test_mode`` at 1 the flops form 12 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz. Chains 0 to 10 shift on ``clk`` and chain 11 on ``hclk``. ``test_mode`` lets ``rst_n`` reach the ``clk`` flops without their synchronizer. The chains may invert between input and output, because the kit's scan flop has only an inverted output. The netlist gives the order and length of each chain.
