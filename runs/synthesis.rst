First synthesis and the pending-write table size
================================================

The first synthesis ran at the planned 32 pending-write entries, with the project's synthesis script (CORNER WC, RVT then LVT, no adder map, clock gates from Yosys ``clockgate`` on groups of 16 flops or more). ``PENDING_ENTRIES`` was then set once, to the value from 24 to 48 that comes nearest 48,000 cells, which is the lower bound of the range. The bench's fabric latency follows it at 2N - 3.

.. list-table::
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - cells
     - standard-cell area
     - flops
     - clock gates
     - commit
   * - 32 (first synthesis)
     - 79,104
     - about 11,000 um2
     - about 19,500
     - 106
     - 335dd35
   * - 24 (chosen)
     - 77,109
     - 10,789 um2
     - 19,108
     - 98
     - a6e757c
   * - 24, with the packer's hold and 32 superblock records
     - 79,884
     - 11,184 um2
     - 19,748
     - 122
     - 659b39b

Lines from ``synth_stat.txt`` at 24 entries::

    77109 2.54E+04 cells
    Chip area for module '\fce': 25376.595680
      of which used for sequential elements: 5572.067760 (21.96%)

The chip area includes the 18 macros (14,588 um2 of Liberty area). Eight entries fewer saved 1,995 cells, about 250 an entry, close to the planned 200. Even at 24 entries the block is 61% over the 48,000 estimate. Flops alone are 19,108 of the cells, and the breakdown by unit was not measured, since synthesis is flat. The miss stands in signoff/pending as ``cells_estimate``.

Flavours were 92.9% RVT and 7.1% LVT at 32 entries, and 93.3% RVT and 6.7% LVT (5,154 cells) at 24, with no SLVT.

Against run E's synthesis (77,137 cells, 19,094 flops, 98 clock gates), the packer's hold and padding (commits 36e12de and 450eec2) added 2,747 cells, 654 of them flops, and 24 clock gates, in the synthesis of CI's build at 659b39b::

    79884 2.58E+04 cells
    Chip area for module '\fce': 25778.595440
      of which used for sequential elements: 5758.108560 (22.34%)

The floorplan sizes the die from the synthesized area at 48% utilization, so that netlist gets a die of 250.560 x 156.600 um against run E's 247.968 x 154.980 um. The block is then 66.4% over the 48,000 estimate.
