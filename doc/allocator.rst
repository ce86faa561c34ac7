Allocator pipeline
==================

The allocator (``fce_alloc``) turns each superblock's payload size into a run of pool lines, hands out slots, and decides when every line write may take a pending-write entry. It works on the ``clk`` domain at 937 ps. Superblocks arrive in tile order from the packer, and each is placed, checked and granted in a four-stage run path. Header lines leave through a second four-stage path in tile order. Both paths read the pending-write table through compares that take two cycles, so each path places or selects speculatively and replays from the entry whose check fails. The free-list rules follow the reference documents: a resource returns to the free list only when no older work can still use it (*CPU Register Renaming Interview: True Dependencies, Free Lists, and Recovery*, section "Explain why writeback is too early to free the stale value"), and an empty pool stalls the work upstream instead of handing out a resource that is still owned (same article, section "Check resource exhaustion before accepting another rename").

The terms ``N``, line, run, slot, ``head`` and ``release`` are those of the interface specification. A pool line is live from its grant until software moves ``release`` past it. Ring distance ``dist(a, b)`` is ``(b - a) mod pool_size``.

Tables
------

.. list-table::
   :header-rows: 1

   * - table
     - contents
     - kept in
   * - pool pointer ``head``
     - next line to place, advanced by placement and restored on a replay
     - 34 flops
   * - granted head ``head_granted``
     - ``next`` of the last granted run, reported as ``HEAD``
     - 34 flops
   * - drain pointer ``drain``
     - the ``head`` value after the last run whose lines have all been issued
     - 34 flops
   * - release pointer ``release``
     - software's release pointer, taken from each commit at once
     - 34 flops
   * - pool bounds
     - ``pool_base``, ``pool_size`` and ``pool_end`` = ``pool_base + pool_size``, taken at a tile boundary
     - 102 flops
   * - pending-write table
     - for each of the ``N`` entries: ``busy``, ``line``, ``slot``, ``is_header``
     - ``N`` x 44 flops
   * - allocation queue
     - superblock entries from the packer, each kept until it is granted
     - 8 entries, flops
   * - slot ring
     - pointers ``alloc``, ``issue``, ``issued``, ``retire`` over 256 slots, and a ``done`` bit per slot
     - flops
   * - tiles waiting for headers
     - the slots from ``issue`` up to ``alloc``, and one bypass register for a fully cleared tile without a slot
     - slot ring, flops
   * - owner records
     - bank = superblock, row = slot: the first line of the superblock's run
     - 4 x fakeram7_256x34
   * - header cache
     - bank = superblock, row = slot: the superblock's header with the tile's header line address in place of ``payload_line``
     - 4 x fakeram_256x128

An entry is busy from its reservation to the edge after its B transfer (see Write issue). Slots are taken in tile order at ``alloc`` and their header lines are written in tile order, so the slots form a ring. Header responses arrive in any order, so a response only sets the slot's ``done`` bit, and ``retire`` moves past done slots one a cycle, returning them to the free count. A slot is free only behind ``retire``. Returning a slot at its own response would let ``alloc`` reach a slot whose older header line is still pending.

Run path
--------

Every entry of the allocation queue passes the four stages below, one stage a cycle, also a superblock without a run (a fully cleared superblock of a tile that has a payload, and a fully cleared tile). Such an entry has ``lines`` = 0 and no pool check. The queue's read pointer moves on as entries enter PL, and moves back on a replay.

.. list-table::
   :header-rows: 1

   * - stage
     - work in the cycle
     - registered at its end
   * - PL place
     - ``wrap`` = ``head > pool_end - lines``. ``start`` = ``wrap ? pool_base : head``. ``next`` = ``wrap ? pool_base + lines : head + lines``, or ``pool_base`` where that equals ``pool_end``. ``head`` takes ``next``. ``consumed`` = ``dist(head, next)``, 0 for no run.
     - ``start``, ``lines``, ``h0`` (``head`` before the run), ``next``, ``consumed``
   * - CM compare
     - each entry: ``match[e]`` = ``busy[e]`` and ``start <= line[e] < start + lines``. ``room_release`` = ``(release - h0 - 1) mod pool_size``. ``room_drain`` = ``(drain - h0 - 1) mod pool_size``.
     - ``match``, ``room_release``, ``room_drain``
   * - RD reduce
     - ``overlap`` = OR over ``match[e]`` and ``busy[e]`` as it stands now. ``fits_release`` = ``consumed <= room_release``. ``fits_drain`` = ``consumed <= room_drain``.
     - ``overlap``, ``fits_release``, ``fits_drain``
   * - GR grant
     - grant when ``overlap`` is 0, both ``fits`` are 1, and a slot is free where the entry needs one (a tile's first superblock, or a fully cleared tile while an older header waits). Otherwise replay.
     - grant: ``head_granted`` takes ``next``, slot taken, owner record written, run queued for the drain. Replay: see below.

``pool_end - lines`` and ``pool_base + lines`` are formed when the entry is read from the allocation queue, so the loop from ``head`` through PL back to ``head`` is one 34-bit add, one compare and a select. That loop advances ``head`` once per cycle with runs back to back. The range compare with its fan-out to ``N`` entries fills CM, and the reduction of ``N`` match bits fills RD, which at ``N`` = 48 leaves no room to merge the two.

A replay at GR cancels every younger entry in PL, CM and RD, loads ``head`` with the replayed run's ``h0``, and moves the allocation queue's read pointer back to the replayed entry, which enters PL in the next cycle. A run that cannot be granted therefore retries every four cycles, each time against the table, ``release`` and ``drain`` as they stand. The cancelled entries changed nothing but ``head`` and the read pointer, so the replay needs no other recovery. This is the allocation-list recovery of *CPU Register Renaming Interview: True Dependencies, Free Lists, and Recovery*, section "Recover ownership rather than every historical free event", with one list: everything younger than the replayed run.

The two ``room`` terms give the run the nearer of two limits. ``release`` is software's limit. ``drain`` is the allocator's own: lines of runs that are granted, or still in the pipeline ahead, but not yet issued are never free to a younger run, even where software has already released them. Lines that are issued and still pending are covered by the compare. Since ``drain`` and the table are read in the same cycle (CM), every line of an older run is either in the table or at or beyond ``drain`` at that moment, so an entry that is taken while the compare is in flight needs no compare of its own when it is a payload line.

``STATUS.POOL_STALL`` is set by a replay for ``fits_release`` or for a slot, and cleared by the next grant. ``EVENTS.POOL_EMPTY`` is set when ``STATUS.POOL_STALL`` rises. A replay for ``overlap`` or ``fits_drain`` waits on the block's own writes and sets neither.

Header path
-----------

A header line is written when its tile is the oldest whose header line has not been written, every payload line of the tile has been issued, none of them is still pending, and no write to the header line itself is pending. The oldest candidate is the bypass register when it holds a tile, and otherwise the slot at ``issue``. A tile's slot counts as issued once ``issued`` has moved past it, which the drain does when it issues the tile's last payload line.

.. list-table::
   :header-rows: 1

   * - stage
     - work in the cycle
     - registered at its end
   * - HS select
     - takes the next candidate in tile order (a peek pointer from ``issue`` in the slot ring) when its payload lines are all issued, and starts the owner record and header cache reads
     - slot, header line
   * - HC compare
     - each entry: ``line_match[e]`` = ``busy[e]`` and ``line[e]`` = header line. ``slot_match[e]`` = ``busy[e]``, not ``is_header[e]``, and ``slot[e]`` = slot. Older headers in HD and in the issue stage are compared with the header line.
     - ``line_match``, ``slot_match``, ``older_hit``
   * - HR reduce
     - ``hit`` = OR over both match vectors, each ANDed with ``busy`` as it stands now, or ``older_hit``. The older headers in HD and in the issue stage are compared again.
     - ``hit``
   * - HD decide
     - without a hit, the header line is passed to write issue and the tile leaves the waiting tiles. With a hit, the header path flushes and the peek pointer returns to this tile.
     - header write request

A fully cleared tile needs no payload and enters the header path without a slot, through the bypass register, when no older tile's header line is waiting: the slot ring holds no tile from ``issue`` to ``alloc``, and the bypass register and the header path are empty. Otherwise it takes a slot at GR like the first superblock of any tile, and its header waits in the header cache behind the older one, so header lines stay in tile order. In a stream of fully cleared tiles, one every two cycles, a tile therefore uses the bypass register only when the header path has drained, and otherwise takes a slot. Those slots turn over with the header line latency.

Write issue
-----------

The issue stage (WI) takes one line a cycle from the AXI unit's requests, header lines first, and payload lines of granted runs in order. It picks the lowest free entry, sets ``busy``, ``line``, ``slot`` and ``is_header``, and loads the AW port register with ``awid`` = entry number. The entry is reserved from that edge, one edge before the AW transfer. The B path has three registered steps:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - ``t``
     - B transfer, ``bid`` and ``bresp`` into the B port register
   * - ``t + 1``
     - ``busy[bid]`` cleared, ``done`` set for a header line's slot, error and unknown-ID events raised
   * - ``t + 2``
     - WI may pick the entry and load the AW port register
   * - ``t + 3``
     - earliest AW transfer that reuses the entry

The turnaround is therefore ``k`` = 3. The B port register and the AW port register sit at their pins (439 ps and 394 ps are left inside the block), and the decode of ``bid`` into the busy vector, which feeds both compares, gets its own cycle. An entry whose write is issued at AW edge ``a`` with a fabric latency of ``L`` cycles is free for its next AW at ``a + L + 3``. With one write every two cycles the ``N`` entries turn over every ``2N`` cycles, so the block sustains one W beat a cycle up to ``L`` = ``2N - 3`` (61 cycles at ``N`` = 32, 93 at 48).

A B transfer whose ID has no busy entry (including IDs of ``N`` and above) raises ``EVENTS.UNKNOWN_ID`` at ``t + 1`` and changes no table. SLVERR and DECERR raise ``EVENTS.AXI_ERROR`` and otherwise act as OKAY.

Stalls and bypasses
-------------------

These are the only stalls and bypasses of the pipeline.

.. list-table::
   :header-rows: 1

   * - kind
     - where
     - rule
   * - stall
     - GR
     - replay on ``overlap``, on ``fits_release`` or ``fits_drain`` false, or on no free slot for a tile's first superblock
   * - stall
     - HD
     - replay on a pending write to the header line, a pending payload write of the tile, an older header to the same line still in flight, or a full header write request register that WI does not empty in the same cycle
   * - stall
     - WI
     - waits while the AW port register is full and ``axi_awready`` is 0, or no entry is free
   * - bypass
     - RD, HR
     - a match of an entry freed since CM or HC is dropped by ANDing with the current ``busy``
   * - bypass
     - HC, HR
     - the header line is compared with older header lines in HD and in WI, which take their entries after the compare has read the table
   * - bypass
     - CM
     - ``drain`` stands for every payload line of an older run that takes its entry after the compare has read the table
   * - bypass
     - header path
     - a fully cleared tile without a slot goes from the bypass register straight to HS

The compare of a header line with older headers in HD and WI is the allocator's version of the intra-group check of a superscalar renamer (*CS152 Lecture 13: OoO 2*, section 1, "Superscalar Register Renaming"). An older request in flight has not yet reached the table, so the younger one compares against it directly.

Configuration
-------------

A commit's ``release`` is written into the allocator in the cycle that the commit is taken, also in the middle of a tile, and the next CM uses it. A stalled run sees it at its next retry, within four cycles. ``release`` only moves forward, so a run checked against the older value is at worst replayed once more.

``head``, ``head_granted`` and ``drain`` are loaded from the pool pointer register only by a commit with ``LOAD_HEAD``, at a tile boundary, and software gives one only while ``STATUS.IDLE`` is 1, when the pipeline, the drain and the table are empty. A commit without ``LOAD_HEAD`` never touches them.

``HEAD`` reports ``head_granted``, never ``head``. Software may release up to the value that it reads, and a replay can move ``head`` back behind lines that it had already placed, so a report of ``head`` could let ``release`` pass the pool pointer. The model holds software's releases to ``head_granted`` for the same reason.

Throughput
----------

A run of ``lines`` lines is granted in one GR cycle and issued as ``lines`` line writes, each two W beats. Header lines take one WI cycle each. With ``L <= 2N - 3`` an entry is always free when WI needs one, and with runs granted ahead of the drain the W channel carries one beat a cycle. A fully cleared tile holds each stage of the run path and of the header path for one cycle, and its header line takes two W beats, so a stream of them takes two cycles a tile. A replay costs four cycles of the run path, which the allocation queue and the packing buffers hide while the drain is busy.

Pool and header areas
---------------------

Runs and header lines are compared with every entry, but the in-flight bypasses cover only their own kind: older header lines for a header, ``drain`` for a run. The header lines of the four surfaces must therefore lie outside the pool. The block does not check this, and a configuration that breaks it can write a header line under a pending payload write.

Models
------

The write protocol and this pipeline are checked in Murphi by ``make model``, which runs rumur on ``model/murphi/writes.m`` and ``model/murphi/allocator.m``, compiles each verifier with ``-O2 -mcx16`` and fails on any assertion, invariant, unreached cover or deadlock. Both models use the smallest sizes at which requests collide: 2 pending entries, a pool of 4 lines, 2 header line positions, 2 slots, 3 tiles and runs of 1 or 2 lines, so that a run can wrap onto lines that are still pending or not yet issued, and two tiles can share a header line.

.. list-table::
   :header-rows: 1

   * - model
     - checks
     - states
     - time (2 threads)
   * - ``writes.m``, the messages
     - AW, W and B between the block and a fabric that lands writes and answers in any order across IDs, error responses, unknown IDs, pool wrap and release, slots
     - 17,057,630
     - 171 s
   * - ``allocator.m``, the pipeline
     - the run path, header path, write issue and B path above, edge by edge, with every table
     - 7,493,881
     - 164 s

Both check ownership (no AW to a line with a pending write, no run over an unissued or pending line, one owner per slot), data (when every tile is done, each pool line holds the tile that was last granted it and each header line the latest tile at that position), order (no header line before every payload response of its tile, header lines in tile order) and deadlock. In ``writes.m`` every receiver switches on its own state and any message that the state does not expect is an error, and a state from which no tile can finish is a deadlock because the run restarts once every tile is done. In ``allocator.m`` a clock edge is always possible, so a watchdog fails when six edges pass without progress while the pool is fully released and the fabric holds no write. Its cover properties show that an entry is reused three edges after its response, that ``head`` advances on two edges in a row, that a fully cleared tile takes a slot while an older header waits, and that a run is replayed for the drain limit.

The models leave out the following.

- Each tile is a single entry, either one run of 1 or 2 lines or a fully cleared tile. Tiles of several superblocks, superblock order within a tile and fully cleared superblocks in a tile with a payload are not modelled.
- ``allocator.m`` holds ``axi_awready`` at 1, models the W channel's backpressure as an input that lets write issue take a line or not, and lands each write at its B transfer. Unknown IDs and error responses are only in ``writes.m``.
- ``writes.m`` issues W after AW and has no ``LOAD_HEAD``. ``allocator.m`` loads ``head`` only before the first tile.
- The first tile of ``allocator.m`` takes header position 0, because the positions are symmetric.
- Throughput is not modelled. It is measured by the bench.

A copy of ``allocator.m`` that reads ``drain`` in RD, one cycle after the table, also passed at these sizes, so the models do not show that both reads must share a cycle. The specification keeps them in CM because the argument under Run path needs it.

Findings and decisions
----------------------

Each counterexample below was found by a model with the rule removed or changed, and the rule is now part of this specification.

.. list-table::
   :header-rows: 1

   * - model
     - without
     - counterexample
   * - ``writes.m``
     - the drain limit
     - Tile 0 takes line 0 and tile 1 lines 1 and 2. Software releases up to ``head`` before tile 1's lines are written. Tile 2's two-line run wraps to lines 0 and 1 and is granted over tile 1's unissued line 1, and both writes to line 1 become pending together.
   * - ``writes.m``
     - the run compare
     - A run wraps onto a released line whose write has no response yet, and a second write to that line is issued while the first is pending. With that assertion also removed, the data check fails, because the fabric may land the older write last.
   * - ``writes.m``, ``allocator.m``
     - the header line compare, and in ``allocator.m`` only the compare with older headers in HD and WI
     - Two fully cleared tiles at one position follow each other, and the second header line is issued while the first is pending. In ``allocator.m`` this happens because the second header's compare reads the table before the first takes its entry. With the assertion also removed, the data check of ``writes.m`` fails, because the fabric may land the older header last.
   * - ``writes.m``, ``allocator.m``
     - the slot compare of the header path
     - A tile's header line is written while one of its payload writes still waits for its response.
   * - ``allocator.m``
     - in-order slot retirement
     - Tile 0 takes slot 0, and the fully cleared tile 1 takes slot 1 because tile 0's header waits. Tile 1's header response comes first and frees slot 1, and ``alloc``, now at slot 0, hands tile 0's slot to tile 2.
   * - ``allocator.m``
     - the bypass register's condition on the header path
     - Two fully cleared tiles arrive back to back. The second finds no slot waiting while the first is still in the bypass register, and both claim it.
   * - ``allocator.m``
     - the restore of ``head`` on a replay
     - ``head`` keeps the value that the cancelled younger runs gave it, and the replayed run is placed from there. In the counterexample the tiles then never finish although software has released the whole pool (watchdog).

These points had to be decided while writing the models:

- A run stops at the nearer of ``release`` and ``drain``. Software may release lines that the block has not yet written, and the interface specification allows it, so the block protects its own unissued lines instead of relying on software.
- A stall replays the run path from GR rather than holding PL, because the checks take three cycles and ``head`` must still advance once a cycle.
- Slots retire in ring order behind ``done`` bits, and a fully cleared tile uses the bypass register only while no older header is in the ring, the bypass register or the header path.
- The header path replays when the header write request register is full and is not taken in the same cycle.
- ``STATUS.POOL_STALL`` reflects only waits for ``release`` or a slot, the waits that software can end.
- A matched entry that is freed while a compare is in flight is dropped at RD or HR. This saves a replay and is not needed for safety.

Bench cases
-----------

Every counterexample is a case that the testbench must run. The bench checks each against its reference model and checks that no AW goes to a line with a pending write.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - early release over unwritten lines
     - pool of 4 lines, tiles with one- and two-line superblocks, ``release`` committed up to ``HEAD`` while a tile's lines are still queued, next run wrapping onto them
     - the run waits until those lines are issued, and memory matches the model
   * - early release over pending lines
     - as above with the B responses of the wrapped lines held back and then given in reverse order
     - no AW to those lines before their responses, and memory matches the model
   * - two tiles, one header line
     - two fully cleared tiles with the same tile number back to back, and a tile with no cleared subblock followed by a fully cleared one at the same position, header responses reordered
     - one pending write per header line at a time, and the header line ends with the later tile
   * - header after payload responses
     - payload responses delayed and reordered across IDs
     - every header AW follows the last payload B of its tile
   * - slot retire order
     - one tile's header response held back while 256 or more later tiles are sent
     - allocation stalls with ``POOL_STALL`` once the ring reaches the held slot, and resumes when the response arrives, with memory matching the model
   * - fully cleared tiles behind a payload tile
     - a tile with a payload, then fully cleared tiles back to back at mixed positions
     - header lines in tile order
   * - replay and release in mid-tile
     - pool exhausted during a tile, ``release`` committed in the middle of the next tile
     - the stall ends, ``HEAD`` never skips lines, and memory matches the model
   * - turnaround
     - all entries busy at latency ``2N - 3``
     - an ID is reused three edges after its B at the earliest, and W carries one beat a cycle

References
----------

- *CPU Register Renaming Interview: True Dependencies, Free Lists, and Recovery*, sections "Explain why writeback is too early to free the stale value", "Recover ownership rather than every historical free event" and "Check resource exhaustion before accepting another rename".
- *CS152 Lecture 13: OoO 2*, section 1, "Out-of-Order Design Variants and the Unified Physical Register File (UPRF)", including its superscalar register renaming.
