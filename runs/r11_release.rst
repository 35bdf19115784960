Release run: cell rows off the south edge and one make signoff
================================================================

The top's GDS of r10 reached up to 23 nm below the block's south edge, on 15
layers, which is where the die-to-die I/O column abuts. The top's first cell
row lay on the edge, so the row's rail sat half outside the die, the supply
straps that end on the rail followed it (M5 to 23 nm, M9 to 9 nm), and the
cells of that row put their own rails, wells and implants 9 nm outside. The
top's LEF carried the same straps. The fix starts the top's core one row
(0.27 um) above the south edge. The partitions keep their place on the edge
and are placed below that first row directly in the database, because the
macro placer refuses an instance outside the core. A new own check,
``make outline``, compares each level's GDS with its die area. It fails on
the r10 GDS and passes on both levels of this run.

::

   r10  FAIL  thermal_tm: shapes outside the die (0.0 0.0 298.08 302.4) on 15 layers
   r11  pass  thermal_tm: every shape inside the die (0.0 0.0 298.08 302.4), extent (0,0;298.08,302.4)
   r11  pass  tm_port: every shape inside the die (0.0 0.0 60.048 86.13), extent (0,0;60.048,86.13)

The partition did not change. The top was placed, routed and repaired again
from its floorplan, so its figures moved a little (table below).

The run
-------

This run is one ``make signoff`` from a clean checkout of commit 4d06c21,
with an empty ``build/``. It synthesized both levels, built them to GDS, ran
``signoff run --record`` at both levels and every own check. It took 2 h 12
min. The partition's recorded figures came out equal to those of r10, so
``runs/signoff.csv`` changed only in the top's rows.

::

   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   OPEN  parasitics   0 of 3 items passed
           fail SS: 348 of 54025 loaded nets have no or partial parasitics
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 340 ports meet logic with no buffer or pad between
   OPEN  slack        41 of 45 items passed
           fail output_setup/func/SS: -0.006039 ns, u_port0/fab_tx_data[30]
           fail output_hold/func/SS: -0.005515 ns, u_port0/fab_tx_frame[2]
           fail output_setup/func/TT: -0.001452 ns, u_port0/fab_tx_data[48]
           fail output_hold/func/TT: -0.001225 ns, u_port0/fab_tx_parity[1]
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical

The three open items are those of r10 with the same figures, each on its
pending row. The lane outputs through the partition's view depend only on
the partition and its view, which did not change.

.. list-table:: thermal_tm, whole run
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - GDS layers outside the die
     - 15, down to 23 nm
     - 0
   * - core area
     - 89,166.6 um2
     - 89,086.7 um2
   * - cell area
     - 7,251.4 um2
     - 7,304.2 um2
   * - wire length
     - 602,046 um
     - 604,907 um
   * - power (TT, workload)
     - 97.4 mW
     - 97.5 mW
   * - static IR drop
     - 0.86%
     - 0.85%
   * - core_clk, top pin to partition clock pins (SS)
     - 222.8 to 234.8 ps
     - 227.2 to 231.7 ps
   * - core_clk flat (SS)
     - 368.4 to 405.1 ps
     - 373.0 to 402.6 ps
   * - flat core_clk hold at FF, both modes
     - +1.9 ps
     - +5.7 ps
   * - flat core_clk setup at SS
     - +35.1 ps
     - +34.2 ps

Own checks
----------

Every own check passed in this run: scan shift of all 3 chains of the
partition and all 16 of the top, the four-state reset check, flat timing at
SS and FF in both modes (0 targets missed), the lane table, the SLVT share
(2.9% partition, 3.0% top, 2.9% chip), utilization and channels (60.0%,
9.936 um), the new outline check, the bump feed points and the abutted nets
(348 of 54,025 loaded nets, each a port on its partition's pin).

::

   pass  core clock skew SS: 29.6 ps (limit 100), 373.0 to 402.6 ps
   pass  core clock skew FF: 22.4 ps (limit 100), 226.8 to 249.2 ps
   pass  lane window SS port 0 lane 1: skew -0.4 to 1.4 ps (limit 25), setup 4.0 ps, hold 5.2 ps
   pass  lane clocks FF port 0: 2.7 ps apart (limit 150)
   scan shift: 16 of 16 chains pass at 88400.0 ns
   x-check: pass

Tool rows tried again
---------------------

Both 'tool:' checks were run again at the start of this work on the r10
layouts (``signoff run --only parasitics,electrical``) and fail as before,
on 348 nets and 340 ports. In this run they name the same 348 nets, of
54,025 loaded nets now, and the same 340 ports. Their stand-ins pass.

Release bars
------------

``signoff run --release`` on the partition, in the same checkout once the
run's figures were in ``runs/signoff.csv``, gave
``SIGNOFF PASS tm_port: 28 passed``, with its record item matching all 19
figures. The top's release runs on these layouts are recorded in r12.

Hand-off
--------

``make handoff LAYOUT_COMMIT=4d06c21`` in the same checkout wrote the 25
files of ``runs/handoff_manifest.txt`` in two minutes. Against the manifest
of r10, every partition file (GDS, database, LEF, netlist, SPEF, the three
Liberty views, the SDC) and the FF lane report have the same checksum. The
top's GDS, database, LEF, netlist, SPEF and Liberty views changed with its
layout. So did the SS lane report, in which one figure of lane 2 of ports 1
and 3 moved by 0.1 ps, and the lane table, which also names the new layout
commit.

Runs on the way
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - change
     - outcome
   * - r11-s1
     - the top rebuilt from its floorplan in a working tree of 973deda with
       the rows one row above the south edge
     - no special wire or GDS shape outside the die; flat timing met
       (core_clk hold at FF +5.7 ps), lane to lane 1.5 ps (SS) and 2.7 ps
       (FF); kept
   * - r11-c0
     - ``make signoff`` from a clean checkout of 973deda, the r10 layouts
       rebuilt as a fallback
     - stopped during the top's sign-off, once r11-s1 was kept, to leave the
       machine to this run. The partition had given SIGNOFF PASS (27 passed)
       by then. Not a result for the top.
