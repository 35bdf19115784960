Release 1.4: the admission mend, make signoff from a clean checkout of 38e04ae
=============================================================================

Release 1.4 is commit 38e04ae. It mends admission in the segmenter and changes
nothing else in the design's function:

- 2208cf2: admission asks for 150 cells beyond the entries of the
  segmenter's cell ring in use, and the testbench's ``buffer_full`` run
  gains a second part that decides each admission itself.
- 2b5b474: the ``workload`` run takes ``+packet_bytes=N`` and
  ``+random_queues`` for rate figures; without them it is the run before.
- f6db001: the interface document, the plan and the integration notes.
- f13ad43: ``own:top_hold_cells`` leaves ``signoff/pending``, since
  sign-off's lock check now fails on a row that the locked list does not
  hold.
- 2c98219 and 38e04ae: the ECO stage gives the top's core-clock inputs a
  hold margin of their own and repairs only the classes of endpoints that
  extraction found, after the first two attempts below.

The partition's RTL, netlist and layout are those of release 1.3: every
partition file that ``make handoff`` writes has the checksum of 1.3 (below).
The design has been laid out anew from RTL; no earlier ECO patch or metal
change exists that this layout leaves unused.

The admission case
------------------

The ``buffer_full`` run's second part builds a buffer that no cell leaves
unless the bench gives the fabric room, so the bench knows the free cells
and decides each admission itself, counting every cell of the packets
admitted before. Compiled with the bench's own Verilator options against
the RTL of 98bbbaf (release 1.3's segmenter) and against 2208cf2:

::

   1.3's RTL   BENCH FAIL (21 failures), first ones:
     buffer_full ports disabled: FREE_CELLS reads 0, the admitted packets leave 149
     buffer_full ports disabled: 16128 cells written, the admitted packets have 15979
     register 010 reads 0000006c, expected 0000006b (PACKETS_IN)
     register 014 reads 00000001, expected 00000002 (PACKETS_DROPPED)
     buffer_full case 0: FREE_CELLS reads 0, the admitted packets leave 149
     ... and the same for cases 1 to 4 (case 1 must admit and does)
   2208cf2     BENCH PASS, 16,625 packets offered, 5 dropped by admission

The stall part of the run is unchanged and passed on both. All twelve runs
pass on 2208cf2 in 13.2 s of simulation (``buffer_full`` 5.1 s of it, 118 us
simulated).

Rates
-----

``test=workload`` on the RTL and bench of 2b5b474, queues spread evenly
unless named, 20 bytes of preamble and gap counted per packet:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - packet bytes
     - Gb/s
   * - 1
     - 84.4
   * - 20
     - 160.7
   * - 24
     - 176.8
   * - 28
     - 191.8
   * - 29
     - 195.8
   * - 30
     - 199.8
   * - 31
     - 203.8
   * - 32
     - 207.8
   * - 33
     - 211.9
   * - 40
     - 239.9
   * - 64
     - 319.3
   * - 65 (the bench's bar)
     - 225.5
   * - 65, random queues, seeds 1, 2, 3
     - 210.3, 211.3, 210.8
   * - 256, 512, 1,000, 1,500, 4,000, 9,600
     - 273.8, 263.9, 255.7, 243.2, 257.3, 256.5

Every size from 1 to 160 bytes was run: 1 to 30 bytes stay below 200 Gb/s,
rising by 4 Gb/s a byte (one packet every two core cycles), and 31 to 160
bytes all reach 200 Gb/s or more.

Attempts before the release run
-------------------------------

A trial checkout of 2208cf2 with its own build folder laid both levels out
and ran the top's sign-off alone (``--out`` of its own, no partition run in
that folder). Sign-off's lock check failed on the pending row
``own:top_hold_cells``, which the locked list does not hold (it passed at
release 1.3); ``levels`` failed and the power figure read 75.3 mW, because
no partition run had judged the partition's GDS and given its power in that
folder. ``make hold-buffers`` on that layout gave 2,664 hold cells,
195.1 um2. The row was taken out in f13ad43.

``make signoff`` from a clean checkout of f13ad43 (38 min): tm_port SIGNOFF
PASS, thermal_tm SIGNOFF OPEN on the three 'tool:' rows alone, and every own
check passed but flat timing, which missed hold at FF in functional mode:

::

   FAIL  hold func FF core_clk: WNS -0.2 ps, TNS -0.3 ps over 2 endpoints,
         worst from mc_rd_resp_data[154] to u_read_path.capture_data[154]

The top's own timing (the flow's extraction with the partition's views)
gave the same endpoint +10.4 ps and sign-off passed it. The MC inputs' port
budgets count from the mean clock arrival of the registers a session sees:
the top's sessions take a top register (238.5 ps at FF), the flat session a
partition register (227.9 ps), since the partitions hold 17,632 of the
27,136 core registers. Flat, every MC input therefore loses 10.6 ps of hold,
and 57 endpoints kept less than 4 ps. Commit 2c98219 gives the ECO stage a
hold margin of 13 ps for the MC and NP inputs in the top's own timing, met
by a delay cell before each endpoint below it; on a trial of the same
layout it added 7 cells and flat hold at FF passed with +4.8 ps.

``make signoff`` from a clean checkout of 2c98219 (39 min, exit 0): every
verdict and own check passed as in the release run below, but the top's
hold cells came to 2,948 cells and 211.6 um2, over the 200.8 um2 target.
The input endpoints had started the ECO's repair session, which then also
ran the setup and hold repairs, and the hold repair, reading the estimates
of the incremental routing, added 277 delay cells although extraction in
the first session had no hold endpoint below the 3 ps target. Commit 38e04ae
passes the classes of endpoints that extraction found to the repair session,
which repairs those alone. The partition's ECO, which repairs hold only,
gave the same database, DEF, GDS and views byte for byte, and the top's ECO
added only the 7 input cells. This run's partition release run passed (28)
and the equivalence checker proved its final partition netlist; its top
release run was stopped once 38e04ae was started.

The release run
---------------

``make signoff`` from a clean checkout of 38e04ae beside the locked limits,
with an empty ``build/``, took 33 min and ended with exit 0: every own step
passed. The sign-off verdicts:

::

   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the three 'tool:' rows of ``signoff/pending`` and on
nothing else, with the figures of release 1.3:

::

   output_setup/func/SS  -0.004926 ns   288 of 897 endpoints miss
   output_hold/func/SS   -0.005194 ns   288 of 897 endpoints miss
   output_setup/func/TT  +0.000825 ns   passes
   output_hold/func/TT   -0.001139 ns   140 of 897 endpoints miss
   parasitics            348 of 52494 loaded nets at SS, TT and FF
   port_buffers          340 ports

Before and after
----------------

Sign-off's figures unless the row names another report. The partition is
the same layout as in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - partition, 1.3 (r20)
     - partition, 1.4
     - top, 1.3 (r20)
     - top, 1.4
   * - cells at synthesis
     - 13,170
     - 13,170
     - 39,712
     - 39,959
   * - standard cells, fill and taps left out
     - 14,955
     - 14,955
     - 51,696
     - 51,398
   * - standard-cell area
     - 2,876.3 um2
     - 2,876.3 um2
     - 7,107.7 um2
     - 7,090.9 um2
   * - utilization, routed
     - 57.9%
     - 57.9%
     - 62.6%
     - 62.6%
   * - spare function cells and ties
     - 160 and 62 (1.07%)
     - 160 and 62 (1.07%)
     - 660 and 220 (1.28%)
     - 708 and 236 (1.38%)
   * - their area, their power
     - 28.8 um2, 32.0 uW
     - 28.8 um2, 32.0 uW
     - 112.3 um2, 193.0 uW
     - 120.4 um2, 208.6 uW
   * - register to nearest spare flop of its clock, median / 95% / max
     - 10.0 / 17.1 / 27.0 um
     - 10.0 / 17.1 / 27.0 um
     - 11.3 / 22.5 / 37.6 um
     - 10.8 / 21.5 / 32.3 um
   * - power of the level
     - 5.25 mW
     - 5.25 mW
     - 96.39 mW (chip)
     - 96.29 mW (chip)
   * - worst setup at SS, register paths
     - +32.1 ps
     - +32.1 ps
     - +1.2 ps
     - +31.1 ps
   * - worst setup at SS, lane outputs
     - +4.4 ps
     - +4.4 ps
     - -4.9 ps (pending)
     - -4.9 ps (pending)
   * - worst hold at FF, register paths
     - +10.0 ps
     - +10.0 ps
     - +6.9 ps
     - +5.8 ps
   * - worst hold at FF, lane outputs
     - +6.9 ps
     - +6.9 ps
     - +1.3 ps
     - +1.3 ps
   * - top's hold cells (``make hold-buffers``)
     -
     -
     - 3,297, 235.7 um2 (missed)
     - 2,671, 195.5 um2 (target 200.8, met)

The top's groups of spares rose from 55 to 59 with the new placement of its
registers. ``make hold-buffers`` gives 1,574 cells from the tree stage,
1,090 from global routing and the 7 of the ECO. In the top's own timing with
sign-off's extraction, the worst bits of the MC and NP inputs keep 20.9 and
45.1 ps of hold at FF with 61.5 and 87.2 ps of hold cells in front of them
(release 1.3: 33.3 and 48.9 ps with 79.2 and 97.0 ps).

Own checks and equivalence
--------------------------

Every own check in ``make signoff`` passed: scan shift of all 16 chains, the
four-state reset check, flat timing at SS and FF in both modes, the lane
table, SLVT share (3.1% partition, 2.7% top, 2.9% chip), the routed
floorplan (partition 57.9%, channels 9.936 um), the outlines, the bump feed
points, the abutted nets (348 of 52,494 loaded nets, each a port on its
partition's pin), the lane bound and ``make spares`` at both levels (revision
0x0001 read from the top's metal). The equivalence checker proved each
level's final netlist equal to its RTL (``make eq-tm_port`` and ``make
eq-thermal_tm`` with the final netlists, exit 0 for both, the top with its
14 boxes; ``tools/logs/final_equivalence_1.4.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - flat figure or clock report
     - release 1.3 (r20)
     - release 1.4
   * - core_clk setup at SS, functional mode
     - +4.3 ps
     - +42.7 ps
   * - core_clk hold at FF, both modes
     - +7.1 ps
     - +2.5 ps
   * - lane windows at SS, setup and hold
     - +4.5 ps, +4.3 ps
     - +4.5 ps, +4.3 ps
   * - core clock flat, insertion and skew at SS
     - 385.9 ps, 31.5 ps
     - 424.2 ps, 37.0 ps
   * - core clock flat, insertion and skew at FF
     - 241.0 ps, 20.2 ps
     - 265.9 ps, 30.0 ps
   * - core_clk, top pin to partition clock pins at SS
     - 204.8 to 215.8 ps
     - 237.8 to 243.7 ps
   * - core_clk in the partition at SS
     - 165.2 to 178.8 ps
     - 165.2 to 178.8 ps
   * - lane to lane in one port, SS / FF
     - 1.3 / 0.8 ps
     - 1.3 / 0.8 ps

The flat core clock is 38 ps longer at SS than in release 1.3, because the
top's own tree grew (its registers at 396.9 to 423.7 ps), and it stays
within the 600 ps and 100 ps of the plan.

Global routing
--------------

The top's global routing ends with one gcell edge over the capacity that the
layer adjustment leaves (release 1.3: none), the same in every attempt,
since the stages up to routing did not change between them:

One edge exceeded the adjusted capacity by one track, with free tracks
left there; M3 held it, the only layer with an edge over. The tightest gcell,
at (141.4, 166.4) um, read 103% of what detailed routing can fill, and no
other part of the die was above 100%.

The edge lies on M3 in the channel between the middle link macros.
Detailed routing finished it with no violation, and sign-off's routing and
DRC checks pass. A trial layout with M3's adjustment lowered from 0.25 to
0.2 (M3 carries the most vertical demand, 19% of its tracks) still left one
edge over at the same place, at 104%, and changed the ECO's input cells
from 7 to 28; it was not kept. The target of no overflow stays missed in
this release.

Lane bound
----------

``make lane-bound`` on the release layouts gave the bounds of release 1.3,
since the partition is the same: -0.8 ps at SS with routed wires and 0.0 ps
with ideal ones, +3.1 / +3.7 ps at TT, +5.5 / +6.0 ps at FF; the partition
alone without the shared-path credit -6.5 / -6.1 ps with the top's driver;
the view's contrast 1.280 ps.

Release runs
------------

::

   tm_port     SIGNOFF PASS tm_port: 28 passed; not applicable: frozen,
               macros, antenna, rebuilt, levels, faults
   thermal_tm  PASS lock 3 of 3, PASS record 19 of 19 items passed
               SIGNOFF FAIL thermal_tm (not signed off): 27 passed; failed:
               parasitics, slack, electrical; not applicable: frozen,
               antenna, rebuilt, faults

Both release runs compared the locked limits.

Hand-off
--------

``make handoff LAYOUT_COMMIT=38e04ae`` wrote 25 files, listed in
``handoff_manifest_1.4.txt``. Against release 1.3, seventeen have the same
size and checksum: every partition file (GDS, database, netlist, SPEF, LEF,
three Liberty views, SDC), the top's LEF and SDC files, and the two lane
reports. Eight differ: the top's GDS, database, netlist, SPEF and three
Liberty views, which hold the new layout, and the lane table, whose lines
name the commit. The lane table of this run replaces the one in ``doc/``,
and the top's layout picture in ``doc/images`` is this run's.
