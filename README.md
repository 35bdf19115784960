# Thermal-TM

Thermal-TM is one 200 Gb/s slice of a line card's fabric-side traffic manager,
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It cuts the
network processor's packets into 64-byte cells, keeps them in external buffer
memory linked into 256 queues, and sends them by fabric credit through four
hardened port partitions. Each partition frames every cell with a header and
CRC-32, trims a packet's last cell to its real length, and stripes the frames
over four lanes with forwarded clocks. The top holds the segmenter, the buffer
manager with eight 2048x39 link macros and two 64x64 queue tables, the
schedulers, the read path and the APB registers.

![Routed top level](doc/images/thermal_tm.png)

The routed top of run r22 (release 1.5): the link macros in facing pairs
around the central column, and the four partitions abutting the south edge.

The design is **not signed off**. One `make signoff` from a clean checkout of
release 1.5 (commit a5730e6), with an empty `build/`, rebuilt both levels from
RTL to GDS and gave SIGNOFF PASS for the partition `tm_port` and SIGNOFF OPEN
for the top `thermal_tm`. The top is open on three items, each a 'tool:' row
with a stand-in: the lane outputs timed through the partition's view, the
parasitics of the abutted fabric nets, and port buffers on those nets. Every
own check of the project passed in that run, the top's global routing has no
edge over its capacity again, and the top's hold cells (196.3 um2) meet their
200.8 um2 target. All figures below come from that run (r22) unless a row
says otherwise.

The RTL changed last at commit 2208cf2 (release 1.4), which makes admission
count the cells of earlier packets still in the segmenter's ring; the
partition's RTL, netlist and layout are those of release 1.3. The ID
register still reads 0x544D0001. Since release 1.0 the link RAM's simulation model in `macros/`
takes an option that corrupts the parity of chosen link entries, for the
testbench alone. The outlines are frozen at those of r08 and r09 (partition
60.048 x 86.130 um, top 298.080 x 302.400 um). Every shape of both GDS files
lies inside its outline (`make outline`).

## Targets and results

Timing rests on the macros' typical-only views, derated by 10%, so the top's
figures around the macros are estimates.

| target | required | measured (r22) |
|---|---|---|
| line rate, 65-byte packets | at least 200 Gb/s | 225.5 Gb/s (bench, test=workload, queues spread evenly: consecutive packets to different ports, every queue once in 256 packets); 210.3 to 211.3 Gb/s with queues drawn at random (+random_queues, three seeds, r21) |
| smallest packet at line rate | not required | 31 bytes, 203.8 Gb/s; every size from 31 to 160 bytes and seven larger ones measured at 200 Gb/s or more, 30 bytes 199.8 Gb/s (test=workload +packet_bytes=N, queues spread evenly, r21) |
| core_clk, partition | 1.0 GHz at SS | met: setup +4.4 ps (lane window, SS), hold +4.8 ps (sign-off), the layout of release 1.3 |
| fab_tx_clk, fab_rx_clk, partition | 1.25 GHz at SS | met (the figures above are the worst of all clocks) |
| all clocks, flat across both levels | as above | met: core_clk setup +39.9 ps (SS), hold +3.2 ps (FF, both modes); lane windows setup +4.5 ps, hold +4.3 ps (SS) |
| top, sign-off through the partition's views | as above | met but for the lane outputs: -4.9 ps setup and -5.2 ps hold at SS, +0.8 ps and -1.1 ps at TT, met at FF (review R12, 'tool:' rows); elsewhere setup +31.1 ps (SS), hold +5.4 ps (FF) |
| lane data against lane clock at the pins | within 25 ps, SS and FF | -1.5 to +1.1 ps (SS), -3.0 to +0.2 ps (FF), flat |
| lane to lane in one port | within 150 ps | 1.3 ps (SS), 0.8 ps (FF), lane table |
| core_clk inside the partition | 250 ps, 50 ps skew | 165.2 to 178.8 ps, skew 13.6 ps (SS) |
| core_clk, top pin to partition clock pins | 330 ps, 50 ps skew | 238.2 to 243.7 ps, skew 5.4 ps (SS) |
| core_clk flat, top and partitions | 600 ps, 100 ps skew | 387.7 to 423.5 ps, skew 35.9 ps (SS); skew 29.3 ps (FF) |
| fab_tx_clk tree | 350 ps, 80 ps skew | 60.2 to 100.6 ps, skew 40.4 ps (SS), lane flops early on purpose |
| fab_rx_clk insertion | 150 ps | 66.7 to 69.0 ps (SS) |
| partition utilization | 58% | 56.2% placed, 57.9% routed with the spares (`make floorplan-final`, band 58% +/- 2) |
| channels between partitions | at most 12 um | 9.936 um |
| top global routing | no overflow | met: 0 edges over the adjusted capacity at the first global route (tightest gcell 101%); detailed routing 0 violations. A fresh route after the route stage's repair, a probe outside the flow, leaves one M3 edge over (below) |
| router violations, antennas, DRC | none | 0 at both levels (sign-off drc and routing) |
| top's hold cells | at most half of release 1.1's 401.5 um2 | met: 196.3 um2 (48.9%), 2,684 cells, 240.6 uW (`make hold-buffers`) |
| spare cells | at least 1% of each level's cells | partition 160 (1.07%), top 708 (1.38%), every register within the bound of a spare flop of its clock (`make spares`) |
| partition size | estimate 21,000 | 13,170 cells at synthesis, FIFO_DEPTH 7 |
| top's own size | estimate 19,000 | 39,959 cells at synthesis |
| SLVT share | at most 35% | 3.1% partition, 2.5% top, 2.8% chip |
| static IR drop | 2.0% top, 1.0% partition | 0.86% top, 0.32% partition |
| power | no target | 96.3 mW with each partition at 5.25 mW (sign-off's power check) |
| coverage | 90% of lines and branches | top 99.9% and 99.5%, partition 99.5% and 98.5% |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30, partition 29 of 30, from the twelve bench runs alone; control 20 of 20 at both |

The top's hold-cell and spare-cell targets come from the release 1.2 and 1.3
work, not from the specification.

## What is closed and what is open

Closed in r22: the partition's whole sign-off run (SIGNOFF PASS, 27 checks),
every item of the top's run but the three below, and every own check: flat
timing at SS and FF in both modes, the lane table, the clock reports of each
level and flat, SLVT share, utilization and channels, scan shift of all 16
chains, the four-state reset check, the outlines of both GDS files, the bump
feed points, the abutted nets, the lane bound, the top's hold cells and the
spare cells of both levels with the revision read from the top's metal. The
top's global routing ends with no edge over its capacity, as in release 1.3,
and its hold cells stay under their target. The equivalence checker proved
both levels' final netlists equal to their RTL.
Admission counts every cell of the packets admitted before it, and the
testbench's `buffer_full` run, which fails on release 1.3's RTL, shows it.
The partition's core-side budgets are derived from the top's registers (plan,
Partition port budgets) and reviewed (design review, B1 to B9), the spare
cells and the revision field are planned and reviewed (plan, Spare cells and
metal revisions; design review, M0 to M7), and both levels have an ECO stage,
which at the top put a delay cell before 15 MC inputs that flat timing
needs (below) and one hold cell.

Seen, and not misses:

- A weakness that a probe found: the central column between the link macros
  stays at the limit of its M3 capacity. The flow counts overflow at the route stage's first global route
  (0 edges, as in every release). The incremental update after that stage's
  repair reported 62 edges over before its own reroute passes and stores no
  count after them; a probe outside the flow that routed the repaired
  placement afresh left one M3 edge at (141.4, 166.4) um a track over, as
  the same probe did on release 1.4's placement. Detailed routing finished
  with no violation, and sign-off's routing and DRC checks pass
  (`runs/r22_release.rst`).

- The top's port budgets count from the mean clock arrival of the registers
  that a session sees. Flat, with the partitions' registers, that mean lay
  10.6 ps earlier at FF than in the top's own timing on r21's first layout, so the MC and NP
  inputs have 10.6 ps less hold there. The top's ECO stage keeps those inputs
  13 ps above zero hold in its own timing, which left 3.2 ps flat.
- The spare flops are clocked and draw 32 uW in each partition and 209 uW at
  the top (0.6% and 0.9% of those levels' cells).
- The ID's revision field reads 0x0001, as in release 1.3: it counts metal
  releases on one base, and releases 1.4 and 1.5 are new base layouts, so
  software cannot tell 1.3, 1.4 and 1.5 apart by the ID.

Open, each a row of `signoff/pending`:

- The lane outputs timed at the top through the partition's view ('tool:'
  rows) miss by 4.9 ps (setup) and 5.2 ps (hold) at SS and by 1.1 ps of hold
  at TT, where setup passes by 0.8 ps (review R12). Sign-off times the partition only through its
  view, and the view cannot carry the credit for the clock path that data
  and lane clock share inside the partition. `make lane-bound` shows that no
  output stage built from the kit's SLVT buffers and clock gates and any of
  its rising-edge flops without set or reset passes through a view at SS with
  the routed wire loads, and that the best reaches 0.0 ps with ideal wires
  (plan, Lane clocks, Bound through the view). Stand-ins: the
  partition's own lane window in its sign-off run, flat timing at SS and FF,
  and the lane table.
- Parasitics at the top ('tool:' row). The check's extraction writes no
  parasitics for the 348 nets whose fabric port lies on a partition's pin with
  no wire between. Stand-in: `make abutted-nets`, which shows that every net
  left out is such a pin pair.
- Port buffers at the top ('tool:' row). The check wants a buffer at the top
  on the 340 fabric ports that each partition buffers inside (review R8).
  Stand-in: the partition's own port-buffer item, which passes in its whole
  run.

The testbench has no pending rows. Its twelve runs, which a release counts,
hold every check, the former extra run `limits` included. Three mutants of
the top (3, 8 and 20) and one of the partition (1) survive, each listed with
its reason in `tb/README.rst`. The equivalence checker gave no answer on any
of 1, 3 and 20 (runs r13 and r15). The bench counts the cells lost at each link
restart and holds them to the bound of the interface document, 14 cells (one
for each beat slot of the port's FIFO). The multicycle
settings of the lane outputs rest on the written argument in the plan's
section Lane clocks and on the lane-skew script, which measures the window
without them.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
Python model's tests, the partition's flow through placement with its own
checks and `scripts/check_floorplan.py`, the equivalence of the placed
partition netlist with its RTL, the memory views without power groups that
the top's configuration names, and `signoff run --early` at both levels. It
ends with a line `ci: N passed, N failed`.

Other targets: `make model` (Murphi models, outside CI), `make layout` (both
levels to GDS, with an ECO stage on each routed database), `make signoff`
(both levels from RTL to GDS, `signoff run --record` at both levels, the
project's own checks, `make lane-bound`, `make hold-buffers` and `make
spares`), `make spares` (spare cells of both routed levels by function with
their area and sign-off's power, their groups, the distance from every
register to the nearest spare flop of its clock, and the top's metal
revision, in `build/spares`), `make spare-mix` (the control logic by function
and the spare mix derived from it, in `doc/spare_mix.txt`),
`make lane-bound` (the best lane window of any output stage through the
partition's view, with its evidence, in `build/lane_bound`), `make
hold-buffers` (the top's hold cells by input group and stage, with the hold
check behind them, from sign-off's parasitics and power, in
`build/hold_buffers`), `make lane-table` (the fabric team's lane table in
`doc/lane_table.rst`), and `make handoff` (GDS, databases, LEF, Liberty at SS,
TT and FF, netlists, SPEF, SDC and the lane table in `build/handoff`, with a
manifest of sizes and checksums).

The project needs the `signoff` command for sign-off, which only a
SIGNOFF PASS signs off, and the synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`, together with OpenROAD, OpenSTA,
KLayout, Verilator, Python 3 and rumur for the models. `build/` holds every
result and can be a link to a cache folder.

## Release 1.5

Release 1.5 is commit a5730e6. It changes no RTL, testbench, constraint,
outline or partition against release 1.4 (38e04ae), and lays the top out
again so that its global routing has no edge over its capacity, as in
release 1.3, which release 1.4 had missed by one edge. What changed, and why:

- The repair after the clock tree adds about 1,600 hold cells and rebuilds
  about a hundred cones of logic, most of them in the central column between
  the link macros, and legalizes them beside their neighbours. The column
  reads 60 to 90% cell density around the edge that release 1.4 had over,
  and padding or annealing near the edge alone left it over. The top now
  anneals the repaired logic for room to route, each cell within one row of
  where it stood (`cts_repair_anneal_rows` in the top's back-end settings).
- The anneal holds every register and every cell on a clock net. A first
  release attempt that moved them too met every sign-off item and routed
  with no overflow, but the clock arrivals it shifted cost 157 more hold
  cells on the MC inputs, 207.1 um2 in all, over the 200.8 um2 target.
- The top's ECO repairs hold only at the endpoints below its 3 ps margin
  (`eco_hold_misses_only`): for one such endpoint the repair had added 284
  delay cells at endpoints that met the margin. The partition keeps the
  repair that built its layout, which is that of release 1.3 byte for byte.

| figure | top 1.3 | top 1.4 | top 1.5 |
|---|---|---|---|
| standard cells, fill and taps left out | 51,696 | 51,398 | 51,417 |
| standard-cell area | 7,107.7 um2 | 7,090.9 um2 | 7,095.5 um2 |
| power of the chip | 96.39 mW | 96.29 mW | 96.29 mW |
| worst setup at SS, register paths / lane outputs | +1.2 / -4.9 ps | +31.1 / -4.9 ps | +31.1 / -4.9 ps |
| worst hold at FF, register paths / lane outputs | +6.9 / +1.3 ps | +5.8 / +1.3 ps | +5.4 / +1.3 ps |
| flat core_clk setup at SS / hold at FF | +4.3 / +7.1 ps | +42.7 / +2.5 ps | +39.9 / +3.2 ps |
| top's hold cells | 235.7 um2 (missed) | 195.5 um2 (met) | 196.3 um2 (met) |
| top global routing, edges over capacity | 0 | 1 (missed) | 0 |

Run r22 is `make signoff` from a clean checkout of a5730e6 with an empty
`build/` (31 min, exit 0). Its figures are those in the table of targets
above. The top stays open on the same three 'tool:' rows, tried again, with
the figures of releases 1.3 and 1.4, and no new row. `signoff run --release`
gave SIGNOFF PASS for the partition (28 passed) and SIGNOFF FAIL for the top
on its three open items alone (27 passed, lock and record matched). The
equivalence checker proved both levels' final netlists equal to their RTL.
`make handoff` wrote 25 files: against release 1.4 every partition file, the
top's LEF and SDC files and the lane reports are the same, and the top's
layout, netlist, SPEF and Liberty views and the lane table differ
(`runs/handoff_manifest_1.5.txt`). The probes on release 1.4's placement,
two trials and the first release attempt (e1884e2) are recorded in
`runs/r22_release.rst`. The commits after a5730e6 change records,
documents, a log excerpt in `tools/logs`, the count of loaded nets in the
parasitics row of `signoff/pending` (52,513 in r22), and move the ECO's hold
repair into a hook in `tools/hooks` (d27455b, d117543); a layout of
d117543 from the same netlists gave the top's and the partition's GDS, netlist
and SPEF byte for byte, so no layout changes.

What is signed off: the partition `tm_port`, by SIGNOFF PASS in its whole run
and in its release run. What stays open: the top `thermal_tm`, on the three
'tool:' rows above.

## Release 1.4

Release 1.4 is commit 38e04ae. It mends admission and changes nothing else in
the design's function. What changed since release 1.3 (60315b7), and why:

- Admission. At a packet's first beat the segmenter compared the buffer
  manager's free cells with 150, and that count takes a cell out only once
  the buffer manager has taken it from the segmenter's three-entry ring. Up
  to three cells of the packets before were counted as free, so a packet
  could be admitted with 147 to 149 cells left, and the NP stream then
  waited for cells to come free: for good with the ports disabled or the
  fabric holding its credit. Admission now asks for 150 cells beyond the
  ring's entries in use (plan, Segmenter; interface, NP stream).
- The testbench's `buffer_full` run has a second part in which no cell
  leaves the buffer unless the bench gives the fabric room, so the bench
  decides each admission itself: the case with the ports disabled, and six
  with the ports enabled and trc 8 around 150 free cells. It fails 21 checks
  on release 1.3's RTL and passes on this one. The `workload` run takes
  `+packet_bytes=N` and `+random_queues` for the rate figures above.
- The interface document, the plan and the integration notes state the
  admission rule as mended and what they left unsaid or said wrongly about
  resets, count frames, credit room, registers and rates.
- The ECO stage keeps the top's MC and NP inputs 13 ps above zero hold in
  the top's own timing, since flat timing, whose port budgets count from a
  mean clock arrival that takes in the partitions' registers, gave two MC
  inputs -0.2 ps at FF on the first layout. Its repair session now repairs
  only the classes of endpoints that extraction found; the hold repair that
  ran there as well had added 277 delay cells that no extracted endpoint
  needed.
- The project's own pending row for the top's hold cells is gone: sign-off's
  lock check fails on a row that the locked list does not hold, and the
  target is met.

The partition is the layout of release 1.3, file for file. No earlier ECO
patch or metal change exists that this layout leaves unused.

| figure | partition 1.3 | partition 1.4 | top 1.3 | top 1.4 |
|---|---|---|---|---|
| cells at synthesis | 13,170 | 13,170 | 39,712 | 39,959 |
| standard cells, fill and taps left out | 14,955 | 14,955 | 51,696 | 51,398 |
| standard-cell area | 2,876.3 um2 | 2,876.3 um2 | 7,107.7 um2 | 7,090.9 um2 |
| utilization, routed | 57.9% | 57.9% | 62.6% | 62.6% |
| spare function cells and ties | 160 and 62 (1.07%) | 160 and 62 (1.07%) | 660 and 220 (1.28%) | 708 and 236 (1.38%) |
| power of the level | 5.25 mW | 5.25 mW | 96.39 mW (chip) | 96.29 mW (chip) |
| worst setup at SS, register paths / lane outputs | +32.1 / +4.4 ps | +32.1 / +4.4 ps | +1.2 / -4.9 ps | +31.1 / -4.9 ps |
| worst hold at FF, register paths / lane outputs | +10.0 / +6.9 ps | +10.0 / +6.9 ps | +6.9 / +1.3 ps | +5.8 / +1.3 ps |
| flat core_clk setup at SS / hold at FF | | | +4.3 / +7.1 ps | +42.7 / +2.5 ps |
| top's hold cells | | | 235.7 um2 (missed) | 195.5 um2 (met) |
| top global routing, edges over capacity | | | 0 | 1 (missed) |

Run r21 is `make signoff` from a clean checkout of 38e04ae with an empty
`build/` (33 min, exit 0). Its figures are those in the table of targets
above. The top stays open on the same three 'tool:' rows with the figures of
release 1.3, and no new row. `signoff run --release` gave SIGNOFF PASS for the
partition (28 passed) and SIGNOFF FAIL for the top on its three open items
alone (27 passed, lock and record matched). The equivalence checker proved
both levels' final netlists equal to their RTL. `make handoff` wrote 25
files: against release 1.3 every partition file, the top's LEF and SDC files
and the lane reports are the same, and the top's layout, netlist, SPEF and
Liberty views and the lane table differ (`runs/handoff_manifest_1.4.txt`).
Two earlier attempts of r21, one that failed flat timing and one over the
hold-cell target, and the rate figures are recorded in
`runs/r21_release.rst`. The commits after 38e04ae change only records,
documents, a log excerpt in `tools/logs` and the count of loaded nets in the
parasitics row of `signoff/pending` (52,494 in r21); no layout changes.

What is signed off: the partition `tm_port`, by SIGNOFF PASS in its whole run
and in its release run. What stays open: the top `thermal_tm`, on the three
'tool:' rows above, and the top's global-routing overflow of one edge.

## Release 1.3

Release 1.3 is commit 60315b7. It makes the block ready for metal-only ECOs
without changing its function. What changed since release 1.2 (7da80a6), and
why:

- Both levels carry spare cells: a group in every tile that holds registers
  (21.6 um in the partition, 32.4 um at the top), beside the register nearest
  the tile's centroid, with a mix that follows the families of each level's
  control logic, inputs tied low, outputs open, and a flop for every clock of
  the tile. The flow places them by query after global placement
  (`flow/common/spares.tcl`), keeps them from every repair, and joins the
  spare flops to the nearest leaf of their clock once the trees are built, so
  the trees are built for the design's registers alone.
- `ID[15:0]` comes from a TIEHI and a TIELO cell for each bit behind the RTL
  wrapper `tm_revision`, so that a metal change sets the revision. The ID
  still reads 0x544D0001, and the testbench is unchanged.
- The partition needed room for its spares inside its frozen outline, at
  60.0% routed utilization against a band of 58% +/- 2. It now takes the
  kit's sizes below x1 and the x1p5 sizes from synthesis on, as the top did
  from its clock tree on, and the floorplan takes the frozen outline instead
  of sizing it from the netlist.
- The lane pin buffer is a BUFx16f, because the spares' new placement widened
  the transmit tree that hangs on it, and the lane figures through the view
  are now better than in release 1.2. `test_mode` at both levels and the
  partition's scan-enable trunk are built as kept trees, because repair sees
  no slew on these case-analysis nets. The ECO stage steps delay cells down
  on paths that miss setup while their hold stays above the margin.
- The plan (Spare cells and metal revisions) derives all of this, and the
  design review holds its findings M0 to M7.

A metal-only ECO on this release will rebuild the base from this commit with
`make signoff` and compare the hand-off manifest, put the RTL change and the
step of `ID_REVISION` in a patch under `eco/` that make applies to a copy,
map the changed logic onto spares by a scripted stage on each level's final
database that only reconnects pins, reroute the touched nets incrementally,
and sign off with its own configuration, whose `[frozen]` table keeps the base
layers, pins, pin order, outline and clock tree of this release (plan,
Metal-only ECO procedure). A partition ECO also steps the top's revision.

| figure | partition 1.2 | partition 1.3 | top 1.2 | top 1.3 |
|---|---|---|---|---|
| cells at synthesis | 12,480 | 13,170 | 39,123 | 39,712 |
| standard cells, fill and taps left out | 14,050 | 14,955 | 49,684 | 51,696 |
| standard-cell area | 2,979.7 um2 | 2,876.3 um2 | 6,911.5 um2 | 7,107.7 um2 |
| utilization, placed / routed | 58.4% / 60.0% | 56.2% / 57.9% | - / 62.4% | - / 62.6% |
| spare function cells and ties | none | 160 and 62 (1.07%) | none | 660 and 220 (1.28%) |
| their area | | 28.8 um2 (1.00%) | | 112.3 um2 (1.58%) |
| their power | | 32.0 uW (0.61%) | | 193.0 uW (0.79%) |
| power of the level | 5.41 mW | 5.25 mW | 96.75 mW (chip) | 96.39 mW (chip) |
| register to nearest spare flop of its clock, median / 95% / max | | 10.0 / 17.1 / 27.0 um (bound 48.2) | | 11.3 / 22.5 / 37.6 um (bound 69.8) |
| worst setup at SS, register paths / lane outputs | +39.2 / +4.0 ps | +32.1 / +4.4 ps | +43.9 / -6.0 ps | +1.2 / -4.9 ps |
| worst hold at FF, register paths / lane outputs | +5.8 / +6.6 ps | +10.0 / +6.9 ps | +7.7 / +1.0 ps | +6.9 / +1.3 ps |
| top's hold cells | | | 177.8 um2 | 235.7 um2 (missed) |

The chip's power is the top's figure, which counts each partition with its
own run and each memory at the specification's figure.

Run r20 is `make signoff` from a clean checkout of 60315b7 with an empty
`build/` (1 h 50 min). Its figures are those in the table of targets above.
It ended with exit 2 on one step: the lane bound's view comparison stopped on
a contrast view with more table values, a fault of the script that b265f45
fixes, and `make lane-bound` then passed on the same layouts. The top stays open on the
same three 'tool:' rows, and no new row. The minimum port budgets, the
derates and every uncertainty are those of 1.2. `signoff run --release` gave
SIGNOFF PASS for the partition (28 passed) and SIGNOFF FAIL for the top on its
three open items alone (27 passed, record matched). The equivalence checker
proved both levels' final netlists equal to their RTL. `make handoff` wrote
25 files: against release 1.2 both LEF files and all SDC files are the same,
and the layouts, netlists, SPEF, Liberty views and lane reports differ
(`runs/handoff_manifest_1.3.txt`). The trials are recorded in
`runs/r19_spare_trials.rst` and the release in `runs/r20_release.rst`. The
commits after 60315b7 change only records, documents, a log excerpt in
`tools/logs`, the lane bound's view comparison (b265f45), which gives the
same bounds on the layouts of r20, the spare report's settings reader and
one comment of the spare script; no layout changes.

What is signed off: the partition `tm_port`, by SIGNOFF PASS in its whole run
and in its release run. What stays open: the top `thermal_tm`, on the three
'tool:' rows above, and the top's hold-cell area, which misses its target.

## Release 1.2

Release 1.2 is commit 7da80a6. Since release 1.1 (02d6e66) it changes no RTL,
testbench, constraints, outline or partition: a clean rebuild gives the
partition's netlist, database, SPEF, GDS, LEF and Liberty views of 1.1 byte
for byte. It rebuilds the top with a new hold repair, for area and power.
What changed:

- The top's hold repair uses the kit's delay cells (HB1xp67 to HB4xp67), and
  the top's cell list frees every size below x1 and the x1p5 sizes, which the
  partition keeps barred. Each pattern of the flow's cell list now has its
  reason (plan, Input hold at the top).
- The hold margins come from measurement. On release 1.1 the flow's
  global-route estimate read hold at most 4.9 ps better than sign-off at 99%
  of the near ends and its own extraction at most 2.8 ps better, so the tree
  and global-route stages repair to 5 ps (was 10) and the ECO stage to 3 ps
  on the flow's extraction (was 0). The global-route stage now repairs setup
  before hold.
- `make hold-buffers` tables the top's hold cells by input group and stage,
  with the hold check of each group's worst bit term by term (run r16 on
  release 1.1). The clock term of about 39 ps at FF, of which 25 ps are the
  derates on the clock insertion, is what the cells pay for. An early clock
  branch for the capture registers was built once and not kept (run r17).
- `make lane-bound` also searches the kit's plain rising-edge flops, and the
  plan, the lane rows and the integration notes name the family searched.

| top's hold cells | release 1.1 (r16) | release 1.2 (r18) |
|---|---|---|
| count | 4,796 | 2,388 |
| area | 401.5 um2, 5.5% of the top's standard cells | 177.8 um2 (44.3% of 1.1's), 2.6% |
| power in sign-off's power check | 936.6 uW, 3.8% of the top's standard cells | 182.8 uW, 0.76% |
| cells for each MC or NP input bit | 4.2 | 1.8 |
| top's standard cells, fill and taps left out | 52,148 cells, 7,304.2 um2 | 49,684 cells, 6,911.5 um2 |
| top's power | 97.47 mW | 96.75 mW |

Run r18 is `make signoff` from a clean checkout of 7da80a6 with an empty
`build/` (2 h 28 min). Its figures are in `runs/r18_release.rst`.
The top stays open on the same three 'tool:' rows, with the lane figures of
1.1 to the femtosecond, and no new row. The minimum port budgets, the derates
and every uncertainty are those of 1.1. Sign-off's setup slack at SS rose from
+28.6 to +43.9 ps and its hold slack at FF fell from +9.3 to +7.7 ps; the flat
hold at FF fell from +5.7 to +1.1 ps, on MC capture registers, because the
flat timing reads their budget against the mean of both levels. `signoff run
--release` gave SIGNOFF PASS for the partition (28 passed) and SIGNOFF FAIL
for the top on its three open items alone (27 passed, record matched).
`make handoff` wrote 25 files: against release 1.1, all of the partition's,
the top's LEF and SDC files and the lane reports are the same, while the top's
GDS, database, netlist, SPEF and three Liberty views and the lane table's
commit lines differ (`runs/handoff_manifest_1.2.txt`). The runs are recorded
in `runs/r16_hold_buffers.rst`, `runs/r17_hold_repair.rst` and
`runs/r18_release.rst`. The commits after 7da80a6 change only records,
documents and the hold-buffer table's handling of missing inputs, which gives
the same table on the layouts of r18.

What is signed off: the partition `tm_port`, by SIGNOFF PASS in its whole run
and in its release run. What stays open: the top `thermal_tm`, on the three
'tool:' rows above.

## Release 1.1

Release 1.1 is commit 02d6e66. Since release 1.0 (da45465) it changes no RTL
and no layout. The constraints gained comments only, and a clean rebuild gives
the 103 netlists, databases, DEF, GDS, SPEF, LEF and Liberty files of 1.0 with
the same content. What changed:

- The lane outputs through the partition's view are 'tool:' rows. The plan
  (Lane clocks, Bound through the view) derives the best window that any
  output stage of the kit's cells gives through a view, 0.0 ps at SS with
  ideal wires, and accounts for the 10 ps between the partition alone and
  the top. `make lane-bound`, which `make signoff` now runs, repeats the
  search and writes the evidence. The plan's clock table and the SDC give
  the reason for the lane clocks' 10 ps of uncertainty.
- The testbench's twelve runs now hold every check, so a release counts
  them all. The former extra run `limits` shares a run with `errors`, a
  parity fault injected through the link RAM's model catches the top's
  mutant 27, and each link restart's lost cells are counted and held to the
  bound that the interface document now gives (14 cells).
- The integration notes say what a chip timed with the partition's view
  will show on the lane outputs, and why.

Run r14 is `make signoff` from a clean checkout of 02d6e66 with an empty
`build/`. Its figures are in `runs/r14_release.rst`. `signoff run --release`
gave SIGNOFF PASS for the partition (28 passed) and SIGNOFF FAIL for the
top on its three open items alone (27 passed, record matched), since a
release allows nothing open. `make handoff` there wrote 25 files. Against
release 1.0, 20 are the same, the four functional and shift SDC files differ
by their new comments, and the lane table by the lines that name the commit
(manifests in `runs/handoff_manifest.txt` and
`runs/handoff_manifest_1.1.txt`). The runs are recorded in
`runs/r14_release.rst`.

What is signed off: the partition `tm_port`, by SIGNOFF PASS in its whole run
and in its release run. What stays open: the top `thermal_tm`, on the three
'tool:' rows above.

Run r15 repeated `make signoff` on a new machine under version 1.6d of the
sign-off command, whose notes on closing had been corrected, from commit
f41117b (the release's inputs with later records). It gave the same verdicts,
the same three 'tool:' rows with the same figures, and a hand-off whose 24
layout, view and constraint files match release 1.1 byte for byte
(`runs/r15_rebuild.rst`).

## Release 1.0

Release 1.0 is commit da45465 ("Release 1.0"), which was tagged `v1.0` where
it was made. A tag does not travel with a clone, so the hash names it. Its RTL, testbench, constraints, flow, settings and sign-off
configurations are those of commit 4d06c21, from which the clean
`make signoff` of run r11 built both levels. The release adds the run's
records, the lane table and the picture of that layout, the figures in the
pending rows' reasons, and the documents. It contains the RTL and its
testbench, the constraints of both modes, the flow of both levels with its
settings, the sign-off configurations and their pending rows, the plan,
interface document, design review and integration notes, and `make handoff`,
whose manifest on the layouts of r11 is in `runs/handoff_manifest.txt`.
`signoff run --release` on those layouts gives SIGNOFF PASS for the partition
(28 passed, run record r11). A release allows nothing open, so the top cannot
pass it while its three items are open. An earlier commit of the same title,
c407089, released the layouts of r10. The top's rows were then moved off the
south edge, which changed the top's layout, so the tag now stands on this
commit.

A second `make signoff` from a clean checkout of the release commit itself,
with an empty `build/` (run r12), rebuilt all 103 netlists, databases, GDS,
SPEF, LEF and Liberty files with the same content as r11, gave the same
verdicts and figures, and passed every own check. `make handoff` there wrote
the manifest of r11 again, but for the lane table, whose lines naming the
commit differ. The top's `signoff run --release` on these layouts gives SIGNOFF FAIL on the
three open items alone (27 passed, record matched), once its timing audit
has the time it needs: the commits after the release raise the top's
patience from 3 to 5 and add the record of r12, and change no layout.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the SRAM macros and of the kit cells used in the RTL |
| `tb/` | the top-level testbench |
| `model/` | Murphi models and the Python reference model |
| `tests/` | generated test inputs, the scan-shift and reset checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one per stage, driven by make |
| `scripts/` | the project's own checks, the hand-off and the landing script |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | plan, interface, design review, integration notes and the lane table |
| `runs/` | the table of runs and a record of each run that decided something |
