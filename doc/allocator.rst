Allocator pipeline
==================

The allocator (``fce_alloc``) turns each superblock's payload size into a run of pool lines, hands out slots, and decides when every line write may take a pending-write entry. It works on the ``clk`` domain at 937 ps. Superblocks arrive in tile order from the packer, and each is placed, checked and granted in a four-stage run path. Granted runs are drained line by line towards the write launch stage (WL). Header lines leave through a five-stage header path, those of tiles with payload in tile order, and those of fully cleared tiles in their own order and ahead of waiting ones where their lines differ. Both paths read the pending-write table through compares that take two cycles, so each path places or selects speculatively and replays from the entry whose check fails. The free-list rules follow the reference documents: a resource returns to the free list only when no older work can still use it (*CPU Register Renaming Interview: True Dependencies, Free Lists, and Recovery*, section "Explain why writeback is too early to free the stale value"), and an empty pool stalls the work upstream instead of handing out a resource that is still owned (same article, section "Check resource exhaustion before accepting another rename").

The terms ``N``, line, run, slot, ``head`` and ``release`` are those of the interface specification. A pool line is live from its grant until software moves ``release`` past it. Ring distance ``dist(a, b)`` is ``(b - a) mod pool_size``. A line is sent when WL has taken it, and a tile is sent when every one of its payload lines is.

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
   * - end distance ``distance``
     - ``pool_end - head`` with a sign bit, moved with ``head``
     - 35 flops
   * - granted head ``head_granted``
     - ``next`` of the last granted run, reported as ``HEAD``
     - 34 flops
   * - drain pointer ``drain``
     - ``next`` of the last run whose lines have all been sent
     - 34 flops
   * - release pointer ``release``
     - software's release pointer, taken from each commit at once
     - 34 flops
   * - pool bounds
     - ``pool_base``, ``pool_size`` and ``pool_end`` = ``pool_base + pool_size``, taken at a tile boundary
     - 102 flops
   * - pending-write table
     - for each of the ``N`` entries: ``busy``, ``line``, ``slot``, ``is_header``, ``bypass``
     - ``N`` x 45 flops
   * - allocation queue
     - superblock entries from the packer, each kept until it is granted
     - 8 entries, flops
   * - run queue
     - granted runs (``start``, ``lines``, ``next``, tile) waiting for the drain
     - 8 entries, flops
   * - drain register and payload request queue
     - the run being drained, and up to 2 lines between the drain and WL
     - flops
   * - slot ring
     - pointers ``alloc``, ``send``, ``peek``, ``retire`` over 256 slots, the ``sent`` pointer, and a ``done`` bit per slot
     - flops
   * - bypass queue
     - fully cleared tiles: surface number, ``sample_uniform``, the header line's low bits and carry, and the ``alloc`` position at the grant, with pointers ``write``, ``peek``, ``send`` and ``read``
     - 20 entries, flops
   * - waiting-line table
     - one entry for each slot from ``send`` to ``alloc``: surface number and header-line bits 23 to 0
     - ``N`` + 8 entries, flops
   * - header request queue
     - header lines that have passed HD and wait for WL: line, slot, ``bypass``
     - 6 entries, flops
   * - owner records
     - bank = superblock, row = slot: the first line of the superblock's run, one waiting write per bank
     - 4 x fakeram7_256x34
   * - header cache
     - bank = superblock, row = slot: the superblock's header with the tile's header line address in place of ``payload_line``, one waiting write per bank
     - 4 x fakeram_256x128
   * - write-job queue (AXI unit)
     - launched writes whose W beats have not been fetched
     - 4 entries, flops

An entry is busy from its launch to the edge after its B transfer (see Write launch). Slots are taken in tile order at ``alloc``, pass HD in order at ``send`` and retire in order at ``retire``, so the slots form a ring. Header responses arrive in any order, so a response only sets the slot's ``done`` bit, and ``retire`` moves past done slots one a cycle, returning them to the free count. A slot is free only behind ``retire``. Returning a slot at its own response would let ``alloc`` reach a slot whose older header line is still pending.

Run path
--------

Every entry of the allocation queue passes the four stages below, one stage a cycle, also a superblock without a run (a fully cleared superblock of a tile that has a payload, and a fully cleared tile). Such an entry has ``lines`` = 0 and no pool check. The queue's read pointer moves on as entries enter PL, and moves back on a replay.

.. list-table::
   :header-rows: 1

   * - stage
     - work in the cycle
     - registered at its end
   * - PL place
     - ``wrap`` = ``head > pool_end - lines``, tested as ``distance < lines``. ``start`` = ``wrap ? pool_base : head``. ``next`` = ``wrap ? pool_base + lines : head + lines``, or ``pool_base`` where that equals ``pool_end``. ``head`` takes ``next``. ``consumed`` = ``dist(head, next)``, 0 for no run. ``room_release`` = ``(release - head - 1) mod pool_size`` and ``room_drain`` = ``(drain - head - 1) mod pool_size`` are started from the pointers as they stand.
     - ``start``, ``lines``, ``h0`` (``head`` before the run), ``next``, ``consumed`` as its upper bits, low bits and carry, both room differences
   * - CM compare
     - each entry: ``match[e]`` = ``busy[e]`` and ``start <= line[e] < start + lines``. The room differences are wrapped into the pool. ``consumed`` takes its upper bits' increment where the carry is set.
     - ``match``, ``room_release``, ``room_drain``
   * - RD reduce
     - ``overlap`` = OR over ``match[e]`` and ``busy[e]`` as it stands now. ``fits_release`` = ``consumed <= room_release``. ``fits_drain`` = ``consumed <= room_drain``.
     - ``pool_ok`` = no run, or no ``overlap`` and both ``fits``
   * - GR grant
     - grant when ``pool_ok`` is 1 and each resource that the entry needs is free (below). Otherwise replay.
     - grant: ``head_granted`` takes ``next``, slot taken, header cache and owner record writes loaded, run pushed to the run queue or tile to the bypass queue. Replay: see below.

``pool_base + lines`` is formed when the entry is read from the allocation queue. The tests of ``head`` against the pool end read the register ``distance`` = ``pool_end - head`` (35 bits, so that a ``head`` past the end is negative, with ``pool_end`` also of 35 bits, so that a pool may end at the top of the address space), whose bits 34 to 6 are zero wherever the run can reach the end. ``wrap`` is then a zero test and a 6-bit compare with ``lines``, and the exact fit (``next`` = ``pool_base``) an equality on 6 bits. ``distance`` takes ``distance - lines``, ``pool_size - lines`` or ``pool_size`` under the same select as ``head``, so the loop from ``head`` and ``distance`` through PL back to them is a 6-bit add and a short compare, followed by selects. The upper 28 bits of ``head + lines`` are either ``head``'s or their increment, which is formed beside the add with an AND of the lower bits for each bit, not a carry chain. That loop advances ``head`` once per cycle with runs back to back. A replay loads ``distance`` with ``pool_end - h0``, a load of the pool pointer with ``pool_end`` less the loaded value, and every cycle without an entry in PL with ``pool_end - head``, each from registers. The pool bounds change only while the allocator is idle (interface specification, section "Configuration"), so ``distance`` always matches the bounds that PL reads. The range compare with its fan-out to ``N`` entries fills CM, and the reduction of ``N`` match bits fills RD. GR decides on registers alone, because its outputs fan out to the queues, the ring and eight macro write registers.

GR replays an entry for any of these reasons:

- ``overlap``, or ``fits_release`` or ``fits_drain`` false (entries with a run only)
- no free slot, where the entry needs one: the first superblock of a tile with a payload
- the run queue full, for every entry that does not go to the bypass queue, also one without a run
- the bypass queue full, for a fully cleared tile that goes there
- the write register of a header cache bank or owner record bank that the entry writes still held by a data read (see Header cache and owner records)

A replay at GR cancels every younger entry in PL, CM and RD, loads ``head`` with the replayed run's ``h0`` (and ``distance`` with ``pool_end - h0``, formed as the entry enters GR), and moves the allocation queue's read pointer back to the entry after the replayed one, which itself enters PL in the next cycle. A run that cannot be granted therefore retries every four cycles, each time against the table, ``release`` and ``drain`` as they stand. The cancelled entries changed nothing but ``head``, ``distance`` and the read pointer, so the replay needs no other recovery. This is the allocation-list recovery of *CPU Register Renaming Interview: True Dependencies, Free Lists, and Recovery*, section "Recover ownership rather than every historical free event", with one list: everything younger than the replayed run.

The two ``room`` terms give the run the nearer of two limits. ``release`` is software's limit. ``drain`` is the allocator's own: lines of runs that are granted, or still in the pipeline ahead, but not yet sent are never free to a younger run, even where software has already released them. Lines that are sent and still pending are covered by the compare. ``release`` and ``drain`` are read in PL, one cycle before CM reads the table. Both only move forward, so the older value can only shorten the room. Every line of an older run is then either at or beyond ``drain`` as PL read it, or was sent before PL and is in the table when CM reads it, or has had its response. A line that WL takes while the compare is in flight therefore needs no compare of its own.

``STATUS.POOL_STALL`` is set by a replay for ``fits_release`` or for a slot, and cleared by any grant. Since a replay cancels everything younger, the next grant is that of the stalled entry. ``EVENTS.POOL_EMPTY`` is set when ``STATUS.POOL_STALL`` rises. A replay for ``overlap``, ``fits_drain``, a full queue or a busy bank write register waits on the block's own work and sets neither.

Drain
-----

A granted run enters the run queue. The drain takes the oldest run into its drain register and moves one line a cycle into the payload request queue, while that queue has room, and it takes the next run in the cycle that it moves the last line of the current one. The payload request queue holds 2 lines and sits in front of WL for timing. ``drain`` takes the run's ``next`` when WL takes the run's last line.

The ``sent`` pointer marks how far tiles are sent. It is a register loaded every cycle with the tile (its ring position) of the oldest payload line that WL has not taken, looking first in the payload request queue, then the drain register, then the run queue. When all three are empty it is loaded with the count of fully granted slot tiles. A slot before ``sent`` therefore belongs to a tile that is granted in full and whose payload lines have all been taken by WL. The register lags by one cycle, which only delays the header path.

Header path
-----------

A header line is written when its tile is the oldest whose header line has not been written, every payload line of the tile has been sent, none of them is still pending, and no write to the header line itself is pending. The path has five stages, and HS admits a tile only while HL, HC, HR, HD and the header request queue together hold fewer than 6 header lines, so the request queue never overflows. The specification derives the six lines from the header cache's busiest stream (*Lovosice-FCE specification*, section "Throughput and pending writes").

.. list-table::
   :header-rows: 1

   * - stage
     - work in the cycle
     - registered at its end
   * - HS select
     - takes the bypass queue's entry at its ``peek`` when there is one and its ``alloc`` position equals the ring's ``peek`` (in order), or when the slot at ``peek`` cannot go and ahead selection is open (ahead, see below). Otherwise takes the slot at ``peek`` when ``peek`` is before ``sent``, the slot has no pending payload write, no data read is made in this cycle and at least one header cache bank has no waiting write, and reads the slot's header line from the lowest such bank.
     - slot or bypass entry, header line, surface and ahead flag of a bypass entry
   * - HL line
     - the bank's read lands
     - header line
   * - HC compare
     - each entry: ``line_match[e]`` = ``busy[e]`` and ``line[e]`` = header line. For a slot tile, ``slot_match[e]`` = ``busy[e]``, not ``is_header[e]``, and ``slot[e]`` = slot. The header line is compared with the header in HD and with every request in the header request queue. A bypass entry taken ahead is compared with every entry of the waiting-line table.
     - ``line_match``, ``slot_match``, ``older_hit``, ``waiting_hit``
   * - HR reduce
     - ``hit`` = OR over both match vectors, each ANDed with ``busy`` as it stands now, or ``older_hit``, or ``waiting_hit``, or a second compare with the header in HD and every queued request.
     - ``hit``
   * - HD decide
     - without a hit, the header line is pushed to the header request queue, and ``send`` moves past the tile (in the slot ring or in the bypass queue). With a hit, HL to HD are flushed and both ``peek`` pointers return to their ``send`` pointers. A ``waiting_hit`` also closes ahead selection until a bypass entry leaves.
     - header request

Slots pass HS in ring order, bypass entries in queue order, and ``peek`` only runs ahead of ``send`` by the tiles in HL to HD, so the header lines of each kind reach the request queue, and WL, in tile order.

A fully cleared tile needs no payload and is always granted without a slot, into the bypass queue, and writes no header cache or owner record bank. Its entry keeps ``alloc`` as GR saw it, the ring position of the first slot tile younger than it, so the positions along the queue never decrease. HS takes the entry in order once the ring's ``peek`` has reached that position, which is when every older slot tile has been taken, and a flush returns both ``peek`` pointers to their ``send`` pointers. The position of the entry at ``peek`` is kept in a register that moves with the pointer, so HS compares two registers. A bypass entry leaves the queue when the W channel has fetched its header data.

HS takes the entry ahead of the slot at ``peek`` while that slot cannot go: its payload is not all sent (``peek`` equals ``sent``), or it still has a pending payload write. The second is a register, the OR over the pending-write table of ``busy``, not a header, and ``slot`` equal to ``peek``, kept with the ``peek`` that it was formed for and used only while the two are equal, so it is at most a cycle late and only ever delays. An entry taken ahead must not pass an older header line to its own line. The waiting-line table holds one entry for each slot from ``send`` to ``alloc`` in ring order, ``N`` + 8 entries, each the slot tile's surface and header-line bits 23 to 0, the bits that a bypass entry keeps. GR pushes one with each slot, and HD pops one as ``send`` moves past a slot. At HC the ahead entry's surface and line bits are compared with every valid entry, and a hit flushes like any other and closes ahead selection until a bypass entry leaves, by which time the entry goes in order if it must. Every header line of a surface is its header base plus a tile number below 2^24, so two lines of one surface are equal exactly where bits 23 to 0 are, and the interface requires the header areas of the surfaces in use not to overlap. A bypass entry that matches no entry therefore passes no older header line to its line, and a hit is always an equal line. The table also holds younger slots, whose hits only delay the entry. A slot granted while the table is full is left out. The table then takes no slot until it is empty, takes the slots from the next grant on (``waiting_from``), and opens ahead selection again once ``send`` has reached ``waiting_from``. The header line lookup goes whenever the slot at ``peek`` is before ``sent`` and does not wait for the choice. A lookup that HS then passes over reads a bank that nothing else wanted.

An entry holds the tile's surface number, ``sample_uniform``, ring position, the header line's low 24 bits and the carry out of them in ``header_base + tile``, which the allocation queue forms as the entry is pushed, 37 bits (the low 26 bits and 39 in the final revision, whose lines are ``header_base + 4 * tile + p``). The other header fields of a fully cleared tile are constant, and its format and color are those of its surface descriptor. The head register that feeds the W channel takes them from the allocator's copy of the applied descriptors as it loads, through a four-way select ahead of the register, and HS forms the line's upper bits as the header base's plus the carry as it selects the entry. Pointers of both queues carry a lap bit, because their depths are not powers of two, and each bypass pointer but ``write`` has its successor in a register beside it, so the array selects take registers only. Both are sound because software changes a descriptor in use only while ``STATUS.IDLE`` is 1, when the queue is empty, and a tile sent after the commit write enters the sequencer only once the commit has been applied. The commit request rises at the ``hclk`` edge that ends the write, and the pending copy holds the sequencer's entry from the fourth ``clk`` edge after it (the fifth when the synchronizer's first stage resolves late). A tile transferred at the first ``clk`` edge after the write can enter no earlier than the sixth, five edges later, because the tile queue's port register, memory and head each take their own edges. A change to that path or to the commit's synchronizer must keep this order.

Header cache and owner records
------------------------------

A grant loads the write register of each bank that it writes: the superblock's own bank, and a bypass grant none. Each bank holds one waiting write, and a grant that finds a bank's write register still held is replayed. Each bank serves one access a cycle, in this order:

.. list-table::
   :header-rows: 1

   * - access
     - when
     - banks
   * - data read
     - the W channel fetches the first beat of a slot's header line, after WL
     - all 4 header cache banks and all 4 owner records, at the slot
   * - write
     - any cycle with a waiting write and no data read
     - each bank with a waiting write
   * - line read
     - HS takes a slot
     - the lowest header cache bank without a waiting write

Data reads come at most every other cycle, so a waiting write is held for at most one cycle. Every bank holds the tile's header line in bits 33 to 0 of the superblock's header, and a tile writes all four banks before its slot passes ``sent``, at the grants of its four superblocks, which ``sent`` waits for. The header line is therefore taken at HS from any bank whose write register is empty (the lowest), and the header fields and the runs' first lines at the data read. The slot cannot be taken again before that read, because it retires only after the header line's response, which follows its W beats.

Write launch
------------

The launch stage (WL) takes one line a cycle, the oldest header request whenever one waits, and otherwise the oldest payload request. Payload lines that wait behind a run of fully cleared tiles stay in the packing buffers and carry W while the packer fills the first superblock of the tile after the run. It picks the lowest free entry, writes the line into the AW slice with ``awid`` = entry number, and pushes a job to the AXI unit's write-job queue, from which the W channel fetches the beats in AW order. WL waits while no entry is free, while the write-job queue is full, and while the AW slice has no room, which the AXI unit gives as a register. ``axi_awready`` never reaches WL. The entry's ``line``, ``slot``, ``is_header`` and ``bypass`` are written whenever WL has a line, a free entry and room in the write-job queue, also while the slice is full, and only ``busy`` waits until the slice takes the write. The fields of a free entry are never read, so the early write changes nothing. The entry is reserved from the edge at which the write enters the AW slice, one edge or more before the AW transfer, so a write that waits in the slice is covered by both compares. The write-job queue holds 4 writes and the beat pipeline behind it 5 beats, so W trails AW by at most 4 writes plus 5 cycles.

The B path has three registered steps:

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - ``t``
     - B transfer, ``bid`` and ``bresp`` into the B port register
   * - ``t + 1``
     - ``busy[bid]`` cleared, error and unknown-ID events raised, and for a header line with a slot the slot number registered
   * - ``t + 2``
     - ``done`` set for that slot. WL may pick the entry, and the write enters the AW slice
   * - ``t + 3``
     - earliest AW transfer that reuses the entry, and earliest retire of the slot

The turnaround is therefore ``k`` = 3. The B port register and the AW slice's output register sit at their pins (439 ps and 394 ps are left inside the block), and the decode of ``bid`` into the busy vector, which feeds both compares, gets its own cycle. An empty AW slice loads WL's write into its output register at the edge at which the entry is taken. An entry whose write is launched at AW edge ``a`` with a fabric latency of ``L`` cycles is free for its next AW at ``a + L + 3``. With one write every two cycles the ``N`` entries turn over every ``2N`` cycles, so the block sustains one W beat a cycle up to ``L`` = ``2N - 3`` (49 cycles at ``N`` = 26 as built, 93 at 48).

A header line from the bypass queue has ``bypass`` set in its entry, and its response sets no ``done`` bit, because the tile has no slot. A B transfer whose ID has no busy entry (including IDs of ``N`` and above) raises ``EVENTS.UNKNOWN_ID`` at ``t + 1`` and changes no table. SLVERR and DECERR raise ``EVENTS.AXI_ERROR`` and otherwise act as OKAY.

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
     - replay for the reasons under Run path
   * - stall
     - drain
     - waits while the payload request queue is full
   * - stall
     - HS
     - waits while HL to HD and the request queue hold 6 header lines, and for a slot while a data read is made or all four header cache banks hold a waiting write
   * - stall
     - HD
     - replay on a pending write to the header line, a pending payload write of the tile, or an older header to the same line in HD or the request queue
   * - stall
     - WL
     - waits while no entry is free, the write-job queue is full, or the AW slice has no room
   * - bypass
     - RD, HR
     - a match of an entry freed since CM or HC is dropped by ANDing with the current ``busy``
   * - bypass
     - HC, HR
     - the header line is compared with older header lines in HD and in the request queue, which take their entries after the compare has read the table
   * - bypass
     - PL
     - ``drain`` stands for every payload line of an older run that takes its entry after the compare has read the table
   * - bypass
     - GR, header path
     - a fully cleared tile without a slot goes through the bypass queue to HS

The compare of a header line with older headers in HD and the request queue is the allocator's version of the intra-group check of a superscalar renamer (*CS152 Lecture 13: OoO 2*, section 1, "Superscalar Register Renaming"). An older request in flight has not yet reached the table, so the younger one compares against it directly. HC alone cannot see an older header one stage ahead in HR, which is why HR compares again.

Configuration
-------------

A commit's ``release`` is registered once in the allocator and read by the next PL, also in the middle of a tile. A stalled run sees it at its next retry. ``release`` only moves forward, so a run checked against the older value is at worst replayed once more.

``head``, ``head_granted`` and ``drain`` are loaded from the pool pointer register only by a commit with ``LOAD_HEAD``, at a tile boundary, and software gives one only while ``STATUS.IDLE`` is 1, when the pipeline, the drain and the table are empty. A commit without ``LOAD_HEAD`` never touches them.

``HEAD`` reports ``head_granted``, the pointer after the last granted run, never ``head``. Software may release up to the value that it reads, and a replay can move ``head`` back behind lines that it had already placed, so a report of ``head`` could let ``release`` pass the pool pointer. The model holds software's releases to ``head_granted`` for the same reason.

Throughput
----------

A run of ``lines`` lines is granted in one GR cycle and sent as ``lines`` line writes, each two W beats. Header lines take one WL cycle each. With ``L <= 2N - 3`` an entry is always free when WL needs one, and with runs granted ahead of the drain the W channel carries one beat a cycle. A fully cleared tile holds each stage of the run path and of the header path for one cycle, and its header line takes two W beats, so a stream of them takes two cycles a tile. Behind a waiting header line its header line goes ahead, so it waits only for HS and W, and a full queue, which replays the next fully cleared tile at GR, means that W is busy. The queue's 20 entries and the header-first order of WL are derived in the *Lovosice-FCE specification*, section "Throughput and pending writes". A replay costs four cycles of the run path, which the allocation queue, the run queue and the packing buffers hide while the drain is busy.

Pool and header areas
---------------------

Runs and header lines are compared with every entry, but the in-flight bypasses cover only their own kind: older header lines for a header, ``drain`` for a run. The header lines of the four surfaces must therefore lie outside the pool. The block does not check this, and a configuration that breaks it can write a header line under a pending payload write.

Models
------

The write protocol and this pipeline are checked in Murphi by ``make model``, which runs rumur on ``model/murphi/writes.m`` and ``model/murphi/allocator.m``, and on the final revision's ``model/murphi/planes.m`` and ``model/murphi/plane_pipeline.m`` (see Final revision). It compiles each verifier with ``-O2 -mcx16``, runs it on one thread, and fails on any assertion, invariant, unreached cover or deadlock, and on a model that has not finished after five minutes. The two models of the base revision use the smallest sizes at which requests collide: 2 pending entries, a pool of 4 lines, 2 header line positions, 2 slots, 3 tiles and runs of 1 or 2 lines, so that a run can wrap onto lines that are still pending or not yet sent, and two tiles can share a header line.

``allocator.m`` steps the pipeline edge by edge with every table and queue, and cuts each queue and the waiting-line table to the smallest depth at which it fills with three tiles:

.. list-table::
   :header-rows: 1

   * - queue
     - depth in the RTL
     - depth in the model
   * - allocation queue
     - 8
     - not bounded, 3 tiles
   * - run queue
     - 8
     - 1
   * - payload request queue
     - 2
     - 2
   * - bypass queue
     - 12
     - 2
   * - waiting-line table
     - ``N`` + 8, 34
     - 1
   * - header lines in HL to HD and the request queue
     - 6
     - 2
   * - write-job queue
     - 4
     - 1

.. list-table::
   :header-rows: 1

   * - model
     - checks
     - states
     - time (one thread)
   * - ``writes.m``, the messages
     - AW, W and B between the block and a fabric that lands writes and answers in any order across IDs, error responses, unknown IDs, pool wrap and release, slots
     - 9,648,125
     - 173 s
   * - ``allocator.m``, the pipeline
     - the run path, drain, header path, header cache bank, write launch, write-job queue and B path above, edge by edge
     - 5,351,404
     - 174 s

These figures and those of the final revision's models are from one ``make model`` at 2070b78, on a machine that a layout run shared.

Both check ownership (no AW to a line with a pending write, no run over an unsent or pending line, one owner per slot), data (when every tile is done, each pool line holds the tile that was last granted it and each header line the latest tile at that position) and order, and both check for deadlock. The order checks are those of the interface specification: two header writes to one line go in tile order, header lines of tiles with payload go in tile order, no header line goes before every payload response of its tile, and a fully cleared tile's header line may pass only older header lines of tiles with payload on other lines. In ``writes.m`` every receiver switches on its own state and any message that the state does not expect is an error, and a state from which no tile can finish is a deadlock because the run restarts once every tile is done. In ``allocator.m`` a clock edge is always possible, so a watchdog fails when eleven edges pass without progress while the pool is fully released, the W channel fetches and the fabric holds no write. Eight edges allow for a run whose PL read ``release`` just before a commit, which is granted on the seventh edge after the commit. The other three allow for a fully cleared tile that HS takes ahead while ``peek_waits`` still shows the last payload write of the slot at ``peek``, which it does for two cycles after that write's B transfer. When the two share a header line, the entry is flushed at HD, HS waits an edge for ``peek_waits`` to be formed for the slot, and the slot then passes the whole header path, so ten edges go by without progress. Its header lines carry the tile that the header cache row held when the W channel fetched it, so a slot that is written or taken again too early shows in the data check. Its cover properties show that an entry is reused three edges after its response (a state from which that follows), that ``head`` advances on two edges in a row, that a fully cleared tile waits in the bypass queue behind an older header, that a run is replayed for the drain limit, that the bypass queue fills, that a grant waits for a full run queue, that HS waits for the request queue, that a fully cleared tile's header line is written before an older waiting header line, that an entry taken ahead is flushed for an older header line of its own line, that the waiting-line table fills, that a slot granted while it is full is left out, and that the table takes slots again behind a slot left out.

The models leave out the following.

- Each tile is a single entry, either one run of 1 or 2 lines or a fully cleared tile. Tiles of several superblocks, superblock order within a tile and fully cleared superblocks in a tile with a payload are not modelled, so the model has one header cache bank, which stands for the bank that HS reads and the owner records with their write registers. The choice among the four banks is therefore not modelled. HS waits for the write register of the bank that it reads, in the model and in the RTL alike.
- ``allocator.m`` holds ``axi_awready`` at 1, so the AW slice never holds a write back and the early write of a free entry's fields is not visible. The model writes the fields with ``busy``.
- The W channel of ``allocator.m`` is an input that fetches the oldest job's data in any cycle, one job a fetch, where the RTL fetches one beat a cycle. With the write-job queue cut to 1, WL launches at most every other cycle. Each write lands at its B transfer, which the fabric gives only after the fetch. Unknown IDs and error responses are only in ``writes.m``.
- ``writes.m`` sends W after AW and has no ``LOAD_HEAD``. ``allocator.m`` loads ``head`` only before the first tile.
- The first tile of ``allocator.m`` takes header position 0, because the positions are symmetric.
- Throughput is not modelled. It is measured by the bench.
- ``distance`` is not modelled. The model tests the wrap on ``head`` as PL's row states it, and ``distance`` is ``pool_end - head`` in every cycle in which PL reads it.
- The waiting-line table of ``allocator.m`` keys on the whole header line, where the RTL keys on the surface and line bits 23 to 0, which are equal exactly where the lines of one surface are. The configuration rule that the header areas of surfaces in use do not overlap is not modelled.
- ``peek_waits`` is stored with the slot number that it was formed for, where the RTL stores the ring position with its lap bit. With two slots the two differ only after a flush from two slots past ``send``, and the register then holds the writes of that same slot a cycle late, as the RTL's does in any other cycle.
- The table holds one entry, so the second of two tiles with payload that wait at once is left out, and two entries are never compared at once. A copy with two entries, as many as slots, passed every check with 4,687,129 states in 156 s, and only the two covers of a slot left out were not reached there.
- ``writes.m`` keeps no event flags. A response with an unknown ID changes no table and an error response acts as OKAY, and no check reads ``EVENTS.UNKNOWN_ID`` or ``EVENTS.AXI_ERROR``, which are left to the bench.

A copy of ``allocator.m`` in which HS reads the header line without waiting for the write register of the bank that it reads passed at these sizes, because a stale read needs three slots at once. The same copy with 3 slots and runs of 1 line fails, as listed below, so the wait stays.

Findings and decisions
----------------------

Each counterexample below was found by ``allocator.m``, or by ``writes.m`` where named, with the rule removed or changed, and the rule is part of this specification.

.. list-table::
   :header-rows: 1

   * - model
     - without
     - counterexample
   * - ``writes.m``, ``allocator.m``
     - the drain limit
     - Tile 1 takes lines 1 and 2, and software releases up to ``HEAD`` before they are sent. Tile 2's two-line run wraps to lines 0 and 1 and is granted over tile 1's unsent line 1.
   * - ``writes.m``, ``allocator.m``
     - the run compare
     - A run wraps onto a released line whose write has no response yet, and a second write to that line is launched while the first is pending. With that assertion also removed, the data check of ``writes.m`` fails, because the fabric may land the older write last.
   * - ``writes.m``, ``allocator.m``
     - the header line compare, and in ``allocator.m`` only the compare with older headers in HD and the request queue
     - Two tiles at one position follow each other, and the second header line is launched while the first is pending, because the second header's compare reads the table before the first takes its entry.
   * - ``allocator.m``
     - only the second compare with older headers in HR
     - Two tiles at one header line are selected by HS in consecutive cycles. When the younger is in HC the older is in HR, which HC does not see, and the younger passes HD right behind the older, so both writes to the line are pending together.
   * - ``writes.m``, ``allocator.m``
     - the slot compare of the header path
     - A tile's header line is written while one of its payload writes still waits for its response.
   * - ``allocator.m``
     - the payload request queue in the ``sent`` pointer
     - Tile 1's second line waits in the payload request queue while the drain and the run queue are empty, so ``sent`` moves past tile 1. Its header passes HD and is launched before that line.
   * - ``writes.m``
     - the wait of a fully cleared tile's header line for older header lines of its own line
     - Tile 0 has a payload at header line 0, and tile 1 is fully cleared at the same line. Both are granted, and tile 1's header line is written before tile 0's payload line.
   * - ``allocator.m``
     - the compare of an entry taken ahead with the waiting-line table
     - Tile 0 has a payload of one line at header line 0 and takes slot 0, and the fully cleared tile 1 at the same header line enters the bypass queue. HS takes tile 1 ahead while tile 0's line is still in the drain. No stage, queue or entry holds tile 0's header line yet, so tile 1 passes HD, and its header line is written and answered. Tile 0's header line passes HD after its payload response and is written to the same line after tile 1's.
   * - ``allocator.m``
     - the wait of ahead selection for ``send`` to pass the slots left out of the waiting-line table
     - Tile 0 has a payload at header line 0 and fills the table. Tile 1 has a payload at header line 1 and its slot is left out. HS takes the fully cleared tile 2 at header line 1 ahead while tile 0 waits, and the table holds only line 0, so tile 2's header line is written before tile 1's.
   * - ``allocator.m`` with 3 slots and runs of 1 line, while fully cleared tiles behind a waiting header line still took slots
     - the wait of HS for the write register of the bank that it reads
     - Tile 0 has a payload and takes slot 0, and the fully cleared tiles 1 and 2 take slots 1 and 2, each because the tile before waits. Tile 2 is granted as tile 1 passes HD. In the next cycle the W channel reads tile 0's header data, so tile 2's bank 0 write waits. In the cycle after, tile 2 is sent and HS reads its header line while the write is still waiting, and gets the slot's old contents. The wait stays.
   * - ``allocator.m``
     - the restore of ``head`` on a replay
     - Tile 1 takes lines 0 and 1, and tile 2 is placed at lines 2 and 3, finds no room and is replayed. ``head`` keeps the value 0 that tile 2's placement gave it, so the retry places tile 2 at lines 0 and 1, and both room terms see an empty pool because ``head`` has come round to ``release`` and ``drain``. Tile 2 is granted over tile 1's unsent lines.

These points had to be decided while writing the models:

- A run stops at the nearer of ``release`` and ``drain``. Software may release lines that the block has not yet written, and the interface specification allows it, so the block protects its own unsent lines instead of relying on software.
- A stall replays the run path from GR rather than holding PL, because the checks take three cycles and ``head`` must still advance once a cycle.
- ``release`` and ``drain`` may be read before the table, never after it.
- Slots retire in ring order behind ``done`` bits. A fully cleared tile always uses the bypass queue. HS takes a bypass entry once every older slot tile has passed HS, or ahead of the slot at ``peek`` while that slot is not sent or has a payload write pending.
- An entry taken ahead is compared with the header lines of every slot from ``send`` to ``alloc``, which the waiting-line table holds in ring order. A slot granted while the table is full is left out, and ahead selection stays closed until ``send`` has passed every slot left out.
- HS takes a slot only when ``peek_waits`` has been formed for it and shows no pending payload write, so a slot with a pending write no longer passes through the header path to be flushed at HD.
- A hit of an entry taken ahead stops ahead selection until a bypass entry passes HD, so the entry is taken again only in tile order and does not flush the header path again and again.
- ``sent`` counts a tile as sent only when none of its lines is left in the payload request queue, the drain register or the run queue.
- A header line in HR is compared again with HD and the request queue, because HC cannot see the stage ahead of it.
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
     - the run waits until those lines are sent, and memory matches the model
   * - early release over pending lines
     - as above with the B responses of the wrapped lines held back and then given in reverse order
     - no AW to those lines before their responses, and memory matches the model
   * - two tiles, one header line
     - two fully cleared tiles with the same tile number back to back, two tiles with payloads and the same tile number back to back, and a tile with no cleared subblock followed by a fully cleared one at the same position, header responses reordered
     - one pending write per header line at a time, and the header line ends with the later tile
   * - header after payload responses
     - payload responses delayed and reordered across IDs
     - every header AW follows the last payload B of its tile
   * - header behind a queued payload line
     - ``axi_wready`` low so that the write-job queue fills while a tile's last payload line waits in front of WL, then released
     - the tile's header AW follows the AW of that line
   * - slot retire order
     - one tile's header response held back while 256 or more later tiles are sent, once with the held slot at 0 and once at 250 so that the ring wraps
     - allocation stalls with ``POOL_STALL`` once the ring reaches the held slot, and resumes when the response arrives, with memory matching the model. ``STATUS.IDLE`` reads 1 within 3 ``clk`` cycles and 16 ``hclk`` cycles of the last response, although ``retire`` may still be passing done slots
   * - fully cleared tiles behind a payload tile
     - a tile with a payload, then fully cleared tiles back to back at mixed positions, with ``axi_awready`` low for stretches so that the header path and the request queue stay full
     - header lines in the order of the interface specification, and the bypass queue fills without loss
   * - fully cleared tile at a waiting header line
     - a tile with a payload whose responses are held, then fully cleared tiles at other lines, then one fully cleared tile with the same tile number, and again with a tile number 4096 higher
     - the fully cleared tiles at other lines are written before the waiting header line, and each of the last two after it, so that the waiting tile's line ends with the fully cleared tile
   * - slot left out of the waiting-line table
     - ``N`` + 9 tiles with a payload, whose responses are held, the last one at header line ``X``, then a fully cleared tile at header line ``X``
     - the fully cleared tile's header line is written after the last tile's. The bench does not run this case yet, and ``allocator.m`` holds it
   * - header cache bank contention
     - a tile with a payload followed by fully cleared tiles back to back, with ``axi_wready`` patterns that move the header data reads across the cycles after each grant
     - grants replay and go on, and every header line is written at its own tile's address with its own tile's fields
   * - a pending write in every entry
     - pools of 25 lines where bit 16 of every line address is 0, and where it is 1; one tile fills all ``N`` entries with writes whose responses are held, its lines are released, and one-line runs wrap onto them while the responses are given one at a time
     - each run waits for its own line's response alone, ``HEAD`` stops at line 0 while that write is pending, and memory matches the model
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

Final revision
--------------

In the final revision the packer hands on a 4x tile that is not fully cleared as four plane tiles in plane order (*Lovosice-FCE specification*, section "Final revision"). Each plane tile has four entries in the allocation queue, index 0 to 3 with ``last`` on index 3, and its own header line ``header_base + 4 * tile + p``. A fully cleared 4x tile is one entry, as a fully cleared one-sample tile is. The allocator treats a plane tile as a one-sample tile, so every table, stage, stall and bypass above stays as it is, except for the bypass queue's line bits and the waiting-line table. Each bypass queue entry holds 26 low bits of the header line for the 4x header lines (*Lovosice-FCE specification*, section "Throughput and pending writes"). Each waiting-line table entry holds the surface number and header-line bits 25 to 0, the bits that a bypass entry keeps (28 bits in place of 26). Every header line of a surface is its header base plus less than 2^26, so the compare at HC finds exactly the equal lines, of one-sample and 4x tiles alike. A plane slot is an ordinary slot, taken by the plane's index 0 entry at GR and returned by ``retire`` after the response to the plane's header line. The header fields carry ``sample_uniform`` in bit 58, which the allocation queue, the grant registers, the header cache's write registers and the bypass queue hold. In the base revision the bit is always 0 and synthesis removes its 54 flops there, so they return in the final revision's netlist.

Slots in use
~~~~~~~~~~~~

A 4x tile with a payload takes its four slots one at a time, and a plane tile holds its slot from the grant of its index 0 entry until ``retire`` passes it. The rate of one W beat a cycle needs a free slot at every such grant. In the steady state of the bench, at one W beat a cycle, every ready at 1 and a fabric latency ``L``, the plane tiles that hold slots are of two kinds:

- those with payload still in the packing ring. Each has at least one line, two of the ring's 256 beats, so there are at most 128 of them.
- those whose payload lines have all been launched. Each holds its slot for about ``2L + 15`` cycles more: ``L`` to the last payload response, about 8 cycles through the header path (a replay at HD on the last response included) and to the AW of its header line, ``L`` to that line's response, and ``k`` cycles to ``done`` and ``retire``. A plane tile carries at least four W beats, its payload line and its header line, so about ``(2L + 15) / 4`` of them are in that state at once, 28 at ``L`` = 49, the most that ``N`` = 26 hides.

At most about 156 slots at ``L`` = 49 are then in use, below the 256 of the slot ring. A one-sample stream of tiles of the same shape uses as many.

Fully cleared tiles, one-sample or 4x, take no slot. When slots do run out, as when a header response is held back, GR replays the plane's index 0 entry as for any tile, with ``STATUS.POOL_STALL`` set, until ``retire`` frees a slot. A slot stall therefore always falls between two planes and never inside one.

Stalls in the middle of a 4x tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay at GR cancels only the replayed entry and the younger ones. When the entry of plane ``p`` of superblock ``s`` is replayed for ``fits_release``, ``fits_drain``, ``overlap`` or a slot, every entry of planes 0 to ``p - 1`` has been granted before it, so those plane tiles are fully granted. Their lines drain, ``sent`` passes them, and their header lines go through the header path and are launched once their payload responses have arrived, while plane ``p`` and everything younger retry every four cycles. Entries of plane ``p`` before superblock ``s`` stay granted as well, and their lines are written, but the plane's header line waits for the plane's last entry.

Where plane requests meet inside the allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - the plane runs of one superblock in the run path
     - each is placed at ``head`` as the earlier one left it, so they never share a line. The earlier run's lines that are not yet sent lie beyond ``drain`` and those sent are in the table, so the later run is checked against them as against any older run
   * - a plane's grant and a slot row still holding an older tile's headers
     - cannot meet. The grant writes only a free slot's row, behind ``retire``, and ``retire`` passes a slot only after its header line's response, which follows the data read of its header fields
   * - a plane's header line in HC and the table
     - ``line_match`` catches a pending write to the line, and ``slot_match`` catches the plane's own pending payload writes, since they carry the plane's slot. Payload writes of other planes of the tile carry other slots and do not hold it
   * - a plane's header line and an older header line to the same line in HD or the request queue
     - caught by the compares of HC and HR with older headers, as for any two tiles
   * - the single-bank header cache writes of plane tiles and the header line lookups
     - as for one-sample tiles with payload, each plane tile writes each bank once, and the lookup takes the lowest bank without a waiting write

Models
~~~~~~

Two models check plane tiles, and ``writes.m`` and ``allocator.m`` stay as they are for the base revision. A unit below is a one-sample tile or one plane of a 4x tile, and it has an allocation entry for each superblock, or a single entry for a fully cleared tile. The first entry takes the slot and the header line may go only after the last.

``planes.m`` works at the level of ``writes.m``, one step for each grant, line write, header write and response, with a fabric that takes each write's AW and W in launch order and answers in any order across IDs. To that level it adds units of several entries, the planes of a 4x tile one after the other with run sizes of their own, the slot ring of ``allocator.m``, which retires in order behind its ``done`` bits, and header data that is read from the slot's header cache row when the fabric takes the write. Header lines follow the order rules of ``writes.m`` over units: a unit with payload waits for every older header line, and a fully cleared tile for those of older fully cleared tiles and of older units on its line.

``plane_pipeline.m`` is ``allocator.m`` with units of several entries in place of one-entry tiles, stepped edge by edge with the same tables, queue depths, stalls and bypasses. Its ``sent`` pointer counts entries, and a slot is before it once the last entry of the slot's unit is. It has one header cache bank for each superblock, each with its own write register, written by the grant of that superblock's entry, or all of them by a fully cleared unit with a slot. HS reads the header line from the lowest bank without a waiting write, and the data read takes all banks. Its waiting-line table holds one entry, one for its one slot, and is pushed by the grant of a unit's first entry, so no slot is left out of it. It checks the ``sent`` pointer over a unit that is only partly granted, replays inside a unit and the header data gathered from the banks, which ``allocator.m`` cannot reach with one entry a tile.

Each size is the smallest at which the requests listed under "Where plane requests meet inside the allocator" collide in that model.

.. list-table::
   :header-rows: 1
   :widths: 18 10 13 13 46

   * - quantity
     - RTL
     - ``planes.m``
     - ``plane_pipeline.m``
     - smallest because
   * - tiles or units
     - any
     - 2 tiles, each one-sample or 4x
     - 2 units
     - ``planes.m``: an older tile ahead of a 4x tile gives three units that need slots, and two 4x tiles at one position rewrite both plane lines. ``plane_pipeline.m``: a unit behind another waits for its slot and can share its header line
   * - planes of a 4x tile
     - 4
     - 2
     - not told apart from units
     - a plane can wait for an earlier plane of its own tile only from two planes on. Planes 2 and 3 follow plane 1 as plane 1 follows plane 0, since a plane's order among the planes is its order among the units
   * - entries of a unit
     - 4
     - 2
     - 2
     - the entry that takes the slot and the entry after which the header line may go are different only from two entries on, and a stall can then fall inside a plane
   * - lines of a run
     - 1 to 32
     - 0 to 2
     - 0 to 2
     - a run of 1 line never wraps past a skipped line, and a run of 2 lines at line 3 does. A run of 0 lines stands for a fully cleared superblock
   * - pool lines
     - ``pool_size``
     - 4
     - 4
     - the smallest pool in which a run of 2 lines that wraps past a skipped line can be granted, since it consumes 3 lines and one line always stays unused. Plane 1's run of superblock 0 then lands on lines of plane 0's run of the same superblock
   * - slots
     - 256
     - 2
     - 1
     - in ``planes.m`` an older tile and plane 0 hold both, so plane 1's grant meets the older tile's header line. In ``plane_pipeline.m`` one slot does the same for the second of two units
   * - header cache banks
     - 4
     - 1
     - 2
     - each entry of a unit writes its own bank, so a bank that no entry of the unit wrote shows in the data read
   * - pending-write entries
     - 26
     - 2
     - 2
     - a header line can meet a pending payload write of its plane, and two writes can be in flight over one line
   * - header lines
     - 4 a 4x tile
     - 2
     - 2
     - the lines of planes 0 and 1 at one tile position, where a one-sample tile or a fully cleared tile can take either

``plane_pipeline.m`` cuts the queues as ``allocator.m`` does (table under Models above).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time (one thread)
   * - ``planes.m``
     - 3,867,212
     - 139 s
   * - ``plane_pipeline.m``
     - 1,621,832
     - 62 s

``plane_pipeline.m`` with 3 units and 2 slots was stopped after 100 s with 4,920,000 states explored and 2.3 million queued, the queue still growing, so that case is left to ``planes.m`` and ``allocator.m``.

The invariants of ``planes.m``, and the change to a copy of the model that makes each of them fail, are these:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - invariant
     - fails when
   * - a line has one run or write in flight
     - the drain limit is removed (plane 1's run of superblock 0 is granted over plane 0's unsent line), or the run compare with the table is removed (over plane 0's pending line)
   * - free and live slots never overlap
     - a slot returns to the free count at its own header response, out of ring order
   * - a slot returns only after its write responses
     - ``done`` is set when the header line is launched
   * - a plane holds its slot from its first grant
     - the slot is taken by the plane's last entry
   * - a header line follows every payload response of its own plane
     - the header line waits only for the entries granted so far
   * - header lines keep the order of each line and of units with payload
     - a fully cleared tile's header write does not wait for older units on its line: it is written at a one-sample tile's header line before that tile's payload line is sent
   * - a stall holds the next plane upstream
     - a grant does not clear ``STATUS.POOL_STALL``
   * - memory ends with the latest unit and every payload
     - ``done`` is set at the header launch and the three slot invariants above are removed, so a later unit takes plane 0's slot again and plane 0's header line is written with that unit's header

``plane_pipeline.m`` keeps the invariants, assertions, watchdog and data check of ``allocator.m``, with the data check taken over units. Its watchdog allows ten edges, the fewest with which it passes. Its header data read returns the unit only where every bank of the slot holds it. It adds the assertion that no header line has its AW before every entry of its unit is granted and sent, and its covers show ``sent`` stopping at a unit whose last entry is not granted, the last entry of a unit replayed for pool lines, a unit waiting at GR for the slot of an older unit's pending header line, a fully cleared unit waiting in the bypass queue behind an older header, a fully cleared unit's header line written before an older waiting one, an entry taken ahead flushed for an older header line of its own line, and the waiting-line table full.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - ``plane_pipeline.m`` check
     - fails when
   * - no header line before a payload response of its unit
     - a slot counts as before ``sent`` once its unit's first entry is: HS takes the slot an edge after the first grant, and the last entry's line takes its table entry after HC has compared
   * - no header line before every entry of its unit is granted and sent
     - the same change with the check above removed: the header line's AW goes while the last entry's second line waits in the payload request queue
   * - memory ends with the latest unit and every payload
     - every entry writes bank 0, so bank 1 of the slot is never written and the data read finds the banks apart
   * - two header writes to one line in unit order
     - an entry taken ahead is not compared with the waiting-line table: unit 1, fully cleared at unit 0's line, passes HD while unit 0's payload waits, and its header line is written before unit 0's

The assertions and fabric errors of ``writes.m`` carry over into ``planes.m``: no line is written while another write to it is pending, no AW reuses an ID in use, and a response to a free entry, a header response without a header write and a payload response after its unit's header line are errors. The model also fails on deadlock, because it starts again once every unit is done. Its covers show a plane waiting for a slot held by an older tile's pending header line, plane runs of one superblock both in flight, a stall inside a plane after its first entry, plane 0's header line written while plane 1 waits at the grant, a fully cleared tile waiting for the pending line of an older plane, and a fully cleared tile's header line written before an older plane's.

``planes.m`` leaves out the following.

- The pipeline of the run path and the header path, with its speculative placement, compares and replays, is left to ``plane_pipeline.m`` and ``allocator.m``.
- The allocation queue holds one unit, so the next unit enters once every entry of the one before is granted. The RTL's queue holds 8 entries, which changes when a unit enters but not the order of grants.
- A slot retires in the step of its response, not three edges later, and the fabric takes AW and W together. Error responses and unknown IDs are left to ``writes.m``.
- Software moves ``release`` one line at a time up to ``head``, and ``LOAD_HEAD`` is not modelled.
- A 4x tile has one tile position, and the header line of a one-sample tile is either of its two lines.

``plane_pipeline.m`` leaves out what ``allocator.m`` leaves out, except the superblocks of a tile, and it has two banks where the RTL has four. With one slot, HS never finds a bank's write waiting (a cover of it is not reached), so the choice among the banks is not modelled here either. Neither model checks that the lines of one 4x tile reach memory in plane order, because the fabric may answer them in any order. The interface specification promises only the order of their AW transfers.

Bench cases of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every counterexample above is a case for the testbench, which checks memory against its reference model and that no AW goes to a line with a pending write. The RTL has 256 slots where the models have one or two, so the slot cases first fill the ring behind a held response. The last column names the bench run that holds the case.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
     - run
   * - plane runs of one superblock
     - a 4x tile whose superblocks 0 and 1 take 2 lines each in plane 0 on a pool of 4 lines, ``release`` committed up to ``HEAD`` after the first run, and plane 1's one-line run of superblock 0, once before plane 0's lines are launched and once with their responses held
     - plane 1's run waits until plane 0's lines at its place are sent and have their responses
     - ``test=pool +multisample`` (``plane_runs``)
   * - plane header responses out of order
     - a 4x tile with one partly cleared superblock and one line a plane, with plane 1's header response given before plane 0's, and a tile behind it that needs a slot
     - the tile behind waits for plane 0's header response, and plane 0's line holds plane 0's headers
     - ``test=plane_slots``, with the stall before planes 0 and 2
   * - slot taken again before the header data read
     - the 4x tile of the case above, then a one-sample tile with a payload at plane 1's header line, with ``axi_wready`` low after the AW of plane 0's header line
     - the one-sample tile takes a slot only after plane 0's header response, and plane 0's line holds plane 0's headers
     - ``test=plane_slots``, with ``axi_wready`` low from the response that releases the header line
   * - slot of a plane whose superblock 0 is fully cleared
     - every slot held by header lines whose responses are held back, then a 4x tile with superblock 0 fully cleared and superblock 1 partly cleared
     - ``STATUS.POOL_STALL`` set before superblock 0's entry is granted, and every plane line carrying superblock 0's sample-uniform header
     - ``test=plane_slots``, with the stall before planes 1 and 3
   * - header line after a plane's last entry
     - a 4x tile with superblock 0 fully cleared and superblock 1 partly cleared, with superblock 1's run held at the grant by a pool stall
     - no AW of the plane's header line before superblock 1's run is granted and its lines have their responses
     - ``test=pool +multisample`` (``plane_runs``)
   * - ``sent`` over a partly granted plane
     - a 4x tile with superblock 0 fully cleared and superblock 1 of one line, and again of two lines, into an empty block with every ready at 1
     - the plane's header line after every payload B of superblock 1, and its AW after the AW of superblock 1's last line
     - ``test=superblock_gaps +multisample`` (``plane_shapes``)
   * - header fields from every bank
     - a fully cleared tile, then a 4x tile with superblock 0 fully cleared and superblock 1 partly cleared at the next tile position
     - every plane line holding superblock 0's sample-uniform header and superblock 1's plane header
     - ``test=superblock_gaps +multisample`` (``plane_shapes``)
   * - stall inside a plane
     - a 4x tile with two runs of 2 lines in plane 0 on a pool of 4 lines, ``release`` at the pool start and then committed one line at a time
     - ``STATUS.POOL_STALL`` set while superblock 1's run waits, cleared by its grant, and ``EVENTS.POOL_EMPTY`` raised once
     - ``test=pool +multisample`` (``plane_runs``)
   * - fully cleared tile at the header line of a waiting tile of the other sample count
     - on one surface, a one-sample tile with payload at tile ``4 * t`` whose responses are held, then a fully cleared 4x tile ``t``, and a 4x tile ``t`` with payload whose plane ``p`` waits for its responses, then a fully cleared one-sample tile ``4 * t + p``
     - each fully cleared tile's header line is written after the waiting line, which then ends with the fully cleared tile's headers
     - ``test=rewrite +multisample`` (``shared_line_case``), with one payload response held in each of eight groups and plane ``p`` = 0 to 3
