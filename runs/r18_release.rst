Release 1.2: make signoff from a clean checkout of 7da80a6
==========================================================

Release 1.2 is commit 7da80a6, the design of run r17's trial 5. This run is
one ``make signoff`` from a clean checkout of it with an empty ``build/``,
followed by ``signoff run --release`` at both levels and ``make handoff`` on
the same layouts. Both release runs started once the partition's sign-off
had passed, and the top's shared the machine with the top's sign-off and the
own checks.

A first attempt from a clean checkout in a cache folder was stopped 40
minutes in, during the top's sign-off. The partition had passed, but the
sign-off command looks for the locked limits beside the checkout and found
none there, so the lock item read "not applicable" and the limits went
uncompared. The run below is from a checkout where the lock is found.

``make signoff`` took 2 h 28 min and ended with exit 0:

::

   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the three 'tool:' rows of ``signoff/pending`` and on
nothing else. The lane outputs through the partition's view read the figures
of release 1.1 to the femtosecond, since the partition and the lane nets are
unchanged. The parasitics row now counts 348 of 51,562 loaded nets (54,025
in release 1.1), because the top has fewer cells, and the port-buffer row the
same 340 ports:

::

   output_setup/func/SS  -0.006039 ns   288 of 897 endpoints miss
   output_hold/func/SS   -0.005515 ns   288 of 897 endpoints miss
   output_setup/func/TT  -0.001452 ns   136 of 897 endpoints miss
   output_hold/func/TT   -0.001225 ns    88 of 897 endpoints miss
   parasitics            348 of 51562 loaded nets at SS, TT and FF
   port_buffers          340 ports

The partition's files are byte for byte those of release 1.1: its netlist,
DEF, databases, SPEF, GDS, LEF and the three Liberty views, as the hand-off
below shows. Its sign-off figures are those of r14 and r15 but for run times.

The top against release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1 (r14, r15)
     - release 1.2 (r18)
   * - hold cells
     - 4,796
     - 2,388
   * - their area
     - 401.5 um2
     - 177.8 um2 (44.3%)
   * - their power (sign-off's power check)
     - 936.6 uW
     - 182.8 uW (19.5%)
   * - standard cells, fill and taps left out
     - 52,148 cells, 7,304.2 um2
     - 49,684 cells, 6,911.5 um2
   * - power of the top
     - 97.47 mW
     - 96.75 mW
   * - worst setup at SS (sign-off)
     - +28.6 ps
     - +43.9 ps
   * - worst hold at FF (sign-off)
     - +9.3 ps
     - +7.7 ps
   * - worst hold at SS and TT (sign-off)
     - +28.3 ps and +17.5 ps
     - +23.3 ps and +13.3 ps
   * - slew and capacitance at SS, worst pin (limits 0.32 ns, 23.04 fF)
     - 0.257 ns, 5.6 fF
     - 0.273 ns, 11.2 fF
   * - static IR drop, worst rail
     - 0.85%
     - 0.82%
   * - wire length
     - 604,907 um
     - 600,656 um

The hold cells are those of r17's trial 5, since the layouts are byte for byte
the same. ``make hold-buffers``, the last step of ``make signoff``, gave them
by group, with sign-off's parasitics and power:

::

   group        stage          count  area um2  area %  power uW  power %
   mc_rd_resp   all              926     77.19    1.12      62.9    0.261
   np           all              555     44.99    0.65      70.7    0.293
   scan_in      all                4      0.28    0.00       0.0    0.000
   other_input  all                1      0.10    0.00       0.0    0.000
   outputs      all                0      0.00    0.00       0.0    0.000
   partition    all                2      0.12    0.00       0.1    0.001
   register     all              900     55.14    0.80      49.0    0.203
   all          tree            1427    120.93    1.75     124.3    0.515
   all          global route     961     56.89    0.82      58.5    0.242
   all          all             2388    177.82    2.57     182.8    0.758

   cells: 1 BUFx2_ASAP7_75t_L, 32 BUFx2_ASAP7_75t_R, 1134 HB1xp67_ASAP7_75t_R,
   2 HB1xp67_ASAP7_75t_SL, 342 HB2xp67_ASAP7_75t_R, 362 HB3xp67_ASAP7_75t_R,
   515 HB4xp67_ASAP7_75t_R

On this layout the flow's own extraction read hold at most 2.9 ps better
than sign-off's on the 27 ends within 10 ps at FF, which the ECO stage's 3 ps
covers, and at most 4.0 ps better on the 4,112 ends within 20 ps.

The MC and NP inputs take 1,481 cells, 1.8 for each bit against 4.2 before.
The outputs' minimum budgets need none, and the paths between the top's own
registers (900 cells, mostly scan links between gated branches and the
segmenter's entries) keep about what they had. Their power fell further than
their area, from 3.8% to 0.76% of the top's standard-cell power, since each
input bit now passes fewer cells. The ECO stage repaired
nothing. ``make lane-bound`` gave the lines of run r13 with the wider family
of the plan.

Own checks
----------

Every own check passed: scan shift of all 16 chains, the four-state reset
check, flat timing at SS and FF in both modes, the lane table, SLVT share,
the routed floorplan, the outlines, the bump feed points and the abutted
nets. The lane table differs from release 1.1's only in the lines that name
the layout's commit, and its skews are the same. Flat timing across both
levels, against release 1.1 (r14):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - flat figure
     - release 1.1
     - release 1.2
   * - core_clk setup at SS, functional mode
     - +34.2 ps
     - +35.1 ps
   * - core_clk hold at FF, both modes
     - +5.7 ps
     - +1.1 ps
   * - core_clk hold at SS
     - +18.5 ps
     - +18.5 ps
   * - lane windows at SS, setup and hold
     - +4.0 ps, +4.7 ps
     - +4.0 ps, +4.7 ps
   * - core clock insertion and skew at SS
     - 402.6 ps, 29.6 ps
     - 407.0 ps, 25.9 ps
   * - core clock insertion and skew at FF
     - 249.2 ps, 22.4 ps
     - 248.0 ps, 28.6 ps

The flat hold at FF is thinner than before. Its worst ends are MC capture
registers (``u_read_path.capture_data[366]`` at +1.1 ps), because the flat
timing reads the MC inputs' budget against the mean over both levels'
registers, while the top's sign-off reads it against the top's own mean and
gives +7.7 ps. The top now repairs hold to 5 ps and 3 ps instead of 10 ps, so
that difference is no longer covered twice.


Release runs
------------

::

   tm_port     SIGNOFF PASS tm_port: 28 passed; not applicable: frozen,
               macros, antenna, rebuilt, levels, faults
   thermal_tm  PASS record 19 of 19 items passed
               SIGNOFF FAIL thermal_tm (not signed off): 27 passed; failed:
               parasitics, slack, electrical; not applicable: frozen,
               antenna, rebuilt, faults

A release allows nothing open, so the top fails on its three open items
alone, as in release 1.1. Both release runs compared the locked limits
(lock: 3 of 3 items passed).

Hand-off
--------

``make handoff LAYOUT_COMMIT=7da80a6`` wrote 25 files, listed in
``handoff_manifest_1.2.txt``. Against release 1.1, 17 have the same size and
checksum: every file of the partition (GDS, database, netlist, SPEF, LEF, the
three Liberty views and the SDC files), the top's LEF and SDC files and the
two lane reports. Eight differ: the top's GDS, database, netlist, SPEF and
three Liberty views, which hold the new layout, and the lane table, in the two
lines that name the commit. The lane table of this run replaces the one in
``doc/``, and the layout picture in ``doc/images`` is that of this run.
