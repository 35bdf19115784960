Whole sign-off runs of both levels
==================================

The partition was run whole four times and the top twice, one whole run at a
time, each on the layout that ``make layout`` had just left in the build
folder. The last runs were made from commit 73f3465, whose RTL, flow and
constraints built that layout with no uncommitted change. The partition's
layout then gave the same flow figures as the rebuild in r06.

Partition
---------

.. list-table:: Whole runs of tm_port
   :header-rows: 1

   * - run
     - layout
     - verdict
     - checks that failed
   * - 1
     - r04 with LVT lanes, nets named like their cells
     - FAIL, 17 passed
     - rtl, equiv, structure, crossings, power and ir could not read the final
       netlist; parasitics, gatesim, mutants, record
   * - 2
     - r04 with LVT lanes
     - FAIL, 23 passed
     - slack (lane window), crossings, mutants, record
   * - 3
     - r04 with SLVT lanes
     - FAIL, 24 passed
     - crossings, mutants, record
   * - 4
     - as r06, at 73f3465
     - OPEN, 26 passed
     - record (listed as open)

Run 1 stopped on the names of the scan enable tree, and run 2 on the lane
window. Both are flow faults that r04 describes. In run 1 the gate simulation
of the synthesized netlist also failed from every random start
(``Assertion failed in thermal_tm_tb.dut.u_buffer_manager.push_count_pair``),
which commit d51a07d mended in the assertions. In runs 2 and 3 the crossings
went unlisted, and the raw core reset reached 6,116 registers through the
folded bypass mux, which the kept bypass cells of r06 removed. Run 3 was still
on the earlier partition netlist (12,827 instances, against 12,461 with the
kept cells). The
partition's configuration now lists its crossings. Mutants failed in runs 1
to 3 (``25 of 30 caught``) and passed in run 4 after the testbench was
strengthened.

The last run leaves only the record open:

::

   OPEN  record  0 of 1 items passed
   SIGNOFF OPEN tm_port (not signed off): 26 passed; open: record

.. list-table:: tm_port, run 4
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS (lane window)
     - +4.4 ps
   * - hold slack, func FF (link_data into the beat FIFO)
     - +1.8 ps
   * - hold slack, shift FF
     - +1.8 ps
   * - cell area, core area
     - 3,223.9 um2 of 5,015.2 um2
   * - utilization with taps
     - 64.8%
   * - power, IR drop
     - 5.55 mW, 0.30%
   * - router violations
     - 0

Top
---

The first whole run of the top, on the layout of r05, could not time
anything. Its functional constraints then walked the raw resets' buffer trees
with properties that OpenROAD's timer does not have:

::

   ERROR slack  0 of 1 items passed
     error run: openroad exited with 1: Error: constraints/thermal_tm_func.sdc:151:
     unsupported object type Port.

That run ended during the DRC deck with no verdict. Commit 5837980 dropped the
walk, since the kept bypass cells let case analysis cut the raw resets.

The second run, at 73f3465:

::

   SIGNOFF FAIL thermal_tm (not signed off): 23 passed; failed: structure,
   crossings, parasitics, slack, electrical; open: levels, record

.. list-table:: What failed at the top, and what each needs
   :header-rows: 1

   * - check
     - first line of the failure
     - cause
   * - structure
     - 24 unread inputs not listed, apb_pwdata[12] and 19 more
     - CONTROL uses pwdata bits 3:0 and 11:8 alone, and the configuration
       lists no unread input
   * - crossings
     - 74 crossings with no entry
     - the top's configuration lists no crossing
   * - parasitics
     - 348 of 53,243 loaded nets have no parasitics, fab_rx_clk_0 and 343 more
     - each south pin lies on its partition's pin, so these nets have no wire
   * - electrical
     - port_buffers, 340 ports meet logic with no buffer
     - the same pins, which each partition buffers inside
   * - slack
     - output_setup/func/SS -11.3 ps, u_port0/fab_tx_data[4] to fab_tx_data_0[4]
     - the lane window read through the partition's view (review R12)
   * - levels
     - tm_port report says OPEN
     - the partition's record
   * - record
     - no row for thermal_tm
     - no recorded run yet

Each slack item covers the 288 lane outputs (setup and hold at SS and TT,
hold at FF), except setup at FF, where 44 miss. Every other timing item passed, shift mode included
(+10.0 ps of hold at FF, where r05 began at -24.8 ps).

The structure, crossings, power and IR items were rerun with a scratch copy of
the top's configuration that adds the unread inputs, the crossings, the macro
views without power groups and the bump feed points of
``build/thermal_tm/power/bumps.toml``:

.. list-table:: Scratch configuration against the committed one
   :header-rows: 1

   * - figure
     - committed configuration
     - scratch configuration
   * - structure
     - FAIL, 5 of 6
     - PASS, 7 of 7
   * - crossings
     - FAIL, 1 of 2
     - PASS, 8 of 8
   * - power
     - 131.6 mW, 106.9 mW of it in macros and partitions
     - 98.0 mW, 73.3 mW of it in macros and partitions
   * - IR drop
     - 1.22%, fed at every M9 pin shape
     - 0.86%, fed at the 549 bump points

The ten macros then count about 51 mW (their Liberty pins add 0.07 mW to the
51 mW of macro_mw) and the four partitions 22.2 mW, the partition's own
5.55 mW each.

What failed or was not checked
------------------------------

Neither level is signed off. The partition needs a recorded run. The top
needs the settings above in its configuration, a decision on the three items
that the abutted fabric pins cause (parasitics, port buffers and the lane
window through the view), and the partition's PASS. The scratch runs checked
only the groups named above. Flat timing, scan shift and the other checks of
the project's own were not run here.
