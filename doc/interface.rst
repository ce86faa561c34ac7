Lovosice-FCE interface
======================

Lovosice-FCE takes one tile at a time from the tile buffer and the payloads of its uncleared subblocks from the compressor, builds the compressed surface in memory over an AXI4 write port, and is configured over an AHB-Lite slave port. This document gives what is seen at the ports and in the registers. Everything that a testbench needs to predict the block's output is stated here, and where two requests can meet on one address or resource, the outcome is given or the order is stated to be free.

Terms
-----

A tile is 32x32 pixels. It is divided into 64 subblocks of 4x4 pixels, numbered 0 to 63, and into four superblocks of 16x16 pixels. Subblock ``n`` belongs to superblock ``n / 16``, and ``n % 16`` is its index within the superblock. A beat is 32 bytes, a line is 64 bytes, and a line address is bits 39:6 of a byte address. ``N`` is the parameter ``PENDING_ENTRIES`` of the top, 24 to 48, and is 26.

Ports
-----

The AHB port and ``hresetn`` are synchronous to ``hclk``, ``rst_n`` is asynchronous, and every other port is synchronous to ``clk`` (the scan ports to the clock of their chain, see Scan). ``clk`` and ``hclk`` are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - main clock, 1.067 GHz (937 ps)
   * - ``rst_n``
     - in
     - 1
     - main reset, active low, asserted and released asynchronously; also the AXI port's ARESETn
   * - ``hclk``
     - in
     - 1
     - AHB clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, released on a rising ``hclk`` edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - scan chain inputs and outputs
   * - ``tb_valid``, ``tb_ready``
     - in, out
     - 1, 1
     - tile buffer handshake
   * - ``tb_desc``
     - in
     - 64
     - tile descriptor
   * - ``tb_clear``
     - in
     - 64
     - clear flags, bit ``n`` for subblock ``n``
   * - ``cmp_valid``, ``cmp_ready``
     - in, out
     - 1, 1
     - compressor handshake
   * - ``cmp_data``
     - in
     - 256
     - payload bytes, byte ``i`` on bits ``8i+7:8i``
   * - ``cmp_bytes``
     - in
     - 6
     - valid bytes in this beat, 1 to 32, from byte 0 up
   * - ``cmp_sub``
     - in
     - 6
     - subblock number of the payload
   * - ``cmp_plane``
     - in
     - 2
     - sample plane, 0 in this revision
   * - ``cmp_eop``
     - in
     - 1
     - last beat of the payload
   * - ``axi_aw*``
     - out, ``axi_awready`` in
     - 73 in all
     - AXI4 write address channel: ``awid[5:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``, ``awqos[3:0]``
   * - ``axi_w*``
     - out, ``axi_wready`` in
     - 291 in all
     - AXI4 write data channel: ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
   * - ``axi_b*``
     - in, ``axi_bready`` out
     - 10 in all
     - AXI4 write response channel: ``bid[5:0]``, ``bresp[1:0]``
   * - ``ahb_*``
     - in
     - 80 in all
     - AHB-Lite slave inputs: ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_*``
     - out
     - 35 in all
     - ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``ahb_irq``
   * - ``l2rtn_in``, ``l2rtn_out``
     - in, out
     - 552, 552
     - neighbour's L2 read return bus, passed through

Every valid/ready pair follows the AXI rules: a transfer takes place on a rising ``clk`` edge where both are 1, a valid once raised stays raised with its data stable until the transfer, and a ready may wait for valid.

Handshakes
----------

The ready and valid outputs of the tile buffer, compressor and AXI interfaces (``tb_ready``, ``cmp_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready``) are each a register followed by a reset gate, and none of them depends on an input in the same cycle. The gate forces the output to 0 while ``rst_n`` is 0 (see Resets). ``ahb_hreadyout`` is not gated by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - output
     - value in the cycle after a rising ``clk`` edge ``e``
   * - ``tb_ready``
     - 1 when the ``clk`` domain is out of reset and configured, no protocol error has been detected up to and including ``e``, and ``T + R < 64``. ``T`` is the number of tiles transferred before ``e`` whose read from the tile queue's memory has not started before ``e``, and ``R`` is ``tb_ready`` in the cycle before ``e``
   * - ``cmp_ready``
     - the same for the payload queue, with beats in place of tiles and ``T + R < 128``
   * - ``axi_awvalid``
     - 1 while a write waits in the AW output register (below)
   * - ``axi_wvalid``
     - 1 while a beat waits in the W output register
   * - ``axi_bready``
     - 1 whenever the ``clk`` domain is out of reset

``T`` counts the tiles in the port register and in the queue's memory. The memory read is the block's own, and the condition keeps ``tb_ready`` at 1 while at most 62 tiles wait for it, so a tile buffer that sends one tile a cycle is never held off by a queue that is read one tile a cycle. The same holds for the compressor with at most 126 beats.

A tile or beat transferred at edge ``t`` is in the port register until edge ``t + 1``, which writes it into its queue. This cycle is part of every latency from a west transfer to the block's outputs, and of the detection times under Protocol errors.

The write address channel has an output register and one entry behind it. A write enters this slice at the edge at which it takes its pending-write entry (see Pending writes). It enters the output register at that edge when the register is empty or its write is transferred at that edge, and otherwise the entry behind it. A transfer at edge ``e`` with a write waiting behind moves that write into the output register at ``e``, so ``axi_awvalid`` stays 1. The block launches no further write while the entry behind is full, and decides this from registers. With ``axi_awready`` at 1 a write can be transferred every cycle, at the edge after it entered the slice. With ``axi_awready`` at 0, up to two writes wait, each with its entry taken.

The write data channel has an output register with a queue of four beats ahead of it. A beat is transferred at the earliest at the edge after it lands, and beats follow in AW order.

Tile descriptor
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - ``surface``
     - surface descriptor 0 to 3
   * - 3:2
     - ``samples``
     - 0: one sample. 1: four samples, reserved for the multisample revision. 2, 3: reserved
   * - 7:4
     - reserved
     - 0
   * - 31:8
     - ``tile``
     - tile number within the surface
   * - 63:32
     - reserved
     - 0

The tile's header line address is ``header_base + tile`` modulo 2^34, where ``header_base`` is the surface descriptor's header base in lines. A descriptor with a nonzero reserved field or ``samples`` other than 0 is a protocol error.

Compressor stream
-----------------

The compressor sends one payload for each subblock of each tile whose clear flag is 0, in increasing subblock number, tile after tile in the order of the tile buffer's transfers. A fully cleared tile has no payload. A payload is 1 to 128 bytes in 1 to 4 beats. Every beat but the last carries 32 bytes, and the last has ``cmp_eop`` = 1. ``cmp_sub`` carries the subblock number on every beat.

These rules hold between the two west ports:

- A tile's tile-buffer transfer takes place no later than the first beat of its first payload.
- Neither source waits for the other: the tile buffer may run up to 64 tiles ahead, and the compressor may send any payloads that those rules allow.

Each of the following is a protocol error: a beat with ``cmp_plane`` other than 0; ``cmp_bytes`` of 0 or over 32; a beat without ``cmp_eop`` that carries fewer than 32 bytes; a fifth beat of one payload; a ``cmp_sub``, on any beat, other than the subblock whose payload is due.

Protocol errors
---------------

A protocol error sets ``EVENTS.PROTOCOL`` and ``STATUS.HALTED``. Errors of a single beat or descriptor, and a fifth beat of one payload, are detected in the port register, one edge after their transfer. The order errors of the compressor stream are detected when the tile sequencer reaches the beat, which can be up to 128 beats later. The edge of detection loads ``tb_ready`` and ``cmp_ready`` with 0, and they stay 0 until ``rst_n`` is asserted, so the last transfer on either west port can take place at that edge. Output already queued may still be written, and no result of the offending tile is defined.

A single-beat or descriptor error transferred at edge ``t`` is detected at edge ``t + 1``. With both queues empty before the offending tile, no tile record of an older tile left in the packer and no output stalled, a stream error of a beat transferred at edge ``t`` is detected by edge ``t + D``, with ``D = 5 + A + C``. The bound follows the beat edge by edge:

.. list-table::
   :header-rows: 1

   * - edge
     - the beat
   * - ``t``
     - lands in the compressor port's forward register
   * - ``t + 1`` to ``t + 4``
     - is written into the payload queue, read, lands and reaches the queue head, where the sequencer can take it from ``t + 4`` on
   * - ``t + 5 + A + C`` at the latest
     - has been taken, and its compare has set ``EVENTS.PROTOCOL`` and ``STATUS.HALTED`` and cleared both readies

``A`` is the number of beats of the tile ahead of the beat, since the sequencer takes at most one beat a cycle. ``C`` is the number of cycles of the sequencer's walk of the tile, up to the beat, in which it takes no beat: the cycle in which the tile enters, each chunk of constant payload alone (a cleared run of up to 32 bytes, or 4 subblocks at 64 bpp, that does not take a beat with it), and each padding cycle of its own. A fully cleared superblock takes no cycle. The tile's descriptor is transferred no later than its first beat and passes a forward register and a queue of the same depth, so the tile enters by the cycle in which its first beat could be taken. For example, with both queues empty and no output stalled, a tile whose first beat (subblock 0 uncleared) carries ``cmp_sub`` = 1 at edge ``t`` has ``A`` = 0 and ``C`` = 1, and the error is detected at ``t + 6``. The reference model counts ``C`` for every beat.

Surfaces and constant payloads
------------------------------

Each of the four surface descriptors gives a format, a header base and a 64-bit clear color. The constant payload of a cleared subblock is the clear color's low bits, repeated:

.. list-table::
   :header-rows: 1

   * - format
     - code
     - constant payload
   * - 8 bits per pixel
     - 0
     - 4 bytes, ``color[7:0]`` four times
   * - 16 bits per pixel
     - 1
     - 4 bytes, ``color[15:0]`` twice
   * - 32 bits per pixel
     - 2
     - 4 bytes, ``color[31:0]``
   * - 64 bits per pixel
     - 3
     - 8 bytes, ``color[63:0]``

Multi-byte values are little-endian throughout: byte 0 of a constant payload is ``color[7:0]``.

Superblock payload
------------------

A superblock whose 16 clear flags are all 1 is fully cleared and has no payload. Any other superblock's payload is the concatenation, for subblocks 0 to 15 of the superblock in order, of the constant payload of a cleared subblock or the compressor's payload bytes of an uncleared one (its beats in order, bytes 0 to ``cmp_bytes`` - 1 of each). It is padded with zero bytes to a whole number of lines, ``lines`` = 1 to 32. It is written to the ``lines`` consecutive lines of a run that the allocator takes from the pool, so that byte ``j`` of the payload lands at byte address ``64 * run_start + j``.

Headers
-------

Every superblock has a 16-byte header. A tile's four headers form its header line, superblock ``s`` at bytes ``16s`` to ``16s + 15``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 33:0
     - ``payload_line``
     - first line of the run, 0 if fully cleared
   * - 38:34
     - ``lines_minus_one``
     - ``lines`` - 1, 0 if fully cleared
   * - 39
     - ``all_cleared``
     - 1 if the superblock is fully cleared
   * - 55:40
     - ``cleared_mask``
     - the superblock's 16 clear flags, bit ``i`` for subblock ``i``
   * - 57:56
     - ``format``
     - the surface's format
   * - 58
     - ``sample_uniform``
     - 0 in this revision
   * - 63:59
     - reserved
     - 0
   * - 127:64
     - ``color``
     - the surface's clear color

A tile takes the surface descriptor, and so its format, color and header line address, that is in force when it enters the tile sequencer (see Configuration).

Pool and allocation
-------------------

Payload runs come from a pool of ``pool_size`` lines starting at line ``pool_base``, used as a ring. The allocator keeps the pool pointer ``head``. Software gives the release pointer ``release``: the lines from ``release`` up to, and not including, ``head`` (around the ring) are live, and every other line is free. The pool holds no live line when ``release`` = ``head``. With ``free = (release - head - 1) mod pool_size``, one line always stays unused, so that full and empty differ.

Superblocks are allocated in order, tile after tile, once each superblock's payload is complete. A run of ``lines`` = L:

- starts at ``head`` if ``head + L <= pool_base + pool_size``, and needs ``L <= free``. ``head`` then becomes ``head + L``, or ``pool_base`` where that equals the pool's end.
- Otherwise starts at ``pool_base``, and needs ``pool_base + pool_size - head + L <= free``, since the lines skipped at the pool's end count as used. ``head`` then becomes ``pool_base + L``.

A run also needs a free slot (below) for the first superblock of its tile, waits while any pending write (below) is to one of its lines, and waits while one of its lines belongs to an earlier run whose writes have not all been sent (this shows only as timing). Header lines must lie outside the pool, which the block does not check. While a run waits for ``release`` to make room or for a slot, ``EVENTS.POOL_EMPTY`` is set when such a wait begins. The wait stops the tile sequencer and, through the queues, ``tb_ready`` and ``cmp_ready``. It ends as soon as a new ``release`` is committed, also in the middle of a tile. ``STATUS.POOL_STALL`` rises when such a wait begins and falls when the waiting run or slot is granted, which can come after the release, once a pending write to one of the run's lines has its response.

Slots
-----

Each tile in flight holds a slot, one of 256, from the allocation of its first superblock until the response to its header line write. A slot holds the tile's four headers in the header cache and the four runs' first lines in the owner records. A fully cleared tile takes no slot. Its header line waits in the block's own queue until it is written, and a wait for room in that queue sets neither ``STATUS.POOL_STALL`` nor ``EVENTS.POOL_EMPTY``.

AXI writes
----------

Every write is one line: ``awlen`` = 1, ``awsize`` = 5, ``awburst`` = INCR, ``awaddr`` line-aligned, two beats with ``wstrb`` all ones and ``wlast`` on the second. The other attributes are constant: ``awlock`` = 0, ``awcache`` = 0011, ``awprot`` = 000, ``awqos`` = 0000. ``axi_bready`` is 1 whenever the ``clk`` domain is out of reset.

A superblock's payload lines are written in increasing address order, and superblocks in allocation order. A tile's header line is written, its AW transfer and both W beats, only after every payload write of the tile has its response. The header lines of tiles with payload are written in tile order, and so are those of fully cleared tiles. A fully cleared tile's header line may be written before the payload writes and the header lines of earlier tiles with payload. It waits for the header line of such a tile only where that line is equal to its own, so that two writes to one header line are always in tile order. It may also keep tile order in three more cases: behind a fully cleared tile that waits for an equal line, until that one leaves, where a later tile with payload and the same header line has been allocated first, and while more than ``N`` + 8 tiles with payload wait for their header lines. Payload writes of later tiles may go before an earlier tile's header line. W beats follow the order of the AW transfers. A write's W beats may go before, with or after its AW transfer.

Pending writes
--------------

The pending-write table has ``N`` = 26 entries. An entry is taken when its write enters the AW slice (see Handshakes), one edge or more before the write's AW transfer, and carries the write's line address, its slot and its ID, ``awid`` = the entry number (0 to 25). It is freed by the B transfer with that ID, whatever ``bresp`` says. A write that waits in the slice for ``axi_awready`` holds its entry, so no other write to its line is launched while it waits. No AW is sent to a line that has a pending write: a run waits while any of its lines is pending, and a header line write waits while its line is pending. This holds even where software released those lines early, and because the fabric may complete writes with different IDs out of order.

An entry freed by a B transfer at clock edge ``t`` is taken again at edge ``t + 2`` at the earliest, by a write that enters the empty AW slice, and that write's AW transfer is at edge ``t + 3`` at the earliest (the turnaround ``k`` = 3). With every entry busy and a fabric latency of ``L`` cycles from the AW transfer to the B transfer, the block sends one write every two cycles, and so one beat a cycle, when ``L <= 2N - 3``, which is 49 cycles.

Write responses
---------------

Responses may arrive in any order. OKAY and EXOKAY are success. SLVERR and DECERR set ``EVENTS.AXI_ERROR``. The entry is freed as usual and the tile goes on, its header line still written. A response whose ID has no entry in use (including IDs of ``N`` and above) is accepted, sets ``EVENTS.UNKNOWN_ID`` and changes nothing else. A response is matched against the entries in use at the edge after its B transfer, so a response at the edge at which a write takes that entry answers that write.

Throughput
----------

With the fabric latency at most ``2N - 3`` cycles, every AXI ready at 1, and a tile stream whose compressor payloads are whole beats, the block writes one W beat every cycle. A stream of fully cleared tiles takes two cycles a tile, its header line's two beats. At a fabric latency of exactly ``2N - 3`` cycles every pending-write entry is in use and is taken again exactly ``2N`` cycles after its previous AW transfer, so the AW transfers repeat the pattern of the ``N`` before them. The two cycles a tile then hold for AW transfers over whole periods of ``2N`` cycles, and a window of another length can be a few cycles longer while W stays busy. A header line goes to AW before any payload line that waits with it, so the payload lines of an earlier tile that wait behind a run of fully cleared tiles share W with the run, whose header lines are then more than two cycles apart while W stays busy. The rates hold for tiles with any number of payload lines and for runs of fully cleared tiles of any length. They hold for streams in which no tile has the header line of an earlier tile whose header line is not yet written or still pending, since such a tile waits for that write (see AXI writes).

Registers
---------

Registers are 32 bits at word addresses ``haddr[7:0]``. Bits 31:8 of ``haddr`` are not decoded. Every transfer completes with OKAY. Reads have no wait state, and a write's data is taken in the cycle after its address. A write of ``hsize`` byte or halfword writes only its own byte lanes. Unmapped addresses read 0 and ignore writes. Reserved bits read 0. Address fields of 40 bits are split into a low register holding bits 31:6 (bits 5:0 read 0) and a high register holding bits 39:32 in its bits 7:0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00 + 0x20 s
     - ``SURFACE_HEADER_LO`` s
     - RW
     - header base address bits 31:6, surface s = 0 to 3
   * - 0x04 + 0x20 s
     - ``SURFACE_HEADER_HI`` s
     - RW
     - header base address bits 39:32
   * - 0x08 + 0x20 s
     - ``SURFACE_FORMAT`` s
     - RW
     - bits 1:0 format
   * - 0x0C + 0x20 s
     - ``SURFACE_COLOR_LO`` s
     - RW
     - clear color bits 31:0
   * - 0x10 + 0x20 s
     - ``SURFACE_COLOR_HI`` s
     - RW
     - clear color bits 63:32
   * - 0x80, 0x84
     - ``POOL_BASE_LO``, ``_HI``
     - RW
     - pool base address
   * - 0x88, 0x8C
     - ``POOL_SIZE_LO``, ``_HI``
     - RW
     - pool size in bytes, a multiple of 64 and at least 64 lines (4 KB)
   * - 0x90, 0x94
     - ``POOL_HEAD_LO``, ``_HI``
     - RW
     - pool pointer to load
   * - 0x98, 0x9C
     - ``POOL_RELEASE_LO``, ``_HI``
     - RW
     - release pointer
   * - 0xA0
     - ``COMMIT``
     - RW
     - write: bit 0 ``COMMIT``, bit 1 ``LOAD_HEAD``. Read: bit 0 commit outstanding
   * - 0xA4
     - ``STATUS``
     - R
     - level status, below
   * - 0xA8
     - ``EVENTS``
     - R, write 1 to clear
     - sticky events, below. A write of 1 clears only what was set before its data phase, and an event that arrives in that cycle stays set
   * - 0xAC
     - ``IRQ_ENABLE``
     - RW
     - one enable for each bit of ``EVENTS``
   * - 0xB0, 0xB4
     - ``HEAD_LO``, ``_HI``
     - R
     - the allocator's pool pointer after its last granted run, as last reported by the ``clk`` domain while configured

The registers from 0x00 to 0x9F are the configuration registers. Every register resets to 0 on ``hresetn``.

.. list-table::
   :header-rows: 1

   * - bit
     - ``STATUS``
     - ``EVENTS``
   * - 0
     - ``COMMIT_BUSY``: a commit is outstanding
     - ``PROTOCOL``: a protocol error
   * - 1
     - ``UNCONFIGURED``: no commit with ``LOAD_HEAD`` since the ``clk`` domain's reset
     - ``AXI_ERROR``: an SLVERR or DECERR response
   * - 2
     - ``HALTED``: inputs held off after a protocol error
     - ``UNKNOWN_ID``: a response with an ID not in use
   * - 3
     - ``POOL_STALL``: allocation waits for ``release`` or a slot
     - ``POOL_EMPTY``: such a wait began
   * - 4
     - ``IDLE``: every accepted tile's header line write has its response, and no tile or payload is queued
     - ``CLK_RESET``: the ``clk`` domain was reset. It is set while the ``hclk`` side, out of ``hresetn``, sees the ``clk`` domain in reset, so after power-up it is set when ``rst_n`` rises after ``hresetn``
   * - 5
     - ``CLK_IN_RESET``: the ``clk`` domain is in reset
     - reserved

``IDLE`` rises in the ``clk`` domain within three ``clk`` cycles of the B transfer of the last header line, also when that response came late and many later slots were answered before it. ``ahb_irq`` is 1 while any bit of ``EVENTS`` is set with its enable, and is driven from a register. ``STATUS`` bits 1 to 4, the ``EVENTS`` bits and ``HEAD`` reach the ``hclk`` side within 16 ``hclk`` cycles of a change and within 16 ``hclk`` cycles after either reset ends, and an event is never lost. ``HEAD`` is not taken from the ``clk`` domain while it is unconfigured, so after ``rst_n`` alone it keeps its last value until a commit with ``LOAD_HEAD`` has been applied. Every event raised in the ``clk`` domain sets its bit of ``EVENTS`` exactly once, also when either reset alone follows it, within the limits given in Resets. ``AXI_ERROR`` and ``UNKNOWN_ID`` are raised at the edge after the B transfer, ``PROTOCOL`` at the edge of detection and ``POOL_EMPTY`` at the edge at which ``STATUS.POOL_STALL`` rises in the ``clk`` domain. Each is raised also when that edge is the first one after ``rst_n`` falls, so a B transfer at the last edge before ``rst_n`` falls still sets ``UNKNOWN_ID`` or ``AXI_ERROR``, and a protocol error detected at the first edge after it still sets ``PROTOCOL``.

Configuration
-------------

Software writes the configuration registers and then writes ``COMMIT`` with bit 0 set. The commit copies the configuration registers into a holding copy in the ``hclk`` domain, which no reset clears, and raises a request to the ``clk`` domain, which acknowledges it. ``COMMIT_BUSY`` is 1 from the commit write until the acknowledge has been seen to fall. While it is 1, a write to a configuration register or to ``COMMIT`` is held with wait states until it falls, so that a capture is never half old and half new.

On the request the ``clk`` domain copies the holding copy into a pending copy of its own, takes ``release`` at once, also in the middle of a tile, and acknowledges. It applies the pending surface descriptors, ``pool_base`` and ``pool_size`` at the next tile boundary of the tile sequencer, and with ``LOAD_HEAD`` it loads ``head`` from the pool pointer register at the same time. A commit that arrives before that boundary replaces the pending values, and a ``LOAD_HEAD`` stays pending until it is applied. A commit without ``LOAD_HEAD`` leaves ``head`` where the allocator has it. Tiles that have entered the sequencer keep the configuration that they took. Because the acknowledge never waits for a tile boundary, a commit that only advances ``release`` always completes, also while a tile waits for pool lines. ``LOAD_HEAD`` written without ``COMMIT`` has no effect.

Software may change a surface descriptor in use, ``pool_base`` or ``pool_size``, or set ``LOAD_HEAD``, only while ``STATUS.IDLE`` is 1. Otherwise tiles already accepted may use the new values, and the header line of a fully cleared tile may be written to an address that is neither the old one nor the new one. ``release`` may be advanced at any time. It must stay within the pool, and it must never pass ``head``. The header areas of the surfaces in use must not overlap, because the block keeps two writes to one header line in order only within one surface.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone resets the ``clk`` domain. Its assertion sets ``tb_ready``, ``cmp_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` to 0 at once, without a clock edge, so no transfer completes on the edge after ``rst_n`` falls once the gates have switched. The gates switch through the asynchronous path from the ``rst_n`` pin, so a fall of ``rst_n`` within about that path's delay plus the external delay before an edge can still let the source see a handshake at that edge. Such a transfer is dropped with the rest of the domain's state, like a tile or write held in the block, and the tile buffer and fabric recover it as for any other ``rst_n`` (see the integration notes). Every tile, payload and pending write held in the ``clk`` domain is dropped, including a transfer in a west port register and writes waiting in the AW and W slices, and the fabric must be reset with it. The ``clk`` domain leaves reset on the third rising ``clk`` edge after ``rst_n`` rises, with every port at once. ``axi_bready`` is 1 from that edge, so the first B transfer can take place at the fourth edge. It is then unconfigured: ``tb_ready`` and ``cmp_ready`` stay 0 until a commit with ``LOAD_HEAD`` is taken. The ``hclk`` side sees the ``clk`` domain in reset from the first ``hclk`` edge that follows the fall of ``rst_n`` by more than the ``rst_n`` path's delay, which is at most one ``clk`` period, and out of reset from the second or third ``hclk`` edge after the domain has left it. It shows this in ``STATUS.CLK_IN_RESET`` and ``EVENTS.CLK_RESET``. A commit that ``COMMIT_BUSY`` shows as outstanding when ``rst_n`` falls is taken exactly once after the ``clk`` domain leaves reset, unless ``hresetn`` has been asserted since the commit was written. ``COMMIT_BUSY`` then stays 1 without a break until that take has been acknowledged, so a configuration write during the reset is held with wait states until then. The one exception is a ``COMMIT_BUSY`` that falls at an ``hclk`` edge following the fall of ``rst_n`` by no more than that path's delay. The ``clk`` domain has then acknowledged the commit, and it is not taken again. ``rst_n`` must stay low for at least 2.5 ns (one ``hclk`` period). The pass-through is not reset.

When both resets are asserted together, with the ``clk`` domain counted as in reset until the third ``clk`` edge after ``rst_n`` rises, the events of the ``clk`` domain that the ``hclk`` side has not taken are dropped. An ``rst_n`` that falls less than 8 ns after the ``hclk`` edge on which ``hresetn`` is released counts as both resets here, because the ``clk`` side learns of that release only through a synchronizer, so events raised before such an ``rst_n`` can be lost. The bound is made of two ``hclk`` cycles in which the ``hclk`` side sees the ``clk`` domain running, one ``clk`` period on the path to the ``clk`` side and two ``clk`` cycles in its synchronizer.

``hresetn`` alone resets the AHB slave and its registers, ``EVENTS``, ``IRQ_ENABLE`` and the ``hclk`` side of the commit and status handshakes, and lowers ``ahb_irq``. An event of the ``clk`` domain that the ``hclk`` side has not taken by the last ``hclk`` edge before ``hresetn`` is asserted, including one raised during the reset, is shown in ``EVENTS`` after the reset. One taken at that edge or earlier is cleared with ``EVENTS``. It leaves the holding copy as it was, so a capture in flight is either wholly the committed values or does not happen. The ``clk`` domain goes on with the configuration it has. The slave takes a transfer whose address phase is in the first ``hclk`` cycle after ``hresetn`` rises. Software must write every configuration register and commit without ``LOAD_HEAD`` before it changes anything.

Pass-through
------------

``l2rtn_out`` is ``l2rtn_in`` delayed by exactly two ``clk`` cycles, bit for bit, in every state of either reset.

Scan
----

With ``scan_en`` = 1 and ``test_mode`` = 1, the flip-flops form 12 chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds flops of one clock only: chain 11 shifts on ``hclk`` and chains 0 to 10 on ``clk``, all on the rising edge. Every clock gate is open while ``scan_en`` is 1. ``test_mode`` = 1 lets ``rst_n`` reach the ``clk`` domain without its synchronizer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two tiles with the same header line
     - header lines are written in tile order, and the second waits while the first is pending, so memory ends with the later tile's
   * - a fully cleared tile and an earlier tile with payload whose header line has not been written
     - the fully cleared tile's header line may be written first, also before the earlier tile's payload writes. Where the two header lines are equal, it is written after the earlier one
   * - a run and a pending write to one of its lines
     - the run waits until the write's response
   * - a header line and a pending write to it
     - the header write waits until that response
   * - a commit and tiles in flight
     - tiles that have entered the sequencer keep their configuration; a new ``release`` takes effect at once
   * - two commits
     - the second write waits until the first is acknowledged, and where both arrive before one tile boundary the second's values are applied there
   * - a configuration write during a commit
     - held with wait states until the commit is acknowledged
   * - responses with different IDs
     - any order is accepted
   * - a response and an AW transfer on one entry
     - the entry is taken again two edges after its response at the earliest, and its AW transfer follows one edge later at the earliest
   * - a write waiting in the AW slice and a run or header line to its line
     - the later one waits for the waiting write's response, since the waiting write holds its entry
   * - ``rst_n`` falling while a valid and its ready are 1
     - no transfer at the next edge, and a transfer at an earlier edge that still stands in a port register or slice is dropped with the domain
   * - ``release`` advanced during a pool stall
     - the stall ends at once, also in the middle of a tile
   * - payloads of two superblocks of a tile
     - allocated and written in superblock order
   * - ``rst_n`` and an outstanding commit
     - the commit is taken once after the reset when ``COMMIT_BUSY`` is 1 as ``rst_n`` falls (see Resets)
   * - ``hresetn`` and an outstanding commit
     - the ``clk`` domain takes the committed values or nothing

Final revision: 4x-multisample surfaces
---------------------------------------

The final revision adds tiles of four samples a pixel through the encodings that the base revision reserves: ``samples`` = 1 in the tile descriptor, ``cmp_plane`` 1 to 3 on the compressor stream and ``sample_uniform`` in the header. The ports, the registers and ``N`` = 26 are those of the base revision. Everything in the sections above holds for the final revision unless this section says otherwise. On a stream of one-sample tiles the final revision behaves at every port, cycle for cycle, as the base revision does, protocol errors included.

Each plane of a 4x tile is packed, allocated and written like a one-sample tile of its own, called a plane tile below. A fully cleared 4x tile has no planes and is one header line, as a fully cleared one-sample tile is.

Tile descriptor and clear flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``samples`` = 0 selects one sample and ``samples`` = 1 four samples. The values 2 and 3 stay reserved. A 4x tile has one descriptor and one clear-flag word, and flag ``n`` clears all four samples of subblock ``n``. The clear color of the surface applies to every sample, so the constant payload of a cleared subblock is the same in every plane and equals the one-sample constant payload of the section "Surfaces and constant payloads".

Compressor stream of a 4x tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 4x tile that is not fully cleared is sent plane by plane. The compressor sends the plane 0 payload of every uncleared subblock in increasing subblock number, then the plane 1 payloads of the same subblocks in the same order, then those of planes 2 and 3. Every beat carries ``cmp_plane`` = its plane and ``cmp_sub`` = its subblock, and each plane payload is 1 to 128 bytes in 1 to 4 beats, as in the section "Compressor stream". A fully cleared 4x tile has no payload. Every beat of a one-sample tile carries ``cmp_plane`` = 0.

For example, a 4x tile whose only uncleared subblocks are 5 and 40 is sent as the payloads (subblock, plane) = (5, 0), (40, 0), (5, 1), (40, 1), (5, 2), (40, 2), (5, 3), (40, 3).

The rules between the two west ports are unchanged. A tile's tile-buffer transfer takes place no later than the first beat of its plane 0 payload of its first uncleared subblock, and a 4x tile takes one entry of the 64 that the tile buffer may run ahead.

Protocol errors
~~~~~~~~~~~~~~~

These are detected at the port, at edge ``t + 1`` for a transfer at edge ``t``: a descriptor with ``samples`` = 2 or 3 or a nonzero reserved field, ``cmp_bytes`` of 0 or over 32, a beat without ``cmp_eop`` that carries fewer than 32 bytes, a fifth beat of one payload, and a beat with ``cmp_plane`` other than 0 while no 4x tile is in flight. A 4x tile is in flight from the edge at which its descriptor is transferred (a beat at that same edge included) until the last chunk of its plane 3 has been taken.

These are stream errors, detected by edge ``t + D``: a ``cmp_sub``, on any beat, other than the subblock whose payload is due in the current plane, and a ``cmp_plane`` other than the current plane while a 4x tile is in flight. The current plane of a one-sample tile is 0, so a beat of a one-sample tile with ``cmp_plane`` other than 0 that arrives while an older or later 4x tile is in flight is a stream error.

A stream error of a beat transferred at edge ``t`` is detected by edge ``t + D``, with ``D = 5 + A + C`` and its conditions as in the base revision's section "Protocol errors", in one-sample and 4x tiles alike. In a 4x tile ``A`` also counts the beats of every earlier plane, and planes 1 to 3 enter in the cycle of the previous plane's last chunk, so they add nothing to ``C``. For example, in a 4x tile at 64 bpp whose superblock 0 holds one payload beat in subblock 0 and 15 cleared subblocks, and whose subblock 16 is uncleared, a plane 0 beat of subblock 16 with ``cmp_plane`` = 1 has ``A`` = 1. ``C`` counts the entry, the constant chunks of 32, 32 and 24 bytes that follow the 32 bytes taken with the beat, and a padding cycle where the packer's rules give one after the last of them, so ``C`` is 4 or 5 and the error is detected by ``t + 10`` or ``t + 11``.

Header lines of a 4x tile
~~~~~~~~~~~~~~~~~~~~~~~~~

The header fields are those of the section "Headers". ``sample_uniform`` is 1 in the header of a fully cleared superblock of a 4x tile, and 0 in every other header. The header lines that a tile writes are:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - tile
     - header lines, in write order
     - header ``s`` of each line
   * - one-sample
     - ``header_base + tile``
     - as in the section "Headers"
   * - 4x, fully cleared
     - ``header_base + 4 * tile``
     - ``payload_line`` 0, ``lines_minus_one`` 0, ``all_cleared`` 1, ``cleared_mask`` all ones, ``sample_uniform`` 1, the surface's format and color
   * - 4x, not fully cleared
     - ``header_base + 4 * tile + p`` for plane ``p`` = 0, 1, 2, 3
     - fully cleared superblock ``s``: the sample-uniform header of the row above, the same in all four lines. Any other superblock: its plane ``p`` header, with ``payload_line`` the first line of the run of its plane ``p`` payload, ``lines_minus_one`` that run's lines less one, ``all_cleared`` 0, ``sample_uniform`` 0, and ``cleared_mask``, format and color as for one sample

The plane ``p`` payload of a superblock is formed as in the section "Superblock payload" from the constant payloads of its cleared subblocks and the plane ``p`` payloads of the others, padded to whole lines and written to a run of its own. The header area of a surface used for 4x tiles holds four lines a tile, and like every header line these must lie outside the pool.

A reader of a 4x tile takes line ``header_base + 4 * tile`` first. A superblock whose header there has ``sample_uniform`` = 1 is cleared in all four samples, and its headers in the three following lines are not used. A fully cleared 4x tile writes only its first line and leaves the other three as an older tile wrote them.

Slots and runs of a 4x tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane tile holds a slot of its own, from the allocation of the plane's superblock 0 (also where that superblock is fully cleared) until the response to the write of the plane's header line. The plane's slot holds the plane's four headers and the first lines of its runs, as the slot of a one-sample tile does.

.. list-table::
   :header-rows: 1

   * - tile
     - slots
     - runs
     - header lines
   * - one-sample, fully cleared
     - 0
     - 0
     - 1
   * - one-sample, otherwise
     - 1
     - one for each partly cleared superblock, 1 to 4
     - 1
   * - 4x, fully cleared
     - 0
     - 0
     - 1
   * - 4x, otherwise
     - 4, one for each plane
     - four for each partly cleared superblock, 4 to 16, of 1 to 32 lines each
     - 4

The runs of a 4x tile are allocated in the order plane 0 superblocks 0 to 3, plane 1 superblocks 0 to 3, and so on, each as the section "Pool and allocation" defines. Between two plane runs of one superblock lie the runs of the same plane's later superblocks and the next plane's earlier ones. A 4x tile takes at most 512 pool lines. Its slots are taken one at a time in plane order, never together.

Software that advances ``release`` only past whole tiles, after all of a tile's header lines have their responses, needs ``pool_size`` of at least 544 lines for a surface used for 4x tiles: 512 lines of one tile, 31 lines that a wrap can skip and the line that always stays unused. For one-sample tiles alone it needs 160 lines (128, 31 and 1). With a smaller pool such software can wait for ever, because a 4x tile whose later runs find no free lines never completes. Otherwise software must release lines up to ``HEAD`` without waiting for the tile to complete.

A run or a plane's slot that has to wait stops the allocation at that plane's superblock, with ``STATUS.POOL_STALL`` and ``EVENTS.POOL_EMPTY`` as in the base revision, and the wait ends in the same way. Runs allocated before it, also the earlier plane runs of the same superblock, are written, and the header line of every plane whose runs are all allocated is written once its payload writes have their responses. ``HEAD`` stands after the last allocated run. For example, with superblock 0 the only partly cleared superblock, a plane 2 run that finds too few free lines lets the lines ``4 * tile`` and ``4 * tile + 1`` be written while it waits, and the lines ``4 * tile + 2`` and ``4 * tile + 3`` follow once a release makes room.

Writes of a 4x tile
~~~~~~~~~~~~~~~~~~~

Plane tiles follow the section "AXI writes" as tiles. A plane's header line is written once every payload write of that plane has its response, and the header lines of plane tiles and one-sample tiles with payload are written in tile order, with the planes of a tile in plane order. A fully cleared tile's header line, one-sample or 4x, may go ahead of them as the section "AXI writes" states, and an earlier header line holds it only where that line is equal to its own. The header line of plane ``p`` therefore follows every payload response of planes 0 to ``p``. Payload writes of later planes and later tiles may go before it.

Configuration and resets
~~~~~~~~~~~~~~~~~~~~~~~~

A 4x tile takes the surface descriptor in force when its plane 0 enters the tile sequencer and keeps it for all four planes. The tile boundary at which pending configuration is applied comes after a 4x tile's plane 3, never between its planes. A committed ``release`` takes effect at once, also between planes.

``rst_n`` alone in the middle of a 4x tile drops every plane of the tile, with every other tile, payload and pending write of the ``clk`` domain, as in the section "Resets". Which of the tile's payload and header lines were written before the reset is undefined. After the reset the first tile that the block takes starts at plane 0, so the tile buffer and the compressor must start again at a tile boundary. A compressor that goes on with the dropped tile's later planes makes a protocol error.

``hresetn`` alone in the middle of a 4x tile changes nothing in the ``clk`` domain. The tile finishes all four planes with the configuration that it took, and a commit captured before the reset is applied at the tile boundary after its plane 3.

``STATUS.IDLE`` is 1 only when every header line of every accepted tile, all four plane lines of a 4x tile included, has its response.

Throughput of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the fabric latency at most ``2N - 3`` cycles (49 at ``N`` = 26), every AXI ready at 1, and compressor payloads of whole beats, the block writes one W beat every cycle on any mix of one-sample and 4x tiles. A stream of fully cleared tiles, one-sample, 4x or mixed, takes two cycles a tile. The rates hold under the conditions of the section "Throughput", for tiles and 4x tiles with any number of payload lines and runs of fully cleared tiles of any length. Behind a 4x tile, a run of fully cleared tiles that keeps W busy takes it ahead of the payload lines of the tile's last plane that still wait, as the section "Throughput" states for any tile, so those lines follow the run and the plane's header line follows them by about ``L`` + 8 cycles, after every header line of the run. Payloads under a whole beat are not covered. Their last beats carry less than a beat of output each, and a stream of tiles, or of 4x tiles, whose only partly cleared superblock is superblock 0 and packs into one line writes four W beats in five cycles.

Where requests meet in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These add to the table of the section "Where requests meet", which holds with plane tiles in place of tiles.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - the four plane runs of one superblock
     - allocated in plane order at the pool pointer, each as its own run, so they never share a line and are written in plane order
   * - a plane run and a pending write to one of its lines
     - the run waits until the write's response
   * - a plane's header line and the payload writes of the same plane
     - the header line waits until every one of them has its response
   * - a plane's header line and the payload writes of a later plane of the same tile
     - the order is free
   * - the four plane lines of one tile
     - their AW transfers are in plane order, and the order of their responses, and so of their landing in memory, is free
   * - a plane's header line and a pending write to it
     - the header write waits until that response
   * - a plane slot and an older tile that held the same slot
     - the slot is taken again only after the older tile's header line has its response, so the older tile's headers are read for its write before the plane's grant overwrites them
   * - a fully cleared 4x tile and an older 4x tile at the same tile position
     - the AW of line ``4 * tile`` follows the older tile's AW to that line and waits for its response, so the line ends with the sample-uniform headers. The lines ``4 * tile + 1`` to ``4 * tile + 3`` keep the older tile's plane headers, which may be written after it
   * - two 4x tiles with payloads at the same tile position
     - the eight AWs are in tile and plane order, each later write waits for the response of the earlier one to its line, and each of the four lines ends with the later tile's
   * - a one-sample tile and a plane tile with the same header line, through one descriptor used with both sample counts
     - header lines are written in tile order, and the line ends with the later tile's
   * - a commit and a 4x tile in its planes
     - the surface descriptors, ``pool_base``, ``pool_size`` and ``LOAD_HEAD`` wait for the tile boundary after plane 3, and a new ``release`` takes effect at once
   * - a run that waits for pool lines or a slot in the middle of a 4x tile
     - the earlier planes go on to their header lines and the later ones wait, as described under Slots and runs of a 4x tile
