Partition trial placement
=========================

The partition was taken through the project's own flow from synthesis to
placement, with scan flops, clock gates, 5% derates and both uncertainties in
from the first run. Figures are at the slow corner (ss, 1.60 V, 100 C) with
maximum RC and ideal clocks.

The first run at ``PATTERNS`` = 7 failed in the placement stage, in the chain
trace that the stage runs on its own stitching::

    FAIL chain 2 has 705 flops, over 700
    FAIL chain 3 has 705 flops, over 700

The partition then had 2,820 flip-flops, and its four chains can hold at most
2,800. We looked at where the flip-flops were and found that the dead-time
stage kept a copy of every key's best layer count and pattern (280 bits) only
to pass it to the group sort. Every stage holds its crossing for two cycles,
so the group sort can read the best-pattern registers directly. Removing the
copy changes no output (the partition's self-check compared 2,800 random
crossings against its model) and leaves the stage timing alone.

.. list-table::
   :header-rows: 1

   * - figure
     - before (2,820 flops)
     - after (2,580 flops)
   * - synthesized cells
     - 16,235
     - 15,749
   * - scan chains
     - 4 x 705, stage failed
     - 4 x 645
   * - placed cells (taps aside)
     - not reached
     - 16,251
   * - utilization of the 688.6 x 533.1 um core
     - not reached
     - 46.3%
   * - setup WNS / TNS
     - not reached
     - +0.276 / 0 ns

The worst path after the fix is a partition output (``dead_west_out[1]``,
register to port, two stages), because the port order puts the dead flags at
the east end while keys 0 and 1 sit at the west end. The worst path between
registers is in the final sort of ``best_two`` with 2.39 ns to spare. The
stage also passed its own checks: no unconstrained endpoint, no SDC warning,
legal placement, and both supplies connected.

Not checked here: the clock tree, routing and the fast corner.
