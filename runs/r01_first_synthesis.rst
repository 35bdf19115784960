First synthesis and the FIFO depth
==================================

Both levels were synthesized at full size at the slow corner, with every
clock at its required period. The partition was counted at each allowed FIFO
depth from run-time copies of the package, first with a placeholder for the
credit receiver and then with the finished RTL.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - partition instances (placeholder receiver)
     - partition instances (finished RTL)
     - flops
   * - 4
     - 7,387
     - 10,133
     - 3,757
   * - 5
     - 8,345
     - 11,242
     - 4,318
   * - 6
     - 9,072
     - 12,136
     - 4,870
   * - 7
     - 9,849
     - 12,856
     - 5,420

Every depth stays far under the estimate of 21,000 instances a partition.
We set FIFO_DEPTH to 7, the depth nearest the estimate, and added nothing to
close the gap. At depth 7 the partition's synthesis in the landing run of
commit 8e7bc89 gave 12,827 instances, 5,446 of them flops and 18 clock gates.

The top's own logic came to 34,368 instances (8,702 flops, ten macros, four
partition instances) against an estimate of 19,000. Most of it is the
512-bit cell and read paths and the per-queue state of the schedulers. The
locked size ceiling of 38,000 cells with 1.5 times that allowed at synthesis
holds at both levels.

Not checked in this run: timing after placement, and whether the counts at
the other depths hold with the final RTL.
