Top back end on the routed partition
====================================

The top was taken to GDS by the same plain ``make layout`` as the partition
in r04, from commit d51a07d with the uncommitted changes listed there. Its
netlist was synthesized afresh (39,778 instances, 9,385 flops, ten macros and
four partitions). The top is now laid out around the routed partition's views
(``build/tm_port/views``), which sign-off names too. Before, its floorplan and
placement read the partition's abstract from placement, and its clock tree and
routing the views. The floorplan now waits for the views, and the abstract
stage is gone. The die grew with the partition to 299.8 by 302.4 um
(partitions 60.5 by 86.7 um).

.. image:: ../doc/images/thermal_tm.png
   :width: 400

The picture was drawn by ``make doc-images`` from the routed layout that r07 signs off.

Reset pin on its track
----------------------

The floorplan placed ``core_rst_n`` in the channel between the first two
partitions at a computed x, which missed its M5 track by 12 database units
(a count on the floorplan of commit d51a07d: ``off track: core_rst_n M5 by 12
dbu``). That pin now goes through the same track snap as the pin rows, and
none of the 1,861 pin shapes is off track. The route stage no longer moves
pins (r04).

Shift-mode hold on the receive lanes
------------------------------------

The previous top, on the old partition, missed shift-mode hold on the receive
lanes into the partitions:

::

   slack hold SS_shift: worst -18.0 ps, total negative -434.5 ps
   slack hold FF_shift: worst -24.8 ps, total negative -798.5 ps

These nets run bare from the south pins to the partitions, and the top has no
receive clock tree, so data and clock reach the partition together. The
partition now holds that case itself (r04). With its new views the paths from
``fab_rx_data_*`` and ``fab_rx_valid_*`` keep +90.1 ps of shift-mode hold at
SS and +27.2 ps at FF, and +48.9 ps of functional setup at SS.

Results
-------

.. list-table:: Stage run times, s (with the partition's sign-off run beside it)
   :header-rows: 1

   * - floorplan
     - power
     - scan
     - place
     - tree
     - cts
     - route
     - final
     - gds
   * - 3.1
     - 2.0
     - 0.9
     - 24.4
     - 6.3
     - 73.7
     - 136.4
     - 100.4
     - 30.7

Synthesis took about 28 s. On a quieter machine, the run before r04's last
change took 61 s for cts, 51 s for route and 30 s for final.

.. list-table:: Worst slack after extraction in the final stage, ps (total negative slack 0 everywhere)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +48.9
     - +23.7
     - +151.1
     - +5.8
   * - shift
     - +3,022.1
     - +23.7
     - +3,501.2
     - +5.8

The router and the antenna check reported 0 violations. Global routing left
46 gcell edges over the capacity that the 25% layer adjustment leaves, with
the tightest spot at 103% of what detailed routing can fill:

::

   Total          7624010       1049978           13.77%             3 /  0 / 50
   tightest gcell (75.2, 95.8) to (77.5, 98.0) um: 103% of what detailed routing can fill

The run before r04's last change, whose placement differed only through the
partition's views, left 1,194 such edges (105% at the tightest), and routed
clean as well. In both runs the edges that the congestion report lists lay in
the distribution band just above the partitions' north edges (y from 87 to
109 um), where the link buses fan out to the partitions on M2, M4 and M6.

Hold repair added 3,039 buffers at the clock tree and 898 more on the global
routes.

.. list-table:: Clock trees at SS (own checks, ps)
   :header-rows: 1

   * - clock, sinks
     - earliest
     - latest
     - skew
   * - core_clk, partition clock pins
     - 185.0
     - 210.9
     - 25.9
   * - core_clk, top registers
     - 337.9
     - 363.3
     - 25.4
   * - core_clk, flat across both levels
     - 333.4
     - 371.1
     - 37.7

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - previous top (old partition, route stage)
     - this run (final stage)
   * - setup, func SS
     - +56.0 ps
     - +48.9 ps
   * - hold, func FF
     - +10.2 ps
     - +5.8 ps
   * - hold, shift SS
     - -18.0 ps
     - +23.7 ps
   * - hold, shift FF
     - -24.8 ps
     - +5.8 ps
   * - pin shapes moved by the route stage
     - 1,824
     - none (stage removed)
   * - global routing, total congestion of the first pass
     - 39
     - 50

What failed or was not checked
------------------------------

The previous top was not taken past routing, so its column holds route-stage
figures. The congestion in the distribution band moves with placement and is
not yet understood beyond where it lies. The whole sign-off runs are in r07.
