Run r15: release 1.1 rebuilt under sign-off 1.6d, and two survivors in the equivalence checker
===============================================================================================

The sign-off command on this machine is now version 1.6d, and its notes on
closing were corrected since the version that judged release 1.1. Run r15
is one ``make signoff`` of commit f41117b on an empty ``build/``, to see
whether the three 'tool:' rows still stand. That commit holds the RTL,
testbench, constraints, flow and configurations of release 1.1 (02d6e66);
the commits between them change only run records, documents, the lane
table and the run named in the pending rows.

``make signoff`` took 2 h 10 min and ended with exit 0. The partition's
sign-off took 13 min and the top's 79 min.

::

   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the same three 'tool:' rows with the same figures as in
r14:

::

   output_setup/func/SS  -0.006039 ns   288 of 897 endpoints miss
   output_hold/func/SS   -0.005515 ns   288 of 897 endpoints miss
   output_setup/func/TT  -0.001452 ns   136 of 897 endpoints miss
   output_hold/func/TT   -0.001225 ns    88 of 897 endpoints miss
   parasitics            348 of 54025 loaded nets at SS, TT and FF
   port_buffers          340 ports

The partition's timing views are written one corner a session, from an SDC
without driving cells, as the corrected notes ask, so the new note on views
changes nothing here. ``--record`` wrote ``runs/signoff.csv`` byte for byte
as committed. Every own check passed, and ``make lane-bound`` repeated the
figures of r13 (best stage 0.0 ps at SS with ideal wires, -0.7 ps with the
routed loads; credit off -6.7 ps setup and -6.0 ps hold at SS; 11,972 view
values equal at 0, 5 and 20% derate).

``make handoff LAYOUT_COMMIT=f41117b`` wrote 25 files. Against the manifest
of release 1.1, 24 have the same size and checksum: the GDS, databases, LEF,
Liberty, netlists and SPEF of both levels, the SDC files and the two lane
reports. The lane table differs in the two lines that name the commit. So a
new machine and a new sign-off version rebuild release 1.1 exactly.

::

   thermal_tm  mutants all 90.0 % (27 of 30), control 100 % (20 of 20)
               survivors 3, 8 and 20; RTL simulation 24.5 s
   tm_port     mutants all 96.7 % (29 of 30), control 100 % (20 of 20)
               survivor 1; RTL simulation 22.7 s

Survivors in the equivalence checker
------------------------------------

Mutants 3 and 20 of the top had not been run through the equivalence
checker. Each job compared a netlist of the mutated RTL with the original
RTL from reset, with free registers, every clock listed, glitch rules off
and ``test_mode`` and ``scan_en`` held at 0, with a budget of 1,800 s
unless the table says otherwise. Each was first run on the
unmutated netlist, where it passed. The jobs and their inputs were built by
hand in a scratch folder and are not kept in the repository. The checker's
closing lines are in ``tools/logs/mutant_equivalence.txt``.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - unmutated
     - mutant
   * - top 3
     - the top, partitions as boxes
     - equivalent, 13 s
     - no answer after 23.5 min
   * - top 3
     - buffer manager, bank and dequeue schedulers, other inputs free
     - equivalent, 12 s
     - no answer after 22.5 min, 27.6 min with coupled power-up, and 94 min
       with a budget of 9,000 s
   * - top 20
     - the partition that holds it
     - equivalent, 10.5 s
     - no answer after 22.4 min, and 94 min with a budget of 9,000 s
   * - top 20
     - the partition with its three clocks tied
     - equivalent, 7 s
     - no answer after 21.2 min
   * - top 20
     - the message FIFO alone
     - equivalent, 2 s
     - different: a one-cycle read-side reset just after a write

None of these shows a mutant equivalent, so both stay survivors in
``tb/README.rst``. The FIFO's difference needs a reset that reaches its
read side alone for one cycle. In the partition that FIFO feeds only the
link controller, which the same core reset holds in DOWN, so by the RTL
the trace does not reach the partition's outputs (the checker did not show
this).

With several clocks the checker's pass line says that the run starts from
reset with no clock tick counted, so the jobs' reset length of 8 ticks did
not apply there. We did not pursue this.

What was not run: a budget beyond 1,800 s on the whole top, mutant 8 (a
counter carry, which no bench run of 40 s can reach), and the partition's
mutant 1 (run in r13).
