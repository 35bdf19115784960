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

The routed top of run r07: the link macros in facing pairs around the central
column, and the four partitions abutting the south edge.

The design is **not signed off**. Both levels reach GDS. On the layout of
commit 73f3465 (r07), the partition's whole sign-off run gave SIGNOFF OPEN
with only the run record open, and the top's gave SIGNOFF FAIL on structure,
crossings, parasitics, electrical and slack, each listed with its figure in
`signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
Layout figures are from the clean rebuild of commit 0719a36 (r06) unless the
row says otherwise. Timing rests on the macros' typical-only views, derated by
10%, so the top's figures around the macros are estimates.

| target | required | measured | run |
|---|---|---|---|
| line rate, 65-byte packets | at least 200 Gb/s | 225.5 Gb/s | bench, test=workload |
| core_clk, partition | 1.0 GHz at SS | setup +50.6 ps, hold +2.7 ps (FF) | r06, flow's extraction |
| fab_tx_clk, fab_rx_clk, partition | 1.25 GHz at SS | met (worst of all clocks above) | r06 |
| top, all clocks | as above | setup +27.8 ps (SS), hold +9.6 ps (FF) | r06, flow's extraction |
| lane data against lane clock at the pins (SLVT lane cells) | within 25 ps, SS and FF | worst -1.1 ps (SS), -2.0 ps (FF) | r06, `scripts/lane_skew.tcl` |
| lane to lane in one port | within 150 ps | 1.4 ps (SS), 0.5 ps (FF) | r06 |
| core_clk tree inside the partition | 250 ps, 50 ps skew | 181.7 to 192.1 ps, skew 10.4 ps (SS) | r06, `scripts/clock_report.tcl` |
| fab_tx_clk tree | 350 ps, 80 ps skew | 109.3 to 112.3 ps, skew 3.0 ps (SS) | r06 |
| fab_rx_clk insertion | 150 ps | 65.3 to 67.0 ps (SS) | r06 |
| core_clk flat, top and partitions | 600 ps, 100 ps skew | 333.4 to 371.1 ps, skew 37.7 ps (SS) | r05 |
| core_clk, pin to partition clock pins | 330 ps, 50 ps skew | 185.0 to 210.9 ps, skew 25.9 ps (SS) | r05 |
| partition utilization | 58% | 58.5% at placement, 64.8% routed | CI flow of commit 8e7bc89; routed layout of r07, `make floorplan-final` |
| channels between partitions | at most 12 um | 9.9 um | r06 |
| router violations, antennas | none | 0 and 0 at both levels | r06 |
| partition size | estimate 21,000 | 12,827 instances at FIFO_DEPTH 7 | r01 |
| top's own size | estimate 19,000 | 39,778 instances | r03 |
| SLVT share | at most 35% | 3.4% over the chip | layouts of r04 and r05, `scripts/slvt_share.py` |
| static IR drop | 2.0% top, 1.0% partition | partition passes in sign-off | open at the top |

## What is closed and what is open

Closed: the specification with its review table (`doc/`), two Murphi models
(`make model`) and a Python reference model (`model/`), the RTL of both levels,
the self-checking testbench with twelve runs, constraints for both modes, the
flow from synthesis through scan, placement, clock trees, routing and GDS at
both levels, the partition's LEF and timing views, a scan-shift simulation of
every chain, a four-state reset check, and the per-lane skew table.

Mutants are caught at both levels (26 of 30 over all modules and 20 of 20 in
control logic at the top). Open, with the sign-off items in `signoff/pending`:

- The top's whole run (r07) still fails. Unread APB data bits and 74 crossings
  need entries in its configuration. The lane outputs read through the
  partition's view miss by up to 11.3 ps, as review R12 foresaw, with the
  partition's own window and flat timing as the checks that stand in. The
  abutted south pins have no wire to extract and no buffer at the top.
- RTL freeze is not declared. The partition's coverage is 99.5% of lines and
  97.8% of branches, the top's has not been measured with the final RTL, and
  coverage is not yet part of CI.
- Flat timing across both levels (`make flat-timing`) has not been run on the
  final layout. On the layouts of r04 and r05, whose reset bypass was still
  folded into logic, it met every target but one: the raw core reset into the
  partitions missed its 1,000 ps bound by 286.1 ps. The bypass is now built
  from kept cells (r06), which takes that path away, and the constraints no
  longer disable any reset arcs. It measured the flat core_clk at 371.9 ps with 37.8 ps of skew at SS, and
  every lane within 2.0 ps of its clock at the top's pins.
- The SLVT share measured on the layouts of r04 and r05 is 2.8% in the
  partition, 4.2% in the top's own cells and 3.4% over the chip, against 35%.
- The partition is at 58.5% utilization after placement but 64.8% after
  routing, once the clock tree and about 2,300 hold buffers are in. Whether
  the 58% target holds at placement or at the end is not settled, and the
  routed figure is listed as a miss.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
Python model's tests, the partition's flow through placement with its own
checks and `scripts/check_floorplan.py`, the equivalence of the placed
partition netlist with its RTL, and `signoff run --early` at both levels. It
ends with a line `ci: N passed, N failed`.

Other targets: `make model` (Murphi models, outside CI), `make layout` (both
levels to GDS), `make signoff` (sign-off of both levels and the project's own
checks), `make handoff` (GDS, LEF, Liberty, netlists, SPEF and SDC in
`build/handoff`).

The project needs the `signoff` command for sign-off, which only a
SIGNOFF PASS signs off, and the synthesis, layout, simulation and equivalence
tools described in `tools/README.rst`, together with OpenROAD, OpenSTA,
KLayout, Verilator, Python 3 and rumur for the models. `build/` holds every
result and can be a link to a cache folder.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the SRAM macros and of the kit cells used in the RTL |
| `tb/` | the top-level testbench and its pending list |
| `model/` | Murphi models and the Python reference model |
| `tests/` | generated test inputs, the scan-shift and reset checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, one per stage, driven by make |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
