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

The routed top of run r09: the link macros in facing pairs around the central
column, and the four partitions abutting the south edge.

The design is **not signed off**. Both levels reach GDS. On the layouts that
commit d3c20c4 builds (r09), the partition's whole sign-off run gives
SIGNOFF PASS and the top's gives SIGNOFF OPEN, with its open items in
`signoff/pending`.

The RTL is frozen at commit 3b9455f, the last change to `rtl/` and `macros/`.
The sign-off runs and the project's own checks of r08 and r09 call for no further RTL
change. From here on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
Layout figures are from r09 unless the row says otherwise. Timing rests on the
macros' typical-only views, derated by 10%, so the top's figures around the
macros are estimates.

| target | required | measured | run |
|---|---|---|---|
| line rate, 65-byte packets | at least 200 Gb/s | 225.5 Gb/s | bench, test=workload |
| core_clk, partition | 1.0 GHz at SS | setup +4.3 ps (lane window, SS), hold +4.2 ps (SS) | r09, sign-off |
| fab_tx_clk, fab_rx_clk, partition | 1.25 GHz at SS | met (worst of all clocks above) | r09, sign-off |
| top, all clocks, flat across both levels | as above | setup +4.3 ps (lane window, SS), core_clk +44.8 ps (SS); hold +3.7 ps (lane window, SS), core_clk +10.2 ps (FF) | r09, `make flat-timing` |
| top, sign-off through the partition's views | as above | met but for the lane outputs, -11.3 ps setup and -11.7 ps hold (review R12) | r09, sign-off |
| lane data against lane clock at the pins (SLVT lane cells) | within 25 ps, SS and FF | -2.2 to +0.9 ps, window slack at least +3.7 ps | r09, `make flat-timing` |
| lane to lane in one port | within 150 ps | 0.6 ps (SS), 0.5 ps (FF) | r09 |
| core_clk tree inside the partition | 250 ps, 50 ps skew | 164.2 to 171.2 ps, skew 7.0 ps (SS) | r09, `scripts/clock_report.tcl` |
| fab_tx_clk tree | 350 ps, 80 ps skew | 96.3 to 100.6 ps, skew 4.3 ps (SS) | r09 |
| fab_rx_clk insertion | 150 ps | 63.3 to 64.6 ps (SS) | r09 |
| core_clk flat, top and partitions | 600 ps, 100 ps skew | 339.9 to 367.1 ps, skew 27.2 ps (SS) | r09, `make flat-timing` |
| core_clk, pin to partition clock pins | 330 ps, 50 ps skew | 191.3 to 199.1 ps, skew 7.9 ps (SS) | r09 |
| partition utilization | 58% | 58.5% at placement, 60.8% routed | CI flow; r09, `make floorplan-final` |
| channels between partitions | at most 12 um | 9.936 um | r09 |
| router violations, antennas, DRC | none | 0 at both levels | r09, sign-off |
| partition size | estimate 21,000 | 12,461 instances at FIFO_DEPTH 7 | r09, sign-off |
| top's own size | estimate 19,000 | 39,123 instances at synthesis | r09, sign-off |
| SLVT share | at most 35% | 3.3% over the chip | r09, `make slvt-share` |
| static IR drop | 2.0% top, 1.0% partition | 0.82% top, 0.30% partition | r09, sign-off |
| power | no target | 97.7 mW, 73.2 mW of it in memories and partitions | r09, sign-off |
| coverage | 90% of lines and branches | top 99.9% and 99.5%, partition 99.5% and 98.5% | r09, sign-off |

## What is closed and what is open

Closed: the specification with its review table (`doc/`), two Murphi models
(`make model`) and a Python reference model (`model/`), the RTL of both levels,
the self-checking testbench with twelve runs, constraints for both modes, the
flow from synthesis through scan, placement, clock trees, routing and GDS at
both levels, the partition's LEF and timing views, a scan-shift simulation of
every chain, a four-state reset check, the per-lane skew table, flat timing
across both levels, and the partition's sign-off.

Open, each listed in `signoff/pending`:

- The lane outputs, timed at the top through the partition's view, miss by
  up to 11.3 ps (review R12). The view's early and late lane arcs lie about
  8 ps apart and the top derates each by 5% with no credit for the lane clock
  path that data and clock share inside the partition. The partition's own
  window (+4.3 ps) and flat timing (+3.7 ps at least) are the reference.
- Two items of the top stand as faults of the sign-off command ('tool:'
  rows). Its extraction writes no parasitics for the 348 nets whose fabric
  port lies on a partition's pin, with no wire between, and its port-buffer
  item wants a buffer at the top on the 340 fabric ports that each partition
  buffers inside (review R8). The stand-ins are `make abutted-nets`, which
  shows that every net left out is such an abutted pin pair, and the
  partition's own port-buffer item, which passes in its whole run.
- The routed partition is at 60.8% utilization against 58% (58.5% after
  placement). Most of its 602 hold buffers sit behind the `link_data`
  inputs, whose minimum input delay of 0 ps holds in shift mode too. Keeping
  each clock gate's flops together in the scan chains took it down from
  64.8% and 3,428 hold buffers (r09).

The multicycle settings of the lane outputs rest on the written argument in
the plan's section Lane clocks and on the lane-skew script, which measures
the window without them. The design is not signed off until the top's open
items close.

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
levels to GDS), `make signoff` (sign-off of both levels and the project's own
checks: flat timing, scan shift, the four-state reset check, SLVT share,
utilization and channels, the bump feed points and the abutted nets), `make handoff` (GDS, LEF, Liberty, netlists, SPEF and SDC in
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
