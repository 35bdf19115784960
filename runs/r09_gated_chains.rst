Scan chains kept together behind their clock gates
====================================================

After r08 the routed partition stood at 64.8% utilization, against 58.5% after
placement. Its final netlist held 3,428 hold buffers. Following each chain of
them to the register that it feeds showed where they came from: 2,986 ended at
a scan input, and each sat on a link between two flops behind different
clock gates. A link from ``u_fifo.g_slot[12]`` to ``u_fifo.g_slot[13]`` at FF in
shift mode, with its hold buffer in place:

::

   92.8 ^ u_fifo.g_slot[12].slot_value[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  131.3 v u_fifo.g_slot[12].slot_value[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  151.6 v hold1403/Y (BUFx4_ASAP7_75t_R)
  ...
  119.4 ^ u_fifo.g_slot[13].slot_value[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   10.0  129.4   clock uncertainty
   -3.5  125.9   clock reconvergence pessimism
    8.6  134.5   library hold time

The two gated branches share only the root of the tree, so the derates and
their skew leave the link 3.2 ps short without the buffer. Of the core chain's
4,394 links, 3,702 crossed between gated branches and 2,982 of those had a
hold buffer. None of the 692 links within a branch had one. The stitching
script now orders the flops behind each clock gate as one serpentine and the
gates by the serpentine of their centres (commit bdf29d9). Both levels were
then rebuilt with ``make layout``, and both had whole sign-off runs with
``--record``. The top's first run failed on slew, which commit d3c20c4 mended
(see Top below); its second run is the one reported here. The partition's
GDS was the same file, byte for byte, before and after that commit.

.. list-table:: Partition before and after, routed
   :header-rows: 1

   * - figure
     - r08
     - this run
   * - hold buffers
     - 3,428
     - 602
   * - placed instances (sign-off)
     - 17,307
     - 14,426
   * - cell area
     - 3,223.9 um2
     - 3,021.5 um2
   * - utilization with taps
     - 64.8%
     - 60.8%
   * - core_clk tree, SS
     - 181.7 to 192.1 ps, skew 10.4 ps
     - 164.2 to 171.2 ps, skew 7.0 ps
   * - wire length
     - 82,615 um
     - 88,172 um
   * - setup slack, func SS (lane window)
     - +4.4 ps
     - +4.3 ps
   * - hold slack, func and shift FF
     - +1.8 ps
     - +5.7 ps

Of the 602 hold buffers left, about 400 sit behind the core-side input ports
and 187 on the FIFO's data inputs, both from ``link_data``. Their input delay
of 0 ps at the mean clock arrival holds in ``shift`` too, where the
specification bounds the minimum at 0, so these stay. The partition is
60.8% full after routing, 0.8 points above the band of 58% +/- 2 that
``make floorplan-final`` applies.

Partition
---------

::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tm_port: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table:: tm_port, whole run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS (lane window)
     - +4.3 ps
   * - hold slack, func SS, func FF and shift FF
     - +4.2 ps, +5.7 ps, +5.7 ps
   * - coverage, lines and branches
     - 99.5% and 98.5%
   * - mutants, all modules and control logic
     - 86.7% and 100%
   * - power, IR drop
     - 5.53 mW, 0.30%
   * - router violations, DRC
     - 0 and 0

Top
---

The top's first whole run on the layout of bdf29d9 ended SIGNOFF FAIL on
electrical:

::

   FAIL  electrical   6 of 13 items passed, 1258 s
     fail slew/func/SS: 95 pins over; worst u_core_reset_sync.u_reset_mode/A
     0.6872 ns (at most 0.32), u_core_reset_sync.u_reset_bypass/A1 0.6872 ns

Two nets were the cause. The scan-enable tree's upper levels had been built
with BUFx4, but repairs skip a net under case analysis and had shrunk them to
BUFx2, each driving about 550 um of M6 and M7 (0.64 ns at the level-1
buffers). The raw core reset left a BUFx2 that the hold repair had placed,
driving 476 um to the synchronizer and the partitions (0.69 ns). The flow's
own report showed only the second, at 398 ps, because its extraction is
lighter than sign-off's. The tree's levels above the leaves now use BUFx12f
and are kept, and the top runs repair_design once more after the hold repair
on the global routes (commit d3c20c4). Global routing then ended with 67
edges over capacity (25 in r08), and detailed routing with no violation.

The second whole run, on the layout of d3c20c4:

::

   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slew now passes at every corner, and the three open checks fail only on
items that ``signoff/pending`` lists:

.. list-table:: What stays open at the top
   :header-rows: 1

   * - item
     - first line of the failure
     - standing
   * - slack, output_setup and output_hold in func
     - ``-0.011254 ns (at least 0), u_port0/fab_tx_data[4] to
       fab_tx_data_0[4]; 288 of 897 endpoints miss`` (setup, SS); hold
       -11.7 ps (SS), -5.5 ps (TT), -1.5 ps (FF); setup at FF passes
     - miss, review R12. Flat timing meets the window with at least +3.7 ps
   * - parasitics at SS, TT and FF
     - ``348 of 51782 loaded nets have no or partial parasitics``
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
     - 39,123 and 49,904
   * - coverage, lines and branches
     - 99.9% and 99.5%
   * - mutants, all modules and control logic
     - 86.7% and 100%
   * - cell area, utilization with macros and taps
     - 7,166.4 um2, 62.6%
   * - power, of it memories and partitions
     - 97.7 mW, 73.2 mW
   * - IR drop at the 549 bump feed points
     - 0.82% (limit 2.0%)
   * - clock latency and skew at the top's registers
     - 362.5 ps and 23.0 ps
   * - hold slack, shift FF
     - +10.1 ps
   * - wire length, router violations, DRC
     - 594,806 um, 0, 0

The run took 66 minutes, most of it in the timing audit.

Outlines
--------

The outlines are unchanged from r08:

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

The project's own checks
------------------------

.. list-table:: Own checks on these layouts
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift at SS and FF (``make flat-timing``)
     - every target met. Worst setup is the lane window, +4.3 ps (SS), and
       core_clk +44.8 ps (SS); worst hold the lane window, +3.7 ps (SS), and
       core_clk +10.2 ps (FF); lanes within -2.2 to +0.9 ps of their clocks;
       lanes of a port 0.6 ps apart (SS)
   * - flat core_clk tree
     - 339.9 to 367.1 ps, skew 27.2 ps (SS); 208.7 to 224.9 ps, skew 16.2 ps
       (FF); against 600 and 100
   * - top core_clk to the partitions' clock pins
     - 191.3 to 199.1 ps, skew 7.9 ps (SS), against 330 and 50; the top's
       own registers 343.5 to 366.8 ps
   * - partition trees (SS)
     - core_clk 164.2 to 171.2 ps, skew 7.0 ps; fab_tx_clk 96.3 to 100.6 ps,
       skew 4.3 ps; fab_rx_clk 63.3 to 64.6 ps
   * - lane skew table, partition
     - -1.4 to +0.9 ps at SS, lanes 0.6 ps apart
   * - SLVT share
     - 2.3% partition, 4.5% top's own cells, 3.3% chip (limit 35%)
   * - channels between partitions
     - 9.936 um (limit 12)
   * - partition utilization, routed
     - FAIL, 60.8% against 58% +/- 2
   * - scan shift simulation
     - 3 of 3 chains in the partition, 16 of 16 at the top
   * - four-state reset check (``make xcheck``)
     - pass
   * - bump feed points (``make bumps-check``)
     - pass
   * - abutted nets (``make abutted-nets``)
     - pass, 348 of 51,782 loaded nets without parasitics in sign-off's SS
       extraction, each a fabric port on its partition's pin with no wire

What failed or was not checked
------------------------------

The partition has SIGNOFF PASS and the top SIGNOFF OPEN on the items above,
so the design is not signed off. The partition's routed utilization misses
the band of 58% +/- 2 by 0.8 points. The flow's own extraction read the
reset net's slew at 398 ps where sign-off read 687 ps, and did not see the
scan-enable trunk at all, so the flow's slew report alone is not enough at
the top. Each check of ``make own-checks`` was run on these layouts, the
flat timing, scan shift, reset, SLVT and floorplan checks while the top's
sign-off ran and the abutted-nets check on its extraction. ``make signoff``
was not run as one command; its parts were run one by one as above.
