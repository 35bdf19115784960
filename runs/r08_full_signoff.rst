Whole sign-off with the top's configuration complete
=====================================================

Both levels were built by ``make layout`` from commit e911c5c, whose RTL,
constraints and flow are those of r07, in an empty build folder. The
partition then had a whole run with ``--record``, which wrote its figures to
``runs/signoff.csv`` but ended SIGNOFF FAIL, because the pending row for its
record no longer covered a failure (``nothing fails under the pending row
tm_port:record: remove the row``). With the row removed, a second whole run
compared the record and passed. The
top's configuration gained the unread APB data bits under ``[[allow]]``, its
crossings, the memory views without power groups (review R10) and the bump
feed points, which ``make bumps`` copies from the power stage into
``signoff/thermal_tm.bumps.toml``. The top then had its whole run with
``--record``.

Partition
---------

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

.. list-table:: tm_port, whole run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS (lane window)
     - +4.4 ps
   * - hold slack, func FF and shift FF
     - +1.8 ps
   * - coverage, lines and branches
     - 99.5% and 98.5%
   * - mutants, all modules and control logic
     - 86.7% and 100%
   * - die and core
     - 60.048 x 86.130 um, core 58.968 x 85.050 um at (0.54, 0.54)
   * - cell area, utilization with taps
     - 3,223.9 um2, 64.8%
   * - power, IR drop
     - 5.55 mW, 0.30%
   * - router violations, DRC
     - 0 and 0

Top
---

::

   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but three, and each of those fails only on items that
``signoff/pending`` lists. Structure and crossings, which failed in r07, pass
with the new entries. The levels check passed on the partition's PASS.

.. list-table:: What stays open at the top
   :header-rows: 1

   * - item
     - first line of the failure
     - standing
   * - slack, output_setup and output_hold in func
     - ``-0.011337 ns, u_port0/fab_tx_data[4] to fab_tx_data_0[4]; 288 of 897
       endpoints miss`` (SS); FF setup -0.4 ps on 44, FF hold -1.6 ps
     - miss, review R12. Flat timing meets the window with at least +4.1 ps
   * - parasitics at SS, TT and FF
     - ``348 of 53243 loaded nets have no or partial parasitics``
     - tool row. ``make abutted-nets`` finds each of them to be a fabric
       port on its partition's pin with no wire
   * - electrical, port_buffers
     - ``340 ports meet logic with no buffer or pad between``
     - tool row. The partition's own port_buffers item passes

.. list-table:: thermal_tm, whole run
   :header-rows: 1

   * - figure
     - value
   * - top's own cells at synthesis, placed instances
     - 39,123 and 51,365
   * - all levels' cells
     - 88,882
   * - coverage, lines and branches
     - 99.9% and 99.5%
   * - mutants, all modules and control logic
     - 86.7% and 100%
   * - die and core
     - 298.08 x 302.40 um, core 295.92 x 301.32 um
   * - cell area, utilization with macros and taps
     - 7,265.5 um2, 62.7%
   * - power, of it memories and partitions
     - 98.0 mW, 73.3 mW
   * - IR drop at the 549 bump feed points
     - 0.86% (limit 2.0%)
   * - clock latency and skew at the top's registers
     - 431.5 ps and 17.5 ps
   * - wire length, router violations, DRC
     - 598,088 um, 0, 0

Each partition counts with the 5.55 mW of its own run and the ten memories
with 51.1 mW, the specification's figures. The whole run took 69 minutes,
most of it in the timing audit (constrained and exceptions).

Outlines
--------

The outlines below are those of the layouts above, and can join the limits
as they stand. The partition's core was sized by its floorplan script for 58%
utilization at placement, from the scan netlist's cell area, 4% for placement
growth and an aspect of 1.45 (58.5% measured after placement in CI).

.. list-table:: Outlines, um
   :header-rows: 1

   * - level
     - die
     - core
   * - tm_port
     - 60.048 x 86.130
     - 58.968 x 85.050, from (0.540, 0.540) to (59.508, 85.590)
   * - thermal_tm
     - 298.080 x 302.400
     - 295.920 x 301.320, from (1.080, 0.000) to (297.000, 301.320)

The partitions stand at x = 13.824, 83.808, 153.792 and 223.776 um on the
south edge, all R0, with 9.936 um between neighbours.

The project's own checks
------------------------

.. list-table:: Own checks on these layouts
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift at SS and FF (``make flat-timing``)
     - every target met. Worst setup core_clk +24.8 ps (SS), worst hold
       core_clk +2.2 ps (FF), lanes within -1.8 to +0.6 ps of their clocks,
       lane window slack at least +4.1 ps, lanes of a port 1.4 ps apart (SS)
   * - flat core_clk tree
     - 404.8 to 430.9 ps, skew 26.1 ps (SS); 239.1 to 270.6 ps, skew 31.5 ps
       (FF); against 600 and 100
   * - top core_clk to the partitions' clock pins
     - 237.8 to 244.0 ps, skew 6.2 ps (SS), against 330 and 50
   * - partition trees (SS)
     - core_clk 181.7 to 192.1 ps, skew 10.4 ps; fab_tx_clk 109.3 to
       112.3 ps, skew 3.0 ps; fab_rx_clk 65.3 to 67.0 ps
   * - SLVT share
     - 2.8% partition, 3.6% top's own cells, 3.1% chip (limit 35%)
   * - channels between partitions
     - 9.936 um (limit 12)
   * - partition utilization, routed
     - FAIL, 64.8% against 58% +/- 2
   * - scan shift simulation
     - 3 of 3 chains in the partition, 16 of 16 at the top
   * - four-state reset check (``make xcheck``)
     - pass
   * - bump feed points (``make bumps-check``)
     - pass
   * - abutted nets (``make abutted-nets``)
     - pass, 348 of 53,243 loaded nets without parasitics in sign-off's SS
       extraction, each a fabric port on its partition's pin with no wire

The routed partition holds 3,428 hold buffers, which is what lifts it from
58.5% to 64.8%. Of their chains, 2,986 end at a scan input, so nearly every
link of the location-ordered chains needs one buffer in shift mode at FF,
where a flop's output lies next to the following flop's scan input and the
10 ps hold uncertainty and 10 ps flow margin apply.

What failed or was not checked
------------------------------

Neither level's sign-off is complete: the partition has SIGNOFF PASS, the
top SIGNOFF OPEN on the items above. The exceptions item of both levels
names the lane outputs' multicycle settings as in need of the project's
proof, which the plan now gives in its section Lane clocks. The partition's
routed utilization misses 58%. The routed layouts were not compared with the
r07 layouts file by file; the layout pictures that ``make doc-images`` drew
from them were equal to those of r07, byte for byte.
