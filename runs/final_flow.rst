Final revision flow: probes F1 and F2
=====================================

The final revision's targets were tried through placement at ``FLOW_THREADS=4``, each in a build folder of its own, before the final bench patch existed. Both probes take their pins from run Y's final database, since this checkout had not built the base revision, and their design file names the base bench's list of runs. Probe F1 builds the base RTL of 9c62604 under an empty patch, so it differs from the base flow only in its pins stage. Probe F2 applies the RTL patch of commit e6fe812 (branch ``final-rtl``), which applies without fuzz to the six files it changes.

Fixed pins
----------

The pins stage copies all 2,026 signal pins of the base revision's final database with their shapes and fixes them. The placement stage places pins again after its coarse placement. Run by hand on run Y's floorplan with the pins copied, that step's ``place_pins`` found no pin left to place and aborted::

    [INFO PPL-0067] Restrict pins [ axi_awaddr[0] axi_awaddr[10] axi_awaddr[11] axi_awaddr[12] axi_awaddr[13] ... ] to region 0.00u-156.87u at the RIGHT edge.
    stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    Signal 6 received

The placement stage now leaves out the pin constraints and ``place_pins`` when every signal pin is fixed. The base revision always has pins to place there (918 of 2,026 in run Y's floorplan), so its placement is unchanged.

Results
-------

Sign-off was run on probe F2's placed database with a copy of ``signoff/fce_final.toml`` whose files and ``[frozen]`` start pointed at the probe's build folder and at run Y's final database. Its check ``frozen`` found no change in pins, pin order or outline, and ``--early`` passed lock, taps, SDC, constraints and exceptions in both modes::

    PASS  frozen       3 of 3 items passed, 67 s
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    PASS  exceptions   3 of 3 items passed, 173 s
    PASS  constrained  19 of 19 items passed, 174 s
    PASS  sdc          21 of 21 items passed, 175 s

The final RTL adds 1,532 cells, 311 flops and 193.6 um2 of standard cells to the base RTL, against the specification's estimate of about 1,100 cells, 310 flops and 165 um2 (section "Final revision"). Its synthesized utilization is 48.3%, close to the specification's 48.4% and 3.7 points below the requirements' 52%, which ``flow/check_floorplan`` reports as its one miss::

    FAIL: final revision: synthesized utilization 48.3% of the core outside macros, 52% wanted
    figure: final revision, 82116 synthesized cells, +57.9% against 52,000 and -5.6% against 87,000

.. list-table::
   :header-rows: 1

   * - quantity
     - probe F1, base RTL
     - probe F2, final RTL
   * - synthesized cells with the macros
     - 80,602
     - 82,134
   * - flops
     - 19,294
     - 19,605
   * - standard-cell area, synthesized utilization
     - 11,191.1 um2, 47.5%
     - 11,384.7 um2, 48.3%
   * - placed at SS: worst slack, TNS
     - -25.0 ps, -0.11 ns
     - -34.6 ps, -0.17 ns
   * - worst placed path
     - ``cdc.pending_load_head_reg`` to ``alloc.distance[33]_reg``
     - ``alloc.distance[2]_reg`` to ``alloc.compare_consumed[33]_reg``
   * - placed area, utilization
     - 12,824.6 um2, 54.4%
     - 13,023.3 um2, 55.3%
   * - scan chains
     - 11 of 1,645 to 1,646 cells on ``clk``, 1 of 1,175 on ``hclk``
     - 11 of 1,673 to 1,674 cells on ``clk``, 1 of 1,175 on ``hclk``
   * - placement time
     - 809 s
     - 1,012 s

On probe F2, ``make final_xcheck`` printed ``xcheck: every checked output known after reset`` for the synthesized netlist, and ``make final_scan-sim`` shifted through all 12 chains of the placed database without a wrong bit (``scan shift: all 12 chains pass``).

Probe F2's next worst paths run from ``front.packer.fill[0]_reg`` to the beat rotator's stage register (-9.4 ps) and from the tile queue's head to the packer's tile header lines (-7.9 ps). Probe F1 was repeated at one thread while probe F2 ran, and gave the same cells and slack.

Not run
-------

Neither probe went past placement, so the clock tree, routing, the ECO stage, the views and ``signoff run`` of the final revision are untried. The final bench patch did not exist, so no bench, coverage or mutant run was made on the final RTL. The base revision's own final database was not built, and ``make final_signoff`` reads it for the pins and for ``[frozen]``.
