Release 1.3: make signoff from a clean checkout of 60315b7
==========================================================

Release 1.3 is commit 60315b7, the design of run r19's trial 13: spare cells at
both levels, the ID's revision field from tie cells, the partition's room from
the small sizes at synthesis, and the ECO's delay-cell steps. This run is one
``make signoff`` from a clean checkout of it beside the locked limits, with an
empty ``build/``, followed by ``signoff run --release`` at both levels, the
equivalence of both final netlists with their RTL, and ``make handoff`` on the
same layouts.

``make signoff`` took 1 h 50 min and ended with exit 2, because one own step
failed: ``make lane-bound`` wrote its bounds and then stopped in its view
comparison with a Tcl error, since the view written with 2 fF more on a lane
leaf had 14,298 table values against 14,292. Everything else passed or stood
on a pending row. A first fix (00f3ab2) took a different count of values as
the difference the contrast must show, which cannot fail, because a set_load
on that net adds six values even with a load of 0, and its rerun also stopped
on a Tcl ``return``. The fix of b265f45 compares the 2 fF view with one written
with no load on the same net. It failed, as it must, with 0 fF in both views,
and ``make lane-bound`` then passed in the same checkout on the same layouts
(script only, no layout changed). The sign-off verdicts:

::

   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the three 'tool:' rows of ``signoff/pending`` and on
nothing else:

::

   output_setup/func/SS  -0.004926 ns   288 of 897 endpoints miss
   output_hold/func/SS   -0.005194 ns   288 of 897 endpoints miss
   output_setup/func/TT  +0.000825 ns   passes
   output_hold/func/TT   -0.001139 ns   140 of 897 endpoints miss
   parasitics            348 of 52846 loaded nets at SS, TT and FF
   port_buffers          340 ports

The lane figures are better than those of release 1.2 (-6.0 / -5.5 ps at SS,
-1.5 / -1.2 ps at TT), since the lane pin buffer is a BUFx16f.

Before and after
----------------

Sign-off's figures unless the row names another report. The spares count
function cells and ties; their power is from sign-off's power check (workload
run, TT, functional mode), their distance from ``make spares``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - partition, 1.2 (r18)
     - partition, 1.3
     - top, 1.2 (r18)
     - top, 1.3
   * - cells at synthesis
     - 12,480
     - 13,170
     - 39,123
     - 39,712
   * - standard cells, fill and taps left out
     - 14,050
     - 14,955
     - 49,684
     - 51,696
   * - standard-cell area
     - 2,979.7 um2
     - 2,876.3 um2
     - 6,911.5 um2
     - 7,107.7 um2
   * - utilization, placed / routed
     - 58.4% / 60.0%
     - 56.2% / 57.9%
     - - / 62.4%
     - - / 62.6%
   * - spare function cells and ties
     - none
     - 160 and 62 (1.07%)
     - none
     - 660 and 220 (1.28%)
   * - their area
     -
     - 28.8 um2 (1.00%)
     -
     - 112.3 um2 (1.58%)
   * - their power, of it leakage
     -
     - 32.0 uW (0.61%), 0.02 uW
     -
     - 193.0 uW (0.79% of the top's cells), 0.09 uW
   * - power of the level
     - 5.41 mW
     - 5.25 mW
     - 96.75 mW (chip)
     - 96.39 mW (chip)
   * - register to nearest spare flop of its clock, median / 95% / max
     -
     - 10.0 / 17.1 / 27.0 um (bound 48.2)
     -
     - 11.3 / 22.5 / 37.6 um (bound 69.8)
   * - worst setup at SS, register paths
     - +39.2 ps
     - +32.1 ps
     - +43.9 ps
     - +1.2 ps
   * - worst setup at SS, lane outputs
     - +4.0 ps
     - +4.4 ps
     - -6.0 ps (pending)
     - -4.9 ps (pending)
   * - worst hold at FF, register paths
     - +5.8 ps
     - +10.0 ps
     - +7.7 ps
     - +6.9 ps
   * - worst hold at FF, lane outputs
     - +6.6 ps
     - +6.9 ps
     - +1.0 ps
     - +1.3 ps
   * - top's hold cells
     -
     -
     - 2,388, 177.8 um2
     - 3,297, 235.7 um2 (target 200.8, missed)

The chip's power is the top's figure, which counts each partition with the
power of its own run and each memory at the specification's figure. The
spare flops take almost all of the spares' power, because each is clocked by
its neighbours' tree. The top's worst register setup at SS fell to +1.2 ps,
at ``u_read_path.capture_data[298]`` behind the MC read response, where the
ECO's delay-cell steps stopped at zero slack.

Hold cells
----------

``make hold-buffers`` gave 3,297 hold cells at the top, 235.7 um2 and
261.8 uW, against 2,388 cells and 177.8 um2 in release 1.2. This misses the
target of 200.8 um2, half of release 1.1's. The tree stage inserted about as
many as before (1,416 against 1,427), the global-route stage nearly twice as
many (1,812 against 961), and the ECO stage 69. The worst bits of the MC and
NP inputs keep 33.3 and 48.9 ps of hold at FF with 79.2 and 97.0 ps of hold
cells in front of them, so these cells overshoot the 5 ps that the repair
aims at. The cause was not found in this run. Before its repair the
global-route stage read hold at FF as -17.0 ps over 315 endpoints (-424 ps
in all) against -11.7 ps over 31 endpoints (-80 ps) in release 1.2, and its
last pass inserted 1,549 cells. On the routed layout the same inputs keep
30 ps and more, so the global-route estimate of these paths looks 30 ps or
more too pessimistic, which the hold-buffer table's comparison does not
show, since it takes only ends under 30 ps. The ECO's step-down of delay
cells runs only on paths that miss setup; a step-down on paths with excess
hold would take the area back.

::

   group        stage          count  area um2  area %  power uW  power %
   mc_rd_resp   all             1493    115.59    1.63      98.0    0.402
   np           all             1128     80.28    1.13     137.4    0.563
   scan_in      all                9      0.58    0.01       0.0    0.000
   other_input  all                1      0.10    0.00       0.0    0.000
   register     all              666     39.13    0.55      26.5    0.109
   all          tree            1416    117.95    1.66     117.6    0.482
   all          global route    1812    113.71    1.60     140.2    0.575
   all          eco               69      4.02    0.06       4.0    0.016
   all          all             3297    235.69    3.32     261.8    1.074

Own checks and equivalence
--------------------------

Every own check in ``make signoff`` passed but the lane bound's view
comparison, which passed when run again with the fix: scan shift of all 16
chains, the four-state reset check, flat timing at SS and FF in both modes,
the lane table, SLVT share (3.1% partition, 4.5% top, 3.8% chip), the routed
floorplan (partition 57.9%, channels 9.936 um), the outlines, the bump feed
points, the abutted nets and ``make spares`` at both levels (revision 0x0001
read from the top's metal). The equivalence checker proved each level's final
netlist equal to its RTL (``make eq-tm_port`` and ``make eq-thermal_tm`` with
the final netlists, exit 0 for both, the top with its 14 boxes).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - flat figure or clock report
     - release 1.2 (r18)
     - release 1.3
   * - core_clk setup at SS, functional mode
     - +35.1 ps
     - +4.3 ps
   * - core_clk hold at FF, both modes
     - +1.1 ps
     - +7.1 ps
   * - lane windows at SS, setup and hold
     - +4.0 ps, +4.7 ps
     - +4.5 ps, +4.3 ps
   * - core clock flat, insertion and skew at SS
     - 407.0 ps, 25.9 ps
     - 385.9 ps, 31.5 ps
   * - core clock flat, insertion and skew at FF
     - 248.0 ps, 28.6 ps
     - 241.0 ps, 20.2 ps
   * - core_clk in the partition at SS
     - 162.5 to 174.0 ps
     - 165.2 to 178.8 ps
   * - fab_tx_clk in the partition at SS
     - 63.9 to 102.5 ps, skew 38.6 ps
     - 60.2 to 100.6 ps, skew 40.4 ps
   * - fab_rx_clk in the partition at SS
     - 64.0 to 65.1 ps
     - 66.7 to 69.0 ps
   * - lane to lane in one port, SS / FF
     - 1.5 / 2.7 ps
     - 1.3 / 0.8 ps

Lane bound
----------

``make lane-bound`` on the release layouts, with the script of b265f45:

::

   best with routed wires at SS: -0.8 ps   ideal wires: 0.0 ps
   best with routed wires at TT: +3.1 ps   ideal wires: +3.7 ps
   best with routed wires at FF: +5.5 ps   ideal wires: +6.0 ps
   partition alone at SS, no shared-path credit, top's driver: -6.5 / -6.1 ps
   partition alone at SS, no shared-path credit, view constraints: -4.0 / -3.6 ps
   derate 0%, 5%, 20%: 14292 values, largest difference 0.000 ps
   contrast, 2 fF more on lane 0's leaf net: 14298 values, largest difference 1.280 ps

Release runs
------------

::

   tm_port     SIGNOFF PASS tm_port: 28 passed; not applicable: frozen,
               macros, antenna, rebuilt, levels, faults
   thermal_tm  PASS record 19 of 19 items passed
               SIGNOFF FAIL thermal_tm (not signed off): 27 passed; failed:
               parasitics, slack, electrical; not applicable: frozen,
               antenna, rebuilt, faults

A first top release run, started beside the top's sign-off and the
partition's release run, was stopped after ten minutes when the machine had
5 GB of memory left, and started again once the partition's release run had
ended. Both release runs compared the locked limits.

Hand-off
--------

``make handoff LAYOUT_COMMIT=60315b7`` wrote 25 files, listed in
``handoff_manifest_1.3.txt``. Against release 1.2, eight have the same size
and checksum: the LEF of both levels, whose outlines and pins are frozen, and
the functional, shift and common SDC files of both levels. Seventeen differ:
both levels' GDS, databases, netlists, SPEF and three Liberty views, which
hold the new layouts, and the lane table and the two lane reports. The lane
table of this run replaces the one in ``doc/``, and the layout pictures in
``doc/images`` are those of this run.
