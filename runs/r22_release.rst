Release 1.5: no global-routing overflow at the top, make signoff from a clean checkout of a5730e6
==============================================================================================

Release 1.5 is commit a5730e6. It changes no RTL, testbench, constraint,
outline or partition against release 1.4 (38e04ae); it changes the top's
layout flow in two places, so that the top's global routing ends with no
edge over its capacity, as in release 1.3, while the top's hold cells stay
under their target:

- e1884e2: the placement after the post-tree repair is annealed for room
  to route, each cell within one row of where it stood.
- a5730e6: that anneal holds every register and every cell on a clock net,
  and the top's ECO hold repair mends only the endpoints below its margin.

The partition's RTL, netlist and layout are those of release 1.3: every
partition file that ``make handoff`` writes has the checksum of 1.3 and 1.4
(below). The design has been laid out anew from RTL; no earlier ECO patch or
metal change exists that this layout leaves unused.

The cause
---------

Release 1.4 (run r21) ended the top's first global route with one M3 edge at
(141.4, 166.4) um one track over the capacity that the layer adjustment of
0.25 leaves, with free tracks left there (release 1.3 had none). The edge
lies in the central column between the link macros, 12 um below the tail
table. Probes in scratch sessions on r21's repaired placement, each followed
by the route stage's first global route:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - probe on r21's tree-stage database
     - edges over
     - hold cells after the route stage's repair
   * - as in the flow
     - 1 (103%)
     - 2,664, 195.1 um2
   * - router given no timing (``-critical_nets_percentage 0``)
     - 0
     - 2,833, 205.2 um2
   * - M3 adjustment 0.30 / 0.35 (others 0.25)
     - 6 / 27
     - 197.4 / 198.6 um2
   * - one site of padding on the cells within 3 / 6 um of the edge
     - 1 / 1
     -
   * - annealing only the cells within 10 um of the edge
     - 1
     -
   * - ``-congestion_iterations 50``
     - 1
     -

The router's own routability check, which routes a copy without timing,
finds the placement routable, and the 22 nets over the edge are all short vertical
nets of the dequeue logic beside it and three repair buffers' nets that run
80 um up the column. The cell density in every 2.16 um gcell around the edge
reads 60 to 90%, so the edge is the tightest place of a dense column, not a
local heap: the post-tree repair adds about 1,600 hold cells and rebuilds
about a hundred cones of logic there, and legalizes them beside their
neighbours. Spreading near the edge did not help; annealing the whole
repaired placement did.

Attempts
--------

1. A trial checkout of 7eb0c36 with ``improve_placement`` after the
   post-tree repair, unrestricted: no overflow, but 3,085 hold cells of
   219.3 um2 (203.4 um2 after the route stage; the ECO's hold repair then
   added 228 delay cells for one endpoint at 2.99 ps against its 3 ps
   margin).
   Not kept.
2. The same with a reach of one row, and the ECO's hold repair given
   the option that repairs only the endpoints below its margin, at both
   levels: the partition's ECO then added none
   of the four delay cells it adds at endpoints that meet, and the
   partition's layout changed. Not kept; the option was taken out again.
3. ``make signoff`` from a clean checkout of e1884e2 (one-row anneal, 35
   min, exit 0): tm_port SIGNOFF PASS (27) with the layout of 1.3, thermal_tm
   SIGNOFF OPEN on the three 'tool:' rows alone, no overflow, every own check
   passed, flat core_clk setup +37.3 ps at SS and hold +3.7 ps at FF.
   ``signoff run --release``: tm_port PASS (28), thermal_tm FAIL on the three
   open items alone (27 passed). But the top's hold cells came to 2,870 cells
   and 207.1 um2, over the 200.8 um2 target. ``make hold-buffers`` put the
   growth on the MC inputs at global routing, 326 cells against r21's 169:
   the anneal had moved registers and clock buffers after the tree was built
   and timed, and the worst MC bit's launch reference and capture clock at
   FF had moved 1.4 ps apart each way (245.4 and 281.2 ps, r21 246.8 and
   279.8 ps).
4. A trial of the anneal holding every register and every cell on a clock
   net (9,904 cells held): no overflow, 2,668 hold cells and 195.3 um2 after
   the route stage. The ECO's first session found one hold endpoint below
   its 3 ps margin (1.6 ps in the repair session), and its hold repair added
   284 delay cells at endpoints that met it (212.8 um2). With
   that option for the top alone it added one: 2,684 cells,
   196.3 um2, and the partition byte for byte that of 1.3. This is a5730e6.

The release run
---------------

``make signoff`` from a clean checkout of a5730e6 beside the locked limits,
with an empty ``build/``, took 31 min and ended with exit 0: every own step
passed. The top's layout is the one of attempt 4 byte for byte. After the release,
d27455b and d117543 moved the ECO's hold repair into a hook of its own with
the same commands; ``make layout`` of d117543 in the trial checkout gave both
levels' GDS, netlists and SPEF of this run byte for byte. The sign-off
verdicts:

::

   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the three 'tool:' rows of ``signoff/pending`` and on
nothing else, with the figures of releases 1.3 and 1.4:

::

   output_setup/func/SS  -0.004926 ns   288 of 897 endpoints miss
   output_hold/func/SS   -0.005194 ns   288 of 897 endpoints miss
   output_setup/func/TT  +0.000825 ns   passes
   output_hold/func/TT   -0.001139 ns   140 of 897 endpoints miss
   parasitics            348 of 52513 loaded nets at SS, TT and FF
   port_buffers          340 ports

Global routing
--------------

The route stage's first global route, on which the flow counts overflow as
in every release:

::

   global routing overflow: 0 gcell edges

The tightest gcell, at (142.5, 166.4) um, reads 101% of what detailed
routing can fill, and no other part of the die is above 100%.

Detailed routing and the ECO's routing ended with no violation, and
sign-off's routing and DRC checks pass. What is not closed: the incremental
update of the routes after the route stage's repair (1,094 hold cells and
the setup and slew repairs) reported 62 edges over before its own reroute
passes and stores no count after them. A probe outside the flow
routed the placement after that repair afresh, from attempt 4's tree-stage
database: one edge over at (141.4, 166.4) um, 103%, as the same probe gave
on r21's placement. The central column stays at the limit of its M3
capacity once the route stage's hold cells are in.

Before and after
----------------

Sign-off's figures unless the row names another report. The partition is
the same layout as in releases 1.3 and 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - top, 1.3 (r20)
     - top, 1.4 (r21)
     - top, 1.5 (r22)
   * - cells at synthesis
     - 39,712
     - 39,959
     - 39,959
   * - standard cells, fill and taps left out
     - 51,696
     - 51,398
     - 51,417
   * - standard-cell area
     - 7,107.7 um2
     - 7,090.9 um2
     - 7,095.5 um2
   * - utilization, routed
     - 62.6%
     - 62.6%
     - 62.6%
   * - spare function cells and ties
     - 660 and 220 (1.28%)
     - 708 and 236 (1.38%)
     - 708 and 236 (1.38%)
   * - their area, their power
     - 112.3 um2, 193.0 uW
     - 120.4 um2, 208.6 uW
     - 120.4 um2, 208.6 uW
   * - register to nearest spare flop of its clock, median / 95% / max
     - 11.3 / 22.5 / 37.6 um
     - 10.8 / 21.5 / 32.3 um
     - 10.8 / 21.5 / 32.3 um
   * - power of the chip
     - 96.39 mW
     - 96.29 mW
     - 96.29 mW
   * - static IR drop, worst rail
     -
     - 0.88%
     - 0.86%
   * - worst setup at SS, register paths
     - +1.2 ps
     - +31.1 ps
     - +31.1 ps
   * - worst hold at FF, register paths
     - +6.9 ps
     - +5.8 ps
     - +5.4 ps
   * - lane outputs at SS, setup / hold
     - -4.9 / -5.2 ps (pending)
     - -4.9 / -5.2 ps (pending)
     - -4.9 / -5.2 ps (pending)
   * - top's hold cells (``make hold-buffers``)
     - 3,297, 235.7 um2 (missed)
     - 2,671, 195.5 um2 (met)
     - 2,684, 196.3 um2 (met)
   * - their power
     -
     - 229.9 uW
     - 240.6 uW
   * - global routing, edges over capacity
     - 0
     - 1 (missed)
     - 0
   * - SLVT share, top's own cells / chip
     -
     - 2.7% / 2.9%
     - 2.5% / 2.8%

``make hold-buffers`` gives 1,574 cells from the tree stage, 1,094 from
global routing and 16 from the ECO (15 input delay cells, one hold cell).
By group: MC inputs 1,006 cells (83.2 um2), NP inputs 884 (65.5 um2),
register paths 679 (40.8 um2), outputs 111 (6.5 um2). In the top's own timing
with sign-off's extraction, the worst bits of the MC and NP inputs keep 24.3
and 44.2 ps of hold at FF with 63.3 and 87.5 ps of hold cells in front of
them (1.4: 20.9 and 45.1 ps with 61.5 and 87.2 ps).

Own checks and equivalence
--------------------------

Every own check in ``make signoff`` passed: scan shift of all 16 chains, the
four-state reset check, flat timing at SS and FF in both modes, the lane
table, SLVT share (3.1% partition, 2.5% top, 2.8% chip), the routed
floorplan (partition 57.9%, channels 9.936 um), the outlines, the bump feed
points, the abutted nets (348 of 52,513 loaded nets, each a port on its
partition's pin), the lane bound and ``make spares`` at both levels (revision
0x0001 read from the top's metal). The equivalence checker proved each
level's final netlist equal to its RTL (``make eq-tm_port`` and ``make
eq-thermal_tm`` with the final netlists, exit 0 for both, the top with its
14 boxes; ``tools/logs/final_equivalence_1.5.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - flat figure or clock report
     - release 1.4 (r21)
     - release 1.5 (r22)
   * - core_clk setup at SS, functional mode
     - +42.7 ps
     - +39.9 ps
   * - core_clk hold at FF, both modes
     - +2.5 ps
     - +3.2 ps
   * - lane windows at SS, setup and hold
     - +4.5 ps, +4.3 ps
     - +4.5 ps, +4.3 ps
   * - core clock flat, insertion and skew at SS
     - 424.2 ps, 37.0 ps
     - 423.5 ps, 35.9 ps
   * - core clock flat, insertion and skew at FF
     - 265.9 ps, 30.0 ps
     - 265.4 ps, 29.3 ps
   * - core_clk, top pin to partition clock pins at SS
     - 237.8 to 243.7 ps
     - 238.2 to 243.7 ps
   * - lane to lane in one port, SS / FF
     - 1.3 / 0.8 ps
     - 1.3 / 0.8 ps

Lane bound
----------

``make lane-bound`` on the release layouts gave the bounds of releases 1.3
and 1.4, since the partition is the same: -0.8 ps at SS with routed wires and
0.0 ps with ideal ones, +3.1 / +3.7 ps at TT, +5.5 / +6.0 ps at FF.

Release runs
------------

::

   tm_port     SIGNOFF PASS tm_port: 28 passed; not applicable: frozen,
               macros, antenna, rebuilt, levels, faults
   thermal_tm  PASS lock 3 of 3, PASS record 19 of 19 items passed
               SIGNOFF FAIL thermal_tm (not signed off): 27 passed; failed:
               parasitics, slack, electrical; not applicable: frozen,
               antenna, rebuilt, faults

Both release runs compared the locked limits. The three 'tool:' rows were
tried again in this run and gave the figures of r21.

Hand-off
--------

``make handoff LAYOUT_COMMIT=a5730e6`` wrote 25 files, listed in
``handoff_manifest_1.5.txt``. Against release 1.4, seventeen have the same
size and checksum: every partition file (GDS, database, netlist, SPEF, LEF,
three Liberty views, SDC), the top's LEF and SDC files, and the two lane
reports. Eight differ: the top's GDS, database, netlist, SPEF and three
Liberty views, which hold the new layout, and the lane table, whose lines
name the commit. The lane table of this run replaces the one in ``doc/``,
and the top's layout picture in ``doc/images`` is this run's.
