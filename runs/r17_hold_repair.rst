Run r17: hold repair of the top by delay cells and measured margins
===================================================================

Run r16 showed that the top's 4,796 hold buffers pay for a clock term of
39 ps at FF (25 ps of derates, 14 ps of the capture register's place in the
tree), the hold time, the uncertainty and the flow's 10 ps margin, with cells
of 12 to 17 ps each. This run tries the fixes that those figures point to, one
layout each, from the tree stage on. The partition, the netlists, the
floorplan and the placement are those of release 1.1, and every trial left
the partition's files byte for byte as they were. Each trial was judged at the
tree stage and on global routes by the flow's slack in the four scenes (SS
and FF, functional and shift), and after routing by ``make hold-buffers``
with the flow's extraction.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 14 14 14 8

   * - trial
     - hold cells
     - area um2
     - share of 1.1
     - SS setup, tree / global route / routed
     - FF hold, tree / global route / routed
     - kept
   * - release 1.1 (r16)
     - 4,796
     - 401.5
     - 100%
     - -44.6 / 16.4 / 28.7
     - 10.4 / 10.1 / 9.9
     -
   * - 1: delay cells HB1xp67 to HB4xp67 freed
     - 2,712
     - 197.6
     - 49.2%
     - -44.6 / 4.1 / 19.2
     - 10.0 / 10.3 / 9.5
     - no
   * - 2: 1, hold margin 5 ps, ECO hold margin 3 ps
     - 2,715
     - 197.8
     - 49.3%
     - not read / not read / 15.7
     - not read / not read / 8.5
     - no
   * - 3: 2, all sizes below x1 and x1p5 freed
     - 2,467
     - 182.0
     - 45.3%
     - 3.5 / -5.8 / 28.1
     - 5.1 / 6.9 / 6.6
     - no
   * - 4: 3, early leaves for the capture registers
     - 2,400
     - 172.9
     - 43.1%
     - 2.1 / 21.4 / 18.3
     - 5.1 / 5.8 / 5.6
     - no
   * - 5: 3, setup also repaired on global routes
     - 2,388
     - 177.8
     - 44.3%
     - 3.5 / 39.7 / 41.5
     - 5.1 / 6.9 / 7.9
     - yes

Slacks are the flow's own, in ps, after each stage's repair, without the
lane outputs that the flow leaves to the one-corner checks. The logs of
trial 2's first two stages were overwritten by trial 3 before they were read.

Trial 1 alone halves the area. The delay cells give 252 to 369 ps of hold
delay per um2 at FF against 191 to 197 ps for the buffers, and hold repair
took mostly HB1xp67 and HB3xp67. The smaller margins of trial 2 moved almost
nothing, because a change of 5 ps rarely saves a whole cell of 15 to 45 ps,
but they are what run r16 measured and they stay. Trial 3 frees the rest of
the small sizes, which setup and area repair then use across the top's logic
(4,391 INVxp33 among them). The top's standard-cell area fell from 7,070.6 to
6,900.8 um2, and the outputs' minimum budgets no longer needed hold cells,
because the small port buffers are slow enough.

Trial 3 missed setup at SS on global routes by 5.8 ps, on four ends in
``u_dequeue_scheduler`` (``proposal_reserve``), although the routed database
met setup by 28.1 ps. The global-route stage repaired only hold, so trial 5 repairs setup
there first. It met both on global routes, and routed with no router
violation and no antenna fault.

Trial 4 gave each leaf buffer that clocked MC or NP capture registers a twin
fed one stage higher in the tree, which put the 818 registers on 55 new
leaves about 19 ps ahead at FF. The MC inputs needed 10.5 um2 less and the NP
inputs 2.3 um2 more, and the total fell by 9.1 um2 while the routed setup at
SS fell by 9.8 ps. The branch was not kept (plan, Input hold at the top), and
its script is not in the repository.

Sign-off items on trials 3 and 5
--------------------------------

``signoff run --only slack,electrical`` on the routed tops of trials 3 and 5
passed every setup, hold, slew, capacitance and pulse-width item. Each left
open only the three 'tool:' items of release 1.1, with the same lane
figures. Trial 5:

::

   setup/func/SS pass 0.043858 ns, mc_rd_resp_data[507] to u_read_path.capture_data[507]
   hold/func/FF  pass 0.007679 ns, u_buffer_manager.e1_lane[3] to u_buffer_manager.free_count[129]/SI
   slew/func/SS  pass 0 pins over; worst u_core_reset_sync.u_reset_bypass/A1 0.2734 ns (at most 0.32)
   capacitance/func/SS pass 0 pins over; worst hold12642/Y 11.23 fF (at most 23.04)
   output_setup/func/SS fail -0.006039 ns, 288 of 897 endpoints miss
   output_hold/func/SS  fail -0.005515 ns, 288 of 897 endpoints miss

Trial 3 gave 31.7 ps of setup at SS and 6.2 ps of hold at FF, with the same
slew and capacitance figures to 0.1 ps and 0.1 fF. On trial 5 the flat timing
of both levels (``make flat-timing``) missed no target at SS or FF in either
mode, with core_clk setup of +35.1 ps at SS and hold of +1.1 ps at FF, and
the flat core clock came to 407.0 ps of insertion and 25.9 ps of skew at SS
(28.6 ps at FF).

Trial 5 is release 1.2's design; its sign-off is run r18.
