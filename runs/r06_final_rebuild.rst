Clean rebuild with the kept reset bypass
========================================

Both levels were rebuilt by ``make layout`` in a fresh clone of commit
0719a36, the first with the reset synchronizers' bypass built from kept kit
cells. The earlier layouts (r04, r05) had the bypass folded into the logic,
and the partition's crossings check had found the raw core reset reaching
6,116 registers through it:

::

   unlisted/func: 6116 crossings with no [[crossing]] entry: core_rst_n
   (asynchronous) to u_fifo.write_slot[9] (core_clk), ...

In the new netlist each raw reset reaches only its synchronizer's two flops
and the bypass cell.

.. list-table:: Final stage, the flow's own extracted timing, ps
   :header-rows: 1

   * - level
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - shift hold FF
     - overflow
     - router violations
   * - tm_port
     - +50.6
     - +19.6
     - +154.8
     - +2.7
     - +2.7
     - 0
     - 0
   * - thermal_tm
     - +27.8
     - +30.3
     - +155.1
     - +9.6
     - +9.6
     - 23 edges after the first pass, routed clean
     - 0

At the route stage the top still missed hold by 8.0 ps at FF on 72 endpoints,
which the final stage's repair cleared. The partition's lanes kept their
window: the worst lane was 1.1 ps off its clock at SS and 2.0 ps at FF, with
1.4 ps between lanes. The partition's core_clk tree spans 181.7 to 192.1 ps at
SS.

Not checked in this run: the top's full sign-off, flat timing, the SLVT share
and IR drop at the top. The partition's full sign-off on this layout is r07.
