=======================
Thermal-TM integration
=======================

Thermal-TM is one slice of the fabric-side traffic manager, and the chip holds
sixteen of them. Each slice is a hard block (``thermal_tm``) with four
instances of its port partition (``tm_port``) along its south edge. These notes
give what the chip must provide and what it gets with the hand-off. Formats and
registers are specified in the interface document, and the floorplan and
clocking in the plan.

Ports and budgets
=================

P is the port number, 0 to 3. Every input is budgeted as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF. Pins on the north
and south edges are on M5, those on the east and west edges on M6.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 12 34

   * - interface
     - pins
     - side
     - clock
     - budget in ``func``
   * - memory controller
     - ``mc_wr_*``, ``mc_rd_valid``, ``mc_rd_addr``, ``mc_rd_tag``,
       ``mc_rd_resp_*``
     - north
     - ``core_clk``
     - 650 ps input and output delay
   * - NP stream
     - ``np_tdata``, ``np_tkeep``, ``np_tuser``, ``np_tlast``,
       ``np_tvalid``, ``np_tready``
     - west
     - ``core_clk``
     - 450 ps input delay, 500 ps output delay
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - east
     - ``apb_clk``
     - 4 ns input and output delay
   * - fabric transmit
     - ``fab_tx_data_P``, ``fab_tx_frame_P``, ``fab_tx_parity_P``,
       ``fab_tx_lane_clk_P``
     - south
     - lane clocks
     - each bit changes within 25 ps of the rising edge of its lane clock at
       the pins, at SS and FF, and the four lane clocks of a port lie within
       150 ps of each other
   * - fabric receive
     - ``fab_rx_data_P``, ``fab_rx_valid_P``
     - south
     - ``fab_rx_clk_P``
     - stable from 250 ps before to 250 ps after the rising edge at the pins
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - east
     - chain clocks
     - 100 ps input and output delay (static in ``func``)

In ``shift`` every port has 3 ns of input and output delay. The resets are
asynchronous and have no budget (see Resets).

Clocks
======

The four input clocks are asynchronous to each other, and the block needs no
phase relation between them. Hold uncertainty is 10 ps for all of them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 44

   * - clock
     - period
     - side
     - setup uncertainty
     - source
   * - ``core_clk``
     - 1.0 ns
     - north, middle
     - 30 ps
     - chip PLL, shared with the memory controller and the NP port
   * - ``fab_tx_clk_P``
     - 0.8 ns
     - south
     - 25 ps
     - fabric-interface PLL, one per port
   * - ``fab_rx_clk_P``
     - 0.8 ns
     - south
     - 25 ps
     - forwarded by the fabric chiplet with its credit lane
   * - ``apb_clk``
     - 10 ns
     - east
     - 300 ps
     - system APB clock

The block forwards ``fab_tx_clk_P`` once for each lane on
``fab_tx_lane_clk_P[L]``, and those outputs keep running whatever the resets
do. ``fab_tx_clk_P`` enters between lanes 1 and 2 of its port, and
``fab_rx_clk_P`` east of lane 3.

Resets
======

Each reset is active low, may be asserted asynchronously, and is released
through a two-stage synchronizer inside the block. Any reset can be applied
alone. It must be held low for at least 100 ns with its clock running.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - pin
     - side
     - what it does at the ports when applied alone
   * - ``core_rst_n``
     - south
     - ``np_tready`` is low. ``mc_wr_valid`` and ``mc_rd_valid`` can carry
       one access launched on the first core edge after ``core_rst_n`` falls,
       and are low from the next edge. After the release ``np_tready`` stays
       low while the link RAM is initialized, and rises on the 2,051st core
       edge (the 2,052nd if the synchronizer misses the first). The first
       packet or packet tail that
       the NP offers after that is dropped. Responses to reads issued before
       the reset are discarded. Every port's link goes down, so a frame in
       flight is cut short, and each port initializes its link in a new
       session once the reset is over. APB accesses complete with
       ``apb_pslverr``.
   * - ``apb_rst_n``
     - east
     - ``apb_pready`` is low. An access in flight ends with no answer if the
       master drops it, and is performed and answered after the release if
       the master keeps ``apb_psel`` and ``apb_penable`` high. The registers
       keep their values.
   * - ``fab_tx_rst_n_P``
     - east
     - The lanes of port P go idle and its link goes down, to come up again
       in a new session after the release. The other ports carry on, and the
       lane clocks keep running.
   * - ``fab_rx_rst_n_P``
     - east
     - Port P ignores its receive lane until ``fab_rx_valid_P`` has been seen
       low. The link and its credit limits are kept. ``fab_rx_clk_P`` may stop
       during this reset if the reset stays low for 100 ns after the clock
       starts again.

``core_rst_n`` enters in the channel between ``u_port0`` and ``u_port1``,
from where it reaches all four partitions within one core period.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - at the periods above
   * - ``shift``
     - 1
     - 1
     - every clock at 100 MHz (10 ns), each from its own pin

``test_mode`` makes the reset synchronizers pass their reset pins straight
through and opens the clock gates, so that a tester controls every register.
The block has sixteen chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - chain
     - clock
     - registers
   * - 3P
     - ``core_clk``
     - core side of port P
   * - 3P + 1
     - ``fab_tx_clk_P``
     - transmit side of port P
   * - 3P + 2
     - ``fab_rx_clk_P``
     - receive side of port P
   * - 12 to 14
     - ``core_clk``
     - the top's own
   * - 15
     - ``apb_clk``
     - APB side of the top's register bridge

Power
=====

The block has one supply pair, VDD and VSS. The top's grid runs from rails on
M1 and M2 through straps on M5, M6 and M7 to a mesh on M8 and M9, with straps
of 1.6 um on a pitch of 50/7 um (7.143 um) for each net. The M9 straps span
the block from south to north and are its supply pins. The partitions'
supply pins are their M6 straps, which the top's M7 straps join from above.

The chip feeds the block from a 50 um bump grid on M9. VDD bumps stand at
x = 20.7 + 50i um and y = 26.2 + 50j um (i and j from 0 to 5), and VSS bumps
halfway between them at x = 45.7 + 50i um and y = 51.2 + 50j um (i and j from
0 to 4). A 16 um pad covers three M9 straps of its net, and the IR drop check
feeds each bump at three points on each of those straps, 324 points for VDD
and 225 for VSS (the bump feed points of the sign-off configuration).

The static IR drop must stay within 3% per rail. Because the drops of the two
levels add, the top has 2.0% and the partition 1.0%.

Sign-off's static IR drop in run r20 is 0.87% at the top, fed at the bump
points, and 0.32% inside the partition, each the worse of VDD and VSS. Its
power figure for the block is 96.4 mW, of which each partition takes 5.25 mW.

Placement
=========

The block is 298.080 um wide and 302.400 um tall and routes on M1 to M7, with
M8 and M9 kept for power. Its south edge must face the die-to-die I/O column,
because the fabric lanes leave there. The partitions (60.048 x 86.130 um,
routed on M1 to M6) are placed at R0 with their south edges on the block's
south edge, ``u_port0`` in the west. The top's cell rows start 0.27 um above
the south edge, so no shape of the GDS or the LEF lies outside the block's
outline.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - instance
     - x of the west edge
     - fabric pins
   * - ``u_port0``
     - 13.824 um
     - port 0
   * - ``u_port1``
     - 83.808 um
     - port 1
   * - ``u_port2``
     - 153.792 um
     - port 2
   * - ``u_port3``
     - 223.776 um
     - port 3

The channels between the partitions are 9.936 um wide, which keeps the
partitions' origins on the top's track grid. Each partition and each memory
macro has a halo of 2 um in which no cell row is placed. The partitions'
fabric pins are the block's fabric pins, with no wire between them, and each
is buffered inside the partition.

Hand-off views
==============

``make handoff`` writes the views below from the routed layouts into the
build folder, with a manifest of each file's size and sha256. Timing views are
of the ``func`` mode, one corner for each session.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - files
     - content
     - corners
   * - ``thermal_tm.gds``, ``tm_port.gds``
     - layout, the top's merged with the partition's
     -
   * - ``thermal_tm.odb``, ``tm_port.odb``
     - routed databases
     -
   * - ``thermal_tm.lef``, ``tm_port.lef``
     - abstracts with the outline, pins and blocked layers
     -
   * - ``thermal_tm_slow.lib``, ``tm_port_slow.lib``
     - timing models
     - SS, 0.63 V, 100 C
   * - ``thermal_tm_typical.lib``, ``tm_port_typical.lib``
     - timing models
     - TT, 0.70 V, 25 C
   * - ``thermal_tm_fast.lib``, ``tm_port_fast.lib``
     - timing models
     - FF, 0.77 V, 0 C
   * - ``thermal_tm.v``, ``tm_port.v``
     - routed netlists without taps and fillers. The top instantiates
       ``tm_port`` four times.
     -
   * - ``thermal_tm.spef``, ``tm_port.spef``
     - extracted parasitics, one file for each level. The partition's file
       serves every instance (``u_port0`` to ``u_port3``).
     - all three
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_common.sdc``
     - constraints of both modes, each sourcing the common file
     -
   * - ``lane_table.rst``, ``lanes_SS.rpt``, ``lanes_FF.rpt``
     - lane table below, and the reports that it was made from
     - SS, FF

The kit's extraction rules have a single corner, so each level is extracted
once and the same parasitics serve SS, TT and FF. The sign-off parasitics are
no different in this, because sign-off writes one extraction under the names
of all three corners.

Each timing view is written from the routed layout with the level's
functional constraints, less the port drivers, so that no arc of the model
holds a driver. The top's views read the partition's view of the same corner.
Exceptions given with ``-through`` or ``-to`` are left out of the views, which
can make them tighter than the layout. For the lane window
the reference is the flat timing and the lane table below, not the lane
outputs timed through a view (see Open items).

The constraint files take each port budget against the mean clock arrival of
the layout's registers through the procedure ``at_mean_arrival``, which the
sign-off environment supplies. A timing session without it must define it,
and one that returns ``-clock CLOCK`` times the ports against the ideal clock
edge.

Fabric lanes
============

Lane L of port P is ``fab_tx_data_P[16L+15:16L]``, ``fab_tx_frame_P[L]``,
``fab_tx_parity_P[L]`` and ``fab_tx_lane_clk_P[L]``, and the order of these
pins is given in the interface document (Fabric interface, Lanes and pin
order). The table below goes to the fabric chiplet team with the views. The
fabric side of each port must also keep the rules of the interface document
(Fabric interface, What the fabric must do).

.. include:: lane_table.rst

APB
===

The block decodes ``apb_paddr[11:0]`` and takes a 4 KiB window, whose base
address the chip's APB decoder chooses. Reading ID (offset 0x000) returns
0x544D0001 in release 1.3. The low half is the revision, which a metal-only
ECO release steps, so software can tell such a release from the base. Accesses
during a core reset, and shortly after it, complete with
``apb_pslverr``, so software should retry them or wait for STATUS.init_done.
The registers are listed in the interface document (APB registers).

Spare cells
===========

Both levels carry spare cells for metal-only ECOs, in groups spread among
their registers, with every input tied low and every output open (plan,
Spare cells and metal revisions). Their names start with ``spare_`` in the
netlists, the DEF and the SPEF. Spare flops are clocked from the tree of
their neighbours' clock and are on no scan chain, so they add clock load and
a little leakage, which the power figures include. The chip must keep them
and the revision field's tie cells (``u_apb_regs.u_revision``) as they are:
no chip-level step may remove, resize or rewire them.

Open items
==========

The block is not signed off until a full run passes at both levels. The items
that are still open, each with the check that stands in for it, are kept in
the sign-off pending list (``signoff/pending``). Two of them matter to the
integrator.

A chip timed with the partition's views will show the lane outputs of every
port missing by about 4.9 ps of setup and 5.2 ps of hold at SS, and by 1.1 ps
of hold at TT, while they pass at FF (run r20). Each lane arc in the view runs from
the ``fab_tx_clk_P`` pin, and the chip's 5% derate then counts the clock path
that data and lane clock share inside the partition on both sides, with no
credit for it (review R12). That credit is worth 9.3 ps at SS. The view
cannot carry it, and the plan (Lane clocks, Bound through the view) shows
that no output stage built from the kit's SLVT buffers and clock gates and
any of its rising-edge flops without set or reset passes through a view at SS
with the wire loads that the partition's pins force. These
misses are therefore pessimism of the view, not of the layout. The lane
window should be judged flat, with the partition's netlist and SPEF read into
each instance, or taken from the lane table above, which comes from such a
run. The partition's own sign-off closes the window at its pins with the
credit (+4.4 ps of setup and +4.8 ps of hold at SS).

Sign-off's own extraction also leaves out the fabric nets that have no wire,
since each top pin lies on its partition's pin.
