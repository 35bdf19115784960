Partition back end from a clean build
=====================================

The partition was taken from RTL to GDS and its timing views by a plain
``make layout``, after the build folders of both levels had been moved aside.
The run was made from commit d51a07d with the changes to the flow and the
constraints that are listed at the end, which were not yet committed. The
netlist was synthesized afresh at FIFO_DEPTH 7 (12,827 instances, 5,446
flops). The partition routed before this run came from the FIFO_DEPTH 6
netlist.

.. image:: ../doc/images/tm_port.png
   :width: 300

The picture was drawn by ``make doc-images`` from the routed layout that r07 signs off.

Pins on tracks
--------------

The floorplan now puts every pin on a track of its layer. On the new
floorplan none of the 434 pin shapes was off track, against 426 that the route
stage had to move in the previous run (``pins moved onto tracks: 426``). The
route stage no longer moves pins.

Receive lane hold in shift mode
-------------------------------

At the top, the receive lane and its clock reach the partition's pins on bare
nets, so in shift mode the data arrives with the clock at the pin, a whole
receive tree (38 ps at FF, 63 ps at SS) ahead of the registers' mean clock.
The partition's own shift constraints started the data at that mean arrival,
so nothing inside held it, and the top missed hold on these pins (r05). The
shift constraints now give ``fab_rx_data`` and ``fab_rx_valid`` an early
arrival of -50 ps against the mean arrival, and the partition's hold repair
adds the delay. The first try, -80 ps, put five BUFx4 and a BUFx2 (233 ps at
SS) in front of ``u_credit_rx.lane_valid`` and cost the functional setup of
that input:

::

   Startpoint: fab_rx_valid (input port clocked by fab_rx_clk)
   Endpoint: u_credit_rx.lane_valid$_DFF_P_
            -1.2   slack (VIOLATED)

.. list-table:: Paths from the receive lane, worst slack in ps
   :header-rows: 1

   * - early arrival in shift mode
     - func setup SS
     - func hold FF
     - shift hold SS
     - shift hold FF
   * - 0 ps (previous partition)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - -80 ps
     - -1.2
     - 299.7
     - 131.1
     - 34.3
   * - -50 ps
     - +47.7
     - 279.0
     - 97.9
     - 13.7

The shift-mode hold slacks are counted from the -50 ps arrival. Against the
clock at the pin, as the top sees it, about 25 ps remain at FF.

Names of new nets
-----------------

The scan enable tree and the lane cells gave each new net the name of the
cell that drives it. Sign-off's netlist reader refuses that:

::

   ERROR rtl  0 of 1 items passed
     error run: yosys exited with 1: .../layout/final.v:64777: ERROR: Cannot add cell
     `\scan_en_tree_0_0' because a signal with the same name was already created

rtl, equiv, structure, crossings, power, ir and the gate simulation of the
final netlist could not run, and parasitics missed the 355 nets of that name.
New nets now end in ``_net``, and no name of the final netlist is both a cell
and a net.

Lane window
-----------

The whole sign-off run on the LVT lane cells missed the lane window at SS:

::

   FAIL  slack  38 of 39 items passed
     fail output_setup/func/SS: -0.000475 ns (at least 0), u_lane0.lane_data[4]$_DFF_P_/QN
     to fab_tx_data[4]; 11 of 130 endpoints miss, by 0.001876 ns in all

The delay elements had balanced each lane to between 0.3 and 1.3 ps of setup
and hold at the clock tree, so routing alone moved lane 0 past zero. The
unshared data path was 100 ps at SS (62 ps clock to output of SDFHx4, 9 ps
inverter, 27 ps port buffer) and the unshared clock path 84 ps, and the 5%
derates on them took about 9 ps of the 15 ps that each side of the window
leaves after uncertainty. The lane flops, the cells after them, the lane clock
gates and the port buffers are now SLVT, and the delay element may take SLVT
buffers too. The data path is then 80 ps, and each lane balances at about
4.5 ps either side at the tree.

.. list-table:: Lane window at SS, worst of the four lanes, in ps
   :header-rows: 1

   * - lane cells
     - at the tree (setup, hold)
     - after routing, flow (setup, hold)
     - sign-off (setup, hold)
   * - LVT
     - +0.3, +0.4
     - -0.6, +0.5
     - -0.5, +1.0
   * - SLVT
     - +4.4, +4.4
     - +3.7, +4.3
     - +3.5, +4.7

The partition now holds 513 SLVT cells of 18,019 (2.8%).

Results
-------

Each stage's time is its own run time on 8 threads, while other jobs shared
the machine. Synthesis took about 7 s.

.. list-table:: Stage run times, s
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
     - views (SS, FF, TT)
   * - 1.0
     - 0.7
     - 1.2
     - 7.6
     - 19.9
     - 25.5
     - 19.8
     - 9.5
     - 4.1
     - 7.4, 8.1, 7.7

.. list-table:: Worst slack after extraction in the final stage, ps (total negative slack 0 everywhere)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +48.6
     - +26.2
     - +150.8
     - +4.7
   * - shift
     - +3,657.7
     - +26.2
     - +3,808.6
     - +4.7

The flow's repair leaves the lane ports to the one-corner checks, so the
table above leaves them out. Global routing left no overflow, and the router
and the antenna check reported 0 violations.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - previous partition (FIFO_DEPTH 6)
     - this run
   * - setup, func SS
     - +89.8 ps
     - +48.6 ps
   * - hold, func FF
     - +8.5 ps
     - +4.7 ps
   * - hold buffers (tree stage, route stage)
     - 1,895 and 436
     - 2,964 and 739
   * - cell area (sign-off, without fill and taps)
     - 2,859.5 um2
     - 3,284.3 um2
   * - core area
     - 4,516.4 um2
     - 5,084.0 um2
   * - utilization (sign-off, with taps)
     - not recorded
     - 65.1%
   * - placed utilization (floorplan check, LVT lanes)
     - 58.8%
     - 58.5%

What failed or was not checked
------------------------------

The hold repair at the tree stopped at its buffer limit (its count of
buffers reached, after 2,964 buffers) and left -1.8 ps at FF, which the route
stage's repair took up. Most of those buffers hold the scan paths in shift
mode. The floorplan check still asks for LVT lane cells and fails on the SLVT
ones (``FAIL lane cells LVT within 5 um of their pins``) until it is brought
in line. The whole sign-off runs are in r07.

Uncommitted changes in the run: ``flow/flow.mk``, ``flow/backend.mk``,
``flow/common/route.tcl``, ``flow/common/scan_stitch.tcl``,
``flow/common/image.tcl``, ``flow/tm_port/lanes.tcl``,
``flow/tm_port/settings.tcl``, ``flow/tm_port/backend.tcl``,
``flow/tm_port/lane_registers.tcl``, ``flow/tm_port/lane_delays.tcl``,
``flow/thermal_tm/floorplan.tcl``, ``constraints/tm_port_shift.sdc``, and
``flow/tm_port/abstract.tcl`` removed.
