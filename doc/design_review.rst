Lovosice-FCE design review
==========================

The plan was reviewed against the requirements by working concrete cases through it, and every fault below is shown by its failing case. Rows DR-1 to DR-24 come from the review of the first plan. Rows R2-1 to R2-6 were found by reading the plan again after those fixes. Row R3-1 is a change to the packer after RTL freeze, and row R3-2 is the fault that a review of that change, working cases through it in the same way, found in it. Row R3-3 was found by tracing the bench's run of the R3-2 case after its fix, and is fixed too. Row R3-4 was found from a surviving mutant. Rows R4-1 to R4-4 come from the review of the port slices, which run X's port timing called for, row R4-5 from the bench run of their RTL, rows R4-6 to R4-13 from a second review of the slices' plan, working cases through it in the same way, and row R4-14 from the trace of row R4-5. Rows R5-1 to R5-5 come from the review of the mends of ``HEAD``, the pool end, commits and events across ``rst_n``, and rows R5-10 and R5-11 from the review of the mend of row R4-14, each working cases through the plan and, where timing decided, through a zero-delay simulation of the unit alone. Rows R7-1 to R7-3 come from the review of the fix of row R6-1, which worked cases through the allocator pipeline and through bench builds with streams of its own, and rows R7-4 and R7-5 from the final revision's bench run on that fix. Rows R8-1 to R8-3 come from the review of the final revision's waiting-line compare of 4x header lines, which worked header lines, tile pairs and cycle sequences through the patched allocator and compared the synthesized netlists of the final revision before and after the change. Row R9-1 comes from a bench stream of two header-line layers on one surface, and rows R9-2 to R9-8 from the review of its fix and of the fix of row R7-1, which worked header lines, pipeline cycles and bench streams through the changed allocator and read the flow's changes. Rows R9-9 to R9-12 come from the review of the allocator's wide sums as units of their own, which proved the changed expressions equal to the old ones and synthesized the tree. Rows F-1 to F-9 come from the review of the final revision's plan (4x-multisample surfaces), which worked cases through that plan against the requirements alone, and rows C-1 to C-7 from a review of the redesigned clock tree's plan, which worked its skew, slew and port windows through the kit's Liberty tables. Their fixes stand in the interface specification (*Lovosice-FCE interface*) and in the specification (*Lovosice-FCE specification*). The last column names the testbench run (``test=`` name) or flow run that checks each case. Their results are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With 32 entries and responses 64 cycles after AW, an entry cannot be taken again in the cycle of its response (470 + 515 + 28 ps exceed 937 ps). Each entry turns over in 65 to 67 cycles, so W reaches only 0.955 to 0.985 beats a cycle and cleared tiles take 2.03 to 2.06 cycles each.
     - serious
     - The turnaround k = 3 is derived in the specification, and N entries hide 2N - 3 cycles of fabric latency. The testbench runs at that latency.
     - ``test=workload`` (``FIGURE beats_per_cycle``), ``test=cleared`` (``FIGURE cleared_tile_cycles``), both at 2N - 3
   * - DR-2
     - Runs of an odd number of granules, or starting on a half line, need one-beat writes that each hold an entry for a whole latency. At 32 bpp, one 20-byte payload and 15 cleared subblocks give 9 AWs for 14 beats, at most 0.78 beats a cycle.
     - serious
     - Runs are rounded up to whole lines and aligned to a line. Each write is then two beats with all strobes set.
     - ``test=workload`` with mostly cleared 32 bpp and 64 bpp tiles, and an assertion in every run that each AW has ``awlen`` 1 and each W beat all strobes
   * - DR-3
     - A 64 bpp superblock with alternating clear flags and 32-byte payloads needs 16 packer cycles for 10 output beats (0.63 beats a cycle) when the packer takes one chunk a cycle.
     - serious
     - The packer takes a compressor beat and the cleared run after it in the same cycle, through a second rotator, into a 64-byte merge register.
     - ``test=workload`` with alternating and clustered clear flags
   * - DR-4
     - A toggle handshake whose ``clk`` side is reset after an even number of commits sees no change and runs with zeroed shadows. One whose ``hclk`` side is reset after an odd number captures reset values under tiles in flight.
     - serious
     - Request and acknowledge, each side seeing the other's synchronized reset state, and no capture from a side in reset. The ``clk`` domain is unconfigured after ``rst_n`` until a commit, and keeps its configuration through ``hresetn``.
     - ``test=reset_main`` and ``test=reset_ahb``, each in mid-traffic after an even and after an odd number of commits
   * - DR-5
     - With ``hresetn`` synchronized inside the slave, a write in the first ``hclk`` cycle after reset is sampled while the slave is still in reset and has no effect.
     - serious
     - ``hresetn`` is released on an ``hclk`` edge, timed with the AHB budget, and used directly as the slave's synchronous reset.
     - ``test=reset_ahb``, with a write and a read-back in the first cycle after reset
   * - DR-6
     - In 215 x 134 um, two facing pairs of header cache macros (86.9 um wide, 84 um tall) and two of packing macros (76.5 um wide) leave the packing macros no legal place beside the queue columns.
     - serious
     - The packing macros are stacked as two facing pairs under the corridor, with the packer in their channel and the bands above and below. The header cache is in the north-east, and the owner records share the south-east band with the allocator and the AXI logic.
     - first global placement and global route, with the layout picture and congestion map in the run record
   * - DR-7
     - The specification's cell limit is twice the 48,000-cell estimate.
     - serious
     - None. The requirements call 48,000 and 52,000 trial estimates, and the limit is a ceiling against a broken synthesis, since settings alone move the count by half. The planned size is corrected to the measured base netlist (about 80,000 cells), and each synthesis record gives the count beside the estimate. ``PENDING_ENTRIES`` follows the latency rule of row R4-1, not the cell count.
     - cell count at the first synthesis and in every run record
   * - DR-8
     - Choosing ``PENDING_ENTRIES`` by cell count could look like sizing logic to reach a size.
     - minor
     - ``PENDING_ENTRIES`` is the smallest value from 24 to 48 whose table hides the 48 cycles that the requirements pair with it (row R4-1), and the cell count is reported beside it.
     - record of the first synthesis, ``test=workload`` and ``test=cleared`` at 2N - 3
   * - DR-9
     - After ``rst_n`` alone, a pool pointer reset to the pool base would overwrite live lines, and a pointer equal to the release pointer is ambiguous.
     - minor
     - Software commits a new pool pointer after ``rst_n``. One line always stays unused to tell full from empty, and the skipped tail counts as used.
     - ``test=reset_main``, ``test=pool`` (wrap and exhaustion)
   * - DR-10
     - Two configuration writes 2.5 ns apart can be captured half old and half new.
     - minor
     - Configuration writes get wait states while a commit is outstanding.
     - ``test=registers``, with back-to-back writes during a commit
   * - DR-11
     - A reserved encoding cannot be skipped, because a multisample tile's extra plane payloads would be taken by the next tile.
     - minor
     - Every reserved or illegal encoding is a sticky protocol error, and the inputs stay held off until ``rst_n``.
     - ``test=protocol``
   * - DR-12
     - Resetting the pass-through with ``rst_n`` would drop the neighbour's traffic.
     - minor
     - The pass-through stages have no reset.
     - ``test=reset_main``, checking ``l2rtn_out`` through the reset
   * - DR-13
     - Error responses and responses with unknown IDs had no defined outcome.
     - minor
     - The entry is freed, a sticky status bit and the interrupt are set, and the header is still written. Unknown IDs are accepted and reported.
     - ``test=responses``, with SLVERR, DECERR, unknown IDs and responses out of order
   * - DR-14
     - The stock clock-gate mapping ties the test enable low, and chains stitched by placement can end on the first stage of a synchronizer.
     - minor
     - The clock gate's test enable is wired to ``scan_en`` in synthesis, and synchronizer first stages are kept from chain ends.
     - scan shift simulation through every chain, sign-off crossings check
   * - DR-15
     - A window of 64 cleared tiles equals the tile queue's depth and measures the queue, not the output.
     - minor
     - At least 256 tiles, measured after the first 96.
     - ``test=cleared``
   * - DR-16
     - Walking a fully cleared tile's superblocks one a cycle, or passing it through the header cache, costs more than two cycles a tile.
     - minor
     - One sequencer cycle a tile, and the header cache is bypassed when no older header waits (see R2-4).
     - ``test=cleared``
   * - DR-17
     - A tile entry that waits for its payloads, or payloads in raster subblock order, deadlock the sequencer.
     - minor
     - A tile's entry arrives no later than its first payload, and payloads come in superblock-major order. Both are interface rules.
     - ``test=backpressure``, which delays tile entries and payloads independently
   * - DR-18
     - M6 and M8 are both horizontal and cannot be joined without another layer, and M7 alone has fewer than 552 tracks in the corridor.
     - minor
     - M7 straps in the grid, the bus split between M5 and M7, and the straps counted in the corridor's track budget.
     - first global route, sign-off grid and ir checks
   * - DR-19
     - A flow that repairs and checks hold at FF alone leaves hold misses at SS, where the requirements also sign hold off.
     - minor
     - Hold is repaired and signed off at SS and FF.
     - sign-off timing at SS and FF
   * - DR-20
     - Runs counted in 32-byte granules, compared with pending writes held by line, can miss an overlap on half a line.
     - minor
     - With runs aligned to lines (DR-2), runs and header lines are both compared by line.
     - ``make model`` (allocator model), ``test=pool``, ``test=overlap``
   * - DR-21
     - Tile A (no cleared subblocks, 256 beats) and then tile B (fully cleared) at the same tile position. B's header leaves at about cycle 321 while A's waits for its payload responses until about 384, so A's older header overwrites B's.
     - serious
     - Header lines are written in tile order, and the line check still covers reordering by the fabric.
     - ``test=rewrite``, checking memory against the model
   * - DR-22
     - With readies reset synchronously, a handshake completes on the first edge after ``rst_n`` falls while the port register is being reset, and the transfer is lost.
     - minor
     - Every ready and valid output is gated by the synchronizer's asynchronously asserted output.
     - ``test=reset_main``, asserting reset in a cycle with ``tb_valid``, ``cmp_valid`` and ``axi_bvalid`` high
   * - DR-23
     - The requirements' targets stand at SS, while the IR-drop check defaults to the typical corner.
     - minor
     - The specification's power corner is SS.
     - ir check of every full run
   * - DR-24
     - Hold buffers on about 2,260 macro inputs would lift a routed utilization to about 55%, and a region adjustment cannot keep M5 and M7 for the bus alone.
     - minor
     - Utilization is measured on the synthesized netlist as the requirements state, with the routed figure beside it. The bus gets its layers by net, proved at global route.
     - floorplan check script, first global route
   * - R2-1
     - A pool that runs out of free lines in the middle of a tile can never be refilled, because the release pointer takes effect only between tiles.
     - serious
     - A committed release pointer applies at once, also in the middle of a tile.
     - ``test=pool``, releasing lines during a stall in mid-tile, and ``make model``
   * - R2-2
     - A commit that only releases lines rewinds the pool pointer, because every commit captures the head register.
     - serious
     - ``COMMIT`` has a ``LOAD_HEAD`` bit, and other commits leave the pool pointer running.
     - ``test=pool``, with release-only commits during traffic
   * - R2-3
     - With one superblock per packing macro, one beat a cycle cannot be sustained when superblock sizes differ. At 64 bpp, superblock 0 uncleared and superblocks 1 to 3 each with one uncleared subblock, the output falls to about 0.70 beats a cycle.
     - serious
     - The four macros are one 256-beat ring interleaved by beat, with superblocks end to end. The fill waits a cycle when it meets the drain on one macro.
     - ``test=workload``, including that tile pattern
   * - R2-4
     - A fully cleared tile behind a tile with payload has nowhere to wait and stops the output, about 260 beats in 320 cycles.
     - serious
     - The cleared tile takes a header cache slot while an older header waits, and bypasses the cache only when none does.
     - ``test=workload``, with cleared tiles mixed behind tiles with payload, and ``test=cleared``
   * - R2-5
     - A commit can redirect tiles that were already accepted to a changed descriptor.
     - serious
     - ``STATUS.IDLE``, and descriptors in use change only while it is set.
     - ``test=registers``, checking ``STATUS.IDLE`` around a surface change
   * - R2-6
     - An ``hresetn`` during a commit can load cleared or torn configuration into the ``clk`` domain.
     - serious
     - The capture is taken from a holding copy that only a commit loads and no reset clears.
     - ``test=reset_ahb``, asserting ``hresetn`` during a commit
   * - R3-1
     - A superblock is handed to the allocator only once its whole payload is in the ring, so the drain's lead over the fill is the first superblock's length. A superblock of 23 lines after one of 21, with all 24 pending-write entries busy, leaves W idle for two cycles (496 beats in 498 cycles), and the same gap appears in ``test=rewrite`` from seeds 15, 29 and 39. Holding every superblock for a fixed time after its first beat instead makes each release follow the fill, so one ring macro conflict per superblock gives one idle W cycle per superblock. Once a burst runs, the lead lasts only while the fill writes one beat a cycle. A one-line superblock took a padding cycle after its last chunk, three packer cycles for two beats, so runs of one-line superblocks ahead of a 32-line one leave W idle for 6 to 8 cycles (1,290 beats in 1,325 cycles).
     - serious
     - A payload superblock is held until 66 cycles after its first beat entered the ring at one beat a cycle, and the hold is waived while the drain has at least 16 handed-on beats to read. The packer keeps 32 superblock records. A last chunk that ends inside its line carries the zero padding, so a padding cycle remains only after a last chunk that crosses a line or meets two waiting beats.
     - ``test=superblock_gaps`` (superblock_gap and short_long), ``test=rewrite`` from seeds 1 to 40, ``test=workload``
   * - R3-2
     - The hold is waived only while the drain has handed-on ring beats to read, and the header lines of fully cleared tiles keep W busy without counting. A payload tile after a run of fully cleared tiles therefore meets an idle drain and is held for its full count, up to 64 cycles for a one-line superblock. The cleared tiles behind it keep their order, so the four tile records fill, the sequencer stops and W runs dry. A stream of one tile of four one-line superblocks and eight fully cleared tiles, repeated 40 times at full input rate, carried 840 W beats in 2,605 cycles (0.322 a cycle), with no W beat from clk cycle 693 to 742 (a bench run on a copy outside the repository, every line correct).
     - serious
     - The hold is also waived while the tile or superblock records are full, because the sequencer has then stopped and the fill gains no lead by waiting (commit 4621aea). The 50-cycle gap is gone and the stream reaches 0.961 beats a cycle. The rest of the shortfall was row R3-3, fixed in commit 0a52326, after which the stream reaches 1.000.
     - ``test=cleared`` (cleared_runs)
   * - R3-3
     - Bank 0 of the header cache serves three accesses for every tile that waits in the slot ring: the grant's write of its header, the lookup of its header line, and the read of the line for W. The reads for W go first and the waiting writes next, so the lookups wait. A fully cleared tile behind an older tile's header line takes that path and gives only two W beats. In the stream of row R3-2 each group of 26 W beats needs 27 accesses to bank 0 (nine tiles in the slot ring, each written, looked up and read), and the header path misses one launch in about every 26 cycles. The bench's stream of row R3-2 gave 650 W beats in 676 cycles on the RTL of 4621aea, with no write to launch in the cycles before each gap. Found by tracing that run after the fix of row R3-2. Allowing two waiting writes a bank in the header cache and the owner records (a probe on a copy outside the repository) gave 650 in 675 cycles, because the lookups still wait.
     - serious
     - Every bank holds the tile's header line, and a tile has written all four banks before its slot can be looked up, so the lookup takes the lowest bank without a waiting write (commit 0a52326). A fully cleared tile's write still takes all four banks for a cycle, but the four single-bank writes of a payload tile no longer stop the lookups. The bench's stream gives 650 W beats in 650 cycles (1.000) on that commit, and the other eleven bench runs pass. No separate lookup port or macro was needed.
     - ``test=cleared`` (cleared_runs)
   * - R3-4
     - The packer keeps 32 superblock records, sized from the hold alone (a one-line superblock closes every two cycles and can be held for 64). Every superblock record belongs to a tile that keeps one of the four tile records until its last superblock is handed on, so at most 16 superblock records are in use at once, and the waiver on full superblock records is never taken. A bench probe on a copy outside the repository held 12 tiles of four one-line superblocks back for 800 cycles: with ``axi_awready`` at 0, ``axi_wready`` at 0 and a pool of 8 lines, at most 15, 14 and 16 records were in use, and every line was correct. Found when a mutant that holds bit 5 of the record count at 0 survived every bench run.
     - minor
     - The packer keeps 16 superblock records. A record is written one cycle after its superblock closes in the tile that the sequencer holds, whose tile record was pushed at its entry, and superblocks are handed on in order, so a tile record outlives every record of its own superblocks. With 32 records the room check (fewer than 31 in use) and the waiver on full superblock records could never act, and both are removed. With 16 records, all 16 are in use only while four tiles of four payload superblocks hold all four tile records, and the waiver on full tile records is then in force, so the hold is released in the same cycles as before.
     - ``test=superblock_gaps`` (its ``hold_latency`` case reaches all 16 records) and the other bench runs, whose ports matched those of the RTL before the change in every cycle (a comparison outside the repository); the probe above (not in the bench)
   * - R4-1
     - The requirements pair 24 pending-write entries with 48 cycles of write latency. With the turnaround ``k`` = 3, 24 entries hide 2N - k = 45 cycles, so at a fabric latency of 48 cycles W carries at most 48 / 51 = 0.94 beats a cycle.
     - serious
     - ``PENDING_ENTRIES`` is the smallest value from 24 to 48 with 2N - k >= 48, which is 26 (49 cycles). The testbench's fabric latency is 2N - k.
     - ``test=workload`` and ``test=cleared`` at 2N - 3 = 49
   * - R4-2
     - A ready or valid output taken straight from its register is still 1 when ``rst_n`` falls just before an edge. The source sees a transfer at that edge, and the block resets the register that would have taken it, so the transfer is lost.
     - serious
     - Each of the five ready and valid outputs keeps its reset gate, driven by a copy of the synchronized reset beside its interface. All copies have three stages from ``rst_n`` and release on the same edge as the logic's reset.
     - ``test=resets``, asserting ``rst_n`` in a cycle with every valid and ready at 1
   * - R4-3
     - An entry taken only at the AW handshake misses a write that waits in the AW slice. A run placed over that write's line passes the compare, and a second write to the line is launched while the first is still to be sent.
     - serious
     - The entry is taken at the edge at which the write enters the AW slice, so the table covers both of the slice's registers.
     - ``test=overlap`` and ``test=backpressure`` with ``axi_awready`` held at 0
   * - R4-4
     - A full skid buffer (two registers) on every port lifts the synthesized utilization to about 49.4% of the fixed outline, beyond the 48% of the base netlist.
     - serious
     - The west slices are one forward register each, and their queues absorb the transfer in flight. The AW slice adds one entry behind its output register, and the W slice reuses the existing beat queue. The estimate was 47.9%, and the synthesis of commit 20da227 gave 11,369 um2, 48.3%. With the packer's superblock records cut to 16 (row R3-4) and the header path of row R4-5, the synthesis gives 11,248 um2, 47.7% (specification, section "Port slices").
     - ``make synth`` and the floorplan report
   * - R4-5
     - At 26 entries and a fabric latency of 49 cycles, the stream of row R3-2 (one tile of four one-line superblocks and eight fully cleared tiles, repeated) leaves W idle for one or two cycles at a time: ``test=cleared`` gives 650 W beats in 655 cycles. Run X's RTL with ``PENDING_ENTRIES`` at 26 gives the same count, and the slices with 24 entries at 45 cycles give 650 in 650. A trace of the run on a copy outside the repository shows no header line waiting for payload responses in the window (no replay at HD, and header lines about 70 tiles behind the payload). Every tile takes a slot, and the header cache's data reads and four-bank writes of fully cleared tiles leave HS exactly the 9 cycles a group that its 9 lookups need. HS passed up 5 of its 231 free cycles while HL to HD and the request queue held their limit of four lines, and WL later found no line at an entry release (no launch in clk cycles 858 to 860 with an entry free, no W beat in 863 and 864). At 2N - k no entry is spare to make up such a cycle.
     - serious
     - The header path holds six lines and the request queue six entries: four in HL to HD and two that wait for the next entry release while HS selects in a run of up to four free cycles (specification, section "Throughput and pending writes"). The stream gives 650 W beats in 650 cycles, with HS selecting in all 228 free cycles of the window, and five lines give 650 in 652. This adds 95 flops, and the synthesis (``make synth`` at 4 threads) gives 11,248 um2 of standard cells, 47.74% of the core outside the macros, against 11,236 um2 for the same tree without the change. The stream stays at the header cache's bound (``n`` <= 2m fully cleared tiles behind a tile of ``m`` payload lines), so it has no margin.
     - ``test=cleared`` (cleared_runs) at 2N - 3 = 49
   * - R4-6
     - The plan added a cycle and 362 flops on the west ports as if the queues had been written from port registers, as the specification's data flow said. If they had been, the ready rule would not count the tile in the old register: with the sequencer held and ``tb_valid`` at 1, the 65th tile would overwrite the oldest unread one.
     - serious
     - The old RTL had no such register: the register files took the port's data and ``tb_valid && tb_ready`` at their write ports, so the forward registers are new and the ready rule counts them (``stored + held + ready < depth``), as the sections "Inputs" and "Port slices" of the specification give it.
     - ``test=backpressure`` (``slice_stalls`` fills both queues with their readies stalled and counts the transfers at each port; a copy whose ready ignored the transfer in flight lost a tile there)
   * - R4-7
     - The bench case that puts a pending write in every entry kept pools of 25 lines, which hold at most 24 live lines, so entries 24 and 25 were never busy in it.
     - moderate
     - The case fills all ``N`` = 26 entries.
     - ``test=overlap`` (``held_lines``)
   * - R4-8
     - ``rst_n`` falling within the reset gates' asynchronous path plus the external delay before an edge still lets the source see a handshake at that edge, and the block drops that transfer.
     - minor
     - None in the design. The gates keep every valid at 0 through the reset, and the interface specification (section "Resets") says that such a transfer is dropped with the domain's state. The bench's check of that edge holds for a gate without delay.
     - ``test=resets``
   * - R4-9
     - The plan counted the area of the new compares, checks and inverters at about 50 um2, which left 7 um2 or less below 48% instead of 20.
     - minor
     - The packer's cut to 16 superblock records (row R3-4) saves more than the excess. The synthesis of the merged RTL gives 11,242 um2 of standard cells, 47.7% of the core outside the macros.
     - ``make synth`` and the floorplan stage's report
   * - R4-10
     - The compressor forward register keeps ``cmp_bytes[4:0]``, so a full beat of 32 bytes is held as 0, and the plan did not say where it is decoded.
     - minor
     - None. The port check passes only 1 to 32 bytes, and the sideband has held 32 as 0 since the first RTL. The packer decodes 0 as 32.
     - ``test=workload``, whose payloads are mostly full beats
   * - R4-11
     - In ``shift`` the logic's reset would reach the flops one edge late through the new reset copy, and the scan section still counted two flops out of the chains.
     - minor
     - ``test_mode`` selects ``rst_n`` at the output of each copy, as it did at the synchronizer's output. The scan section counts all five reset flops out of the chains.
     - the scan shift simulation, and sign-off's timing in ``shift``
   * - R4-12
     - The interface's section "Handshakes" read as if every ready output, ``ahb_hreadyout`` too, were gated by ``rst_n``.
     - minor
     - The sentence names the five gated outputs and says that ``ahb_hreadyout`` is not gated.
     - ``test=resets``
   * - R4-13
     - Rows DR-7 and DR-8 still set ``PENDING_ENTRIES`` to approach 48,000 cells, against the latency rule of row R4-1.
     - minor
     - Both rows are reworded.
     - the next synthesis record
   * - R4-14
     - Each fully cleared tile that waits behind a header line takes the header cache three times (its four-bank write, its lookup and its line's read), so a group of one tile with ``m`` payload lines and ``n`` fully cleared tiles needs 3n + 2 header cache cycles for 2m + 2n + 2 W beats. W stays busy through the slot path only while n <= 2m. The bench's stream of row R3-2 has n = 8 and m = 4, exactly at the bound, and a stream with more fully cleared tiles behind each tile with payload falls below one beat a cycle.
     - moderate
     - A fully cleared tile never takes a slot and never uses the header cache. Its header waits in the bypass queue, whose 32 entries each keep the slot ring position that the next slot tile takes, and HS takes a bypass entry only once it has taken every slot tile ahead of it, so header lines stay in tile order. With cleared header lines no longer paced by the header cache, HS fills the request queue at one line a cycle, so WL takes header and payload lines in turn while both wait; with header lines first, the payload lines of the tiles behind waited for the end of each header stream and their own header lines then waited for responses with W idle. The change is in ``fce_alloc`` alone and holds in both revisions. ``test=cleared`` gives 1.000 beats a cycle for n = 12 and m = 4. On a copy of the bench outside the repository, groups of one tile with 2 payload lines and 4, 6, 8 or 12 fully cleared tiles give 1.000, and 400 fully cleared tiles behind a tile with payload take 2.000 cycles a tile. The bypass queue grows from 8 entries of 128 bits to 32 of 110 bits, about 2,460 flops.
     - ``test=cleared`` (``cleared_runs`` with n = 12 prints ``FIGURE cleared_runs_12_beats_per_cycle``, held to one beat a cycle by sign-off's goal), and ``test=cleared_4x`` of the final revision
   * - R5-1
     - After an ``rst_n`` of 2.6 ns whose fall comes between the ``clk`` side's capture of a commit and the ``hclk`` side's sight of its acknowledge, the ``clk`` side leaves reset while its synchronizer still shows the old request and captures it again, and the ``hclk`` side then retakes the commit, so ``LOAD_HEAD`` is applied twice, the second time with ``tb_ready`` at 1. Present before the mends too. 13 of 1,610 phase and offset points in a simulation of the crossing alone.
     - serious
     - After its reset the ``clk`` side captures only a request that it has seen low. The ``hclk`` side holds the request low while it sees the ``clk`` domain in reset, keeps ``COMMIT_BUSY`` up through a retake flag, and raises a fresh request once it has seen the domain running for two cycles. None of 6,135 points captures twice.
     - ``test=resets`` (the commit sweep, rst_n 0 to 20 ns after a ``LOAD_HEAD`` commit), and the reviewer's phase sweep of the crossing alone, which is not part of the repository
   * - R5-2
     - The event handshake of the plan cleared only while both resets were asserted together, a new rule for the integrator. With ``hresetn`` released before ``clk`` starts and ``rst_n`` released later, its flops were never cleared, and ``EVENTS`` read unknown in a four-state simulation.
     - moderate
     - An ``hclk`` flag set by ``hresetn`` and cleared once the ``clk`` domain has been seen running clears the handshake in the ``clk`` domain's reset, so any order of the two resets leaves it known and empty. The overlap rule is gone.
     - ``make xcheck`` (four-state check after reset), and the reviewer's 144 power-up orders of the crossing alone
   * - R5-3
     - An event raised after ``hresetn`` ends is cleared when ``rst_n`` follows within the synchronizer's delay, since the ``clk`` side still counts both resets.
     - moderate
     - Cannot be closed through a synchronizer. The interface specification ("Resets") states the bound: an ``rst_n`` that falls less than 8 ns after the ``hclk`` edge that releases ``hresetn`` counts as both resets for events.
     - stated bound only; no bench case
   * - R5-4
     - A B transfer with an unused ID at edge ``E`` and ``rst_n`` falling in the next cycle: the allocator's event flop is held at 0 by the reset at ``E + 1``, so ``EVENTS.UNKNOWN_ID`` stays 0 (the fault's ``k`` = 0). The same holds for ``AXI_ERROR`` and ``PROTOCOL``.
     - moderate
     - The event flops of the allocator and the tile sequencer have no reset, so a condition that stands in the cycle ``rst_n`` falls still sets them at the first edge in reset, where the crossing, which runs in reset, takes them.
     - ``test=resets`` (events followed by ``rst_n``, ``k`` = 0 to 31)
   * - R5-5
     - The plan's text said that an event not yet in ``EVENTS`` when ``hresetn`` is asserted is shown after it, but one that the ``hclk`` side takes at the last edge before ``hresetn`` is cleared with ``EVENTS``.
     - minor
     - Words corrected in "Resets": such an event is cleared with ``EVENTS``.
     - stated only
   * - R5-10
     - With every fully cleared tile held in the bypass queue behind the slot tile ahead of it and WL serving header lines first, W carries only payload lines during that tile's header wait, and they run out. A cycle model gave 0.887, 0.795 and 0.772 beats a cycle on the fault's input A at 32 entries, and 0.763 on the row R4-14 stream, and no depth held every such stream.
     - serious
     - WL takes header and payload lines in turn while both wait, each kind in its own order. With 32 entries every measured stream gives one beat a cycle (input A at n = 4 to 12 and the row R4-14 stream 1.000, n = 20 0.999).
     - ``test=cleared`` (``waiting_header_runs`` at n = 4 to 64, ``waiting_header_stream``, ``cleared_runs`` with n = 12) at 26 entries and in ``make bench_n48``, and ``test=cleared`` of the final revision with 4x tiles and with one-sample and 4x tiles in turn
   * - R5-11
     - 32 entries of 110 bits (color, format, header line, order tag) add about 2,500 flops and take the base revision's synthesized utilization from 47.4% to 52.8%, outside the specification's 48% within one point.
     - serious
     - An entry keeps the surface number, ``sample_uniform``, the header line and the tag (46 bits), and the bypass head register takes format and color from the applied surface descriptors, which cannot change while a tile of that surface is queued. Synthesis gives 48.8% for the base revision and 49.8% for the final one.
     - ``flow/check_floorplan`` (synthesized utilization), ``test=workload`` (header bytes of every surface against the model)
   * - R6-1
     - Behind a tile with 8 or more payload lines, a run of fully cleared tiles longer than about the bypass queue leaves W idle during that tile's header wait. With the tile granted only as the queue drains, WL takes its payload lines in turn with the queued header lines, and the packer holds its first superblock after the run, so fewer header lines are left for the wait. At ``N`` = 26 with 37 entries, 8, 16 and 32 payload lines followed by 48 fully cleared tiles give 0.966, 0.872 and 0.753 beats a cycle (16 lines and 32 tiles 0.990); at ``N`` = 48 with 59 entries, 16 lines and 64 tiles give 0.895 and 32 lines and 64 tiles 0.782. The 32-entry queue gave 0.730 to 0.949 on the same streams.
     - serious
     - Fixed. No depth suffices while header lines keep tile order, so a fully cleared tile's header line goes ahead of waiting header lines of other lines, checked against a waiting-line table of ``N`` + 8 entries. WL takes header lines first, so payload held behind a run carries W while the packer fills the next tile's first superblock, and the bypass queue holds 12 entries in both revisions. Rows R7-1 to R7-3 come from the review of this fix.
     - ``test=cleared``'s streams of 8, 16, 32 and 128 payload lines followed by 32, 48, 64 and 128 fully cleared tiles, at 26 entries and in ``make bench_n48``, in both revisions
   * - R6-2
     - ``test=cleared``'s waiting-header cases at ``N`` = 48 end with too few W beats before the last tile-buffer transfer for their window (379 at n = 4).
     - moderate
     - Each stream adds groups until it carries about 2,600 W beats.
     - ``test=cleared`` at ``N`` = 26 and in ``make bench_n48``
   * - R6-3
     - A bypass entry keeps the header line's low bits and rebuilds the rest from the surface's header base, which holds while software keeps the rule that a descriptor in use changes only while ``STATUS.IDLE`` is 1. Outside the rule a change between the sequencer and the grant sends the line to an address that is neither the old nor the new one, while the interface said that tiles then use the new values.
     - minor
     - The interface specification ("Configuration") states it: outside the rule a fully cleared tile's header line may go to either or to neither.
     - stated only
   * - R6-4
     - The bench's tile numbers stay below 2^20 and its header bases never make the low bits carry, so neither the carry nor the final revision's 26 bits are exercised.
     - serious
     - Bench cases with a carry out of the low bits, a header base at the top of the line space and 4x tiles at or above 2^22. A carry compare written ``<=`` passed every earlier bench run and fails the new case.
     - ``test=pool`` (the header-line offset case), in both revisions
   * - R6-5
     - HS rebuilt the line through the 37-way select, a base select and a 34-bit add, and the successors of the pointers went through the wrap ahead of the array selects. The placement of 286d42c gave -258.5 ps into ``alloc.select_line`` and -161.1 ps on 333 endpoints into the entries through a 34-bit subtract.
     - serious
     - The entry keeps the low bits and the carry (a 10-bit increment at HS, a compare at the grant), and the successors of ``read``, ``peek`` and ``send`` stand in registers.
     - run AB's placement (``runs/run_ab.rst``)
   * - R6-6
     - Other structures sized from ``L`` = 49: the slot ring needs about 128 + (2L + 15) / 4, 178 of 256 slots at ``L`` = 93. The packing ring holds the ``L + k`` + 8 beats of granted lead and a 64-beat superblock, 168 of 256 beats. The header path's six lines, the run, allocation and write-job queues, and the tile and payload queues do not depend on ``L``.
     - note
     - No change.
     - arithmetic only
   * - R7-1
     - W still idles behind a run of fully cleared tiles when the tiles before the run carry little payload and the next tile's first superblock is large. Nine groups of a tile with one 32-byte payload (two lines) and 32 fully cleared tiles, then a tile whose superblock 0 has 32 lines and 32 fully cleared tiles, repeated at ``L`` = 2N - 3, give 0.992 beats a cycle at ``N`` = 26 and 0.997 at 48 (0.934 to 0.973 before the fix of row R6-1). While the packer fills a 64-beat superblock, about 75 cycles pass before its first W beat, and the 8 tiles of the allocation queue, the 12 of the bypass queue and at most 8 held runs of short payloads cover about 45 of them.
     - serious
     - Fixed. The bypass queue holds 20 entries in both revisions. The streams give 1.000 at ``N`` = 24, 26, 37 and 48 with the runs on another surface and on the surface of the tile before them, against 0.993 with 12 entries and 0.999 with 16 at 26. The entries' area is found in clock gates for the payload queue's 128 sideband entries of 12 flops, in place of their load selects, so the base revision synthesizes to 48.8% of the core outside the macros at 8ddaa2e, against 50.1% with 20 entries and no such gates.
     - ``test=cleared``'s ``superblock_after_runs`` streams at 26 entries and in ``make bench_n48``, both failing on the RTL with 12 entries, and direct builds at 24 and 37 entries (``runs/bench.rst``)
   * - R7-2
     - With HS taking the slot at ``peek`` whenever that slot's late ``peek_waits`` was formed for another slot, a slot with a pending payload write is taken, flushed at HD and taken again after every flush, and ahead selection never opens while it waits: 0.971 beats a cycle for 8 payload lines followed by 32 fully cleared tiles and 0.833 on the row R4-14 stream, with 125 to 261 flushes.
     - serious
     - Fixed in the RTL before review: HS takes a slot only when ``peek_waits`` has been formed for it and shows no pending payload write.
     - ``test=cleared`` fails on a copy of the RTL with the other rule
   * - R7-3
     - A fully cleared tile's header line taken ahead while the slot at ``peek`` is not yet sent goes to AW before that tile's remaining payload writes, which the interface did not state.
     - minor
     - The interface specification states that the header line may go before the payload writes and the header lines of earlier tiles with payload.
     - the bench's order check, which accepts the order
   * - R7-4
     - In the final revision's ``test=cleared +multisample``, the stream of one-sample and 4x tiles in turn on one surface, each followed by 64 fully cleared tiles, gives 0.984 beats a cycle (2,380 W beats in 2,417 cycles at ``N`` = 26), and at ``N`` = 48 the same streams with 4, 20, 32 and 64 fully cleared tiles give 0.999, 0.971, 0.928 and 0.967. A fully cleared one-sample tile ``t`` agrees in header-line bits 11 to 0 with plane ``p`` of a waiting 4x tile ``t'`` where ``t`` = 4 ``t'`` + ``p`` modulo 4,096, so the compare holds it in tile order, the bypass queue fills and W idles until the plane's header line leaves.
     - moderate
     - Fixed in the final revision's RTL (19134f6), and since row R9-1 by the compare of every line in bits 25 to 0, without the multisample bit. At 19134f6 each table entry kept header-line bits 25 to 0 and the packer's multisample bit, and where either line belonged to a 4x tile the compare took bits 25 to 12 as well. Every header line of a surface is its base plus less than 2^26, so that compare is exact. Between one-sample tiles it compares bits 11 to 0 as before, and one-sample streams give the same AXI traces as before. The change adds 522 flops, and ``make final_synth`` gives 50.4% of the core outside the macros against 49.8%. The interface specification ("Writes of a 4x tile") lets a fully cleared tile pass a line that only agrees with its own in bits 11 to 0 where either tile is 4x, and the bench's reference model takes the same rule. The stream gives 1.000 at ``N`` = 26, and at 48 the streams with 20, 32 and 64 fully cleared tiles give 1.000. The stream with 4 gives 0.999 at 48 as before the change (2,108 W beats in 2,109 cycles, no W beat in clk cycle 30618 in both), so that gap has another cause. In the cycles before it the bypass queue was empty, the allocator granted the plane entries of a one-beat 4x tile, three of every four without a run, and WL found no line in 8 of 14 cycles. It is not traced further.
     - ``test=cleared +multisample`` of the final revision, which fails at 48 entries on the stream with 4 fully cleared tiles a group, and ``test=rewrite +multisample``, whose last case puts a fully cleared tile at the header line of a waiting tile of the other sample count and fails on a copy of the RTL that compares only entries of equal sample count
   * - R7-5
     - In the final revision's ``test=cleared +multisample``, ``cleared_4x`` gives 2.448 cycles a fully cleared 4x tile at ``N`` = 26 (2.600 at 48) and the 4x waiting-header stream 2.016, against at most 2. Header lines go first at WL, so the payload lines of the first 4x tile's last plane wait behind the fully cleared tiles' header lines and share W. ``cleared_4x`` takes the header lines by their order, and the last one that it counts is that plane's, written about 117 cycles after the last fully cleared tile's while the plane waits for its responses (a trace of seed 1: header lines in clk cycles 1641 and 1758, W idle from 1706). The stream's 2.016 is not traced.
     - moderate
     - Open, with no mend in the RTL. W carries a beat in every cycle of both windows, and each fully cleared 4x tile's header line takes two W cycles. In ``cleared_4x`` WL takes the run's 352 header lines ahead of the last 30 payload lines of the 4x tile's plane 3, and that plane's header line follows the run. Counted by their own header lines, as the waiting-header stream counts them, the fully cleared tiles of the same run give 1.992 cycles a tile. The waiting-header stream measures AW transfers. At the fabric latency of 2N - 3 every pending-write entry is taken again exactly 52 cycles after its previous AW, so the AW transfers repeat for the whole stream the pattern of the first 26, the 4x tile's payload lines, which entered an empty block one a cycle (cycles 0 to 4 and 10 to 15, then every second cycle). The window of 256 AW transfers starts 5 cycles ahead of an even spacing and ends 1 cycle ahead, so it spans 516 cycles. A copy of the RTL whose WL takes a plane tile's payload lines ahead of header lines gives 2.000 in both cases, and 0.906 to 0.949 on the eight streams of a 4x tile followed by fully cleared tiles, whose held payload then no longer carries W while the packer fills the next tile (row R6-1). Since WL cannot serve both, the mend proposed is in the bench: ``cleared_4x`` counting the fully cleared tiles' own header lines, and both measurements taken over whole periods of 2N cycles or on the header lines' W beats. The interface specification states both behaviours.
     - ``test=cleared +multisample`` of the final revision, which fails
   * - R8-1
     - The interface specification ("Writes of a 4x tile") says that where the fully cleared tile or the earlier tile is a 4x tile, the fully cleared tile waits only for an earlier header line equal to its own, and its section "Throughput of the final revision" says that a fully cleared tile waits for a different line only where both tiles are one-sample. The allocator keeps such a tile in tile order in two further cases, which the interface does not state. After a hit in the waiting-line table at HC, ahead selection stops until a bypass entry leaves, so HS takes the tile only once it has taken every slot tile ahead of it. On one surface, a one-sample tile ``4 * t`` with payload, then a one-sample tile ``u`` with payload on another line, then a fully cleared 4x tile ``t``, while both tiles with payload wait for their payload responses, give the 4x tile's header line after the header line of tile ``u``, which waits for the payload responses of ``u``. While more than ``N`` + 8 slots lie between ``send`` and ``alloc``, the table leaves slots out and no entry is taken ahead until it is whole again. A 4x tile whose plane 0 payload response is held, followed by eight 4x tiles with payload (36 plane slots), holds a fully cleared tile on any line behind that plane's header line.
     - minor
     - Fixed in the interface specification, whose section "AXI writes" gives both cases in which a fully cleared tile may keep tile order, in both revisions. The order is correct in both, since the compare hits wherever the lines are equal. Since row R9-1 only an equal line holds a fully cleared tile.
     - traced in the RTL (``ahead_blocked``, ``waiting_whole``), no bench run. The bench's order check accepts the tile order in both cases
   * - R8-2
     - On the synthesized netlists of ``make final_synth`` at c514d12 and at 19134f6, whose RTL differs only in this change, setup at SS with ideal clocks and the functional constraints (OpenSTA) goes from 1 failing endpoint (-14.3 ps at ``alloc.compare_consumed[33]``) to 185 (WNS -71.7 ps, TNS -2,903.3 ps, 137 of them in the allocator). None of the worst paths holds logic that the change touches. The head loop from ``alloc.distance`` to ``alloc.compare_consumed[33]`` is the same RTL, mapped as a chain of 12 OR gates (two OR4 and ten OR3) where the earlier netlist has 10 (OR2 to OR5), and arrives at 931.7 ps against 896.1. ``front.tile_seq.chunk_lead_bytes[2]`` goes from +3.7 to -48.0 ps, ``front.packer.fill[14]`` from +72.0 to -39.3 ps, and ``grant_valid`` to ``slot_free`` from 250.7 to 184.6 ps. The change's own paths keep their depth. ``grant`` is formed by the same two gates in about 190 ps in both netlists, its fan-out is unchanged because the table's new bits load under ``waiting_space``, and the compare into ``reduce_header_waiting`` has 346.7 ps of slack against 331.4.
     - moderate
     - Open. The per-bit terms of ``upper_step``, written so that no carry chain sets the depth of the head loop, are shared into a ripple by the mapper in both netlists, so that loop's depth moves with unrelated changes elsewhere in the block. The final revision has no layout, and whether placement's repair recovers it is not known. A map that keeps the terms apart would remove the dependence and is not designed. The cost stated in row R7-4 gives flops and area only.
     - OpenSTA on the two netlists, outside the repository. The final revision's placement, when it is run
   * - R8-3
     - The final revision's area estimate in the specification ("Area" under the final revision) still rests on 310 added flops, about 1,100 cells and 165 um2 (48.4%), beside a units table that now gives 1,052 flops and a synthesized netlist of 11,885.4 um2. The change's 522 flops also come with 34 clock gates, one for each table entry of 29 flops (ICGx1 cells 115 to 149 in the synthesis report), which replace the load selects of the 476 flops that the entries held before. That is why the netlist grows by only 68 cells (NAND2x1 -453, OA21x2 -254, AOI21x1 -205), and neither figure is in the cost record.
     - minor
     - Fixed. The specification's "Area" under the final revision now gives the synthesized figures in place of the estimate, and the 34 clock gates. The flop count (522), the units table's total (1,052) and the standard-cell areas (11,742.0 and 11,885.4 um2) agree with the synthesis reports.
     - ``make final_synth`` at c514d12 and 19134f6 (``synth_stat.txt``)
   * - R9-1
     - Two layers of 4,096 tiles on one 64 bpp surface, sent tile by tile in turn: tile ``p`` with 8, 16, 32 or 128 payload lines, tile ``p`` + 4,096 fully cleared, then 16, 32 or 64 pairs of fully cleared tiles ``q`` and ``q`` + 4,096, with every response at ``2N - 3`` cycles. Tile ``p`` + 4,096's header line agrees with tile ``p``'s in bits 11 to 0, so the waiting-line table held it in tile order, ahead selection stopped, and every fully cleared tile behind it waited for tile ``p``'s header line, about ``L + k`` + 8 cycles after its last payload write. The streams gave 0.60 to 0.85 beats a cycle at ``N`` = 26 and 0.47 to 0.79 at 48, in both revisions. The interface specification excluded such streams from its throughput, which is a condition of the table and not of the input.
     - serious
     - Fixed. The table keeps the header-line bits that a bypass entry keeps, 23 to 0 (25 to 0 in the final revision, whose special case for 4x lines is removed). Every header line of a surface is its base plus less than 2^24 (2^26), so the compare finds exactly the equal lines, and a fully cleared tile waits only for an earlier line equal to its own (interface specification, "AXI writes"). The condition is removed from the interface specification and the integration guide. The table's 34 entries grow from 14 to 26 bits.
     - ``test=cleared``'s ``layers_*`` streams at 26 entries and in ``make bench_n48``, in both revisions, failing on the RTL with bits 11 to 0; ``test=rewrite``'s keyed case, which holds a fully cleared tile behind a waiting line only where the lines are equal
   * - R9-2
     - The RTL of the fix alone fails the bench in both revisions: the reference model and ``test=rewrite``'s keyed case still held a fully cleared tile behind a waiting line that agrees with its own in bits 11 to 0, so ``+test=rewrite`` and ``+test=header_key`` reported that the header line 06008f2da went ahead of 06008e2da.
     - moderate
     - Fixed. The model's order rule and the keyed case take the interface's rule of equal lines, in both revisions, and the keyed case still holds the tile behind an equal line in its odd groups. The RTL and the bench change together.
     - ``test=rewrite`` and ``test=header_key``, in both revisions
   * - R9-3
     - With the condition on bits 11 to 0 removed, the interface's throughput rested only on no header line being written again while an earlier write to it is pending, which the block never does. A fully cleared tile whose header line equals that of an earlier tile with payload whose header line is not yet written is held in tile order, and ahead selection closes behind it: 12 groups of a tile with 32 payload lines and a fully cleared tile on the same line, then 47 fully cleared tiles on other surfaces, give 972 W beats in 1,716 cycles (0.566), against 1.000 with the second tile on another line.
     - moderate
     - Fixed in the interface specification and the integration guide ("Throughput"): the rates hold where no tile has the header line of an earlier tile whose header line is not yet written or still pending, since such a tile must wait for that write.
     - stated only; the order is checked by ``test=rewrite``
   * - R9-4
     - The ECO stage's slew repair aimed 10% under the limit, but sign-off read the scan enable's SE pins up to 12.5% over the limit that the repair had taken them to meet, so pins left at 0.288 ns would read about 0.324 ns against 0.32 ns.
     - moderate
     - Fixed. The ECO stage aims 20% under the limits, as the tree stage does.
     - sign-off's ``electrical`` check on the next finished layout
   * - R9-5
     - The README, the allocator pipeline's "Throughput" and the final revision's units table still gave 12 bypass entries, the compare of bits 11 to 0, the multisample bit in the waiting-line table and its flop count, and a sentence of the specification's freeze list was fused with the next item.
     - minor
     - Fixed in those documents.
     - reading only
   * - R9-6
     - The final revision's patch still added a multisample bit to the packer's superblock entry, which the allocator no longer reads.
     - minor
     - Fixed. The bit is gone from the entry, and the packer keeps it in its tile records for the synthesizer.
     - ``make final_sources``, the final revision's bench
   * - R9-7
     - Clock gates for every group of 8 flops and more (the first way of finding the area of the larger tables) gave 201 more gates, among them ``tile_pointer`` and ``bypass_peek_order``, enabled by the grant, the packer's merge bytes and ``sideband_read``, enabled by the sequencer's take, which are the kind of enable that missed gating checks in run X.
     - note
     - Fixed. Gates stand for groups of 16 flops and more, as before, and for the payload queue's 128 sideband entries, whose enables come from the port register and the write pointer. The placement of the 8-flop gates had also missed by 108 ps (probe AE1, ``runs/run_ae.rst``).
     - run AE's placement and tree stage
   * - R9-8
     - The waiting-line table also holds slots younger than a bypass entry, and a later tile with payload whose header line equals the fully cleared tile's holds it in tile order. The interface's list of cases in which a fully cleared tile keeps tile order left that one out.
     - minor
     - Fixed in the interface specification ("AXI writes"). The order is the tile order and is correct.
     - traced in the RTL, no bench case
   * - R9-9
     - The figures first given for the wide sums' units, +106.1 ps of worst setup slack without wires, do not come from this tree's synthesis, which gives +53.6 ps at the packer's ``tile_header_line``, a path that the change does not touch.
     - moderate
     - Fixed. The specification gives the figures of this tree's synthesis and names the packer's path as the worst.
     - OpenSTA at SS on the synthesized netlist
   * - R9-10
     - The carry-in and the constant top bits of the sums' operands stayed outside the units, so 18 mapped gates (AO21, MAJ, XNOR2) kept an input on a tie cell.
     - minor
     - Fixed. ``opt_hier`` after the coarse pass carries the constants into each unit; one tied gate remains, and the flop names and the synchronizer list are unchanged.
     - the synthesized netlist
   * - R9-11
     - The unit statistics script no longer followed the synthesis script: it kept neither the sums' units nor the sideband entries' clock gates.
     - minor
     - Fixed. ``flow/scripts/unit_stat.tcl`` takes both steps.
     - ``make unit_stat``
   * - R9-12
     - Comments counted cells where they meant path depth, the instances put all connections on one line, one comment on ``x + ~y`` stood over all five sums, the figures stood in the RTL, the script and the specification, and ``design.json`` listed the new file out of order.
     - minor
     - Fixed.
     - reading only
   * - F-1
     - The final revision's throughput rested on the base revision's ``N`` without naming it. At 24 entries and a fabric latency of 48 cycles each entry is busy 51 cycles a write, so 24 entries carry 48 beats in 51 cycles (0.94 beats a cycle), and the slot figures and the area table rested on a value that no document gave.
     - serious
     - ``N`` is 26 in both revisions (``k`` = 3, 49 cycles hidden), and the final revision's sections say so. The slot budget is given at 49 cycles, and the area table starts from the synthesis of the base revision with 26 entries.
     - ``test=workload``, ``test=workload_4x`` and the turnaround case at 49 and at 48 cycles
   * - F-2
     - The plan claimed one beat a cycle on a stream of tiles with one partly cleared one-line superblock and three fully cleared ones, and put it in ``test=workload_4x``. A one-line superblock needs payloads under a whole beat, and on the base revision's RTL at 49 cycles a stream of such tiles at 32 bpp (one 4-byte payload in subblock 15) gives 1,040 W beats in 1,299 cycles, 0.80 beats a cycle. The packer hands on four entries a tile, and in the cycle after a tile's last entry the tile records are not full, so the waiver of the hold lapses and superblock 0 waits a cycle. With the payload in subblock 63 the same stream gives 1,040 beats in 1,040 cycles. Random clear flags with payloads of 1 to 128 bytes give 0.886 beats a cycle at 32 bpp, since a short last beat takes a sequencer cycle for less than a beat of output. The review's second case, whole-beat tiles at 32 bpp with superblocks 0 to 2 fully cleared and subblock 63 one beat, gives 1,560 beats in 1,560 cycles, 6 cycles a tile, and at 64 bpp 2,080 in 2,080, 8 cycles a tile, because a fully cleared superblock takes no sequencer cycle and a cleared run takes the first beat of the subblock where it ends. Whole-beat tiles with random, clustered, alternating and sparse flags at 32 and 64 bpp give one beat a cycle.
     - serious
     - The throughput derivation is stated stage by stage for whole-beat payloads, where every tile with a payload writes at least six W beats for at most five cycles of hand-off, with the sequencer's cycle costs stated. Payloads under a whole beat are excluded from the claim, and the one-line shape is named with its measured rate in both revisions. Open against the requirements' one beat a cycle for such payloads: keeping the waiver for the cycle after a tile record frees is an RTL change of both revisions and needs a review of its own.
     - ``test=workload_4x`` with the whole-beat pattern at 32 and 64 bpp, the payload subblock last in its superblock, and ``test=one_line``, which measures the one-line shape without holding it to 1.0
   * - F-3
     - The plan moved the check of ``cmp_plane`` from the port to the sequencer, so on a stream of one-sample tiles a beat with ``cmp_plane`` = 1 behind 100 queued beats was detected more than 100 cycles late instead of at ``t + 1``, after about 27 more beats and older tiles' writes had gone through.
     - moderate
     - The port check stays, gated by a count of 4x tiles in flight and by a 4x descriptor in the tile buffer's forward register, both registers, so it acts at ``t + 1`` as before. Only while a 4x tile is in flight does the sequencer's plane compare decide. It adds 9 flops, the count and the two plane bits of the compressor's forward register.
     - ``test=protocol``, the base case unchanged, with a 4x tile in flight and with a 4x descriptor at the edge of the offending beat
   * - F-4
     - The bound ``D`` left out the constant-payload chunks of earlier superblocks and planes and the padding cycles. In a 4x tile at 64 bpp whose superblock 0 has one beat in subblock 0 and 15 cleared subblocks, a wrong ``cmp_plane`` on subblock 16 is found three or more cycles after the stated edge. The one-sample form of the case has the same shortfall under the base revision's formula, whose bench cases put the error in the tile's first payload superblock.
     - moderate
     - ``D = 5 + A + C`` for every tile of the final revision, derived edge by edge, where ``C`` counts the cycles of the walk without a beat (the entry, constant chunks alone and padding cycles). The reference model computes ``C``.
     - ``test=protocol`` with the case above in a one-sample tile and in planes 0 and 2 of a 4x tile
   * - F-5
     - The slot budget counted only tiles with payload. Fully cleared tiles behind a waiting tile each take a slot, are granted one a cycle and leave one every two cycles, so in ``test=cleared_4x`` the slot ring can fill, with ``STATUS.POOL_STALL`` and ``EVENTS.POOL_EMPTY`` raised, while the run expected neither.
     - minor
     - Superseded by the fix of row R4-14: a fully cleared tile takes no slot, so the slot budget counts only tiles with payload, and a long stream of fully cleared tiles raises neither flag.
     - ``test=cleared_4x``
   * - F-6
     - A plane pass was said to end at its last chunk, and a fully cleared superblock 3 seemed to need a sequencer cycle after it, under the next pass's record.
     - minor
     - None in the design. A fully cleared superblock takes no sequencer step, and its header is formed when the packer hands it on from the tile record of its own pass. The section "Plane passes" says so, and that a 4x tile with no partly cleared superblock enters as a fully cleared tile.
     - ``test=planes`` with superblock 3 fully cleared, and with superblocks 1 to 3 fully cleared
   * - F-7
     - A 4x tile can take 512 pool lines. With a pool of 300 lines and software that releases only whole tiles, a tile of 16 runs of 32 lines takes 288 lines and waits for ever for its next run.
     - minor
     - The interface states the pool size that such software needs: 544 lines for a surface used for 4x tiles and 160 for one-sample tiles alone. Otherwise software releases up to ``HEAD``.
     - ``test=plane_pool`` with a pool of 544 lines released tile by tile
   * - F-8
     - The area rows disagreed. The row of about 87,000 cells and 51.1% was the requirements' 52,000 scaled to the base netlist, not the section's own estimate. The payload queue was given 15 sideband bits against the 12 that the final revision widens to 14, and the flops of ``sample_uniform``, which synthesis removes in the base revision, were missing.
     - minor
     - The area table starts from the base revision with slices and 26 entries (11,242 um2, 47.7%) and gives the final revision's own estimate, about 11,410 um2 and 48.4%. The 87,000 cells are named as the requirements' figure. The sideband is 12 bits, and the table of units counts 310 flops, the 22 flops of ``sample_uniform`` in the allocator and header cache included.
     - ``make synth`` of the final revision and the floorplan stage's report
   * - F-9
     - ``test=reset_ahb`` expected the committed values after ``hresetn`` with a commit outstanding. If ``hresetn`` falls before the ``clk`` side has taken the request, nothing is applied, as the interface allows, and the run would fail on a correct RTL.
     - minor
     - The run expects the committed values or no change, as the reference model decides from the edge at which the request was captured, and runs once more with ``hresetn`` after ``COMMIT_BUSY`` has fallen, where the committed values are certain.
     - ``test=reset_ahb``
   * - C-1
     - The tree is balanced to the leaf drivers' inputs, so each register adds its own leaf's delay. Splitting gates by placed group gives leaves of 1 to 20 registers, and at SS a BUFx5 or ICGx5 driving one register is about 28 ps faster than one driving 20 (18 ps at TT, 13 ps at FF). The sizing rounds cannot make it up, because the weaker cells are no slower at light load.
     - serious
     - Open. Probe Z1 (branch ``clock2``, commit d73396f) balances the tree at the register clock pins: sizing rounds aim each cell at the registers' mean arrival, and each leaf that stays more than 12 ps early gets a delay buffer. On run Z's placement the registers' clocks span 327.4 to 397.7 ps at SS against 316.1 to 401.5 ps, and hold after repair is -19.2 ps against -39.1 ps. It is not in the flow, because a second run of the same stage gave 308 delay buffers against 309, so the stage does not repeat exactly, and TNS after its repair was -0.211 ns against -0.187 ns.
     - the clock report (``make clock_reports``) and sign-off's ``clocks`` check of run Y
   * - C-2
     - An input port register clocked after the mean needs an input path longer than a port buffer gives: at FF, 26 ps late needs about 37 ps where the buffer and wire give 14 to 15 ps, and hold repair on ``l2rtn_in`` cannot stay inside the fenced stage region. Output port registers clocked early fail the same way at the other end. The specification's sentence that hold at the ports is met by the inside path alone does not hold.
     - serious
     - Open. One-sided windows by direction: input port registers between the mean less the window and the mean, output port registers between the mean and the mean plus the window, checked at SS and FF, with any hold buffer on ``l2rtn_in`` in its region's group.
     - sign-off's hold at SS and FF and ``clocks`` in run Y
   * - C-3
     - The plan holds port registers to 30 ps of the mean and derives the east budgets (364 and 409 ps) from it, while probe Y1 gives 34.4 ps at SS and no step of the tree aims at port registers. Sign-off's bar is 5% of the period, 46.85 ps, at every corner.
     - moderate
     - Open. Either the window becomes sign-off's 46.85 ps with the east budgets derived from it (392 ps in, 347 ps out), or the tree gains a port-register step and a check at 30 ps at every corner.
     - sign-off's ``clocks`` check (port-register skew) in run Y
   * - C-4
     - The ``l2rtn`` stage regions are exclusive, so their leaf buffers are legalized outside them, and a group of 20 stage flops can hang on a stub of up to 26 um. At TT that gives a clock-pin slew of 61 ps with a 13 um stub and 76 ps with a 26 um stub, above 60 ps.
     - serious
     - None, because the case does not arise. A leaf buffer whose registers all lie in one fenced group joins that group when it is inserted, so each stage's leaf buffers are placed inside their region and count in its density. In run Y all 56 stage leaf buffers stand in their regions' groups, each within the rows of its registers, and the stage registers' clock-pin slew is 26.5 ps at TT after extraction. Run Y's four pins over 60 ps (60.6 ps, ``axi_wr.fifo_data[0][*]_reg``) have another cause. They share one ICGx5 leaf of 20 registers over 21 by 30 um, whose net of about 73 um was routed mostly on M3 and M4 (row C-5). The tree stage estimated that leaf at 45.1 ps at TT.
     - sign-off's clock slew at TT in run Y
   * - C-5
     - The tree is estimated on M5 (19.3 ohm/um) but its nets routed as signals on M2 to M7, where leaf nets land on M2 and M3 (46.2 and 36.3 ohm/um). A full leaf's worst slew at TT rises from 49.5 to 55.1 ps, and a 100 um trunk segment takes about 101 ps on M3 against 55 ps on M5.
     - moderate
     - Partly fixed. Since commit 913d8c5 the tree's upper nets route on M5 to M7 with twice the spacing (61 nets in run Y). The leaf nets still route as signals, and the estimate for them stays to be matched to the layers they take.
     - the clock report after extraction in run Y
   * - C-6
     - The sizing steps go by drive strength, but BUFx4 is slower than both BUFx3 and BUFx5 up to about 20 fF, two one-step rounds reach only ICGx3 from ICGx5, and a late, heavily loaded gate leaf cannot be sped up beyond ICGx5.
     - minor
     - Open. Probe Z1 (branch ``clock2``) sizes each cell by trying every master of its list in place and timing it, with the larger ICG sizes allowed. It is held back with row C-1's change.
     - the tree stage's report
   * - C-7
     - The six register files have two clock pins each, so the tree has 24 macro clock pins, not 18, and the write and read pins need different arrivals.
     - minor
     - The specification counts 24 macro clock pins (run Y's tree stage: ``24 macro clock pins``). Separate arrivals for write and read pins are open.
     - the tree stage's report
