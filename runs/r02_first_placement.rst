First placement of both levels
==============================

The partition and the top were placed at full size from the RTL as it stood
before commit a31b8e0 (FIFO_DEPTH 6), at the slow corner with 5% derates,
uncertainty, scan flops and clock gates in, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - core_clk
     - fab_tx_clk
     - fab_rx_clk
     - utilization
   * - tm_port
     - +34.9 ps
     - +45.1 ps
     - +146.0 ps
     - 58.8%
   * - thermal_tm
     - -265.7 ps
     - -49.9 ps (port 0)
     - -25.5 ps (port 0)
     - 62%

Global routing showed no overflow at either level. The lane windows read
-74 to -85 ps, which means nothing before the clock tree, because the lane
clock has no latency yet.

The partition's worst paths ran through a carry chain on the credit counts
and from the framer into the CRC through three full-adder cells used as
XORs. A design-wide fanout limit had first added slow buffers on real paths
(fab_tx_clk at -8.5 ps), and building a tree for scan_en alone took it to
+38 ps.

At the top, the worst core_clk paths were the link-entry parity check after
the SRAM read and the head bypass, the free-cell count fed from the tail
table, and the dequeue scheduler's per-port proposal. The fabric-clock
misses were port 0's scan pins about 250 um from the east edge, and the raw
core reset missed its 1,000 ps bound into u_port3 by 351 ps because the
partition's view showed an 806 ps setup at its reset pin.

Run r03 records the fixes.
