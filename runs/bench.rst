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
