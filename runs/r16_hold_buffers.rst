Run r16: the top's hold buffers in release 1.1
==============================================

This run measures, on the layout of release 1.1, where the top's hold buffers
sit and which terms of the hold check they pay for. It reads the routed top
of r15 (byte for byte that of release 1.1), sign-off's parasitics of that
run at FF and SS, and sign-off's power check, whose activity comes from the
testbench's ``workload`` run on the routed netlist (TT, functional mode).
``make hold-buffers`` wrote every figure below (``scripts/hold_buffers.tcl``
and ``scripts/hold_buffers.py``), in about 20 s. The stage that inserted a
buffer is read from the names that each stage's database holds.

Buffers by group and stage
--------------------------

A buffer belongs to the input group where its worst hold path starts, in the
functional mode, or in the shift mode for the three that lie on no
functional path. Buffers whose worst path starts at a register are counted
under the outputs when it ends at a port, and as register paths otherwise.
Shares are of the top's standard-cell area (52,148 cells and 7,304.2 um2,
fill and taps left out) and of its standard-cell power in sign-off's power
check (24.83 mW, beside 72.70 mW in the memories and partitions).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 12 12 12

   * - group
     - tree stage
     - global route
     - area um2
     - area %
     - power uW
     - power %
   * - ``mc_rd_resp_*``
     - 2,124
     - 159
     - 198.97
     - 2.72
     - 322.9
     - 1.30
   * - ``np_*``
     - 1,169
     - 133
     - 108.39
     - 1.48
     - 347.2
     - 1.40
   * - ``apb_*``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``scan_in``
     - 5
     - 1
     - 0.52
     - 0.01
     - 0.0
     - 0.00
   * - other inputs (``scan_en``, ``test_mode``)
     - 3
     - 0
     - 0.25
     - 0.00
     - 0.0
     - 0.00
   * - outputs (``mc_wr_*`` and others)
     - 0
     - 534
     - 39.02
     - 0.53
     - 205.2
     - 0.83
   * - register to register
     - 360
     - 308
     - 54.35
     - 0.74
     - 61.3
     - 0.25
   * - all
     - 3,661
     - 1,135
     - 401.50
     - 5.50
     - 936.6
     - 3.77

The ECO stage inserted none. The cells are 3,017 BUFx2 and 1,779 BUFx4, all
RVT. The MC and NP inputs take 3,585 of the 4,796, about 4.2 for each of
their 845 bits.

The worst bit of each group
---------------------------

The table gives the hold check of the worst bit of each group at FF in the
functional mode, term by term, with sign-off's parasitics. "Without" is the
slack less the delay of the hold buffers and of the wires they drive, which
keeps the first wire from the original driver. The shift mode gives the same
rows, because the inputs keep their budgets there.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - term, ps
     - ``mc_rd_resp_data[300]``
     - ``np_tkeep[18]``
     - ``scan_in[14]``
   * - reference arrival (the mean), early
     - 232.7
     - 232.7
     - 232.7
   * - capture register's clock, late
     - 271.7
     - 272.5
     - 269.9
   * - hold time
     - 6.6
     - 6.2
     - 3.8
   * - uncertainty
     - 10.0
     - 10.0
     - 10.0
   * - port driver and wire
     - 0.6
     - 0.5
     - 5.6
   * - port buffer and repeaters
     - 11.9
     - 11.7
     - 0.0
   * - hold buffers and their wires
     - 61.6 (4)
     - 78.8 (5)
     - 69.6 (5)
   * - slack with them
     - 18.3
     - 35.0
     - 24.2
   * - slack without them
     - -43.2
     - -43.8
     - -45.4

The APB group needs none: its inputs meet hold by 11.8 ps at FF without a
buffer, because ``apb_clk`` has only 35 ps of insertion and its derates
cost 5 ps. At SS the worst bits read -50.9 ps (MC) and -40.9 ps (NP) without
their buffers, with 57 ps between reference and capture clock.

The 39 ps between the reference and the capture register's clock are two
parts. The 5% derates on the two insertion delays (245 ps and 259 ps
underated) make 25 ps, and no credit removes them, because the reference
register is not on the capture register's clock path. The capture register
sits 14 ps after the reference in the tree, at its late end (the top's
registers spread over 14 ps at FF). The hold time, the 10 ps of uncertainty
and the flow's margin of 10 ps add 27 ps, so about 65 ps must be in the path,
of which the port driver and the port buffer or a repeater bring 12. The
hold buffers supply the other 50 ps or so, four to six cells of 12 to 17 ps.

The capture registers already sit at their pins, so the wire adds nothing:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - group
     - registers
     - median distance along the edge
     - median distance from the edge
     - largest distance from the edge
   * - ``mc_rd_resp_*`` (north)
     - 532
     - 0.9 um
     - 3.0 um
     - 54.4 um
   * - ``np_*`` (west)
     - 313
     - 13.1 um
     - 1.7 um
     - 99.2 um

For the west edge the distance from the edge is the x distance, and for the
north edge the y distance.

The flow's timing against sign-off's
------------------------------------

On the same layout, the hold slack of every register and macro end within
30 ps at FF was read with sign-off's extraction, with the flow's own
extraction and with its two estimates (placement and global routes):

::

   extracted under 20 ps, placement   :  3100 ends, median   0.4, 99th percentile   2.9, most  43.3
   extracted under 20 ps, global_route:  3100 ends, median   0.2, 99th percentile   4.9, most  17.2
   extracted under 20 ps, flow_extracted:  3100 ends, median   0.2, 99th percentile   1.6, most   2.8

A positive figure is the amount by which the flow reads hold better than
sign-off. The flow's margin of 10 ps is twice what its global-route estimate
needs at 99% of the ends, and its own extraction is never more than 2.8 ps
better than sign-off's.

What was not measured
---------------------

Power is sign-off's figure for the whole instance, internal, switching and
leakage, under one workload at TT. No layout was changed in this run.

The table step stops with exit 1 when a stage's list and the routed top
disagree, or when a term of a worst bit is missing. It was seen to do both,
on a copy of this run's files with five names taken out of the ECO stage's
list, and with one slack cleared.
