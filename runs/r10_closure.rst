Closure: boundary budgets, lane clocks at the pin, the band's density and one make signoff
==========================================================================================

This run took the open items of r09 to their causes on the frozen RTL and
the frozen outlines, and ended with one ``make signoff`` from a clean
checkout of commit 1076721 with an empty ``build/``. That command rebuilt both
levels from synthesis to GDS, ran ``signoff run --record`` at both levels and
every own check. Its figures are the ones below and in the README.

Boundary budgets and the partition's hold buffers
-------------------------------------------------

In r09 the partition's core-side inputs had a minimum input delay of 0 ps at
the mean clock arrival, in both modes. Flat timing of the r09 layouts at FF
showed the earliest ``link_data`` arrival 61.2 ps after the partition's mean,
in both modes, and the latest 314.8 ps after it at SS. The budgets were
derived again from the top's link registers (plan, Partition port budgets):
inputs 25 ps to 350 ps, outputs held 30 ps and valid 600 ps before the edge,
in ``func`` and ``shift``. Their review is B1 to B9 in the design review. The
locked limits now budget only the fabric ports in ``shift``, so the sign-off
configuration budgets the core-side ports itself.

Flat timing of the r10 layouts confirms the minimum: at FF the earliest
``link_data`` arrival at ``u_port0`` came 57.0 ps after its mean clock, and
core_clk hold across both levels is met by 1.9 ps in both modes. The top's
registers now sit 4 to 26 ps after the partitions' mean at FF (216.6 to
226.4 ps against 200.3 to 212.6 ps), not before it as in r09.

The partition's hold repair keeps 5 ps over the budgets, and setup repair
after the tree keeps no margin. With a margin of 10 ps that repair had
inserted 203 to 243 buffers on a path with 15 ps of slack before it, which
alone kept the partition over its band.

.. list-table:: Partition, routed
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - hold buffers
     - 602
     - 351 (155 behind ``link_data``, 78 behind the status outputs)
   * - utilization with taps (``make floorplan-final``)
     - 60.8%
     - 60.0%
   * - scan-enable buffers (fanout 24, now 48)
     - 273
     - 133
   * - flat hold, core_clk, FF, both modes
     - +10.2 ps
     - +1.9 ps

The utilization sits on the band's edge, so a change that adds 0.1 point to
the partition takes it out again. Hold buffers were not the main cost: all
602 of r09 came to 0.6 points. The partition is at 58.4% after placement,
59.7% after the tree and its repair (the tree's buffers alone are about
0.8 points), and 60.0% after the hold repair on the global routes.

The placed partition is dense in its northern half, where the data FIFO
follows the core-side pins on the north edge, and sparse in its south-west
and south-east, where only the lanes and the receive logic sit. A placement
at a density of 0.60 instead of 0.68 spread it more evenly, but its wire
length rose from 46,704 um to 49,883 um and its buffering by the placer
stayed the same, so the density stays at 0.68.

Top global routing
------------------

All 67 overflowing edges of r09 were horizontal and lay in the distribution
band between the partitions and the macro row (y 86 to 102 um), mostly on M4.
The band is the only horizontal path past the partitions below the macros,
and the read-data broadcast to the four ports took 402 of the 708 tracks at
its centre. Placement had filled it to its target density with scheduler
state and repair buffers. A cell density cap over the band and the channels
between the partitions in global placement, removed before legalization,
cured it: 30% left one edge at the mouth of the middle channel on the new
partition, and 25% leaves none.

::

   global routing overflow: 0 gcell edges

The cap moved the scheduler state into the central column, which is now the
most crowded area (97% of its routing capacity). The top's core_clk tree
grew from 191 to 199 ps to the partitions' pins in r09 to 223 to 235 ps, and
flat from 340 to 367 ps to 368 to 405 ps at SS, both within their limits.

Lane outputs through the partition's view
-----------------------------------------

On the r09 layout the view's worst lane data arc was 171.0 ps and its clock
arc 161.4 ps at SS, so the top's 5% on each whole arc cost 16.6 ps, against
the 14.3 ps that the partition alone gives back for the 93 ps that data and
lane clock share. The partition timed alone without that credit gives -10.0 ps
of setup and -10.5 ps of hold, against -11.3 and -11.7 ps in the top's
sign-off. The three lane clock structures and their figures through the view
are in the plan's section Lane clocks. The kept structure hangs the lane
leaves and the rest of the tree on one buffer at the ``fab_tx_clk`` pin.

ECO stage
---------

Both levels now have an ECO stage between routing and the final database. In
this run no endpoint missed at either level, and the stage passed the routed
database on unchanged:

::

   eco: 0 endpoints below target

Its repair path was run once on the partition with a hold target of 8 ps: it
inserted 107 hold buffers, routed clean incrementally, and the final stage's
hold at FF went from 5.7 ps to 11.0 ps.

Repeatability
-------------

Every stage pins its thread count (8 in layout, 4 in synthesis and flat
timing). The clean build of this run and the incremental build of the same
commit gave files with the same checksums at every stage compared: both
synthesized netlists, the partition's placed, clock-tree, routed and ECO
databases, its DEF, GDS, SPEF and slow view, and the top's placed, clock-tree
and routed databases. The 80 ps that the top's placed core_clk margin moved
in earlier runs came with changed inputs, not with a repeated stage.

Mutants
-------

The partition's mutants went from 26 to 29 of 30, with a status check after
every core reset and a new run ``limits``. Survivors 15, 16 and 28 are now
caught by test=errors, test=limits and test=limits. Survivor 1 (a clock gate
of the partition's data FIFO inverted at slot 11) stays: the slot is written
half a cycle early with the same data and read only after the write pointer
crosses the synchronizer. The top's four survivors stay (26 of 30): 3 (the
open bit inverted in ``check_skip``, which needs a skip pick two cycles after
a passed pick of the same queue, with the port open), 8 (bit 21 of
CELLS_DISCARDED_1, about 1 ms of traffic), 20 (the credit FIFO's core side
leaving reset two cycles early, while the link is held down for 2,048 cycles)
and 27 (a link entry with bad parity, which no legal input makes). The
reasoning for 20 was not simulated.

Runs on the way
---------------

These runs built the partition, or the top up to routing, from a working
tree of the named commit, each with one change over the run before. Their
rows in ``runs.csv`` are r10-l1 to r10-e1. The lane figures are through the
view at SS, from the project's own timing of the top with each run's view.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - change
     - outcome
   * - r10-l1
     - lane leaves moved onto the ``fab_tx_clk`` pin's net
     - failed: hold repair buffered the lane flops' outputs for their scan
       branches, -76.9 ps of setup in the partition timed without the
       shared-path credit
   * - r10-l2
     - lane data nets kept from repair, SLVT leaves, data cells chosen
     - -9.2 / -9.1 ps; the pin carried 18.4 fF and took a 77 ps edge
   * - r10-l3
     - one buffer at the pin for the leaves and the tree
     - -4.9 / -5.0 ps, but the lane outputs missed hold in ``shift`` by
       10.6 ps, since the tree's mean moved a stage later
   * - r10-l4
     - one buffer at the pin for every lane flop, no leaves
     - -8.6 / -12.4 ps, 10 ps of wire across the lanes
   * - r10-l5
     - the pin buffer in the tree root's place, kept
     - -7.3 / -7.1 ps, ``shift`` hold met
   * - r10-u1
     - new budgets, hold repair margin 5 ps
     - 60.5% routed, over the band
   * - r10-u2
     - scan-enable fanout 48, no BUFx16f in the tree
     - 60.3%, and the lane outputs missed ``shift`` hold by 1.9 ps as the
       tree's mean moved later; BUFx16f went back
   * - r10-u3
     - scan-enable fanout 48 alone
     - 60.1%; setup repair after the tree added 243 buffers on a path with
       slack
   * - r10-u4
     - setup repair after the tree without margin, kept
     - 60.0%
   * - r10-g1
     - top with a 30% density cap over the band
     - one edge over capacity at the mouth of the middle channel; 25% kept
   * - r10-e1
     - ECO stage with a hold target of 8 ps
     - 107 hold buffers, routed clean, FF hold 5.7 to 11.0 ps

Partition sign-off
------------------

From the clean ``make signoff`` (``--record``):

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

.. list-table:: tm_port, whole run
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup slack (lane window, SS)
     - +4.3 ps
     - +4.0 ps
   * - hold slack
     - +4.2 ps
     - +4.8 ps
   * - cell area
     - 3,021.5 um2
     - 2,979.7 um2
   * - wire length
     - 88,172 um
     - 86,947 um
   * - power
     - 5.53 mW
     - 5.41 mW

``signoff run --release`` on the same layouts, once the run's figures were in
``runs/signoff.csv``, gave ``SIGNOFF PASS tm_port: 28 passed``. A release
counts only the design's own twelve bench runs, so there the mutants stand at
27 of 30, with survivors 1, 16 and 28; the ``limits`` run that catches 16 and
28 is an extra bench. An earlier release run, started before the new figures
were recorded, failed only its record item (power 5.41 mW against the 5.53 mW
of r09).

Top sign-off
------------

From the clean ``make signoff`` (``--record``), 26 checks passed and three
stayed open, each on its pending row:

::

   OPEN  parasitics   0 of 3 items passed
           fail SS: 348 of 52777 loaded nets have no or partial parasitics
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 340 ports meet logic with no buffer or pad between
   OPEN  slack        41 of 45 items passed
           fail output_setup/func/SS: -0.006039 ns, u_port0/fab_tx_data[30]
           fail output_hold/func/SS: -0.005515 ns, u_port0/fab_tx_frame[2]
           fail output_setup/func/TT: -0.001452 ns, u_port0/fab_tx_data[48]
           fail output_hold/func/TT: -0.001225 ns, u_port0/fab_tx_parity[1]
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical

.. list-table:: thermal_tm, whole run
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - lane outputs through the view, setup / hold at SS
     - -11.3 / -11.7 ps
     - -6.0 / -5.5 ps
   * - the same at TT
     - missed (figure not kept)
     - -1.5 / -1.2 ps
   * - cell area
     - 7,166.4 um2
     - 7,251.4 um2
   * - wire length
     - 594,806 um
     - 602,050 um
   * - power
     - 97.7 mW
     - 97.4 mW
   * - static IR drop
     - 0.82%
     - 0.86%

The two 'tool:' rows were tried again on these layouts and fail as before:
the check's extraction leaves out the same 348 abutted fabric nets (of
52,777 loaded nets now), and its port-buffer item names the same 340 fabric
ports. Their stand-ins, ``make abutted-nets`` and the partition's own
port-buffer item, pass in this run.

``signoff run --release`` on the same layouts gave
``SIGNOFF FAIL thermal_tm (not signed off): 27 passed; failed: parasitics,
slack, electrical``, the same three items, since a release allows nothing
open.
