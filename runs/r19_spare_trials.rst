Run r19: trial layouts with spare cells
=======================================

Release 1.3 adds spare cells to both levels and takes the ID's revision from
tie cells (plan, Spare cells and metal revisions). These trials built both
levels from the working tree in folders of their own, each from its stage
that changed, and were judged by the partition's routed utilization, its
clock report and lane table, the lane outputs timed alone without the
shared-path credit on the flow's extraction (the lane-arcs step of ``make
lane-bound``, which on release 1.2 gave -5.2 / -4.7 ps of setup / hold at SS
where sign-off at the top gave -6.0 / -5.5 ps), and for the candidates by
sign-off runs of selected checks. The flow's slacks come from each level's
final stage.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 16 16 10

   * - trial
     - routed utilization
     - clock tree cells, um2
     - core_clk insertion at SS, ps
     - lane arcs alone, setup / hold at SS
     - kept
   * - release 1.2 (r18)
     - 60.0%
     - 201, 52.0
     - 162.5 to 174.0
     - -5.2 / -4.7
     -
   * - 1: 12 low-threshold spares a group, flops on the anchor's clock,
       small sizes and delay cells freed from the tree on
     - 59.8%
     - 267, 62.1
     - 168.9 to 178.7
     - not run
     - no
   * - 2: regular threshold, 13 a group, a flop for every clock of a tile
     - 60.1% (fails)
     - 307, 70.8
     - 188.6 to 198.6
     - not run
     - no
   * - 3: as 2 without the small sizes in the tree stage
     - not routed
     - 268 buffers built
     - 205.3 to 212.8 (tree)
     -
     - no
   * - 4: as 2 with the spare flops' clocks tied
     - 60.4% (fails)
     - 244, 62.6
     -
     - not run
     - no
   * - 5: small sizes from synthesis on, frozen outline
     - 57.9%
     - 229, 66.6
     - 161.1 to 173.6
     - -5.5 / -5.8
     - yes
   * - 8: as 5, spare flops joined to the finished trees
     - 57.9%
     -
     - 185.6 to 194.1
     - -5.8 / -6.0
     - yes
   * - 9: as 8 with a BUFx16f lane pin buffer
     -
     -
     -
     - -4.7 / -4.6
     - yes
   * - 10: as 8 with the rest of the transmit tree one stage behind the pin
       buffer
     -
     -
     -
     - -3.0 / -3.1, shift hold -15.2 ps at FF
     - no
   * - 11: as 9, scan enable trunk kept, top's test_mode tree
     - 57.9%
     -
     -
     - -4.7 / -4.6
     - yes
   * - 12: as 11 with the partition's own test_mode tree
     - 57.9%
     -
     -
     - -4.0 / -4.2
     - yes

Trials 1 to 4 kept the synthesized netlist of release 1.2. With the spares
(about 28 um2) the partition left the band at 60.1% and 60.4%, and the clock
tree and the repair buffers changed by up to 19 and 11 um2 from one trial to
the next. Trial 3 showed that the larger core tree came with the new placement
and not with the freed sizes. Trial 5 let the partition's synthesis take the
small sizes, which maps it to 2,272 instead of 2,400 um2, and froze the
outline, which the floorplan stage had sized from the netlist. The partition
then sits at 57.9%.

At the top, sign-off on the layouts of trial 5 gave the lane outputs -6.4 ps
of setup and -6.6 ps of hold at SS, worse than the -6.0 / -5.5 ps of release
1.2. The lane clocks' pin buffer drives the lane leaves and the top level of
the transmit tree, which had five branches there and four in release 1.2,
and the partition's 13 spare flops on ``fab_tx_clk`` spread that tree over
the whole partition. Joining the spare flops to the finished trees (trial 8)
kept them out of the tree builder, but the new placement alone gave six
branches. A stronger pin buffer (trial 9) brought the lane arcs below those
of release 1.2. Moving the rest of the tree one stage behind the pin buffer
(trial 10) shortened them more but missed hold in ``shift``, as the plan's
Lane clocks section records for the same structure, and was not kept.

Sign-off on the layouts of trial 5 also found two slews over the limit on nets
that case analysis holds: ``test_mode`` at the top (0.57 ns at the reset
synchronizer, after repair left an INVxp33 on 95 um of wire) and the scan
enable's trunk in the partition (0.321 ns, after repair turned its root into
an HB1xp67). The scan enable's trunk is now kept, and ``test_mode`` gets a
kept tree by location at the top. On trial 11, with both fixes and the BUFx16f,
the partition's ``test_mode`` went over as well (0.360 ns, 17 pins), so trial
12 gives the partition the same tree.

Top
---

On trial 12 the top's layout missed setup by 6.4 ps at SS (flow's
extraction), at ``u_read_path.capture_data[308]``: the MC read response came
through 226 ps of delay cells (HB4xp67, HB1xp67, HB2xp67) that hold repair had
sized before routing, while the routed endpoint had 49 ps of hold to spare at
FF. Setup repair in the ECO stage does not undo delay cells, and reported
"Unable to repair all setup violations". The ECO stage now steps each delay
cell on a path that misses setup down a size, and back when the endpoint's
hold in any scene falls below 5 ps (trial 13, same partition as trial 12):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top, flow's final stage
     - SS setup
     - FF hold
     - steps
   * - release 1.2 (r18)
     - +40.7 ps
     - +7.9 ps
     -
   * - trial 11
     - +24.2 ps
     - +6.4 ps
     -
   * - trial 12
     - -6.4 ps
     - +7.1 ps
     - none
   * - trial 13
     - +0.9 ps
     - +7.1 ps
     - 13

A sign-off run of selected checks on trial 11 was stopped when an own-check
run rebuilt that trial's layout under it after the settings changed; the
partition's electrical result quoted above had been read before. Runs of
trials 1, 2 and 5 to 12 in the same folders were overwritten by later trials.
Trial 13 is the layout of the release commit, whose clean build is run r20.

