Lovosice-FCE specification
==========================

Lovosice-FCE is the fast-clear eliminate and compressed-block packer of one shader core's tile writeback path. For each 32x32-pixel tile it takes a descriptor and 64 clear flags from the tile buffer and the payloads of the uncleared 4x4 subblocks from the compressor. It replaces cleared subblocks by constant-color payloads, packs the payload of each 16x16 superblock into a run of 64-byte lines taken from a memory pool, and writes the payload lines and then the tile's header line over an AXI4 write port. An AHB-Lite slave holds the surface descriptors, clear colors and pool bounds. The block also carries the neighbouring L2 read return bus (552 bits) from its north edge to its south edge through two register stages.

The block is implemented flat in ASAP7 with 18 SRAM macros. The main clock ``clk`` runs at 1.067 GHz (937 ps) and the AHB clock ``hclk`` at 400 MHz. Output-bound traffic leaves at one 32-byte beat a cycle, 34.1 GB/s, which is half of the chip's 64-bit LPDDR5X-8533 interface.

What is seen at the ports and in the registers is defined in the interface specification (*Lovosice-FCE interface*), and this document does not repeat it. The allocator's pipeline and its Murphi models are described in *Allocator pipeline*. The free-list rules follow *CPU Register Renaming Interview: True Dependencies, Free Lists, and Recovery* (sections "Explain why writeback is too early to free the stale value" and "Check resource exhaustion before accepting another rename") and *CS152 Lecture 13: OoO 2* (section 1).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - unit
     - function
     - memories
   * - ``fce_passthru``
     - two register stages for ``l2rtn``, without enable or reset, scanned
     - none
   * - ``fce_ahb_regs``
     - AHB-Lite slave, configuration registers, holding copy, commit, status, events and interrupt
     - none
   * - ``fce_cdc``
     - commit and status handshakes, reset synchronizers
     - none
   * - ``fce_tile_queue``
     - 64 tiles of descriptor and clear flags
     - 2 x fakeregfile_64x64
   * - ``fce_payload_queue``
     - 128 compressor beats, with the 12 sideband bits of each beat in flops
     - 4 x fakeregfile_128x64
   * - ``fce_tile_seq``
     - walks each tile's superblocks and subblocks and steers the payload sources
     - none
   * - ``fce_synth``
     - constant payloads of cleared subblocks and headers of fully cleared superblocks, in four formats
     - none
   * - ``fce_packer``
     - compressor beat rotator, cleared-run rotator, 64-byte merge register, packing ring
     - 4 x fakeram7_64x256
   * - ``fce_alloc``
     - pool pointer, slots, owner records, pending-write table, header order
     - 4 x fakeram7_256x34
   * - ``fce_hdr_cache``
     - headers held until their tile's payload writes have their responses
     - 4 x fakeram_256x128
   * - ``fce_axi_wr``
     - AW, W and B channels, arbitration between payload and header lines
     - none

Each macro kind, the clock gate and the synchronizer are reached through a wrapper module. The allocator's five wide sums of its room and distance compares are instances of ``fce_sum``, which synthesis maps as a unit of its own before it flattens the block (see RTL freeze). Because the kit ships no usable behavioural model for fakeram7_64x256 or for the two register files, the project keeps models of its own with the pins of the LEF.

.. list-table:: Memories
   :header-rows: 1

   * - macro
     - words x bits
     - ports
     - count
     - size (um)
     - area (um2)
     - holds
   * - fakeregfile_64x64
     - 64 x 64
     - 1R1W
     - 2
     - 8.36 x 28.0
     - 468
     - descriptors, clear flags
   * - fakeregfile_128x64
     - 128 x 64
     - 1R1W
     - 4
     - 8.36 x 33.6
     - 1,124
     - compressor beats, a quarter of each
   * - fakeram7_64x256
     - 64 x 256
     - 1RW
     - 4
     - 33.25 x 46.8
     - 6,224
     - packing ring
   * - fakeram_256x128
     - 256 x 128
     - 1RW
     - 4
     - 16.72 x 84.0
     - 5,618
     - headers, bank = superblock, row = slot
   * - fakeram7_256x34
     - 256 x 34
     - 1RW
     - 4
     - 8.93 x 42.0
     - 1,500
     - first line of each run, bank = superblock, row = slot
   * - total
     -
     -
     - 18
     -
     - 14,934
     -

The macros have only a typical timing view, with a clock-to-output time of 218 ps and a setup time of 50 ps at their inputs. Sign-off derates them by 10%, to 240 ps and 55 ps. Each read lands in a register before any logic, and each macro input is driven from a register. SRAM timing and power figures in this document rest on that typical-only view and are estimates.

Data flow
---------

Inputs
~~~~~~

The tile buffer's transfers enter the tile queue, whose two register files hold the descriptor and the clear flags of 64 tiles. The compressor's beats enter the payload queue, 128 beats deep. Each transfer first lands in the port's forward register and is written into its queue one cycle later (see Port slices), and both queues are read by the tile sequencer. Neither source waits for the other within the depth of its queue. A port check flags the descriptor encodings and beat shapes that the interface specification calls protocol errors. The subblock order of the payloads is checked by the tile sequencer as it consumes them.

Tile sequencer and synthesizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile sequencer takes the oldest tile and walks its four superblocks in order. A tile enters the sequencer with the surface descriptor in force at that moment, and its header line address is computed then. A fully cleared superblock gets its header from the synthesizer and has no payload. Any other superblock streams its 16 subblocks into the packer, taking the compressor's payload for each uncleared subblock and the synthesizer's constant payload (4 or 8 bytes) for each cleared one. A fully cleared tile takes a single sequencer cycle, and leaves as one header line.

Packer
~~~~~~

Each cycle the packer takes one compressor beat and the cleared run that follows it, which is the consecutive cleared subblocks up to 32 bytes. The beat rotator and the cleared-run rotator shift each to its byte offset, and both merge into a 64-byte register. Each rotator has a register stage of its own. The beat enters its rotator as the queue holds it, and a byte mask of its count turns beside it, so that the bytes past the count are cleared behind the stage register. The merge register writes one full beat a cycle into the packing ring, and the packer takes its inputs whenever the register has room for them.

A superblock's last chunk that ends inside its line carries the zero padding to the end of the line, and the superblock closes in that cycle. A padding cycle of its own follows only a last chunk that crosses into the next line, or one that ends in the lower half of a line while two beats wait in the merge register, because the padding would then overwrite the beat that stays. Apart from such a cycle, a partly cleared superblock takes no more packer cycles than it has output beats. A one-line superblock takes two cycles. With a padding cycle it would take three for its two beats, so a run of one-line superblocks would fill the ring more slowly than W drains it.

The four fakeram7_64x256 macros form one ring of 256 beats, interleaved by beat. Beat ``b`` of the ring is row ``b / 4`` of macro ``b % 4``. Superblocks are stored end to end, each padded to whole lines, and therefore start on even beats. A superblock's payload is at most 2 KB (64 beats), and the ring holds at least four of them. The fill writes one beat a cycle and waits while the ring is full. The drain reads one beat a cycle for the line writes of superblocks whose runs are allocated. When the fill and the drain meet on one macro in the same cycle, the drain goes first and the fill waits one cycle. The two then stand on different macros and keep their full rate until one of them stops again.

A superblock whose payload is in the ring is handed to the allocator in tile and superblock order, but a payload superblock may be held first. Its record holds a count that is loaded with 66 minus the superblock's length in beats when the record is written, one cycle after the close, and that falls by one each cycle down to zero. The superblock is handed on once its last beat is written and either its count is zero, or the drain still has at least 16 handed-on beats that it has not read, or the tile records are full. The hold matters only at the start of a burst, when the drain is idle. Under a fill of one beat a cycle the first superblock then reaches the allocator 66 cycles after its first beat entered the ring, which is the longest superblock (64 beats) plus the two cycles from a record's write to the write of its last beat. Every later superblock is complete before the drain reaches it. Without the hold, the drain's lead over the fill is only the first superblock's length, and a longer superblock behind it leaves W idle. The hold is waived while the drain has work, because holding every superblock ties each release to the fill, and a single fill stall, such as a meeting on one ring macro, would then become a W gap. It is also waived while the tile records are full, because the sequencer has then stopped and the fill gains no lead by waiting. Behind a run of fully cleared tiles, whose header lines keep W busy without counting as the drain's work, the tile records fill within a few cycles, so the held superblock is handed on before the cleared tiles' header lines run out. The hold can never stop the output, since it ends 64 cycles after the record's write at the latest. Every superblock record belongs to a payload superblock of a tile that keeps its tile record until that superblock is handed on, so the four tile records limit the superblock records in use to 16, and the packer keeps 16 (design review, row R3-4). All 16 are in use only while all four tile records are held, so the superblock records never stop the sequencer, and the waiver on full tile records is then already in force. Cleared superblocks and fully cleared tiles keep their order behind a held payload superblock.

The hold adds latency only to a superblock that starts a burst, 65 minus its length in beats (up to 63 cycles for a one-line superblock). A burst also starts, as far as the drain's count can tell, behind a run of fully cleared tiles, and there the waiver on full records releases the superblock within a few cycles (design review, row R3-2). Such a stream keeps W busy every cycle in the bench once the header line lookup takes any header cache bank without a waiting write (design review, row R3-3).

Allocator
~~~~~~~~~

When a superblock's payload is complete its size is known. The allocator rounds it up to whole 64-byte lines and takes a run of that many lines at the pool pointer, aligned to a line, as the interface specification (section "Pool and allocation") defines. Every payload and header write is therefore one full line of two beats with all strobes set. The pool pointer advances once a cycle, back to back, and each new run is compared with every entry of the pending-write table. Both are pipelined with explicit bypasses. The pipeline, its stalls and bypasses, and the Murphi models that check it are described in *Allocator pipeline*.

A slot is a tile's row in the header cache and in the owner records, one of 256. It is taken when the first superblock of the tile is allocated and returns to the free list only after the response to the tile's header line write. Free and live slots can then never overlap. The block does not reclaim pool lines. Software retires them by advancing the release pointer, which takes effect when committed, also in the middle of a tile. A pool without enough free lines, or the lack of a free slot, stalls the tile sequencer and, through the queues, both west inputs.

Header cache and AXI writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each superblock's 16-byte header is written into bank ``superblock`` of the header cache at row ``slot``. When all payload writes of a tile have their responses, the four banks are read together as the tile's header line. Header lines are written in tile order, in the way that a reorder buffer retires instructions in order (*Advanced microarchitecture*, section 7.1, "The Reorder Buffer"). An older tile's header can then never land after a newer one's on the same line.

A fully cleared tile has no payload, takes no slot and does not use the header cache. Its header waits in the allocator's bypass queue, and its header line may go ahead of the header lines of earlier tiles that wait for their payload responses (*Allocator pipeline*, section "Header path"). A stream of cleared tiles behind a tile with payload therefore keeps the sequencer and the output moving.

The AXI write master sends payload lines as the drain delivers them and header lines as they become ready, taking header and payload lines in turn when both wait. Each write takes an entry of the pending-write table when it enters the AW slice, one edge or more before its AW transfer, and keeps it until its B transfer, as the interface specification (section "Pending writes") defines. A write that waits in the slice for ``axi_awready`` is therefore in the table, and a run or header line to its line waits for it like for any other pending write.

Throughput and pending writes
-----------------------------

At one beat a cycle the W channel carries one line, and needs one AW transfer, every two cycles. The number of entries ``N`` (the parameter ``PENDING_ENTRIES``) and the block's turnaround ``k`` decide how much fabric latency this rate tolerates.

An entry cannot be freed and taken again in the same cycle. The B inputs arrive 470 ps after the clock edge and the AW outputs must leave 515 ps before the next one, and with the 28 ps setup uncertainty these add up to 1,013 ps, more than the 937 ps period. So ``k`` is at least 2. The block takes one more cycle:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``t``
     - B transfer, ``bid`` and ``bresp`` land in the B port register at the east pins
   * - ``t + 1``
     - the entry's busy bit is cleared in the pending-write table
   * - ``t + 2``
     - the free-entry pick chooses the entry, the write enters the AW slice and takes the entry (``awid`` = entry). An empty slice loads the write straight into its output register
   * - ``t + 3``
     - earliest AW transfer with that entry

The decode of ``bid`` into the busy vector gets a cycle of its own, because the busy vector feeds the pick and both of the allocator's compares, which each fill their cycle (*Allocator pipeline*). The extra cycle costs one cycle of hidden latency, half an entry. The AW slice adds no cycle to this loop: the write launch stage sees the slice's room as a register, and an empty slice passes the write into its output register at the edge at which the entry is taken. The B port register is the B slice and was already in the loop. The turnaround with the slices in place is therefore ``k`` = 3.

Each entry is then busy for ``L + k`` cycles per write, where ``L`` is the fabric latency from the AW transfer to the B transfer. ``N`` entries sustain one write every two cycles while ``N`` x 2 >= ``L`` + ``k``, that is while ``L`` <= 2N - 3.

.. list-table::
   :header-rows: 1

   * - ``N``
     - latency hidden (cycles)
     - at 937 ps
   * - 24
     - 45
     - 42.2 ns
   * - 26
     - 49
     - 45.9 ns
   * - 32
     - 61
     - 57.2 ns
   * - 48
     - 93
     - 87.1 ns

The requirements pair 24 entries with 48 cycles of write latency, which is 2N and leaves out the turnaround. ``PENDING_ENTRIES`` was planned at 32, and set after the first synthesis to 24 to bring the block nearest 48,000 cells (79,104 cells at 32 entries, 77,109 at 24). At 24 entries the block hides only 45 cycles (design review, row R4-1). ``N`` is therefore the smallest value from 24 to 48 with 2N - k >= 48, which is 26, and the block hides 49 cycles (45.9 ns) of fabric latency. Each entry costs about 250 cells (45 flops and its share of both compares). The testbench's fabric latency is 2N - k = 49 cycles.

The requirements give 48,000 cells as a trial estimate for the base revision. The block stays far above it at every accepted ``PENDING_ENTRIES``. The first synthesis gave 79,104 cells at 32 entries and 77,109 at 24, and run X's netlist has 80,125 standard cells (11,093 um2) and 18 macros. The planned size is therefore the measured base netlist, about 80,000 cells and 11,100 um2. Registers and the cells that they drive make up most of it. The netlist holds 19,182 flops, whose only output is inverted (DFFHQN), and 10,943 inverters. The 552-bit pass-through alone has 1,104 flops, and the registers of the 256-bit datapath about 4,700. By unit, the allocator, the packer and the payload queue hold 71% of the cells (*First synthesis and the pending-write table size*, section "Cells by unit"). The specification's limits take 160,000 cells, twice the planned size, as the size for sign-off's size check, and hold the die area to at most 39,374 um2, the fixed outline.

While the packer fills the ring at one beat a cycle, W stays continuous across superblocks of any length up to 64 beats, because the hold in the packer gives the drain a lead of at least one whole superblock. After the start of a burst the lead is kept only if the fill keeps that rate, since W then takes one beat a cycle as well. Each tile's header line adds two W beats that do not come from the ring, and these make up for occasional fill stalls. For this reason the padding of a superblock goes with its last chunk wherever the merge register allows it.

A fully cleared tile is one header line, two W beats and one entry. A stream of them takes two cycles a tile under the same bound on ``L``. The testbench measures both rates, ``FIGURE beats_per_cycle`` over a steady window of at least 2,000 cycles (at least 1.0) and ``FIGURE cleared_tile_cycles`` over at least 256 fully cleared tiles after the first 96 (at most 2.0).

At ``L`` = 2N - k every entry is taken again in the first cycle that the turnaround allows, so an entry comes free every other cycle and W holds only the beats of writes already launched. A cycle in which WL has a free entry but no line is never made up, and WL must find a header line or a payload line at every entry release.

A fully cleared tile holds a bypass queue entry from its grant until W fetches its header. Were header lines kept in tile order, every fully cleared tile behind a tile whose header line waits for its responses would keep its entry until that line leaves, about ``L + k`` + 8 cycles after the tile's last payload AW. A run longer than the queue would stop the grant, so the next tile with payload would not be granted and W would idle for most of that wait. No depth holds one beat a cycle for runs of any length in that order, because during the wait W can carry only the payload of tiles granted after the whole run (design review, row R6-1).

A fully cleared tile's header line therefore goes ahead of the header lines of earlier tiles with payload that cannot go yet, where no two writes to one line change order (*Lovosice-FCE interface*, section "AXI writes"). The allocator compares the entry with a table of the slot tiles between ``send`` and ``alloc``, which holds each one's surface and the header-line bits that a bypass entry keeps, 23 to 0 (25 to 0 in the final revision) (*Allocator pipeline*, section "Header path"). While the fabric answers in order within ``L``, each slot tile whose header line waits holds a pending payload write, so the table holds at most about ``N`` such tiles, and the tiles granted but not yet sent and those in the header path add a few more. It holds ``N`` + 8 entries. A slot granted while it is full is left out, and fully cleared tiles keep tile order until the table is whole again. Every header line of a surface is its base plus a tile number below 2^24 (plus less than 2^26 in the final revision), so lines of one surface are equal exactly where those bits are, and a fully cleared tile keeps its order only behind an equal line.

Fully cleared tiles then wait only for HS and W, so a tile with payload is granted as soon as the fully cleared tiles ahead of it have been, at two cycles a tile. After a run, though, the packer must fill the next tile's first superblock before it can be granted, up to 64 beats after the tile enters the sequencer, and W needs other lines for that time. WL takes header lines first whenever one waits. The payload lines of the tile before the run then wait behind the run's header lines, in the packing buffers at no cost, and carry W through that fill. With header and payload lines in turn, the run's header lines would have to wait in the bypass queue instead. In direct Verilator builds of the testbench at commit f62628c with the order and the depth changed, 32 payload lines followed by 48 fully cleared tiles gave 0.850, 0.991 and 1.000 beats a cycle with turns and 12, 20 and 28 entries, and 128 payload lines followed by 128 fully cleared tiles 0.925, 0.954 and 0.984. With header lines first, 12 entries cover the header path and the write-job queue at two cycles a tile, and the same builds give 1.000 beats a cycle for 8, 16, 32 and 128 payload lines followed by 32, 48, 64 and 128 fully cleared tiles, and for 24 and 48 tiles with one 32-byte payload (two lines) followed by 64 and 32 fully cleared tiles, at ``N`` = 26 and 48. The bench holds these streams (``runs/bench.rst``). The stream of design review row R4-14 (4 payload lines and 12 fully cleared tiles a group), which lost beats with header lines first while header lines kept tile order, gives 1.000 in ``test=cleared``. Behind tiles with little payload the held payload lines are few, and the fill of a 64-beat first superblock after a run takes about 75 cycles before its first W beat, which the 8 tiles of the allocation queue, 12 bypass entries and at most 8 held runs cover for only about 45 (design review, row R7-1). The queue therefore holds 20 entries in both revisions. Nine groups of a tile with one 32-byte payload and 32 fully cleared tiles, then a tile whose superblock 0 has 32 lines and 32 fully cleared tiles, repeated, give 0.993 beats a cycle with 12 entries, 0.999 with 16 and 1.000 with 18 and 20 at ``N`` = 26, and 1.000 with 20 at 24, 37 and 48.

HS stops while HL, HC, HR, HD and the header request queue hold the header path's limit of 6 lines, so the request queue never overflows. A line spends four cycles in HL to HD and then waits in the request queue for WL. The limit was set while fully cleared tiles behind a waiting header line took slots and shared the header cache with the lookups (design review, row R4-5), and it is kept.

Port slices
-----------

Every input of ``tb_*``, ``cmp_*`` and ``axi_*`` reaches its first registers through a few gates and a fanout of at most one port register's width. No such input reaches a clock gate's enable, a memory's write port or the entry enables of a register array. Every output of those interfaces leaves a register, and a ready or valid passes only the reset gate after its register (see Resets). Each slice passes one transfer a cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 40 32 8

   * - slice
     - registers
     - what the inputs reach
     - flops added
   * - tile buffer
     - forward register: ``tb_clear``, the descriptor's ``surface`` and ``tile`` fields, a descriptor error bit and a valid bit
     - the forward register, through the error check
     - 92
   * - compressor
     - forward register: ``cmp_data``, ``cmp_bytes[4:0]``, ``cmp_sub``, ``cmp_eop``, a beat error bit and a valid bit
     - the forward register, through the error check
     - 270
   * - AW
     - output register (``awid``, ``awaddr[39:6]``, valid) and one entry behind it (40 bits and a fill bit)
     - ``axi_awready``: the output register's load select (40 bits), its valid bit and the fill bit
     - 41
   * - W
     - output register (``wdata``, ``wlast``, valid) and the four-entry beat queue ahead of it
     - ``axi_wready``: the output register's load select (257 bits), the queue's two pointers and the beat credit count
     - 0
   * - B
     - port register (``bid``, ``bresp[1]``, valid)
     - the port register
     - 0

The west forward registers load in every cycle, without an enable. They therefore hang on the ungated clock, and their port nets need no hold buffers against the later clock of a gated register, like the 131 ps buffer on ``cmp_valid`` in run X. The valid bit takes ``tb_valid`` and ``tb_ready`` (or ``cmp_valid`` and ``cmp_ready``), and the error bit the checks of a single descriptor or beat that the interface specification lists: nonzero reserved descriptor fields or ``samples``, and ``cmp_plane``, ``cmp_bytes`` and ``cmp_eop`` of one beat. The fifth beat of a payload is counted behind the register.

The queue behind each forward register writes its transfer in the next cycle, so the register needs no second entry. The queue's ready is a register that counts the transfer in flight. With ``stored`` the entries written to the queue memory and not yet read, ``held`` the forward register's valid bit and ``ready`` the port's ready before an edge, the edge loads ``ready`` with::

    configured && !halted && stored + held + ready < depth

where ``depth`` is 64 for the tile queue and 128 for the payload queue, ``halted`` includes an error found in the cycle before the edge, and ``ready`` before the edge stands for a transfer at that edge. No input takes part, and a transfer at every edge at which ``ready`` is 1 always finds room. Under a steady stream one entry of each queue goes to the transfer in flight. A west transfer reaches the queue memory one cycle later than without the slice, which adds one cycle to the detection of a stream error (interface specification, section "Protocol errors") and to every latency from a west input to the outputs.

The AW and W outputs have no queue behind them, and their ready inputs must not reach the allocator's write launch or the beat fetch. The AW slice is a two-entry output buffer. The write launch stage (WL) writes into it when its entry behind the output register is empty, a registered condition, and the pending-write entry is taken at that edge (design review, row R4-3). The output register takes the write when it is empty or its own write is transferred at that edge, and otherwise the entry behind it takes the write. The entry behind loads at every WL write, since only its fill bit depends on ``axi_awready``. An AW transfer moves a waiting write from the entry into the output register. With ``axi_awready`` at 1 the slice passes one write a cycle and the output register takes each write at the edge at which WL launches it, as before.

The W slice keeps the beat queue and output register of the AXI master, and changes what ``axi_wready`` reaches. Every landed beat is written into the queue at its write pointer, whatever ``axi_wready`` is, and the pointer moves on only for a beat that the output register does not take at the same edge. The output register takes the oldest queued beat, or the landed beat when the queue is empty, whenever it is empty or its own beat is transferred. The five beat credits bound the beats in flight to the four queue entries and the output register, so the write at the pointer never meets a queued beat.

The AW and W output registers hold their beat or write through a select on their D inputs. Synthesis leaves them out of clock gating, because a clock gate's enable is checked against a gate clock about 190 ps earlier than the registers' (see Clock structure), which made run X's ``axi_awready`` path fail at a gate's enable.

The slices add 403 flops. The two further pending-write entries add 90 flops and their compares. The estimate below uses the kit's DFFHQNx1 (0.2916 um2) for flops of the synthesized netlist, on which the utilization is measured, and SDFHx1 (0.3645 um2) for the same flops after scan insertion. The three reset copies are DFFASRHQNx1 (0.3791 um2) and stay out of the chains.

.. list-table::
   :header-rows: 1

   * - addition
     - flops
     - synthesized (um2)
     - after scan insertion (um2)
   * - tile buffer forward register
     - 92
     - 26.8
     - 33.5
   * - compressor forward register
     - 270
     - 78.7
     - 98.4
   * - AW slice entry and fill bit
     - 41
     - 12.0
     - 14.9
   * - reset copies
     - 3
     - 1.1
     - 1.1
   * - pending-write entries 25 and 26, flops
     - 90
     - 26.2
     - 32.8
   * - their compares, error checks, ready counts, output inverters of the new flops
     -
     - about 50
     - about 50
   * - total
     - 496
     - about 195
     - about 231

Run X's netlist has 11,093 um2 of standard cells in 23,562 um2 of core outside the macros (47.1%). With the additions the estimate was about 11,288 um2, 47.9%. The synthesis of commit 20da227 gives 11,369 um2 (81,749 cells, 19,687 flops, 505 more than run X), which is 48.3% and 59 um2 over the requirements' 48% (design review, row R4-4). The flops came out as estimated, and the logic around them took about 80 um2 more than the estimate. A second register in each west slice would add another 362 flops and a second W output entry 257.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - uncertainty, setup and hold
     - drives
   * - ``clk``
     - 937 ps
     - 10 ns
     - 28 ps, 8 ps
     - every unit but the AHB slave, all 18 macros
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 28 ps, 8 ps
     - ``fce_ahb_regs``, ``hclk`` side of ``fce_cdc``

Both clocks come straight from north pins and are asynchronous to each other. There is no divider, multiplexer or generated clock. Clock gates are the kit's integrated gate (ICGx1_ASAP7_75t_R), inserted by synthesis for register groups that share an enable, with the test enable pin wired to ``scan_en``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - scheme
   * - ``hclk``, ``clk``
     - commit request, configuration
     - request and acknowledge through two-flop synchronizers, with the holding copy stable while the request is up
   * - ``clk``, ``hclk``
     - ``STATUS`` bits, pool pointer
     - the same scheme in the other direction
   * - ``clk``, ``hclk``
     - events
     - the same scheme, with a request and acknowledge of their own that only both resets together clear
   * - ``hclk``, ``clk``
     - ``hresetn``, event flush
     - two-flop synchronizers, used only by the ``clk`` side of the handshakes
   * - ``clk``, ``hclk``
     - ``rst_n`` state
     - two-flop synchronizer, ``STATUS.CLK_IN_RESET`` and the ``hclk`` side of the handshakes
   * - outside, ``clk``
     - ``rst_n``
     - two-flop synchronizer with asynchronous assertion, followed by three copy flops (see Resets)
   * - outside, ``hclk``
     - ``rst_n``
     - two-flop synchronizer with asynchronous assertion and one copy flop, for the assertion only

Every synchronizer is the two-flop wrapper. Data that crosses beside a request is bounded by ``set_max_delay -ignore_clock_latency`` to one period of the receiving clock, with ``set_false_path -hold``, because the request reaches the receiving side no sooner than one period after the data.

The commit copies the configuration registers into a holding copy in the ``hclk`` domain, which only a commit loads and no reset clears, and raises the request. The ``clk`` side copies the holding copy into a pending copy when the request arrives and acknowledges at once. The wait states of a following AHB write then last only for the handshake, even while the sequencer is stalled in the middle of a tile. The pending copy is applied to the live configuration at the next tile boundary of the sequencer, except for the release pointer, which applies when the request arrives. A second commit before that boundary replaces the pending copy, and a ``LOAD_HEAD`` stays pending until it is applied. A capture is made only while neither side is in reset. After an ``hresetn`` alone the request is low and the holding copy unchanged, so a capture in flight either completes with the committed values or does not happen. The ``hclk`` side counts the ``clk`` domain as in reset while either of two views says so. One is the domain's reset copy through the two-flop synchronizer, which alone decides when the domain has left reset, since that copy rises on the third ``clk`` edge after ``rst_n`` rises. The other is an ``hclk`` reset synchronizer of its own, which ``rst_n`` clears asynchronously, so its assertion is seen at the first ``hclk`` edge after the ``rst_n`` path's delay, which the constraints hold to one ``clk`` period. A commit that ``COMMIT_BUSY`` shows (its request, the synchronized acknowledge or a retake) when the ``hclk`` side sees the domain in reset is retaken, so ``COMMIT_BUSY`` cannot fall at an edge that follows the fall of ``rst_n`` by more than that delay. The retake flag keeps ``COMMIT_BUSY`` at 1 through the reset. While it is set, the request is held low until the domain has been seen running for two cycles, and is then raised once. The request follows only the synchronized view, because ``rst_n`` reaches the flag and the request without a synchronizer and either can see it one edge before the other. The ``clk`` side leaves reset in a waiting state and captures only after it has seen the request low, so a request from before the reset that its synchronizer still shows is never taken, and the retake is taken exactly once. The request is cleared only by an acknowledge seen after two cycles of a running ``clk`` domain, because for one cycle after the release a late first stage can still show an acknowledge that the reset has cleared. ``hresetn`` clears the request and the retake, and an acknowledge counts toward a retake only once the event flush has fallen, so an ``rst_n`` after it retakes nothing, and a random power-up state of the ``clk`` side never starts a commit.

The status path sends ``STATUS`` bits 1 to 4 and the pool pointer whenever one of them changes, and once more after either side leaves reset. The ``hclk`` side then holds current values again within 16 ``hclk`` cycles of ``hresetn`` rising. It takes the pool pointer only from a report of a configured ``clk`` domain, because an unconfigured domain reports its reset value.

Events have a handshake of their own. The units' event flops have no reset, so the condition standing as ``rst_n`` falls still sets them at the first edge in reset. The ``clk`` side gathers them at every edge, also in reset, and sends what it has gathered whenever the handshake is idle. Its request and gathered events are cleared only in its own reset and only while it sees ``hresetn`` asserted or the event flush set. The flush is an ``hclk`` flop that ``hresetn`` sets and that falls once the ``hclk`` side has seen the ``clk`` domain running for two cycles, so a ``clk`` domain whose clock starts after ``hresetn`` has been released still clears its handshake in its reset, with the resets released in either order. The ``hclk`` side takes no report while the flush is set. Its acknowledge has no reset and falls whenever the request is seen low, so it comes up clear before the first report can be taken. Either reset alone lets a report in flight complete, the ``hclk`` side keeps its acknowledge through ``hresetn``, and every event is reported exactly once. The flush stays set for two ``hclk`` cycles after ``hresetn`` is released, so an ``rst_n`` that falls within 8 ns of that release clears the events as both resets do (interface specification, "Resets"). The status reports carry no events, so a report from before an ``rst_n`` never brings old status after it.

Resets
~~~~~~

``rst_n`` passes the two-flop synchronizer, whose output feeds three copy flops: one for the block's logic, one for the west reset gates and one for the east reset gates. All five flops are cleared asynchronously by ``rst_n`` and stay out of the scan chains. Every copy has three stages from ``rst_n`` and samples the same resolved second stage, so all three fall as soon as ``rst_n`` falls and rise together on the third ``clk`` edge after ``rst_n`` rises. Copies fed straight from ``rst_n`` could each resolve its release in a different cycle. The logic's copy is the synchronous reset of the other ``clk`` flops, which lets any functional flop become a scan flop. The same wrapper on ``hclk``, with the copy for the logic only, gives the ``hclk`` side its view of the ``clk`` domain's reset (see Crossings). Its three flops are cleared by ``rst_n`` in the same way and stay out of the scan chains, and ``test_mode`` hands ``rst_n`` past them as it does on ``clk``.

``tb_ready``, ``cmp_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` each pass one AND gate after their register, whose other input is the copy of their own interface. A ready or valid taken straight from its register would still be 1 in the cycle in which ``rst_n`` falls, and a transfer at the next edge would be lost in the domain's reset (design review, row R4-2). With the gate no transfer completes on the edge after ``rst_n`` falls. The west and east copies drive only their gates, so each is placed beside its interface, and the gate's reset input comes from a flop a few microns away instead of from the reset tree of the whole domain (``axi_bready`` is the east copy itself). ``hresetn`` is released on an ``hclk`` edge by its source and is used directly as the synchronous reset of the AHB slave. The slave therefore leaves reset on the same edge as its master and takes a transfer in the first cycle. ``fce_passthru`` has no reset. The behaviour seen at the ports after each reset alone is given in the interface specification, section "Resets".

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 937 ps, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

In ``shift`` every clock gate is open through its test enable and ``rst_n`` reaches the ``clk`` flops without its synchronizer. Its release is then checked against ``clk`` at the clear pins of the synchronizer's five flops (removal), a check that the functional constraints do not make, while they bound ``rst_n`` through the copies' clear arcs to one period. Delay cells that no repair may change therefore stand in front of the five clear pins, each fed by a buffer that repair may size: two HB4xp67 in series before both synchronizer stages and an HB3xp67 before the logic's copy from the place stage on, and an HB3xp67 beside each of the west and east copies from the clock tree stage on, since those copies stand beside their interfaces and their cells must sit beside them to see a sharp edge. Every stage after them times the functional bound with the cells. On the routed database the ECO stage times the removal checks with the shift constraints in a session of its own and gives each copy the smallest of HB1xp67 to HB4xp67 that keeps 15 ps in hand at SS and FF, since every picosecond that the cell does not need is functional margin on the same path. Each chain holds flops of one clock only, and needs no lockup latch.

Timing budgets
--------------

Port budgets count from the mean arrival of the clock at the block's registers. The budget inside the block is the period less the specification's external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - external delay (ps)
     - budget inside (ps)
   * - west, in and out
     - ``tb_*``, ``cmp_*``
     - ``clk``
     - 330
     - 937 - 330 - 28 = 579
   * - east, in
     - ``axi_awready``, ``axi_wready``, ``axi_b*``
     - ``clk``
     - 470
     - 937 - 470 - 28 = 439
   * - east, out
     - ``axi_aw*``, ``axi_w*``, ``axi_bready``
     - ``clk``
     - 515
     - 937 - 515 - 28 = 394
   * - north in, south out
     - ``l2rtn_in``, ``l2rtn_out``
     - ``clk``
     - 420
     - 937 - 420 - 28 = 489
   * - AHB, in and out
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,250
     - 2500 - 1250 - 28 = 1,222
   * - test, ``func``
     - ``scan_*``, ``test_mode``
     - ``clk``
     - 281 (30%)
     - 937 - 281 - 28 = 628
   * - every port, ``shift``
     - all but clocks
     - ``clk``, ``hclk``
     - 3,000 (30%)
     - 10000 - 3000 - 28 = 6,972

The minimum external delay is 0 on all ports. Hold at the ports is met by the inside path alone, with the 8 ps hold uncertainty.

Inputs reach their first register through a buffer and the few gates of the port slices (see Port slices). The west data inputs go straight into the forward registers, and ``tb_valid`` and ``cmp_valid`` reach only the valid bits. ``tb_desc`` and the beat's ``cmp_bytes``, ``cmp_plane`` and ``cmp_eop`` also reach the error bits through a small check. ``axi_awready`` and ``axi_wready`` reach the load select of their output register, its valid bit and a few counter and pointer bits, and ``axi_b*`` the B port register. No port reaches a clock gate's enable, a memory or a register array. On the AHB side the address decode and read multiplexer stand in front of the ``hrdata`` register, which the 1,222 ps budget allows. Outputs leave a register through a buffer, with only the reset gate between them on the five gated outputs, whose reset input comes from the copy of the synchronized reset beside the interface. Port registers are placed next to their pins and within 30 ps of the clock's mean arrival. The skew window is taken from the budget, which leaves 364 ps for an east output's register, gate, buffer and wire, and 409 ps for an east input.

Inside the block the paths run from register to register in 937 ps, less 28 ps of uncertainty, about 110 ps of clock-to-output and 25 ps of setup for an RVT flop at SS, and the skew between the two registers. The macros' 240 ps clock-to-output is why their reads land in a register first. The pass-through's middle path runs about 125 um from the north stage to the south stage on M5 or M7, which is well within one period without repeaters.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The flow repairs both corners. Flops and taps are RVT, and logic is RVT first, then LVT where setup needs it, with SLVT on at most 25% of the cells. The clock tree is LVT (see Clock structure).

Floorplan
---------

Outline
~~~~~~~

Utilization is the synthesized netlist's standard-cell area over the core area outside the macros. The requirements give 48% with the base netlist and about 52% with the final one, which scales with the cell count, and this basis holds for both. The routed figure, with taps, clock tree and hold buffers, is reported beside it. Hold buffers alone on the macros' 2,260 inputs would lift a routed figure to about 55%.

The outline was sized from the synthesized netlist's own standard-cell area by the rule above (48% of the core outside the macros), on whole sites and rows at 1.6:1. The first synthesis at 24 pending-write entries gave 10,789 um2 (77,109 cells) and a die of 247.536 x 154.710 um, and run N's netlist (commit 5c613c8, 11,203 um2) gave 250.560 x 156.600 um. Run V's netlist (commit dca6b7a, 11,300 um2) gave 250.992 x 156.870 um, and the outline stays there for both revisions. The floorplan stage takes it from the flow settings, stops when the core is not whole sites and rows, and warns when the netlist needs more than 48% of it. The table gives run V's figures. The floorplan report of every run gives the utilization afresh.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - standard-cell area
     - 11,300 um2
     - synthesized netlist, run V (80,628 cells)
   * - macro area
     - 14,934 um2
     - table of memories
   * - core area
     - 38,497 um2
     - at least 14,934 + 11,300 / 0.48, on whole sites and rows
   * - core
     - 248.832 x 154.710 um
     - 4,608 sites of 0.054 um by 573 rows of 0.27 um
   * - die
     - 250.992 x 156.870 um
     - core inset 1.080 um on each side, 1.600:1
   * - utilization, synthesized
     - 48.0%
     - floorplan report, run V
   * - utilization, routed
     - 59.5%
     - with taps, clock tree, hold and repair buffers, run V

The final revision uses the same outline and the same pins.

Macro placement
~~~~~~~~~~~~~~~

Every fakeram and register file has all its signal pins on its left edge on M4 and obstructs M1 to M4 only. Macros are therefore mirrored about the y axis (``MY``) where their pins must face east, and never rotated. Pins face logic or a channel at least 10 um wide, and M5 to M7 cross over the macros. The floorplan stage places them from the outline (``flow/pnr/floorplan.tcl``); the coordinates below are the lower-left corners in die coordinates, in um, from the floorplan stage's report.

.. list-table::
   :header-rows: 1

   * - group
     - macro, orientation
     - x
     - y
   * - queues, west column (pins east)
     - payload queue memories 0, 1 and 2, ``MY``
     - 1.080
     - 1.104, 34.704, 68.304
   * - queues, east column (pins east), 14 um from the west column
     - payload queue memory 3, tile queue clear and field memories, ``MY``
     - 23.490
     - 1.104, 34.704, 62.736
   * - packing ring, south pair, 18 um channel
     - macro 0 ``MY``, macro 1 ``R0``
     - 56.700, 108.000
     - 31.680
   * - packing ring, north pair
     - macro 2 ``MY``, macro 3 ``R0``
     - 56.700, 108.000
     - 78.672
   * - header cache, west pair, 14 um channel
     - banks 0 ``MY`` and 1 ``R0``
     - 154.818, 185.544
     - 71.760
   * - header cache, east pair, 14 um channel
     - banks 2 ``MY`` and 3 ``R0``
     - 202.284, 233.010
     - 71.760
   * - owner records, west pair, 10 um channel
     - banks 0 ``MY`` and 1 ``R0``
     - 154.818, 173.772
     - 1.104
   * - owner records, east pair, 10 um channel
     - banks 2 ``MY`` and 3 ``R0``
     - 182.736, 201.690
     - 1.104

The header cache stands flush with the north-east corner of the core. West of it, between the ``l2rtn`` corridor (die x 107.8 to 143.2) and bank 0, a free column 11.7 um wide takes logic as well.

The logic follows the data from west to east, as run N's layout picture at global route shows. The queues' logic and the tile sequencer take the west part, the packer the packing ring's channel (die x 89.9 to 108.0) and the bands round the ring, and the header cache logic its two channels and the column west of bank 0. The allocator takes the band between the header cache and the owner records, the owner records' channels and most of the rest of the south-east, and the AXI write master the east edge beside its pins. The AHB slave and the ``hclk`` side of the crossings take the north-west corner above the queues.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - place
   * - north
     - ``l2rtn_in``
     - 552
     - M5 and M7
     - the corridor at the middle of the edge
   * - north
     - clocks, resets, ``ahb_*``, ``scan_*``, ``test_mode``
     - 145
     - M5 for the clocks and resets, M5 and M7 for the others
     - west of the corridor, ``clk`` nearest to it, the others from 15% of the edge to 6 um short of the corridor
   * - south
     - ``l2rtn_out``
     - 552
     - M5 and M7
     - each bit directly below its input bit
   * - west
     - ``tb_*``, ``cmp_*``
     - 403
     - M4 and M6
     - anywhere on the edge, next to the logic that each pin reaches
   * - east
     - ``axi_*``
     - 374
     - M4 and M6
     - anywhere on the edge, next to the logic that each pin reaches (run Y: mostly y 0 to 105, a few at 153 to 156)

The pin order of ``l2rtn`` is given in the integration notes (*Lovosice-FCE integration*, section "L2 return pins").

Corridor
~~~~~~~~

The ``l2rtn`` bus runs straight down a corridor 35.3 um wide near the middle of the die, from die x 107.8 to 143.2 (run V), over the east macros of the packing ring. Stage 1 sits in an exclusive placement region just inside the north edge and stage 2 in one just inside the south edge, both as wide as the corridor and sized for a cell density of 0.2 (26.5 um tall since commit 76188ab). The flops have only an inverted output, so the inverter behind each flop is fenced with it and placed beside it. The flops stand in columns in bit order, so each is within one column's width of its pins. Between them the bus uses M5 and M7 only. The packer's own wiring under the corridor keeps to M2, M3, M4 and M6. A global-route region adjustment would cut capacity for every net, the bus included, so the flow gives the bus its layers by net. The router has no layer range per net, so the bus nets are typed as clock nets while they are globally routed, and the clock layers are M5 to M7. Each stage is chained for scan in bit order, because a scan hop between the columns of a stage would have to run on M6. The bus then stays on M5 and M7 apart from its pin access. Global route of the placed design, before the clock tree, ends without overflow (run B2, and run G's first placement), but after the tree the rows beside both stage regions overflow on M6, where the stage flops' pins compete with the tree's and the hold buffers' wiring (run G: 4,889 overflows in all, 4,368 of them on M6). In run G the inverters behind the flops stood outside the regions, and 413 of the 552 bus nets left the corridor on M5 and M6 to reach them. With the inverters fenced (commit 76188ab), a probe had 173 such nets, all of them detours round congestion, since no pin of a bus net stood outside the corridor.

The track budget counts the power straps that cross the corridor.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks in 36 um
     - straps in the corridor
     - tracks blocked
     - free tracks
     - bus wires
     - use of free tracks
   * - M5
     - 0.048
     - 750
     - 17 pairs, 0.12 um wide
     - 8 a pair, 136
     - 614
     - 276
     - 45%
   * - M7
     - 0.064
     - 562
     - 7, 0.544 um wide
     - 10 each, 70
     - 492
     - 276
     - 56%

Even bits run on M5 and odd bits on M7. M7 alone has fewer than 552 tracks in the corridor, and the bus needs both layers. A bus wire lies only on a free track, and its pins are placed on the same tracks.

Power grid
----------

The grid carries VDD and VSS from M9 pins down to the M1 rails. M6 and M8 are both horizontal, so M7 straps join them. Signals stay on M1 to M7. Each pitch holds one strap of each net, and the second net's strap lies at the offset given.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - second net offset (um)
     - extent
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - 0.27
     - rows (followpins)
   * - M5
     - vertical
     - 0.120
     - 5.4
     - 0.192
     - core and macros
   * - M5
     - vertical
     - 0.312
     - 1.536
     - 0.768
     - over the six regfiles
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.384
     - core and macros
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 1.088
     - core
   * - M8
     - horizontal
     - 2.0
     - 7.2
     - 3.6
     - core
   * - M9
     - vertical
     - 2.0
     - 7.2
     - 3.6
     - core, block pins

The macros' supply pins are on M4 and connect to the M5 straps above them. V6 arrays use a cut pitch of 0.078 um and V8 arrays 0.114 um, the pitches at which those vias are clean in this kit. M8 and M9 straps stay at the kit's largest width of 2.0 um.

IR-drop budget
~~~~~~~~~~~~~~

The specification allows a static drop of 2% per rail at SS, 12.6 mV of the 0.63 V supply on VDD and on VSS each. It is measured from the feed points under the chip's micro-bumps (see the integration notes, section "Power"). Each SRAM is taken at 3 mW, 54 mW for the 18 macros.

The first grid was sized for 40 mW of standard cells. The workload run gave 105 mW of cells, 159 mW in all, about 4.1 W/mm2 over the die. Sign-off then read 8.75% on VDD and 7.26% on VSS (run E), worst at the regfiles of the west queues, whose M4 supply pins met only one or two of the 0.12 um M5 straps, and 2 to 4% over the logic. The grid above therefore has nearly four times the M8 and M9 metal, twice the M7 straps, its own M5 straps over the regfiles, and feed points on every M9 strap under a bump. A probe on run E's layout with this grid (OpenROAD's analyze_power_grid with its own power estimate scaled to 158 mW, not sign-off's check) read 2.38% on VDD and 2.08% on VSS, worst in one logic row at x 77 um, y 23 um. Sign-off's figure for this grid is in the record of run F.

Clock structure
---------------

The ``clk`` root is at the north edge just west of the corridor, beside ``l2rtn_in``. Every register is clocked through exactly one leaf driver below a buffer tree: a clock gate for gated registers and a leaf buffer for ungated ones. Synthesis gives one clock gate to each enable, wherever its registers are placed, so the clock tree stage splits each gate into one gate for each placed group of its registers. Every copy takes the same enable and test enable as the gate it came from. The ungated registers are grouped in the same way, one leaf buffer to a group. The tree builder then balances the tree down to the inputs of the leaf drivers, which it treats as its sinks, and leaves the leaf nets alone. Gated and ungated registers therefore stand at the same depth, and no delay cell balances one kind against the other. ``hclk`` is built in the same way, with a small tree in the north-west corner.

.. list-table::
   :header-rows: 1

   * - part
     - cells (LVT)
     - loads
   * - root and tree buffers
     - BUFx16f at the root, BUFx4, BUFx8 and BUFx12f below, sized from BUFx4 to BUFx24 by trimming
     - groups of at most 10 leaf drivers within 50 um, each under a buffer of its own
   * - leaf gate
     - ICGx5, sized from ICGx2 to ICGx5 by trimming
     - at most 20 registers of one gate within 24 um
   * - leaf buffer
     - BUFx5, sized from BUFx3 to BUFx12f by trimming
     - at most 20 ungated registers within 24 um
   * - macro leaf buffer
     - BUFx8
     - one macro clock pin

The leaf group's size follows from the clock-pin slew limit of 60 ps at TT. Twenty scan flops load a leaf driver with 9 fF at their clock pins and at most about 100 um of wire, 17 fF at the 0.17 fF/um of M5, so about 26 fF in all. At that load ICGx5 and BUFx5 differ by less than 2 ps, about 55 ps at SS and 40 ps at TT, with an output slew of 45 ps at TT. Leaf nets are routed on M2 to M4, at 20 to 46 ohm/um, so the slew grows along the wire to the farthest register. In run AB the groups up to 24 um wide stayed within 52 ps at TT, and groups 24 to 28 um wide reached 56 to 66 ps, so a group is at most 24 um wide. A macro clock pin loads its net with 25 fF, as much as 55 scan flops, and gets a leaf buffer of its own beside the pin. The clock cells are LVT for their lower delay, and so less on-chip variation on the insertion delay. They are about 1,350 cells, 1.5% of the block, and LVT has no limit of its own. Clock wires are estimated on M5 (19.3 ohm/um), as ``set_wire_rc -clock -layer M5`` sets, against the kit's default of 51 ohm/um. The estimate holds only where the tree's nets are routed on M5 to M7 at double spacing. The route stage does not do so yet: it routes them as signal nets on M2 to M7 with the default rule, because on M5 to M7 alone the earlier trees overflowed.

The tree builder's groups of leaf drivers differ in load, because a clock gate's clock pin takes 2.1 fF and a leaf buffer's input 0.6 fF. After the tree is built, two rounds therefore size the buffers that drive the leaf drivers, and two more the leaf drivers themselves, one step a round towards the mean arrival of the clock's registers. A leaf driver is made weaker only if it clocks at most eight registers, so that the slew limit holds. A clock gate's clock arrives one leaf delay, about 50 ps at SS, before the clocks of its registers, and its gating check loses no more than that against a register.

A macro's clock arrives as early as its inputs need to meet the macros' 50 ps hold time with 12 ps of margin and no hold buffers. Its writes and its reads each keep 20 ps of setup slack, and its clock comes no later than the registers' mean. The macro's leaf buffer is moved up the tree one level at a time, which takes that level's buffer delay off, and only onto a net that passes within 20 um of it, because a long branch would slow every register below that net.

Port registers must lie within 30 ps of the mean arrival (sign-off allows 5% of the period, 47 ps). The two ``l2rtn`` stages are port registers at opposite edges of the die, and the tree builder balances them like any other leaf group. On run X's placement, with placement parasitics at SS, the registers' clocks arrive at 313 to 382 ps (mean 354 ps), the ``l2rtn`` stages within 20 ps of the mean and the other port registers within 34 ps, which is 4 ps outside the specification's window. At TT and FF the port registers are within 29 and 26 ps.

Registers keep their placed locations through the tree stage, and clock cells keep theirs once the tree is legalized, so that no later legalization stretches a leaf net. Only new and resized cells move. The scan chains are then put in the order of their leaf drivers (see "Scan").

Scan
----

The flops form 12 chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds flops of one clock. The ``hclk`` flops take as many chains as their share of all flops gives, rounded, and at least one. The ``clk`` flops share the rest, balanced so that the longest ``clk`` chain is at most 5% longer than the shortest. Chains are stitched by placement after global placement, in a snake over rows of the core ordered by position alone. A link between two gated subtrees meets their difference in clock arrival, which run E's chains met on 9,140 of 19,068 links. Keeping each clock gate's flops together (run F) cut those links to 98 but saved only 5% of the hold buffers, and its longer links cost about 10,000 global-route overflows, so placement keeps the order by position. After the clock tree and before hold repair, the clock tree stage puts each chain's flops in the order of their clock leaf (the cell driving the flop's clock pin): each chain keeps its flops, its first and last flop and its port wiring, the l2rtn stage registers stay in bit order, leaves follow a snake of 10 um bands and each leaf's flops follow by nearest neighbour. On run N's placement this cut the links between two leaves from 13,224 to 2,538, the hold endpoints that repair found from 8,157 to 3,677, and the hold buffers on scan inputs from 3,088 to 848 (probe R, ``runs/run_n.rst``). The flops of both ``rst_n`` synchronizers, the three reset copies included, stay out of the chains, since the kit's scan flop has no asynchronous clear, and no chain ends on the first stage of a synchronizer. Chains may invert, because the kit's scan flop has only an inverted output, and the scan shift simulation accounts for it.

The flop counts below are planning estimates, which the first scan insertion replaces.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - flops
   * - pass-through
     - ``clk``
     - 1,104
   * - west port registers
     - ``clk``
     - 400
   * - queues (sideband, pointers, read registers)
     - ``clk``
     - 2,400
   * - tile sequencer and synthesizer
     - ``clk``
     - 600
   * - packer
     - ``clk``
     - 1,800
   * - header cache
     - ``clk``
     - 700
   * - allocator and pending-write table, ``N`` = 32
     - ``clk``
     - 1,800
   * - AXI write master
     - ``clk``
     - 700
   * - pending and live configuration, status, ``clk`` side
     - ``clk``
     - 1,100
   * - AHB slave, registers, holding copy, ``hclk`` side of the handshakes
     - ``hclk``
     - 1,250
   * - total
     -
     - 11,854

The ``hclk`` share is 12 x 1,250 / 11,854 = 1.3, so one chain, ``scan_in[11]`` to ``scan_out[11]``, holds the ``hclk`` flops. Chains 0 to 10 hold about 964 ``clk`` flops each, and the longest chain sets the shift time at about 1,250 cycles, 12.5 us at 100 MHz.

RTL freeze
----------

The RTL is frozen at commit a6e757c, the RTL of run D. A later change to ``rtl/`` must name in its commit message the report, review finding or failing test that calls for it. The runs after the freeze call for these, listed with their reasons in the run records:

- the packer's landing select (``landing_macro``) drove the 256-bit read multiplexer and the AXI master's data path across the die. In run V's sign-off timing at SS it started the worst setup path (-0.150 ns to ``axi_wr.axi_wdata[122]``) and 1,158 failing endpoints in the AXI master's write data and queue, while the ring macros' outputs reached their four landing registers with 0.517 ns to spare. Changed in commit 42b1361: the read lands in one register behind the macro select, and reaches the AXI master in the same cycle as before. The payload queue's head to the packer's beat rotator (483 endpoints, -0.108 ns in run V) is not changed
- several clock-gate enables come from about 900 ps of logic, which the gate clock's earlier arrival leaves too little time for. In run X's gating checks at SS, 11 of the gates behind the allocator's grant and the sequencer's take missed by 0.001 to 0.036 ns. Changed after run X: every entry of the allocator's run queue and bypass queue, the write register of each header cache and owner record bank, and every buffer entry of both queue heads is loaded whenever it is free, and a push counts only in the pointers, the count or the pending bit, so that the enables of their 25 gates come from registers. The gates of the pool pointer ``head`` (-0.095 ns, through the replay), of the pending-write table's entries (up to -0.022 ns, through the free-entry pick), of the AXI master's write data and queue (up to -0.054 ns, from ``axi_wready``) and those behind ``axi_awready`` are not changed by this
- the write channel idles for two cycles when a superblock of 23 lines follows one of 21 while the pending-write table is full, because the next write address leaves about nine cycles after the previous superblock drained and the write-data queue holds four jobs (a gate-level bench run of run E's sign-off, repeated on the RTL with the same inputs). Fixed by the packer's hold in commit 36e12de, which ``test=superblock_gap`` and ``test=rewrite`` from seeds 1 to 40 cover
- runs of one-line superblocks ahead of a 32-line superblock leave the write channel idle for 6 to 8 cycles before the long superblock's first write, with the pending-write table full (``test=short_long``, 1,290 W beats in 1,325 cycles). Each one-line superblock took a padding cycle, so the fill wrote two beats in three cycles and the drain used up its lead. Fixed by carrying the padding with the last chunk in commit 450eec2, which ``test=superblock_gaps`` covers
- the packer's hold leaves the write channel idle behind runs of fully cleared tiles, because their header lines keep W busy without counting as the drain's work (design review, row R3-2: 840 W beats in 2,605 cycles for one tile of four one-line superblocks and eight fully cleared tiles, repeated). Fixed by waiving the hold while the tile or superblock records are full in commit 4621aea, which ``test=cleared`` covers. That run then failed at 0.961 beats a cycle through the header cache's bank 0 (design review, row R3-3)
- the header line lookup waited for bank 0 of the header cache, which also served every slot tile's header write and the W channel's read, so ``test=cleared`` gave 650 W beats in 676 cycles (design review, row R3-3). Fixed in commit 0a52326: the lookup takes the lowest bank without a waiting write, since every bank holds the header line, and the same run gives 650 W beats in 650 cycles

- the allocator's write data for the header cache and the bypass queue waited on the grant pointer and an eight-way select of the allocation queue, and the write channel's header data on the bypass queue's read pointer and a select. Run N's sign-off timing at SS had its worst setup paths there: 725 endpoints from ``alloc.bypass_read`` to the AXI write data (worst -1.938 ns), and about 1,500 from ``alloc.grant_pointer`` and ``alloc.queue_fields`` to the header cache's pending data and the bypass queue (-1.925 to -0.969 ns). Changed in commit aa3497d: the grant stage reads the entry's header line and fields into registers with the rest of the entry, as it already did for the entry's other fields, and the bypass queue keeps its head entry's fields in a register that a pop loads with the next entry, or with the pushed fields when the pushed entry becomes the head. The behaviour at every port is unchanged, and sign-off's bench, coverage, mutants and goals pass on it
- the compressor beat's byte count was compared and masked ahead of the packer's beat rotator. In run X's sign-off timing at SS it started the worst setup path (-0.166 ns from ``front.payload_queue.head.head_data[7]``, a bit of the count, to ``front.packer.staged_beat[503]``) and 488 failing endpoints in the rotator's stage register. Changed after run X: the beat enters the rotator unmasked, and a 64-bit byte mask turned beside it clears the bytes past the count behind the stage register. The merge register takes the same bytes in every cycle
- the packer kept 32 superblock records, of which at most 16 can be in use (design review, row R3-4). Changed after run X: the packer keeps 16, and the sequencer's room check and the hold's waiver on full superblock records are removed, since neither could be true with 32 records. The waiver on full tile records covers every cycle in which all 16 are in use
- the write channel idled for one or two cycles at a time in ``test=cleared`` at 26 entries and 49 cycles of fabric latency (650 W beats in 655 cycles, design review, row R4-5). The header path allowed four lines in HL to HD and the request queue, and HS passed up cycles in which the header cache had a bank free while four lines were held, although the stream leaves it no cycle to spare. Changed after run X: the path holds six lines and the request queue six entries (see Throughput and pending writes). This adds 95 flops, and synthesis gives 80,998 cells and 11,248 um2 of standard cells (47.74%) against 81,196 cells and 11,236 um2 without it
- ``STATUS.IDLE`` stayed 0 long after the last response whenever many done slots waited behind one late header response. The final revision's testbench failed ``test=plane_slots`` on it: with one header response held until the slot ring was full, the last B transfer came at about clk cycle 2309, and every read of ``STATUS`` from cycle 2376 on returned 0 where 1 was due. The same stream of one-sample tiles fails on the base RTL. The idle term waited for ``retire`` to reach ``alloc``, and ``retire`` passes done slots one a cycle, so after the late response it reached ``alloc`` one cycle later for each done slot behind it, up to 255. On the base RTL, 270 one-sample tiles behind the held line raised the term 169 cycles after the last response. Changed: the term takes ``send`` equal to ``alloc`` with the header request queue and the pending-write table empty, which holds from the second edge after the last response. ``retire`` frees slots as before, and the meaning of ``STATUS.IDLE`` is unchanged. Synthesis gives 80,376 standard cells and 11,169 um2 with the same 19,294 flops, against 80,584 cells and 11,197 um2 before. The final revision's synthesis moves the other way, to 82,259 standard cells and 11,414 um2 against 82,116 cells and 11,385 um2, so both differences come from the mapping, since the change replaces one 9-bit equality of registers with another
- fully cleared tiles behind a waiting header line slowed the output (design review, row R4-14): ``test=cleared`` gave 850 W beats in 952 cycles (0.892) for 12 fully cleared tiles behind each tile of four one-line superblocks, ``cleared_4x`` of the final revision 2.079 cycles a tile, and 400 fully cleared tiles behind one tile with payload 2.27 cycles a tile. Each such tile took a slot and used the header cache three times, and a long stream never returned to the bypass queue. Changed: a fully cleared tile always goes to the bypass queue, which grows from 8 to 32 entries and keeps in each entry the slot ring position of the next slot tile, so that HS keeps header lines in tile order, and WL takes header and payload lines in turn while both wait (see Throughput and pending writes). Each entry keeps the tile's surface number, ``sample_uniform``, header line and ring position, 46 bits in place of 128, and the head register takes format and color from the applied descriptor of the entry's surface as it loads (*Allocator pipeline*, section "Header path"). The queue adds about 440 flops in the base revision. ``make synth`` of the base revision at the commit that made this change gives 82,775 standard cells and 11,493 um2 (48.8% of the core outside the macros), and ``make final_synth`` 84,812 cells and 11,739 um2 (49.8%)

Run X (``make signoff`` at ff87263) calls for the port slices, the reset copies and the pending-write table size. Its sign-off timing at SS and the review of the plan name these:

- ``-0.1530  1510 cmp_valid -> front.payload_queue.sideband[][]_reg/D`` in run X's worst setup families: ``cmp_valid`` fanned out into the sideband array's entry selects and the memory's write enable, behind a 131 ps hold buffer that the clock tree stage put on the port's net. Changed: the west forward registers (see Port slices)
- ``-0.1452  1 axi_awready -> _131908_/ENA``: ``axi_awready`` reached the write launch stage through ``aw_ready = !axi_awvalid || axi_awready``, and from there the allocator's take logic and a clock gate's enable. Changed: the AW slice, whose room WL reads as a register
- ``slack max setup -0.057567 axi_wr.axi_wdata[12]_reg/D axi_wready`` (189 endpoints from ``axi_wready`` in run X's SS timing): ``axi_wready`` chose between the queue and the landed beat and enabled the queue's entries. Changed: the W slice's unconditional queue write and output register select
- ``slack max output setup -0.005167 cmp_ready cdc.reset_sync.second_reg/QN``: the reset gate of ``cmp_ready`` took the synchronizer's output from the reset tree of the whole domain. Changed: the reset copies beside each interface
- design review, rows R4-1 to R4-3: ``PENDING_ENTRIES`` from 24 to 26, the reset gates kept on every ready and valid, and the pending-write entry taken when the write enters the AW slice

The placement of the port slices' RTL (``make place`` at 83f453c, 4 threads, ideal clocks) gave ``placed at SS: worst slack -25.2 ps, total negative slack -219.6 ps``, on two single-cycle loops:

- the pool pointer's back-to-back advance compared ``head`` with ``pool_end - lines`` over 34 bits before the select of the next ``head``. Run X's sign-off timing at SS had this family at ``-0.1283    23 alloc.place[]_reg -> alloc.head[]_reg/D``, and the placement had its worst paths there, ``alloc.head[1]_reg -> alloc.head[28]_reg`` at -25.2 ps and ``head[27]`` to ``head[30]`` within 4 ps of it. Changed: the allocator keeps ``distance`` = ``pool_end - head`` beside ``head`` (*Allocator pipeline*, section "Run path"), so the wrap and exact-fit tests are a zero test and a 6-bit compare. ``place`` loses the pool end less and plus ``lines``, since the consumed lines of a wrapped run are ``distance + lines``. The ports see the same cycles as before wherever ``pool_base + pool_size`` fits in 34 bits, because ``distance`` equals ``pool_end - head`` in every cycle in which PL reads it, and the two tests differ only for a run longer than the pool, which is replayed either way
- the tile sequencer kept in its run register the subblock that an attached beat must carry (``attach_position``), formed for each way the walk can move by a 4-bit add behind the search of the run and then chosen by the chunk choice. The placement had ``front.tile_seq.run[8]_reg -> front.tile_seq.run[4]_reg`` at -21.3 ps, from the run's attach flag through the chunk choice to the lowest bit of that position. Changed: the sequencer forms the position from the walk's registers where the beat's subblock number is checked (``position + now``), which is what the register held in every cycle in which a beat can be attached. Every port is unchanged cycle for cycle
- with the compare gone, the placement of the two changes above (``make place``, 4 threads) gave ``placed at SS: worst slack -33.6 ps, total negative slack -104.8 ps``. The worst paths were the ripple carries of two increments, ``alloc.drain_line[2]_reg -> alloc.drain_line[33]_reg`` at -33.6 ps through 17 OR gates of ``drain_line + 1``, and ``alloc.head[0]_reg -> alloc.head[30]_reg`` at -19.4 ps through the carry of ``head + lines``. Synthesis had mapped both sums as ripple carries. Changed: ``head + lines``, ``head + lines - 1``, ``distance - lines`` and ``drain_line + 1`` add their low 6 bits and select the upper bits or their step by one, each upper bit flipping where an AND of the bits below it is 1. The sums are the same
- the placement of that change (``make place``, 4 threads) gave ``placed at SS: worst slack -31.4 ps, total negative slack -64.9 ps``, with ``alloc.distance[1]_reg -> alloc.compare_consumed[33]_reg`` at -31.4 ps through the ripple carry of ``distance + lines``, the lines that a wrapped run consumes. Changed: that sum takes the same form, with the increment of ``distance``'s upper bits. The sum is the same
- run AD's sign-off timing at SS (``signoff run`` at 3b57159) had ``alloc.place[74]_reg -> alloc.compare_consumed[32]_reg`` at -0.046 ns, through the 6-bit add of ``lines`` and a ripple of eleven OR3 cells that synthesis built from ``upper_step``'s terms behind its carry, and ``alloc.grant_before[2]_reg -> alloc.distance[34]_reg`` at -0.026 ns through the replay's 35-bit subtract. Changed: the consumed length keeps its upper bits, carry and low bits in CM's registers and takes the step there, and the replay's distance is formed from RD's ``before`` into a register of GR. Placements of the changes for rows R7-1 and R9-1 (``make place``, 12 threads) then led with ``alloc.reduce_pointer[2]_reg -> alloc.grant_header_carry_reg`` (-38.9 ps), the bypass entry's carry, a 24-bit sum behind the allocation queue's select. Changed: the queue forms the carry as the entry is pushed, and GR selects it
- run AE's sign-off timing checks at SS (8ddaa2e) had setup at -0.070 ns on 127 endpoints, every one of the worst behind a 34- or 35-bit sum of two registers (``alloc.compare_drain_direct[3]_reg -> alloc.reduce_room_drain[33]_reg``, ``alloc.pool_end_q[0]_reg -> alloc.grant_before_distance[34]_reg``). Synthesis maps such a sum, flattened with the rest of the block, into a path of about 20 cells, 756 to 844 ps at SS without wires, where the same sum mapped alone takes a path of 11 cells and 478 ps. Changed: the five wide sums of the room and distance compares are instances of ``fce_sum``, which synthesis keeps apart until ABC has mapped it. The synthesized netlist then arrives at ``alloc.compare_release_direct[34]`` in 480.6 ps against 790.1 ps and at ``alloc.reduce_room_drain[33]`` in 579.2 ps against 801.4 ps without wires (OpenSTA at SS). Its worst setup slack without wires, now at the packer's ``tile_header_line``, is +53.6 ps against +40.2 ps. That sum's descriptor input comes through a select, and mapped alone it came out slower (+18.0 ps), so it stays in the block

Synthesis also renamed register arrays whose constant bits it removed, which failed the comparison of the netlist with the RTL. The synthesis script now maps the arrays before flattening (commit af96ebc), and run E's comparison passed.

Faults seen at the ports call for these changes, in both revisions:

- ``HEAD`` read 0 after ``rst_n`` alone, because the allocator resets ``head_line`` with the ``clk`` domain and the first report after the reset carried that 0. Changed: the ``hclk`` side takes ``HEAD`` only from a report of a configured domain
- a pool whose last line is line 2^34 - 1 stalled with lines free, because ``pool_end`` was 34 bits and wrapped to 0, so every run took the wrap. Changed: ``pool_end`` is 35 bits, as ``distance`` already was
- a commit acknowledged just before or during an ``rst_n`` was lost, or ``COMMIT_BUSY`` fell and rose again, because the retake depended on whether the acknowledge's fall or the reset state reached the ``hclk`` side first. A short ``rst_n`` just after a capture could also have the commit taken twice, once from the old request that the ``clk`` side's synchronizer still showed after its reset and once by the retake. An ``rst_n`` in the last two ``hclk`` cycles before ``COMMIT_BUSY`` fell still reached the ``hclk`` side only through the synchronizer of the domain's reset copy, so it was seen after that fall, although ``COMMIT_BUSY`` had read 1 when ``rst_n`` fell. Changed: the ``hclk`` side also sees the reset through an ``hclk`` synchronizer that ``rst_n`` clears at once, a commit that ``COMMIT_BUSY`` still shows when the reset is seen is retaken with a new request after the reset, the ``clk`` side captures after its reset only a request that it has seen low, and an acknowledge counts only after two cycles of a running domain (see Crossings)
- events raised shortly before an ``rst_n`` were lost, because the events gathered since the last report and those of a report in flight were cleared by the ``clk`` domain's reset, and a B transfer or protocol error in the cycle in which ``rst_n`` fell was lost because the units' event flops were reset. Changed: events cross in a handshake of their own that only both resets together clear, the event flops have no reset, and the status report no longer carries events. A flush flag from the ``hclk`` side clears the handshake after power-up for either order of release and a late clock, without a rule on the overlap of the resets (see Crossings)
- the allocator's two compares of ``head`` with ``release`` and the drain pointer were written as ``x - head - 1``, which synthesis maps as a three-input sum without the Kogge-Stone carry tree. After the tree stage (``make cts`` of d35cb5d, 12 threads) ``alloc.head[2]`` to ``alloc.compare_release_direct[33]`` led the setup paths at -112.9 ps after the tree stage's repair, through 25 cells. Changed: both are written ``x + ~head``, the same value as one two-input adder.
- fully cleared tiles behind a waiting header line still slowed the output at 48 pending-write entries (93 cycles of fabric latency) and at 26 entries behind runs of 20 or more, because the bypass queue's 32 entries covered only 49 cycles of latency and short runs. At 26 entries, 20, 32 and 64 fully cleared tiles behind each tile with a one-beat payload gave 0.998, 0.976 and 0.992 beats a cycle, and at 48 entries 4 to 64 gave 0.695 to 0.991 (``test=cleared`` and ``make bench_n48`` on the RTL of 4f20d8e, ``runs/bench.rst``). Changed: the queue holds ``N`` + 11 entries, each with the header line's low 24 bits and their carry in place of the line, 37 bits in place of 46, and its pointers carry a lap bit (see Throughput and pending writes). ``make synth`` of the base revision at a42427b gives 83,498 standard cells and 11,540 um2 (49.0% of the core outside the macros).
- a tile with 8 or more payload lines followed by a long run of fully cleared tiles still slowed the output (design review, row R6-1): at 26 entries 8, 16 and 32 payload lines followed by 48 fully cleared tiles gave 0.966, 0.872 and 0.753 beats a cycle, because header lines left in tile order and the run filled the bypass queue. Changed: a fully cleared tile's header line goes ahead of waiting header lines of other lines, checked against a waiting-line table of ``N`` + 8 entries, WL takes header lines first, and the bypass queue holds 12 entries in both revisions (see Throughput and pending writes). The pool distance's two differences are formed ahead of the head load's select, which run AB's placement put in front of the carry chain (``runs/probe_ab2.rst``), and the bypass entry's carry is formed at RD as a two-input sum. ``make synth`` of the base revision at 79dd656 gives 82,865 standard cells and 11,479 um2 (48.7% of the core outside the macros).
- fully cleared tiles whose header lines agreed with a waiting header line in bits 11 to 0 and differed were held in tile order behind it, because the waiting-line table kept only those bits. Two layers of 4,096 tiles on one 64 bpp surface sent tile by tile in turn (tile ``p`` with 8 to 128 payload lines, then ``p`` + 4,096 and 16 to 64 pairs of fully cleared tiles) gave 0.60 to 0.85 beats a cycle at 26 entries and 0.47 to 0.79 at 48. Changed: the table keeps the bits that a bypass entry keeps (23 to 0, 25 to 0 in the final revision) and finds exactly the equal lines
- behind runs of fully cleared tiles that follow tiles with little payload, a 32-line first superblock left W idle for a few cycles (design review, row R7-1: 0.993 beats a cycle at 24 and 26 entries, 0.997 at 37 and 48). Changed: the bypass queue holds 20 entries


Final revision
--------------

The final revision adds 4x-multisample surfaces, selected tile by tile by ``samples`` = 1 in the descriptor. Its behaviour at the ports, the plane order on the compressor stream, the header lines of a 4x tile and their slots and runs are defined in the interface specification (*Lovosice-FCE interface*, section "Final revision: 4x-multisample surfaces"). The outline, every pin and its place, the two ``l2rtn`` stages, the port slices and ``N`` stay as they are. Both revisions have ``N`` = 26 pending-write entries and the turnaround ``k`` = 3, so both hide a fabric latency of up to 49 cycles (see Throughput and pending writes).

The tile sequencer walks a 4x tile that is not fully cleared four times, once for each sample plane, and each walk, called a plane pass, enters the packer as a tile of its own with the tile's clear flags and the header line of its plane. From the packer on, a plane pass is indistinguishable from a one-sample tile, apart from the ``sample_uniform`` bit in the headers of its fully cleared superblocks and a multisample bit that the packer hands to the allocator with each entry. The packing ring, the hold, the allocator's run and header paths, the slot ring, the header cache, the owner records and the AXI write master therefore work on plane tiles as on one-sample tiles, and a plane's slot is an ordinary slot. The one difference is the waiting-line table, which compares the header line of a fully cleared tile taken ahead in full where either line belongs to a 4x tile (*Allocator pipeline*, section "Final revision"). A fully cleared 4x tile takes one sequencer cycle and leaves as one header line, as a fully cleared one-sample tile does.

Plane passes
~~~~~~~~~~~~

A 4x tile stays at the head of the tile queue until its plane 3 pass enters, and only then is it taken from the queue. The sequencer keeps a plane count, the number of the pass that walks or is due next, which is 0 between tiles. The count moves from ``p`` to ``p + 1`` with the last chunk of pass ``p`` and back to 0 with the last chunk of pass 3.

A fully cleared superblock takes no sequencer step, in a plane pass as in a one-sample tile. The walk goes from the last chunk of one partly cleared superblock straight to the next partly cleared one, and a pass ends with the last chunk of its last partly cleared superblock, also where superblocks after it are fully cleared. The headers of fully cleared superblocks are formed by the synthesizer when the packer hands the superblock on to the allocator, from the clear flags in the pass's tile record, so they belong to the pass that pushed the record whichever pass walks at that time. A 4x tile whose four superblocks are all fully cleared has no pass and enters as a fully cleared tile.

A plane pass enters under the same conditions as a tile, with one exception: passes 1 to 3 do not wait for a configuration update. A configuration update is accepted only while no tile is active and the plane count is 0, or after a protocol error as in the base revision, so that a commit still completes when a protocol error stops a 4x tile between its planes. If a pass waited for the update while the update waited for the end of the tile, neither would move. Each pass pushes a tile record to the packer with the header line ``header_base + 4 * tile + p``, formed by the sequencer's existing 34-bit add with its second operand selected by the sample count, and with a multisample bit. The beat check compares ``cmp_plane`` with the plane count beside the compare of ``cmp_sub``, and like that compare it acts on the edge after the beat is taken.

A pass enters in the cycle of the previous pass's last chunk whenever the packer has a free tile record, as the next tile would. The four tile records of the packer then hold up to four plane tiles, and the hold and its waivers act on them as on tiles.

The packer passes the record's multisample bit to the synthesizer with each header, and the synthesizer sets ``sample_uniform`` in the header of a fully cleared superblock of a multisample record. The constant payloads of cleared subblocks are the same in every plane, so the synthesizer's payload path does not change.

Plane check at the port
~~~~~~~~~~~~~~~~~~~~~~~

The compressor port keeps the base revision's check of ``cmp_plane`` while no 4x tile is in flight. A count of 4x tiles in flight (7 bits, up to 66) rises when the tile buffer's forward register passes a 4x descriptor to the tile queue and falls with the last chunk of a tile's plane 3 pass. The forward register of the compressor port carries the beat's two plane bits, and the port check flags a beat in it whose ``cmp_plane`` is not 0 while the count is 0 and the tile buffer's forward register holds no 4x descriptor. That check reads only registers, so it acts at edge ``t + 1`` for a beat transferred at edge ``t``, as in the base revision. A beat of a 4x tile can never be flagged by it, because its tile's descriptor is transferred no later than the beat and is then in the forward register, the tile queue or the sequencer. While a 4x tile is in flight, a nonzero ``cmp_plane`` in a one-sample tile is left to the sequencer's plane compare, which detects it by ``t + D`` (interface specification, section "Protocol errors" of the final revision). On a stream of one-sample tiles the count stays 0, and every port, including the detection of protocol errors, behaves cycle for cycle as in the base revision.

Units and storage
~~~~~~~~~~~~~~~~~

The final revision adds no macro and no macro row. Plane slots are rows of the existing 256 rows of the header cache and the owner records, and ``sample_uniform`` is bit 58 of the 128-bit header word that the header cache already stores.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - unit
     - change
     - flops added
     - macro bits
   * - ``fce_tile_queue``
     - accepts ``samples`` = 1, keeps the sample count in the forward register, in bit 30 of the field memory's word, which is written as 0 in the base revision, and in the five registers of the queue head, and keeps the count of 4x tiles in flight
     - 13
     - none
   * - ``fce_payload_queue``
     - keeps the plane with each beat, in the forward register and in a sideband widened from 12 to 14 bits in the 128 entries, the read register and the four registers of the queue head, and gates the port check of ``cmp_plane`` with the count of 4x tiles
     - 268
     - none
   * - ``fce_tile_seq``
     - plane count, plane passes, the header line of each pass, the plane compare, the configuration update held to the end of a 4x tile
     - 2
     - none
   * - ``fce_packer``
     - a multisample bit in each of the four tile records, and ``sample_uniform`` in the entry register to the allocator
     - 5
     - none
   * - ``fce_synth``
     - ``sample_uniform``
     - 0
     - none
   * - ``fce_alloc``
     - the bypass queue's entries and the waiting-line table's 34 entries hold 26 low bits of the header line, 2 more than in the base revision. ``sample_uniform`` is 0 in every header of the base revision, so its synthesis removes that bit's flops, which return: 8 in the allocation queue, 1 in the grant registers, 20 in the bypass queue and 1 in its head register
     - 138
     - none
   * - ``fce_hdr_cache``
     - none. ``sample_uniform`` returns in the four banks' write registers
     - 4
     - none
   * - ``fce_axi_wr``
     - none
     - 0
     - none
   * - total
     -
     - 430
     - none

The ``fce_alloc`` row and the total are counted from the RTL at 8ddaa2e, where the other rows come from the units' synthesis reports of earlier commits. The added flops join the ``clk`` chains, about 95 a chain.

Area
~~~~

``make final_floorplan`` at 8ddaa2e gives 82,401 cells with the macros and 11,708.6 um2 of standard cells, 49.7% of the core outside the macros (38,497 - 14,934 = 23,563 um2), against 11,487.7 um2 (48.8%) for the base revision. The units table above gives the added flops. At 19134f6, before both revisions compared the waiting-line table's lines in full and gated the payload queue's sideband entries, the final revision gave 11,885.4 um2 (50.4%).

The requirements give 52,000 cells for the final revision, a trial estimate like their 48,000 for the base revision. Scaled by the base netlist's ratio (52,000 x 80,143 / 48,000) it is about 87,000 cells and 51.1%. That figure is the requirements' and not an estimate of this design. The plane slots reuse the slot ring, the header cache and the owner records and add no storage, so the final revision lands at 49.7%, below the requirements' 52%. No logic is added to reach a size.

Throughput
~~~~~~~~~~

Both revisions write one W beat a cycle on any stream of tiles whose compressor payloads are whole beats, with every AXI ready at 1 and the fabric latency ``L`` at most ``2N - k`` = 49 cycles, and take two cycles a fully cleared tile. In the final revision the stream may mix one-sample and 4x tiles in any order. Each stage below is at least as fast as W on every such tile. Runs of fully cleared tiles of any length behind tiles with any number of payload lines are covered, as in the base revision (see Throughput and pending writes).

- Sequencer and packer. A fully cleared superblock takes no sequencer cycle, and a cleared run that ends at an uncleared subblock takes that subblock's first beat in the same cycle while the merge register holds at most 32 bytes. A partly cleared superblock then takes no more cycles than its output beats, apart from the padding cycles of the section "Packer", and each tile's header line adds two W beats that the fill does not write. This derivation does not bound the padding cycles of a tile. Streams of whole-beat tiles with random, clustered, alternating and sparse clear flags at 32 and 64 bpp, without fully cleared tiles between them, keep one beat a cycle in the testbench on the base revision's RTL at 49 cycles. A plane pass enters in the cycle of the previous pass's last chunk and never waits for the tile queue, because its tile stands at the queue's head, nor for a configuration update. The chunk stream of a 4x tile is therefore the one that four one-sample tiles with the same clear flags and the plane payloads would give, and every unit behind the sequencer sees a one-sample stream.
- Hand-off to the allocator and run path. Both take one entry a cycle, four for a tile or plane tile with a payload and one for a fully cleared tile. In the cycle after a tile's last entry leaves, the packer holds three tile records, the waiver on full records lapses, and a superblock 0 with payload that is still in its hold waits for that cycle. A tile or plane tile with a payload can therefore take five cycles to hand on. With whole-beat payloads a partly cleared superblock packs into two lines or more (15 cleared subblocks and one 32-byte payload give 92 bytes at 4-byte constants and 152 at 8-byte ones), so such a tile writes at least six W beats, four of payload and its header line. A fully cleared tile takes one cycle for its two W beats.
- Pending writes. Every run line and header line, of a plane tile as of a one-sample tile, is one line write of two beats, so the 26 entries carry one write every two cycles while ``L`` is at most 49 cycles. The bench runs at 49 cycles and at the requirements' 48.
- Slots. A tile or plane tile with a payload holds its slot while its payload waits in the packing ring and for about ``2L + 15`` cycles after its last payload write, so at most about 156 slots are in use at ``L`` = 49, below 256 (*Allocator pipeline*, section "Final revision"). Fully cleared tiles take no slot.
- A fully cleared 4x tile is one sequencer cycle, one allocation entry, one bypass grant and one header line of two W beats, as a fully cleared one-sample tile is, so a stream of them takes two cycles a tile.

The rate holds only with whole-beat payloads. The last beat of a payload under a whole beat takes a sequencer cycle for less than a beat of output, so the fill falls behind W where such beats are common. A stream of one-sample tiles at 32 bpp with random clear flags and payloads of 1 to 128 bytes gives 0.886 beats a cycle in the testbench on the base revision's RTL at 49 cycles, against 1.000 with whole-beat payloads and the same flags. Short payloads also let a partly cleared superblock pack into one line, and a tile or plane tile whose only partly cleared superblock is such a superblock 0 writes four W beats for five cycles of hand-off. A stream of such one-sample tiles at 32 bpp, each with one 4-byte payload in subblock 15 and three fully cleared superblocks, gives 0.80 beats a cycle, while the same stream with the one-line superblock in superblock 3 gives 1.00, both from the 100th W beat to the 100th from the end. A 4x tile of that shape hands on four such plane tiles and runs at the same 0.80. Such streams are measured, and not held to one beat a cycle (design review, row F-2).

Decisions
~~~~~~~~~

The requirements leave these points open, and the final revision takes the choice below, which users of such a block can be expected to make.

- The planes of a 4x tile are sent one after the other, each in subblock order. Each plane then packs as a one-sample tile, whereas interleaved planes would need four merge registers and four open runs at once.
- One descriptor and one clear-flag word serve all four samples, a flag clears the subblock in every sample, and a cleared subblock's constant payload is the same in every plane.
- Plane ``p`` of tile ``t`` has its header line at ``header_base + 4t + p``, so a surface used for 4x tiles needs four header lines a tile and no new register.
- A fully cleared 4x tile writes only line ``4t``. In a 4x tile with a payload, the sample-uniform header of a fully cleared superblock is repeated in all four plane lines, so that every line written is whole and a reader of any plane line can decode it alone.
- A plane slot belongs to one plane of one tile and is shared by its four superblocks, as a one-sample tile's slot is. The four plane slots of a tile are taken one at a time, so a slot shortage stalls the tile between planes instead of before its first plane.
- A plane's header line waits for the payload responses of its own plane only. The earlier planes' responses have come before it, through the tile order of header lines.
- A 4x tile keeps one configuration for all its planes, and ``release`` applies at once, also between planes.
- A nonzero ``cmp_plane`` is flagged at the port while no 4x tile is in flight, as in the base revision. While one is, the port cannot tell which tile a beat belongs to, and the sequencer's plane compare finds it.
- After ``rst_n`` the block expects the west sources to start at a tile boundary.
- One-sample and 4x tiles may be mixed in any order, also on one surface descriptor. Where their header lines coincide, tile order decides.

Verification of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model adds the sample count to its tile, a payload for each plane of each uncleared subblock, and the plane order of beats. For a 4x tile it forms the plane runs in allocation order and the four plane lines, or the one sample-uniform line of a fully cleared 4x tile, and the header value gains ``sample_uniform``. It gives the detection bound ``D`` of each stream error from the sequencer's cycles, and the count of 4x tiles in flight that decides where a nonzero ``cmp_plane`` is detected. Its image of memory keeps the three upper lines of a 4x tile that a later fully cleared tile does not write. The Murphi models' changes are in *Allocator pipeline*, section "Final revision".

Every bench run of the base revision is kept and its one-sample cases pass unchanged on the final revision's RTL, except the case of ``test=protocol`` with ``samples`` = 1, which is no longer an error. The runs below are added, or extended where they carry a base run's name. Each runs at ``L = 2N - k`` = 49 cycles, and ``test=workload``, ``test=workload_4x`` and the turnaround case run again at 48. Each checks memory against the reference model and that no AW goes to a line with a pending write.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - run
     - stimulus
     - expected
   * - ``test=workload``
     - one-sample and 4x tiles mixed over the four surfaces, with no, all, alternating, clustered and random clear flags, whole-beat payloads, every AXI ready at 1
     - ``FIGURE beats_per_cycle`` at least 1.0 over a steady window of at least 2,000 cycles
   * - ``test=workload_4x``
     - 4x tiles only, with the same clear-flag patterns, and runs of tiles whose only partly cleared superblock holds 15 cleared subblocks and one 32-byte payload in its last subblock, at 32 and 64 bpp, with that superblock first and last in the tile
     - ``FIGURE beats_per_cycle`` at least 1.0 over at least 2,000 cycles
   * - ``test=one_line``
     - one-sample tiles, then 4x tiles, each with one 4-byte payload in subblock 15 and three fully cleared superblocks, and the same with the payload in subblock 63
     - the rate measured and printed for each, not held to 1.0, and memory as the model gives it
   * - ``test=cleared``
     - at least 352 fully cleared tiles, one-sample and 4x alternating
     - ``FIGURE cleared_tile_cycles`` at most 2.0 over at least 256 tiles after the first 96
   * - ``test=cleared_4x``
     - a 4x tile with a payload, then at least 352 fully cleared 4x tiles, the first of which wait in the bypass queue behind its plane lines
     - ``FIGURE cleared_tile_cycles`` at most 2.0 over at least 256 tiles after the first 96
   * - ``test=planes``
     - 4x tiles with plane payloads of 1 to 128 bytes and random clear flags, tiles with superblock 3 fully cleared and with superblocks 1 to 3 fully cleared, payload responses delayed and reordered across IDs
     - every plane line's AW after the last payload B of its plane, plane lines in plane order, the sample-uniform headers of the fully cleared superblocks in all four plane lines
   * - ``test=plane_pool``
     - pool exhaustion in mid-superblock: a pool sized so that the plane 2 run of a 4x tile's only partly cleared superblock does not fit, ``release`` committed during the stall, repeated with the shortage at each plane, and a pool of 544 lines released tile by tile under 4x tiles of 16 runs of 32 lines
     - ``POOL_STALL`` set, the earlier planes' lines written during the stall, ``HEAD`` after the last granted run, the tile completed after the release
   * - ``test=plane_slots``
     - one tile's header response held while later 4x tiles are sent until the slot ring reaches the held slot, with the held slot placed so that the stall falls before each of planes 0 to 3
     - ``POOL_STALL`` set until the response, then every line written
   * - ``test=rewrite_4x``
     - at one tile position a 4x tile with a payload, a fully cleared 4x tile and another 4x tile with a payload, and a one-sample tile whose header line is one of those plane lines, header responses reordered
     - one pending write a line, each line ending with the latest tile that wrote it, the upper three lines kept behind the fully cleared 4x tile
   * - ``test=protocol``
     - the base cases unchanged, including a nonzero ``cmp_plane`` in a one-sample tile with no 4x tile in flight. Besides them, ``samples`` = 2 and 3, a plane skipped, a plane 1 beat before the last plane 0 payload, a nonzero ``cmp_plane`` in a one-sample tile behind a 4x tile, a nonzero ``cmp_plane`` in a one-sample tile whose beat is transferred at the edge of a 4x descriptor of a later tile, a stream error behind constant-payload chunks of an earlier superblock (at 64 bpp, subblock 0 one beat and subblocks 1 to 15 cleared, the error on subblock 16) in a one-sample tile and in plane 0 and plane 2 of a 4x tile, and a legal 4x tile
     - ``EVENTS.PROTOCOL`` and ``HALTED`` at ``t + 1`` for port errors and by ``t + D`` as the model gives it for stream errors, the readies at 0 from the next edge, and no error on the legal tile
   * - ``test=config_planes``
     - a commit that changes the 4x tile's surface arriving during each of its four planes
     - all four plane lines with the old descriptor, the next tile with the new one, the commit acknowledged
   * - ``test=reset_main``
     - ``rst_n`` alone in mid-traffic on a 4x surface, once in each of planes 0 to 3, in a cycle with ``tb_valid``, ``cmp_valid`` and ``axi_bvalid`` high; after the commit with ``LOAD_HEAD``, a 4x descriptor and its first plane 0 beat offered from the first ``clk`` cycle after the reset ends
     - no transfer on the edge after ``rst_n`` falls, both transfers on the first edge that the readies allow, the new tile's four lines correct, ``l2rtn_out`` unchanged through the reset
   * - ``test=reset_ahb``
     - ``hresetn`` alone in mid-traffic on a 4x surface with a commit outstanding, once while ``STATUS.COMMIT_BUSY`` is 1 and once after it has fallen, and an AHB write and read-back in the first ``hclk`` cycle after ``hresetn`` rises
     - the 4x tile's four lines with the configuration it took. After the boundary that follows plane 3, the committed values where the ``clk`` side captured the request before ``hresetn`` fell, as the model decides from the edge of that capture, and no change otherwise. After ``COMMIT_BUSY`` has fallen, the committed values. The write and read-back correct

Each counterexample that the Murphi models give becomes a bench case as well (*Allocator pipeline*, section "Bench cases of the final revision").

Sign-off takes at most 12 runs of a bench, so the final revision's bench list names each base run with ``+multisample``, which appends the final revision's cases of the same kind to the base cases. A power-on reset of both domains separates two cases of one run, each case keeps a watchdog of its own, and the fabric latency returns to 49 cycles at each reset unless the case sets another. The power figures take their activity from the one-sample case at the start of the first run, as in the base revision.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - cases, in order
   * - ``test=workload +multisample``
     - ``workload`` with one-sample tiles, then with one-sample and 4x tiles at 49 and at 48 cycles
   * - ``test=workload_4x +multisample``
     - ``workload_4x`` at 49 and at 48 cycles
   * - ``test=cleared +multisample``
     - ``cleared`` with one-sample tiles and with alternating tiles, the runs of 8 and of 12 fully cleared tiles behind one-line superblocks, ``cleared_4x``
   * - ``test=backpressure``
     - the base run
   * - ``test=pool +multisample``
     - ``pool``, ``plane_pool``, ``plane_runs``
   * - ``test=rewrite +multisample``
     - ``rewrite``, ``rewrite_4x``
   * - ``test=superblock_gaps +multisample``
     - ``superblock_gaps`` at 49 and at 48 cycles, ``one_line``, ``plane_shapes``
   * - ``test=responses +multisample``
     - ``responses``, ``planes``
   * - ``test=resets +multisample``
     - ``reset_main`` and ``reset_ahb``, each with its 4x rounds, then ``config_planes``
   * - ``test=protocol +multisample``
     - ``protocol`` with the cases of the final revision, ``registers``
   * - ``test=overlap +multisample``
     - ``overlap``, ``random``
   * - ``test=plane_slots``
     - ``plane_slots``, then the slot cases of the plane models
