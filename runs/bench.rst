Testbench, mutants and coverage
===============================

The testbench runs through ``signoff run signoff/fce.toml --only lock,design,bench`` (with ``mutants`` or ``coverage`` added), 12 runs of about 40 s together. These records are from commit 8b4468b unless a row names another.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - bench, 32 entries
     - 617b673
     - 15 of 16 items; ``test=protocol`` failed
   * - bench, 24 entries
     - a6e757c (RTL change before it)
     - 14 of 16; ``test=reset_main`` and ``test=protocol`` failed
   * - bench, 24 entries, commit retake
     - a6e757c
     - 15 of 16; ``test=protocol`` failed
   * - bench
     - 8b4468b
     - 16 of 16
   * - mutants
     - 8b4468b
     - 29 of 30 drawn over all modules, 20 of 20 in control logic
   * - coverage
     - 8b4468b
     - lines 100% (1,083 of 1,083), branches 99.8% (465 of 466)
   * - bench, 12 runs with ``test=superblock_gaps`` (``superblock_gap`` and ``short_long``) and ``test=resets``
     - 87fce57 and 95ff837, RTL of 8b4468b
     - 15 of 16; ``test=superblock_gaps`` failed (496 W beats in 498 cycles, and 1,290 in 1,324)
   * - bench
     - f0fc7a2
     - 16 of 16, with ``superblock_gap`` 496 W beats in 496 cycles and ``short_long`` 1,290 in 1,290
   * - rewrite test, seeds 1 to 40
     - 450eec2 (RTL and testbench as f0fc7a2)
     - 40 of 40, against 37 of 40 at 8b4468b (seeds 15, 29 and 39 failed)
   * - mutants
     - 450eec2
     - 27 of 30 drawn over all modules, 19 of 20 in control logic
   * - coverage
     - 450eec2
     - lines 100% (1,105 of 1,105), branches 100% (475 of 475)
   * - ``test=cleared`` alone, with ``cleared_runs``
     - RTL of 2a3e422
     - failed (650 W beats in 2,025 cycles, 0.320 a cycle)
   * - bench, ``test=cleared`` with ``cleared_runs``
     - RTL of 4621aea (packer waiver on full records)
     - 15 of 16; ``test=cleared`` failed (650 W beats in 676 cycles, 0.961 a cycle)
   * - bench, with the header line lookup on any free bank
     - 0a52326
     - 17 of 17 bench items, with ``test=cleared`` at 650 W beats in 650 cycles; sign-off's bench then failed only on the pending row of that test, which nothing failed under any more
   * - coverage
     - 0a52326
     - lines 99.9% (1,119 of 1,120), branches 99.8% (484 of 485); the one line missed is the lookup's bank 3, which needs waiting writes in banks 0 to 2 at once
   * - mutants
     - 0a52326
     - 28 of 30 drawn over all modules, 19 of 20 in control logic
   * - bench, with ``hold_latency`` in ``test=superblock_gaps``
     - 3515056 (RTL of 0a52326)
     - 12 of 12 runs on a Verilator build, outside sign-off
   * - bench on copies with survivor 101 or 22 applied
     - 3515056
     - survivor 101 fails ``test=superblock_gaps`` and passes the other 11 runs. Survivor 22 passes all 12
   * - bench, with ``hold_latency`` over all 32 superblock records
     - f6f790a (RTL of 0a52326)
     - 12 of 12 runs on a Verilator build, outside sign-off, with ``test=superblock_gaps`` in 7,974 clk cycles (5,384 before)
   * - bench on copies with ``closed`` inverted for record 10, 0 or 31 alone
     - f6f790a
     - each fails ``test=superblock_gaps`` on one case and passes the other 11 runs. At 3515056 record 10 passed all 12
   * - bench on copies with bit 16 of ``compare_start`` held at 1 or at 0 in the compare of one pending-write entry
     - 9d461ff
     - held at 1, ``test=overlap`` fails for 8 of the 24 entries and every run passes for the other 16. Held at 0, 9 of 24
   * - bench, with ``held_lines`` in ``test=overlap``
     - dbefead (RTL of 9d461ff)
     - 12 of 12 runs on a Verilator build, outside sign-off, with ``test=overlap`` in 9,843 clk cycles (6,509 before)
   * - bench on copies with bit 16 of ``compare_start`` held at 1 or at 0 in the compare of one entry
     - dbefead
     - ``test=overlap`` fails for each of the 24 entries, held at 1 and held at 0
   * - ``test=backpressure`` on run Y's final netlist, seed 2
     - f3bd39c
     - failed: ``slice_stalls`` saw no 2-cycle ``cmp_ready`` stall
   * - ``test=backpressure``, RTL seeds 1 to 40 with random reset
     - f7fa291 (RTL of 9c62604)
     - 40 of 40, every stall length after every pause on ``tb_ready`` and ``cmp_ready``
   * - ``test=slice_stalls`` on copies that drop the transfer ending a 2-cycle stall at one pause, seeds 1 to 10
     - 9c62604 and 0b8a413
     - at 9c62604 the ``cmp_ready`` copy escaped on 4 seeds and the ``tb_ready`` copy on 7; at 0b8a413 both fail on all 10
   * - ``test=pool`` and ``test=superblock_gaps`` on copies with survivor 21 or 24
     - 782a749
     - survivor 21 fails ``test=pool`` on seeds 1 to 5, survivor 24 fails ``late_superblock`` on seeds 1 to 8; both pass on the RTL
   * - mutants
     - f7fa291
     - 29 of 30 drawn over all modules, 20 of 20 in control logic; survivor 23 alone survives
   * - bench and coverage
     - f7fa291
     - bench 16 of 16 items, every one of the 12 runs passing; coverage lines 99.7% (1,182 of 1,185), branches 99.6% (524 of 526)
   * - ``test=superblock_gaps`` with a watchdog for each case and ``late_superblock`` waiting until no tile is taken for 200 cycles
     - 3f215db (RTL of 25a5112)
     - passed in 22,857 clk cycles (1.95 s), ``late_superblock`` alone in 15,357 against 25,514; before it the run failed on the 20,000 ns watchdog of its first case at clk cycle 21,342. The final revision's ``test=superblock_gaps +multisample`` (its patch rebuilt on 818702a, before the bench of 78b8ca3, with the final RTL of main) passed in 52,865 clk cycles (4.4 s)

Figures of the workload and cleared-tile runs::

    figures: bench_beats_per_cycle=1 bench_cleared_tile_cycles=2

Commit lost across ``rst_n``
----------------------------

At 24 entries ``test=reset_main`` failed::

    BENCH FAIL: COMMIT bit 0 is 0 while the commit waits for the clk domain's reset to end (clk cycle 2653, 2489.061 ns)
    BENCH FAIL: output still incomplete after 20000 cycles (clk cycle 22680, 21274.309 ns)

The ``clk`` side had captured the commit just before ``rst_n`` fell. The reset cleared the captured copy, but the acknowledge still reached the ``hclk`` side, which ended the commit. The block stayed unconfigured, against the interface specification, which keeps a commit outstanding across ``rst_n``. The same race existed at 32 entries and was not reached by that run's timing. The ``hclk`` side now raises the request again when the ``clk`` domain enters reset while the commit is outstanding, and it clears the request on an acknowledge only while that domain is running. The reset and the acknowledge cross in one synchronizer, and the reset is seen no later than the acknowledge's fall.

Stream errors
-------------

``test=protocol`` had counted the readies from the transfer of the offending beat for every kind of error, and failed on a wrong ``cmp_sub``, which the tile sequencer detects 3 to 4 cycles later. The interface specification now bounds the edge of detection for stream errors, and the run counts from it. A new case puts the wrong beat behind 1 to 47 correct beats. With the queue term of the bound set to 0 the run failed as intended::

    BENCH FAIL: tb_ready 1 cmp_ready 1 2 cycles after a protocol error was due to be detected (clk cycle 4227)

Mutants and coverage
--------------------

One mutant was set aside by the tool's rule for RAM pins (the packing ring's ``ce_in`` stuck at 1). The survivor, number 23, inverts bit 1 of ``fill`` in the packer's compare ``43 >= start``, which ignores the two low bits of ``start`` because 43 ends in binary 11. It cannot change an output, but the tool's proof did not finish in its time, so it counts as a survivor. The branch not covered is the ``test_mode`` arm of the reset synchronizer's bypass, which only scan mode reaches.

Write-channel gaps
------------------

The tests ``superblock_gap`` (a superblock of 23 lines after one of 21, with every pending-write entry busy) and ``short_long`` (runs of one-line superblocks ahead of a 32-line one, at full input rate) failed on the RTL of run E::

    BENCH FAIL: W idles while a 32-line superblock follows one-line ones: 1290 beats in 1324 cycles

The packer hands on a superblock only once its payload is in the ring, so a superblock longer than the lead that the first one of a burst set up left W idle. Each one-line superblock also took a cycle of its own for its zero padding, so the fill wrote two beats in three cycles and the drain used up its lead. Commit 36e12de holds the first superblock of a burst until a 64-beat superblock can no longer outrun the drain, and 450eec2 carries the padding with the last chunk when that chunk ends inside its line. Built without the hold, ``superblock_gap`` idled again and the rewrite test failed from seed 39; built without the waiver that releases later superblocks while the drain is ahead, ``superblock_gap`` idled three times (both probes were on copies outside the repository). The surviving mutants of 450eec2 are listed in the README.

Write-channel gaps behind cleared tiles
---------------------------------------

The test ``cleared_runs`` runs after ``cleared`` in ``test=cleared``. It sends one tile of four one-line superblocks and then eight fully cleared tiles, 40 times at full input rate, with responses at 2N - 3 cycles and no backpressure (design review, row R3-2). Each group gives 26 W beats. The window spans whole groups from the twelfth, past the first 96 tiles, to the fifth from the end (650 beats), and the run requires one beat a cycle in it as ``test=workload`` does.

On the RTL of 2a3e422 the run failed with every line correct::

    bench: no W beat in clk cycles 2294 to 2343
    FIGURE beats_per_cycle 0.320
    BENCH FAIL: W idles behind runs of fully cleared tiles: 650 beats in 2025 cycles

With the packer's hold also waived while the tile or superblock records are full (the RTL of 4621aea) the 50-cycle gap is gone, but W still idles for two cycles in every 44::

    bench: no W beat in clk cycles 1708 to 1709
    bench: no W beat in clk cycles 1752 to 1753
    FIGURE beats_per_cycle 0.961
    BENCH FAIL: W idles behind runs of fully cleared tiles: 650 beats in 676 cycles

The other 11 runs passed on that RTL. In the AXI trace of these gaps some pending-write entries stand free for several cycles with no write address issued, so the table does not limit the output. Built with the hold waived at all times, the run gave 650 beats in 684 cycles (a probe on a copy outside the repository), so the remaining gaps do not come from the hold.

A trace of the same run on a copy, with the allocator's and the AXI master's state printed each cycle, shows the allocator with neither a header line nor a payload to launch for about five cycles before each gap (the AXI master's job queue runs empty at clk cycle 1704 and W idles at 1708). The header path's line lookups start only in a few cycles, because the lookup waits for bank 0 of the header cache while it serves a read for W or a waiting grant write. Each tile behind an older tile's header line takes the slot ring, fully cleared ones too, and costs bank 0 a write, a lookup and a read, so a group of 26 W beats needs 27 bank-0 accesses. Two waiting writes a bank (a probe on a copy) gave 650 beats in 675 cycles. The run stays in the bench as a miss (design review, row R3-3).

Header line lookup on any free bank
-----------------------------------

Commit 0a52326 lets the lookup read the lowest header cache bank without a waiting write, since every bank holds the header line (design review, row R3-3). On a Verilator build of that commit every one of the 12 runs passed, and ``test=cleared`` printed::

    bench: runs of fully cleared tiles after one-line superblocks, 650 W beats in 650 cycles from cycle 1660
    FIGURE beats_per_cycle 1.000

``signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants -j 4`` on that commit, with the pending rows of the failing test, of coverage and of mutants still in place, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        16 of 17 items passed, 868 s
            fail pending/run/test=cleared: nothing fails under the pending row fce:bench:run/test=cleared: remove the row
    FAIL  coverage     4 of 5 items passed, 868 s
            fail pending/run: nothing fails under the pending row fce:coverage:run: remove the row
            note: 1 points in constant functions, or in code that constants switch off, are not counted
            note: 2 of 652 points left out, in fce_reset_sync: test_mode is 1 only in scan, which the functional bench never enters. The scan shift simulation runs the netlist with it at 1, so that rst_n reaches the clk flops directly.
    FAIL  mutants      2 of 3 items passed, 1495 s
            fail pending/run: nothing fails under the pending row fce:mutants:run: remove the row
            note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 22 (all): rtl/fce_packer.sv:413: front.packer.superblock_count[5] stuck at 0 (Yosys's $dff, pin Q, bit 5 of 6)
            note: survivor 25 (all): rtl/fce_packer.sv:79: front.packer.fill[1] inverted in '6'(q) >= start', in the logic of front.packer.run_mask (Yosys's $ge, pin B, bit 1 of 6)
            note: survivor 101 (control): rtl/fce_packer.sv:408: front.packer.closed inverted in 'closed && superblock_tail == 5'(r)', in the logic of front.packer.superblock_hold
    figures: bench_beats_per_cycle=1 bench_cleared_tile_cycles=2

Each check failed only on its pending row, which nothing failed under any more, and the three rows were then removed. The survivors are those of f0fc7a2 (see the README).

Hold latency
------------

Survivor 101 inverts ``closed`` in the load of the packer's hold count. The tail record is then loaded in every cycle before its close, and in the cycle after the close it counts down from the load of the cycle before instead of taking 66 minus the length. Its count comes out one higher whenever the close moves the fill by two beats, and the superblock is handed on a cycle late. The bench only required W to stay busy, so every run passed on this mutant.

The sub-test ``hold_latency`` runs in ``test=superblock_gaps`` after ``short_long``. It sends 38 tiles to an idle block, each with superblock 0 as its only payload superblock, and counts each tile's first AW from its first compressor beat. The count is loaded with 66 minus the superblock's length in beats in the cycle after the close (specification, section "Packer"), so the first AW comes one cycle later for each packer cycle up to the close and one cycle earlier for each beat of length. The paths from the compressor port to the packer and from the hand-on to AW are not specified, so the first tile of each group sets the reference, and every other tile must match the prediction exactly.

.. list-table::
   :header-rows: 1

   * - tile
     - length (beats)
     - packer cycles to the close
     - expected (cycles)
     - RTL of 0a52326
     - survivor 101
   * - 16 whole beats
     - 16
     - 16
     - reference
     - 81
     - 81
   * - 20 whole beats
     - 20
     - 20
     - 81
     - 81
     - 81
   * - 16 whole beats and a short one at a line start
     - 18
     - 17
     - 80
     - 80
     - 81
   * - 17 beats, the last across a line end (padding cycle)
     - 18
     - 18
     - 81
     - 81
     - 82
   * - one line, subblock 8 uncleared
     - 2
     - 2
     - reference
     - 81
     - 81
   * - one line, subblock 7 uncleared
     - 2
     - 2
     - 81
     - 81
     - 82
   * - as the one before, 32 times (cases 6 to 37, f6f790a)
     - 2
     - 2
     - 81
     - 81
     - 82

The six cases of 3515056 passed on seeds 1 to 40. On a copy with the mutant applied by hand::

    BENCH FAIL: hold case 2 (16 whole beats and a short one at a line start): first AW 81 cycles after the first compressor beat, expected 80 (clk cycle 4319, 4051.691 ns)
    BENCH FAIL: hold case 3 (17 beats, the last across a line end): first AW 82 cycles after the first compressor beat, expected 81 (clk cycle 4612, 4326.525 ns)
    BENCH FAIL: hold case 5 (one line, subblock 7 uncleared): first AW 82 cycles after the first compressor beat, expected 81 (clk cycle 5186, 4864.937 ns)
    BENCH FAIL: 3 errors

At f6f790a the same mutant fails cases 2, 3 and 5 and then each of cases 6 to 14 a cycle late, where the bench stops after 12 errors.

Hold count of each record
-------------------------

Each superblock record has a hold count of its own, and sign-off's mutation check inverts ``closed`` in the load of one record alone. Such a mutant changes the count only when a close moves the fill by two beats and its superblock takes that record. The six cases put such closes on records 2, 3 and 5 only, so with record 10's term inverted every one of the 12 runs passed at 3515056 (a Verilator build of a copy outside the repository).

A payload superblock takes the next record in turn, starting at record 0 after the reset, and cleared superblocks and fully cleared tiles take none. Superblocks 1 to 3 of every tile in the test are cleared, and with one record's term inverted the failure still falls on the case of that record. A probe copy that sent 31 fully cleared tiles in all, 0 to 2 ahead of each of cases 6 to 37, failed on the same case as the bench for records 0, 1, 10, 20 and 31. The one-line case 5 is therefore repeated 32 more times, and its closes reach records 6 to 31 and then 0 to 5, so every record is reached at least once. Responses come 4 cycles after the write in this sub-test, and each case starts 10 cycles after the block is empty in place of 100, which keeps the run short.

.. list-table::
   :header-rows: 1

   * - run
     - 3515056
     - f6f790a
   * - ``test=superblock_gaps`` (clk cycles)
     - 5,384
     - 7,974
   * - ``test=hold_latency`` alone (clk cycles)
     - 2,106
     - 4,696
   * - records reached by a close of two beats
     - 2, 3 and 5
     - all 32

At f6f790a every one of the 12 runs passed on the RTL of 0a52326, and ``test=superblock_gaps`` passed on seeds 1 to 40. On copies outside the repository with ``closed`` inverted for a single record, ``test=superblock_gaps`` failed and the other 11 runs passed::

    record 10: BENCH FAIL: hold case 10 (one line, subblock 7 uncleared, record 10): first AW 82 cycles after the first compressor beat, expected 81 (clk cycle 4829, 4530.071 ns)
    record 0:  BENCH FAIL: hold case 32 (one line, subblock 7 uncleared, record 0): first AW 82 cycles after the first compressor beat, expected 81 (clk cycle 7293, 6841.303 ns)
    record 31: BENCH FAIL: hold case 31 (one line, subblock 7 uncleared, record 31): first AW 82 cycles after the first compressor beat, expected 81 (clk cycle 7181, 6736.247 ns)

A further copy took the record from a plusarg, and ``test=superblock_gaps`` failed for each of the 32 records, on exactly those cases whose close of two beats falls on that record (case r for records 2, 3 and 5 to 31, and case 32 + r for records 0 to 5). Mutants that invert ``closed`` in other terms, or that act elsewhere, were not run here.

Superblock records
------------------

Survivor 22 holds bit 5 of the packer's count of superblock records at 0, which changes the design only once 32 records are in use. That never happens. A tile holds one of the four tile records from its entry into the sequencer until its last superblock is handed on, and every superblock record belongs to such a tile, so at most 16 superblock records are in use. The sequencer would also stop at 31 records, and no record could still be on its way then, because every payload superblock takes at least two packer cycles and two closes never fall in consecutive cycles. The mutant is therefore equivalent to the design, and no test was added for it. The specification sizes the records from the hold of one-line superblocks alone (section "Packer"), and the tile records limit them first. Every record is still taken in turn, so all 32 are used over a long run (section "Hold count of each record").

A probe on copies outside the repository, one with the RTL of 0a52326 and one with the mutant, sent 12 tiles of four one-line superblocks while the allocator could not take them, then released the stall, and read the counts each cycle. Both copies gave the same figures and every line was correct.

.. list-table::
   :header-rows: 1

   * - stall for 800 cycles
     - superblock records, most in use
     - reached after the first tile's entry (cycles)
     - cycles with all four tile records in use
     - cycles with the superblock records full
   * - ``axi_awready`` at 0
     - 15
     - 74
     - 759
     - 0
   * - ``axi_wready`` at 0
     - 14
     - 82
     - 760
     - 0
   * - pool of 8 lines, then released as ``HEAD`` moves
     - 16
     - 66
     - 1,013
     - 0

Over the 12 runs of the bench the count reached 15 at most (``test=backpressure``), so bit 4 is never set there either. The waiver of the hold on full superblock records is never taken, since those records never fill.

Sign-off's mutants at 87c4f71, with ``hold_latency`` in the bench, gave::

    PASS  bench        16 of 16 items passed, 974 s
    PASS  coverage     4 of 4 items passed, 976 s
    PASS  mutants      2 of 2 items passed, 1670 s
            note: survivor 22 (all): rtl/fce_packer.sv:413: front.packer.superblock_count[5] stuck at 0 (Yosys's $dff, pin Q, bit 5 of 6)
            note: survivor 25 (all): rtl/fce_packer.sv:79: front.packer.fill[1] inverted in '6'(q) >= start', in the logic of front.packer.run_mask (Yosys's $ge, pin B, bit 1 of 6)
            note: survivor 101 (control): rtl/fce_packer.sv:408: front.packer.closed inverted in 'closed && superblock_tail == 5'(r)', in the logic of front.packer.superblock_hold

Survivor 101 lives on. In sign-off's mutated netlist the inversion sits in the unrolled term of record 10 alone (``superblock_tail == 4'ha``), and no tile of ``hold_latency`` closes a superblock on record 10 with a fill step other than one beat. Commit f6f790a repeats that case so that it reaches every record (section "Hold count of each record" above), and sign-off's mutant run has not yet run on it.

CI at bafbaee (a clean clone with an empty home folder, ``FLOW_THREADS=4``, 44 minutes 34 seconds in all) ran the same three checks on the testbench of f6f790a::

    PASS  bench        16 of 16 items passed, 941 s
    PASS  coverage     4 of 4 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 1545 s
            note: survivor 22 (all): rtl/fce_packer.sv:413: front.packer.superblock_count[5] stuck at 0 (Yosys's $dff, pin Q, bit 5 of 6)
            note: survivor 25 (all): rtl/fce_packer.sv:79: front.packer.fill[1] inverted in '6'(q) >= start', in the logic of front.packer.run_mask (Yosys's $ge, pin B, bit 1 of 6)

Coverage stayed at 99.9% of lines (1,119 of 1,120) and 99.8% of branches (484 of 485). Mutants: 28 of 30 over all modules and 20 of 20 in control logic, with survivor 101 caught.


Pending-write compare of each entry
-----------------------------------

Sign-off's mutant ``compare_start[16]`` held at 1 acts on one input of a single entry's block compare in the allocator's CM stage (``entry_line[entry][LINE_WIDTH-1:5] == compare_start[LINE_WIDTH-1:5]``), because synthesis unrolls the loop into one compare for each of the 24 entries. It was drawn on entry 3 at 87c4f71, where ``test=overlap`` caught it, and it survived at f0fc7a2, whose record does not name the entry. Such a compare misses a pending write only when its entry holds a line in the run's first block of 32 lines and bit 16 of that line address, bit 22 of the byte address, differs from the held value. The two pools of ``test=overlap`` have every address bit inverted against each other, so bit 16 is 0 in one of them. Whether a given entry then holds the last pending write that a run waits on depends on the random tile sizes and latencies of the run, and the block takes the lowest free entry, so the higher entries seldom do.

Copies of the RTL outside the repository held the bit at 1 or at 0 in the compare of one chosen entry. At 9d461ff every one of the 12 runs passed for 16 of the 24 entries held at 1 (all but 1, 2, 3, 4, 7, 8, 10 and 21) and for 15 held at 0. Holding the register itself (``compare_start <= place_start | (34'd1 << 16)``) also moves the start that ``reduce_start`` carries on, so the payload goes to the wrong line, and 5 of the 12 runs failed on it already (12 of 12 held at 0).

The sub-test ``held_lines`` runs at the end of ``test=overlap``. It uses two pools of N + 1 = 25 lines. Bits 16 to 14 of the first base are 001, so bit 16 is 0 in every line of that pool, and the second base has every address bit of the first inverted, so bit 16 is 1 there. In each pool one tile writes lines 0 to 23 while the fabric holds their responses, so each of the 24 entries holds one of those lines, and software releases them. One-line runs then take line 24 and wrap onto lines 0 to 23 in order. The held responses are given one at a time in line order, each 32 cycles after the run that waited for the one before was written, and every other write is answered after 4 cycles. Each run therefore waits on the entry of its own line alone, and a run that does not wait is written before that line's response. Before the first response no entry is free, so a run granted onto line 0 cannot reach AW, and the test reads ``HEAD`` instead, which must stop at line 0 while that write is pending. Memory is checked against the model as in every run. The sub-test also fails when fewer than 24 entries take a held line, or when a run is not written after its line's response.

.. list-table::
   :header-rows: 1

   * - run
     - 9d461ff
     - dbefead
   * - ``test=overlap`` (clk cycles)
     - 6,509
     - 9,843
   * - ``test=held_lines`` alone (clk cycles)
     -
     - 3,710
   * - entries caught, bit 16 held at 1 in one compare
     - 8 of 24
     - 24 of 24
   * - entries caught, bit 16 held at 0 in one compare
     - 9 of 24
     - 24 of 24
   * - runs failing, the ``compare_start`` register held at 1 or at 0
     - 5 and 12 of 12
     - 5 and 12 of 12, and ``held_lines`` alone fails on both

At dbefead every one of the 12 runs passed on the RTL of 9d461ff, and ``test=overlap`` passed on seeds 1 to 40. On the copies ``test=overlap`` failed for every entry and both held values, also on seeds 1 to 10 (480 runs), and the other 11 runs passed. In each of the 48 runs of ``test=overlap`` at seed 1, ``held_lines`` gave a failure of its own, also where a random phase had failed first. Entry 0 fails on ``HEAD`` and the others on the AW check::

    held at 1, entry 0:  BENCH FAIL: HEAD reads line 11a88622f, expected 11a88622e while the write in entry 0 to that line is pending (clk cycle 7029, 6594.061 ns)
    held at 1, entry 16: BENCH FAIL: AW to line 24bb07bbe, which has a pending write (clk cycle 7712, 7234.325 ns)
    held at 1, entry 23: BENCH FAIL: AW to line 24bb07bc5, which has a pending write (clk cycle 7999, 7503.531 ns)
    held at 0, entry 0:  BENCH FAIL: HEAD reads line 227479501, expected 227479500 while the write in entry 0 to that line is pending (clk cycle 8487, 7961.561 ns)
    held at 0, entry 23: BENCH FAIL: AW to line 24a69a8d7, which has a pending write (clk cycle 9705, 9103.759 ns)

These runs were Verilator builds outside sign-off, with the mutant chosen by a plusarg in the copy, written by hand in the form of sign-off's mutant. Only bit 16 was run. The inverted base gives every bit of a line address from 6 to 32 both values over the two pools, but no other bit was tried as a mutant, and sign-off's mutant check has not run on this testbench.

Stall lengths at the west ports
-------------------------------

Sign-off's gate-level run of ``test=backpressure`` on run Y's final netlist failed from one of its random starts::

    bench:   cmp_ready    5 4 0 7 / 0 0 0 0 / 3 0 1 0 / 14 1 3 3
    BENCH FAIL: cmp_ready did not stall a waiting cmp_valid for 1, 2, 3 and more cycles (clk cycle 22463, 21070.763 ns)

The counts are by stall length (1, 2, 3, more) and, within each, by the cycles from the last transfer to the stall (0, 1, 2, more). ``slice_stalls`` filled the west queues and let the block's own pace decide how long each ready stayed low, so which lengths appeared depended on the start state, and the check asked for each length in any one phase only. The RTL runs of the old case leave several of the 16 combinations at zero even where they pass (seed 2, random reset)::

    bench:   tb_ready     2 3 0 2 / 4 1 0 0 / 3 2 0 0 / 20 3 1 3
    bench:   cmp_ready    4 6 3 6 / 2 1 2 1 / 8 0 0 1 / 13 2 2 7

Since 0b8a413 the case ends with paced steps for the combinations still missing, and it fails unless all 16 are seen on both readies. A stall pattern can be fixed to a set number of low cycles after every transfer, which sets the source's pause. For ``tb_ready`` the tile queue is filled with one-beat tiles while the compressor is held, the output is left to go idle, and the compressor then sends six beats, one every interval cycles, so that the sequencer reads one tile per beat. Stalls shorter than a one-beat tile's walk (about four cycles) come from rounds that mix fully cleared tiles in, repeated until they are seen. For ``cmp_ready`` the payload queue is filled while W is stopped, and W then takes a beat every interval cycles, so that the ring frees one beat and the sequencer reads one compressor beat in each interval. The stall is then exactly interval - 1 - pause cycles. The interval grows from step to step until each length has been seen after that pause, and each pause from 0 to 3 is taken in turn. The same seed then gives::

    bench:   tb_ready     2 3 11 12 / 5 1 6 1 / 60 2 1 2 / 35 3 5 8
    bench:   cmp_ready    11 16 4 6 / 8 7 2 1 / 8 6 1 1 / 13 7 5 7

The run takes 26,802 clk cycles against 22,305, and 25,376 to 32,809 over seeds 1 to 40 with random reset, all of which pass on the RTL. Of seeds 1 to 20, seeds 14 and 16 needed two and one of the mixed rounds. Copies of the RTL outside the repository dropped the transfer that ends a 2-cycle stall which began at a given pause, one at the payload queue (pause 3 or more) and one at the tile queue (pause 2). ``test=slice_stalls`` alone, seeds 1 to 10 with random reset:

.. list-table::
   :header-rows: 1

   * - copy
     - case of 9c62604
     - case of 0b8a413
   * - ``cmp_ready``, 2-cycle stall after a pause of 3 or more
     - fails on 6 of 10 seeds
     - fails on 10 of 10
   * - ``tb_ready``, 2-cycle stall after a pause of 2
     - fails on 3 of 10 seeds
     - fails on 10 of 10

The AW and W checks keep their form (every length in any phase), since the bench drives those readies itself. The case has not yet run at gate level.

Survivors 21, 23 and 24
-----------------------

Sign-off's mutants at 6b0355d left three survivors::

    survivor 21 (all): rtl/fce_packer.sv:415: front.packer.superblock_count[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 5)
    survivor 23 (all): rtl/fce_packer.sv:80: front.packer.fill[1] inverted in '6'(q) >= start', in the logic of front.packer.run_mask (Yosys's $ge, pin B, bit 1 of 6)
    survivor 24 (all): rtl/fce_alloc.sv:515: bit 1 of a constant inverted in 'owner_slot[macro]', in the logic of alloc.owners[1].ram.address (Yosys's $memrd_v2, pin ADDR, bit 1 of 2)

Survivor 21 reads a count of 16 superblock records as 0, so the packer hands nothing on and stops for good. No run filled all 16. ``test=pool`` now ends with a pool of 64 lines that a tile of 63 lines fills. The next tile waits at its first superblock, and the allocation queue takes that tile, a fully cleared tile and three superblocks of the tile after it (eight entries), so the packer holds that tile's last superblock and its tile record is free. Four tiles of four one-line superblocks then close all 16 records before the release. The mutant leaves the output incomplete after the release::

    BENCH FAIL: output still incomplete after 5000 cycles (clk cycle 11172, 10479.805 ns)

Survivor 23 inverts bit 1 of the start in the compare of byte 43 (``6'h2b >= start``). With 43 at 101011 in binary, ``start`` <= 43 holds exactly when bits 5 to 2 of ``start`` are 10 or less, so bit 1 never changes the result. The mutant is equivalent to the design, as survivor 25 of 450eec2 was, and no test can catch it. Sign-off's proof did not finish in its time.

Survivor 24 writes the owner record of superblock 1 at the slot held for bank 3. Every bank's write register loads the grant's slot in each cycle in which it holds no waiting write, so the two registers differ only when the write of superblock 1 waits a cycle for W's read of a header line from the cache, and bank 3 meanwhile loads a different slot. The header reads are never in consecutive cycles, and the grant after superblock 1 is superblock 2 of the same tile, so bank 3 loads another slot only when superblock 2 has not reached the allocator and its grant stage holds an idle entry that would take a new slot. The new case ``late_superblock`` in ``test=superblock_gaps`` holds one payload response while 180 fully cleared tiles queue their header lines, and then sends 16 tiles of 8, 1, 16 and 1 lines with one or two fully cleared tiles between them while those header lines leave the cache, six times over. A copy outside the repository counted 4 to 9 such writes per run on seeds 1 to 8, and the mutant fails each of them on the header line::

    BENCH FAIL: header line 01000e316 byte 16 is 00, expected 65 (...)

Copies of the RTL outside the repository carried each mutant by hand in sign-off's form. Sign-off's own mutants at f7fa291 (``--only mutants``, 1,534 s at 2 cores) then caught both, with the same draw::

    21,all,caught,test=pool,"rtl/fce_packer.sv:415: front.packer.superblock_count[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 5)"
    24,all,caught,test=superblock_gaps,"rtl/fce_alloc.sv:550: bit 1 of a constant inverted in 'owner_slot[macro]', in the logic of alloc.owners[1].ram.address (Yosys's $memrd_v2, pin ADDR, bit 1 of 2)"
    PASS  mutants      2 of 2 items passed, 1534 s
            note: survivor 23 (all): rtl/fce_packer.sv:80: front.packer.fill[1] inverted in '6'(q) >= start', in the logic of front.packer.run_mask (Yosys's $ge, pin B, bit 1 of 6)

Fully cleared tiles beyond two per payload line
-----------------------------------------------

``test=cleared`` runs the stream of design review row R3-2 a second time with 12 fully cleared tiles behind each tile of four one-line superblocks (row R4-14, n = 12 and m = 4), at the bench's fabric latency of 2N - k = 49 cycles, and prints the rate. Sign-off's goal ``bench_cleared_runs_12_beats_per_cycle`` (at least 1.0, in ``signoff/fce.toml``) holds it to one beat a cycle, so the miss fails a check while the bench runs still pass, which coverage and mutants need. Held in the bench instead (ec6372b), the failing run left both unjudged in CI at cfedc9e (``error run: run test=cleared of fce_tb does not pass``)::

    bench: runs of 12 fully cleared tiles after one-line superblocks, 850 W beats in 952 cycles from cycle 3329
    FIGURE cleared_runs_12_beats_per_cycle 0.892

Row R4-14 counts 3n + 2 = 38 header cache cycles for the 2m + 2n + 2 = 34 W beats of each group, which bounds the rate at 0.895. The stream with n = 8 still gives 650 W beats in 650 cycles. RTL seeds 21 to 25 with random reset give the same 0.892. ``signoff run signoff/fce.toml --only bench,coverage`` at f7fa291 gave::

    PASS  bench        16 of 16 items passed, 2653 s
    PASS  coverage     6 of 6 items passed, 2654 s
    figures: bench_beats_per_cycle=1 bench_cleared_tile_cycles=2 bench_cleared_runs_12_beats_per_cycle=0.892

The three bench figures were then written to ``runs/signoff.csv`` by ``signoff run signoff/fce.toml --only bench --record`` at the same commit (bench 16 of 16 again), so that a whole run's ``record`` check finds the new figure and run Y's missing ``bench_cleared_tile_cycles``.


Final revision's bench in 12 runs
---------------------------------

The final revision's bench list held 25 runs, and sign-off's ``design`` check refused it::

    fail bench/runs: 25 runs (at most 12)

The testbench patch of the final revision was first rebuilt on the current base testbench. The old patch was applied to the base testbench of 9c62604, that result was merged three ways with the base changes since then (the paced ``slice_stalls`` steps, ``late_superblock``, ``all_records_pool`` and the stream of row R4-14), and the merge was taken as a diff against the current base. No hunk conflicted, and the patch now applies without offsets, where the old one needed offsets of 2 and 162 lines.

The list now names each base run with ``+multisample``, which appends the final revision's cases of the same kind behind a power-on reset (*Lovosice-FCE specification*, section "Verification of the final revision"). The first grouped build failed in three ways that came from the grouping alone::

    BENCH FAIL: only 0 W beats, too few for the window (clk cycle 17376, 16299.061 ns)
    BENCH FAIL: only 2688 W beats, too few for the window (clk cycle 18360, 17222.149 ns)
    BENCH FAIL: STATUS.IDLE reads 0, expected 1 (801 tiles accepted, 801 done) (clk cycle 6600, 6191.561 ns)
    BENCH FAIL: stopping after 12 errors

The workload cases stopped sending once the run's total of expected beats passed their target, and several cases took their windows, counts and the AW count of ``reset_ahb``'s hresetn pulses from the start of the run. Each case now measures from its own start. A new watchdog retires the one before, so that each case keeps its own limit. A wrong ``STATUS.IDLE`` is reported once until it reads right again, because the known miss of ``plane_slots`` otherwise used up the run's 12 errors before its last cases.

The counterexamples of ``planes.m`` and ``plane_pipeline.m`` were then added as cases (*Allocator pipeline*, section "Bench cases of the final revision"). ``plane_runs`` drives a pool of 4 lines. Its first version failed on the bench itself::

    BENCH FAIL: HEAD reads line 20cea6e8e, which is no run boundary of the allocator (clk cycle 454, 426.561 ns)

Debug prints showed the pool bases 144ea6e8e before the commit and 20ee20a90 after it. The value read is ``HEAD_HI`` of the new pointer with ``HEAD_LO`` of the old one, because the case polled ``HEAD`` while a ``LOAD_HEAD`` took effect and the register pair is not read atomically. The case now reads ``HEAD_LO`` again after ``HEAD_HI`` and repeats the pair while it moves.

On the RTL of the final revision (copies outside the repository, built with Verilator at ``-O0``), 10 of the 12 runs pass:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``test=cleared +multisample``
     - fails on row R4-14: the runs of 12 fully cleared tiles give 850 W beats in 952 cycles (0.892 a cycle), and ``cleared_4x`` 530 cycles for 255 tiles (2.079 a tile). The other three cases pass at 2.000 cycles a tile and 1.000 beats a cycle
   * - ``test=plane_slots``
     - fails on ``STATUS.IDLE``, which reads 0 after each of the 8 cases that fill the slot ring behind a held header response. Every stall falls before the plane that the case plans, and memory matches the model
   * - the other 10 runs
     - pass, with ``beats_per_cycle`` 1.000 in each case of ``test=workload +multisample`` and ``test=workload_4x +multisample``

Copies of the bench with a bad input made each new or changed check fail:

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - the 48-cycle cases at 60 cycles
     - ``W carried 15148 beats in 18360 cycles, below one a cycle`` (workload), 13,630 in 16,512 (``workload_4x``), 496 in 606 (``superblock_gap``), 1,290 in 1,565 (``short_long``)
   * - the second ``cleared`` case at 200 cycles
     - ``2020 cycles for 255 fully cleared tiles, above two a tile``
   * - ``rewrite_4x`` with every tile at its own position
     - ``no header line met a pending write to it``, after ``rewrite`` had met such writes in the same run
   * - a 500 ns watchdog in ``plane_shapes``, last in its run
     - ``watchdog: the run is still going after 500 ns``
   * - one free line too many in the model's pool of 4 lines
     - ``payload line 20ee20a90 written although its run lacks free lines`` and ``HEAD does not reach the stall`` (``plane_runs``)
   * - ``sample_uniform`` at 0 in the model's plane lines
     - ``header line 040237c50 byte 7 is 04, expected 00`` (``plane_shapes``)
   * - the held 4x tile counted as one slot
     - ``the slot stall falls before plane 1, the test places it before plane 0``
   * - the waiting tile's headers expected in plane 0's line
     - ``line 0402388cc holds ...`` at the end of ``plane_slots``

Resets, events and a pool at the top of the address space
---------------------------------------------------------

Four cases check the interface at ``rst_n`` and at the top of the address space. ``test=pool`` ends with a pool of 300 lines whose last line is line 2^34 - 1, first with the pool pointer at the base and then 20 lines before the end, where the fourth run of a tile wraps. ``test=resets`` ends, behind a power-on reset of both domains, with three cases: ``HEAD`` read 60 ``hclk`` cycles after ``rst_n`` alone, an unknown-ID and an error response each followed by ``rst_n`` 0 to 31 edges after the edge that raises its event (held 2 to 10 cycles), and a ``LOAD_HEAD`` commit with ``rst_n`` 0 to 20 ns after its write in steps of 0.5 ns, with ``COMMIT`` read back to back. The reference model now takes the pool end in 35 bits, in the base model and in the final model's ``place_run``.

The runs were Verilator builds at ``-O0`` outside sign-off, of the bench at 6f7e64f with the RTL of main (def7d37) and with the RTL of branch rtl-cdc at 41caa86:

.. list-table::
   :header-rows: 1

   * - case (run)
     - commit
     - RTL of def7d37
     - RTL of 41caa86
   * - pool at the top of the address space (``test=pool``)
     - ad622fc
     - fails: no AW in 3,000 cycles with the pointer at the base, and the first run at the base with the pointer 20 lines before the end
     - passes, 46 writes in each pass
   * - ``HEAD`` after ``rst_n`` (``test=resets``)
     - df9efc8
     - fails: ``HEAD`` reads line 0, and line 121d4b221 before the reset
     - passes
   * - events before ``rst_n`` (``test=resets``)
     - 2dbfa10
     - fails: ``UNKNOWN_ID`` lost for k = 0 1 2 4 5, ``AXI_ERROR`` for 15 of 32
     - passes, 32 of 32 in each sweep
   * - commit across ``rst_n`` (``test=resets``)
     - 6f7e64f
     - fails at 22 of 41 delays, from 3.0 to 14.5 ns, with the commit lost or ``COMMIT`` falling and rising again
     - fails at 4 of 41 delays (18.0, 18.5, 19.5 and 20.0 ns), with the commit lost
   * - commit across ``rst_n``, ``COMMIT_BUSY`` taken at each read's sampling edge (``test=resets``)
     - 95fede8
     - fails at 19 of 41 delays, from 2.5 to 14.5 ns (RTL of d35cb5d, with the stop after 12 errors lifted in a copy)
     - fails at 4 of 41 delays (18.0, 19.0, 19.5 and 20.0 ns), with ``COMMIT`` sampled 0 during the reset

On the RTL of main the sweep printed::

    BENCH FAIL: rst_n 3.0 ns after a LOAD_HEAD commit write: COMMIT reads 0 9.5 ns after rst_n fell, before the clk domain left reset, and STATUS reads 00000010 after it
    BENCH FAIL: the commit across rst_n failed at 22 of 41 delays (ns): 3.0 3.5 5.0 5.5 6.0 6.5 7.0 7.5 8.0 8.5 9.0 9.5 10.0 10.5 11.0 11.5 12.0 12.5 13.0 13.5 14.0 14.5

and on the RTL of 41caa86::

    BENCH FAIL: rst_n 18.0 ns after a LOAD_HEAD commit write: COMMIT reads 0 9.5 ns after rst_n fell, before the clk domain left reset, and STATUS reads 00000012 after it
    BENCH FAIL: the commit across rst_n failed at 4 of 41 delays (ns): 18.0 18.5 19.5 20.0

At 41caa86 ``COMMIT`` reads 1 when ``rst_n`` falls at every one of the 41 delays. At the four failing delays it falls 27.5 ns after the write, while the ``clk`` domain is still in reset, and ``STATUS`` then reads ``UNCONFIGURED`` and ``IDLE``. The interface text of that branch gives this outcome for an ``rst_n`` in the last four ``hclk`` cycles of ``COMMIT_BUSY``. The case holds the rule that the interface specification gave at def7d37, under which a commit outstanding when ``rst_n`` is asserted is taken after the reset, so it fails on that RTL until the RTL or the rule changes. The other 11 runs pass on that RTL. On the RTL of branch rtl-cdc2 at 0aa9302 the results are the same, with the sweep failing at 18.0, 19.5 and 20.0 ns. ``test=resets`` takes 33,385 ``clk`` cycles there (31.3 us against its 40 us watchdog, 3.1 s).

The final revision's bench of 6100b5a, built on the RTL of main's ``eco/final_rtl.patch``, which carries none of these changes yet, fails ``test=pool +multisample`` and ``test=resets +multisample`` on the new cases with the messages of the base RTL (``UNKNOWN_ID`` lost for 5 of 32 k, ``AXI_ERROR`` for 13, the commit sweep at 22 of 41 delays). ``test=cleared +multisample`` fails on row R4-14 as before, and the other 9 runs pass. ``test=resets +multisample`` takes 44,371 ``clk`` cycles.

Up to 7d863a5 the sweep took the first ``COMMIT`` read that finished after ``rst_n`` fell as ``COMMIT_BUSY`` at the fall. The slave takes its read data at the edge that ends the address phase, so that read showed ``COMMIT_BUSY`` as it stood up to two ``hclk`` cycles before the fall, and on the RTL of 7d863a5 the sweep failed at 13.0, 13.5, 14.0 and 14.5 ns, where ``COMMIT_BUSY`` had fallen before ``rst_n``. From 95fede8 the first read sampled after the fall gives the state at the fall, and a read sampled at the edge at which ``rst_n`` falls counts as before it. The same run also reported ``tb_ready``, ``cmp_ready`` and ``axi_bready`` at 1 at 26437.061 ns, where ``rst_n`` fell at the same time step as a ``clk`` edge. The bench no longer checks the readies at that edge. On the RTL of 7d863a5 ``test=resets`` then passes, with the commit outstanding at 26 of the 41 delays and ``COMMIT_BUSY`` falling at the edge of the fall at none. With the RTL of 53009c7 (bench of 40e76c5) all 12 runs pass, with the same figures for the sweep.

Fully cleared tiles behind a waiting header line
------------------------------------------------

``test=cleared`` runs four more cases after the stream of row R4-14, each behind a power-on reset, on the 32 bpp surface with every tile at a tile number of its own, responses 49 cycles after each AW transfer in AW order, every ready at 1 and both west sources without pause. The interface specification's section "Throughput" gives one W beat a cycle and two cycles a fully cleared tile for these streams.

- ``waiting_header_runs`` sends 60 groups of one tile and n fully cleared tiles, for n = 4, 6 and 8. The tile's only uncleared subblock is subblock 0, with one 32-byte payload beat, so superblock 0 packs 92 bytes into 2 lines and its header line waits for their responses. The rate is taken from the case's 100th W beat to the last W beat before the last tile-buffer transfer, and must be one beat a cycle.
- ``waiting_header_stream`` sends a tile with a 32-byte payload in each of subblocks 0 to 7 and superblocks 1 to 3 fully cleared, then 400 fully cleared tiles. The header-line AW transfers of fully cleared tiles 96 to 352 must take at most 512 cycles. The final revision's ``test=cleared +multisample`` runs the same four cases and then the stream with every tile 4x.

Runs with Verilator at ``-O0`` (copies of the tree outside the repository, ``+test=cleared`` and ``+test=cleared +multisample``, seed 1):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - RTL of d35cb5d
     - allocator of 25a5112
   * - ``waiting_header_runs``, n = 4
     - ``waiting_header_4_beats_per_cycle``
     - 0.942 (478 W beats in 507 cycles), fails
     - 1.000 (447 in 447), passes
   * - ``waiting_header_runs``, n = 6
     - ``waiting_header_6_beats_per_cycle``
     - 0.827 (738 in 892), fails
     - 1.000 (713 in 713), passes
   * - ``waiting_header_runs``, n = 8
     - ``waiting_header_8_beats_per_cycle``
     - 0.789 (662 in 839), fails
     - 1.000 (958 in 958), passes
   * - ``waiting_header_stream``
     - ``waiting_header_tile_cycles``
     - 2.266 (580 cycles for 256 tiles), fails
     - 2.000 (512 cycles), passes
   * - ``waiting_header_stream`` with 4x tiles, final revision
     - ``waiting_header_4x_tile_cycles``
     - 2.258 (578 cycles), fails
     - 2.000 (512 cycles), passes
   * - row R4-14 stream, n = 12
     - ``cleared_runs_12_beats_per_cycle``
     - 0.892 (850 in 952), fails (bench of 56e9938) and misses the goal
     - 1.000 (850 in 850), passes

The final revision's figures for the one-sample cases equal the base revision's. The row R4-14 stream has failed in the bench below one beat a cycle since 56e9938, besides sign-off's goal on its figure, and ``test=cleared`` passes on the allocator of 25a5112 with seeds 1 to 4. On the final revision with that allocator, ``test=cleared +multisample`` passes, with ``cleared_4x`` at 2.000 cycles a tile (2.079 at d35cb5d), on the bench of 4ae5c49. The groups of ``waiting_header_runs`` with every tile 4x gave 1.000 at n = 4, 6 and 8 on the final revision's RTL of d35cb5d. They are left out of the bench because they do not fail before the change.
