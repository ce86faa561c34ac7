Run F: whole pass stopped at global route
=========================================

Run F is ``make signoff`` from a clean clone of commit 95de116 beside the locked limits, with ``build/`` empty, at ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=12``. It carried five changes against run E: the macro placement fix (c4b66f4), the denser power grid (2c70e75), buffers on the ports, scan chains ordered by clock gate, and electrical repair on global-route parasitics (95de116). It was stopped by hand 1 hour 55 minutes in, during the electrical repair after global route, because global route had overflowed 33,951 times, five times run E's figure. Nothing after global route ran, so this run has no sign-off verdict. The RTL is run E's, without the W-channel fix that landed during the run.

Placement
---------

::

    [INFO RSZ-0027] Inserted 1016 BUFx4_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 347 BUFx4_ASAP7_75t_R output buffers.
    [INFO FLW-0203] 19080 scan flops stitched into 12 chains
    [INFO FLW-0010] placed at SS: worst slack -47.3 ps, total negative slack -763.8 ps

The chains now keep each clock gate's flops together. A script outside the flow counted the links between scan flops on the placed database: 98 of 19,068 links join flops behind different clock gates, against 9,140 in run E, while the links' length grew from 33,813 um to 77,908 um (Manhattan distance between the flops).

The global placer's routability estimate saw more congestion than in run E, on the same netlist, and inflated the cells more::

    run E  [INFO GPL-0042] Number of overflowed tiles: 3967 (3.37%)
           [INFO GPL-0061] Total non-inflated area:     13802.586 um^2 (+10.03%)
    run F  [INFO GPL-0042] Number of overflowed tiles: 4537 (3.85%)
           [INFO GPL-0061] Total non-inflated area:     14182.843 um^2 (+13.18%)

The half-perimeter wirelength of the placed nets rose from 737,424 um to 817,361 um: scan nets (nets with a scan input among their loads) from 114,434 to 158,167 um, the other signal nets from 576,677 to 618,394 um, port nets from 35,778 to 29,515 um, clock nets from 10,535 to 11,285 um.

Clock tree
----------

::

    [INFO FLW-0044] before balance: clk  ungated 6792: 395 / 407 / 430 ps  gated 11145: 558 / 600 / 648 ps
    [INFO FLW-0045] clk: 1061 buffers balance the ungated sinks
    [INFO FLW-0032] tree built: worst setup slack -423.6 ps, worst hold slack -155.7 ps
    [INFO RSZ-0046] Found 3158 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4275 hold buffers.
    [WARNING FLW-0048] legalizing within 40 20 um failed (DPL-0036), tried again within 150 75 um
    max displacement           69.5 u
    [INFO RSZ-0058] Using max wire length 190um.
    [INFO FLW-0033] after repair: worst setup slack -589.3 ps, total -351064.6 ps, worst hold slack -51.0 ps

Hold repair found 3,158 failing endpoints against 7,204 in run E and finished below its bound, but still inserted 4,275 buffers. The clock net repair after legalization found no clock wire over 190 um, so it changed nothing. The worst setup path runs from ``hdr_cache.pending_data[3][74]_reg`` into the write data of ``hdr_cache.banks[3].ram.sram`` through five ``HB4xp67`` hold buffers of 195 to 268 ps each, while the macro's clock pin is reached through 189 ps of wire from its leaf buffer::

    119.8  676.2 ^ hdr_cache.pending_data[3][74]_reg/QN (SDFHx1_ASAP7_75t_R)
    195.2  871.4 ^ hold15637/Y (HB4xp67_ASAP7_75t_R)
    240.9 1112.3 ^ hold11947/Y (HB4xp67_ASAP7_75t_R)
    268.1 1380.4 ^ hold15638/Y (HB4xp67_ASAP7_75t_R)
    158.6 1539.0 v _125442_/Y (INVx1_ASAP7_75t_R)
    252.7 1791.7 v hold15639/Y (HB4xp67_ASAP7_75t_R)
    245.5 2037.1 v hold11948/Y (HB4xp67_ASAP7_75t_R)
    100.2 1318.9 ^ clkbuf_leaf_152_clk/Y (BUFx8_ASAP7_75t_R)
    189.4 1508.3 ^ hdr_cache.banks[3].ram.sram/clk (fakeram_256x128)
          -589.3   slack (VIOLATED)

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              538795        303990           56.42%             5 /  1 / 691
    M3              797417        562835           70.58%             2 /  5 / 2486
    M4              629726        359096           57.02%             8 /  1 / 3691
    M5              852364        517168           60.67%             2 /  7 / 7215
    M6              808381        424632           52.53%            15 /  1 / 15056
    M7              817878        277149           33.89%             1 /  5 / 4812
    Total          4444561       2444870           55.01%            33 / 20 / 33951
    [INFO GRT-0018] Total wirelength: 1735766 um
    [INFO FLW-0040] global route: worst setup slack -4208.4 ps, total -2315094.9 ps, worst hold slack -423.4 ps

Against run E, the demand rose on every layer (M3 by 14%, M4 by 27%, M5 by 22%, M6 by 21%) and the wirelength by 24%, while the grid took 6% of M7's resource and 2% of M5's. Global route took 76 minutes to report it, against about 40 in run E, and a route with this overflow could not give detailed route, the repair or sign-off anything to judge, so the run was stopped.

Probes of the cause
-------------------

Two probes were run outside ``make`` at 4 threads each, from run F's own databases, to separate the changes. Their scripts are not part of the repository.

- Probe A: run F's clock tree database with the grid taken out and run E's grid built again (M7 at 21.6 um, M8 and M9 1.6 um at 21.6 um, no M5 straps over the regfiles), then run F's global route.
- Probe B: run F's placed database with the chains stitched again in run E's order (by position alone), then run F's clock tree stage and global route.

.. list-table::
   :header-rows: 1

   * - database
     - grid
     - chain order
     - overflow (M5, M6, M7)
     - wirelength
     - setup at global route
   * - run E
     - run E's
     - position
     - 6,308 (666, 4,541, 579)
     - 1,403,873 um
     - -2416.3 ps
   * - run F
     - denser
     - clock gate
     - 33,951 (7,215, 15,056, 4,812)
     - 1,735,766 um
     - -4208.4 ps
   * - probe A
     - run E's
     - clock gate
     - 29,384 (6,038, 13,844, 3,912)
     - 1,750,633 um
     - -2818.2 ps
   * - probe B
     - denser
     - position
     - 23,745 (4,299, 11,429, 2,957)
     - 1,656,560 um
     - -2913.2 ps

Probe B's clock tree stage found 6,009 failing hold endpoints and inserted 4,486 hold buffers, against 3,158 and 4,275 with the chains ordered by clock gate, so the new order halves the failing scan inputs but saves only 5% of the hold buffers. It costs about 10,000 overflows and 79,000 um of wire. The denser grid costs about 4,500. Neither takes the overflow back near run E's, so most of the rise comes with run F's placement itself.

The congestion map of probe A (``run_f_probe_grt_congestion.png``, run F's placement and tree with run E's grid) shows where. Over the header cache and east of it the overflow is far denser than in run E, and a new band crosses the west queues' regfiles. Those lie by the 1,363 port buffers, which ``buffer_ports`` put at their ports after global placement and legalization packed into the rows nearby. A count on run F's placed database in 25 um squares found about 350 of them along the west edge, 300 along the east edge, and about 600 in the north middle. The last are the 552 buffers of ``l2rtn_in``: the stage held only the ``l2rtn_out`` nets from ``buffer_ports``, although its comment said that the bus ports stay direct, so each bus input got a buffer in the corridor beside its stage register. With both bus halves held, the same command on run E's scan database inserts 452 input and 335 output buffers. The placer's routability estimate, which already saw the denser grid, had also inflated the cells more (+13.2% against +10.0%) before the buffers existed.

The next run therefore keeps the bus ports unbuffered (fixed in ``flow/pnr/place.tcl`` after this run), puts the other port buffers in before global placement, so that the placer spreads them with their logic, keeps the denser grid for its drop (its cost is the smaller one), and orders the chains by clock gate only within each region of the floorplan, or keeps run E's order if the hold buffers' saving stays at 5%. Each is to be judged at global route first.

Not run
-------

Electrical repair after global route (stopped), detailed route, fill, GDS, the views, the project's own checks and ``signoff run``. The denser grid's static drop was therefore not measured by sign-off. Its databases are not committed.
