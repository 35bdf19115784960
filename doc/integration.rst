=======================
Thermal-TM integration
=======================

Thermal-TM is one slice of the fabric-side traffic manager, and the chip holds
sixteen of them. Each slice is a hard block (``thermal_tm``) with four
instances of its port partition (``tm_port``) along its south edge. These notes
list what the chip must provide and what it gets. The ports, formats and
registers are specified in the interface document, and the floorplan and
clocking in the plan.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - pin
     - period
     - source
   * - ``core_clk``
     - 1.0 ns
     - chip PLL, shared with the memory controller and the NP port
   * - ``fab_tx_clk_0`` to ``fab_tx_clk_3``
     - 0.8 ns
     - fabric-interface PLL, one per port
   * - ``fab_rx_clk_0`` to ``fab_rx_clk_3``
     - 0.8 ns
     - forwarded by the fabric chiplet, one per port
   * - ``apb_clk``
     - 10 ns
     - system APB clock

The clocks are asynchronous to each other, and the block needs no phase
relation between them. Each domain has an active-low reset
(``core_rst_n``, ``apb_rst_n``, ``fab_tx_rst_n_P``, ``fab_rx_rst_n_P``), which
may be asserted asynchronously and is synchronized inside the block. Any reset
can be applied alone, and the interface document gives the minimum pulse and
what each does. In scan shift each clock is driven at 100 MHz from its pin.

Placement and pins
==================

The block is rectangular, about 290 um wide and 300 um tall, and routes on M1
to M7. M8 and M9 carry its power, and the top is fed from a 50 um bump grid on
M9. The south edge must face the die-to-die I/O column, because the fabric
lanes leave there.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - side
     - pins
   * - north
     - memory controller (writes on the west half, read data in the middle),
       ``core_clk``
   * - west
     - NP stream
   * - east
     - APB, scan, ``test_mode``, ``apb_clk``, ``apb_rst_n`` and the fabric
       resets
   * - south
     - fabric transmit and receive lanes, lane clocks, ``fab_tx_clk_P`` and
       ``fab_rx_clk_P``, and ``core_rst_n`` in the channel between ``u_port0``
       and ``u_port1``

Inside the block the port partition is placed four times at R0, abutting the
south edge, ``u_port0`` in the west. Its fabric pins are the block's fabric
pins, so their positions come from the partition. The lane pin order is given
in the interface document (Fabric interface, Lanes and pin order).

Hand-off views
==============

The Makefile builds these views for both levels from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - merged layout of the block with the partitions
   * - LEF
     - abstract of the block and of the partition
   * - Liberty
     - timing views at SS and FF
   * - netlist
     - routed Verilog netlist with the partition as a module
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints for ``func`` and for ``shift``

The per-lane skew table at SS and FF goes with these views to the fabric team.

Scan
====

``scan_en`` and ``test_mode`` are 1 in shift, and ``test_mode`` also bypasses
the reset synchronizers and opens the clock gates. The block has sixteen
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - chain
     - registers
   * - 3P
     - port P, ``core_clk``
   * - 3P + 1
     - port P, ``fab_tx_clk_P``
   * - 3P + 2
     - port P, ``fab_rx_clk_P``
   * - 12 to 14
     - top, ``core_clk``
   * - 15
     - top, ``apb_clk``

Fabric chiplet
==============

The fabric side of each port must keep the rules of the interface document
(Fabric interface, What the fabric must do). Two of them matter most to the
chiplet's design. Its credit limit for a destination counts only the free
slots of its buffer, and it must reflect a frame in its credit messages within
the latency bound given there, because the port's link initialization relies
on that bound. The fabric may be reset while a link is up. The port sees the
new session, takes the link down and initializes it again, and packets cut by
the restart are lost.

APB
===

The block decodes ``apb_paddr[11:0]`` and takes a 4 KiB window. The chip's
APB decoder chooses the base address and drives ``apb_psel``. Reading ID
(offset 0x000) returns 0x544D0001. Accesses during a core reset, and shortly
after it, complete with ``apb_pslverr``, so software should retry them or wait
for STATUS.init_done.

Sign-off state
==============

The block is done when a full run signs off at both levels. The current
state, with each item still open and its best figure, is given in the README.
