Lane window bound and testbench runs
====================================

This record covers two pieces of work that changed no layout. The first is
the bound on the lane window through the partition's timing view, made by
``make lane-bound`` at commit 94b28a9 on the layouts of r11 (the same content
as r12). The second is the testbench at commit 02d6e66, run at both levels
with ``signoff run --only design,bench``.

Lane window through the view
----------------------------

Through the view the lane outputs missed by 6.0 ps of setup and 5.5 ps of
hold at SS in r11, and the partition alone passed with +4.0 and +4.8 ps. The
target times the routed partition with the same signoff parasitics and finds
where the 10 ps go:

::

   constraints tm_port_func.sdc (port driver as at the top)
   shared-path credit on, setup: worst slack 4.0
   shared-path credit on, hold: worst slack 4.8
   shared-path credit off, setup: worst slack -6.7
   shared-path credit off, hold: worst slack -6.0
   constraints tm_port_views.sdc (no port driver)
   shared-path credit off, setup: worst slack -5.3
   shared-path credit off, hold: worst slack -4.6

The credit is worth 9.3 ps of setup. On a shared path of about 58 ps, 5.8 ps
of it is the two derates, and 3.6 ps is the spread between the low and the
high end of the kit's input capacitance ranges, which the timer uses for
early and late delays. The top's port driver on the clock pin costs 1.4 ps
more, and the view's tables at the top's edge and load give back 0.7 ps. The
view itself holds no derate:

::

   derate  0%: 11972 values, largest difference from the 5% view 0.000 ps
   derate 20%: 11972 values, largest difference from the 5% view 0.000 ps
   contrast, 2 fF more on lane 0's leaf net: 11972 values, largest
   difference from the 5% view 1.520 ps

The search over 11,520 stages of SLVT cells, timed as the top reads them,
gives these best values for the worse side, with an ideal delay element:

::

   best with ideal wires at SS: 0.0 ps, BUFx10 pin buffer, BUFx12 leaves,
   SDFHx4, BUFx6f port buffers, ICGx5
   best with routed wires at SS: -0.7 ps
   best with ideal wires at TT: 3.7 ps
   best with routed wires at TT: 3.2 ps
   best with ideal wires at FF: 6.0 ps
   best with routed wires at FF: 5.5 ps

The cells of the present layout reach -1.3 ps at SS in the same search, and
the layout itself -6.7 ps. No stage can pass at SS, so none was built, and
the two lane rows of ``signoff/pending`` became 'tool:' rows with this
evidence (plan, Lane clocks, Bound through the view). The search leaves
about 3 ps at TT that a new stage might use, but a stage that passed at TT
alone would not close the rows.

Testbench
---------

The bench's twelve runs now hold the former extra run ``limits`` (with
``errors``, as ``limits_and_errors``), a parity fault in the link RAM model
(``reset_apb``), a per-restart count of lost cells, and a core reset with a
stopped receive clock (``reset_core``). At commit 02d6e66, with the machine
shared:

::

   thermal_tm  PASS design 14 of 14, PASS bench 24 of 24
   tm_port     PASS design 14 of 14, PASS bench 17 of 17, 27.1 s of RTL
               simulation

The cells lost at each restart with cells in flight were 6, 0 and 5 (port 1
in ``reset_tx``) and 4, 6, 5 and 5 (``reset_rx``), against the bound of 14.
With the bound set to 5 in a scratch copy, ``reset_rx`` failed with
``port 0: a link restart lost 6 cells, more than the 5 beat slots of its
FIFO``, and with the count left out of ``reset_tx`` the end-of-run check
failed with ``port 1: 2423 cells passed to the port, 2412 data frames
received and 0 cells lost to link restarts``.

The mutants were run on the two halves of this change before they were
joined. With the parity fault, mutant 27 of the top is caught by
``test=reset_apb,link_parity_fault=7`` (27 of 30), and mutants 16 and 28 of
the partition by ``test=limits_and_errors`` (29 of 30 from the twelve runs).
The whole change is judged by the release run that follows. Mutants 3, 8 and
20 of the top and 1 of the partition survive, each listed with its reason in
the testbench's README. For mutant 1 the equivalence checker, on a netlist
of the mutated partition in a harness that keeps the interface's input rules
(not kept in the repository), found no difference and no proof in 1,270 s,
an inconclusive result. With free inputs it finds a difference that the
interface rules out. For mutant 20 the new step of ``reset_core`` passes with
and without the mutant.
