Release 1.1: make signoff from a clean checkout of 02d6e66
==========================================================

Release 1.1 is commit 02d6e66. This run is one ``make signoff`` from a clean
checkout of it with an empty ``build/``, followed by ``signoff run --release``
at both levels and ``make handoff`` on the same layouts. The partition's
release run started once its sign-off had passed, and the top's release run
shared the machine with the top's sign-off and the own checks.

``make signoff`` took 2 h 33 min (the top's sign-off 97 min, slower than in
r12 because the top's release run ran beside it) and ended with exit 0:

::

   SIGNOFF PASS tm_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN thermal_tm (not signed off): 26 passed; open: parasitics,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the three 'tool:' rows of ``signoff/pending`` with the
figures of r11: 348 of 54,025 nets without parasitics, 340 fabric ports
without a buffer at the top, and the lane outputs through the partition's
view at -6.0 ps of setup and -5.5 ps of hold at SS and -1.5 and -1.2 ps at
TT.

Every one of the 103 netlists, databases, DEF, GDS, SPEF, LEF and Liberty
files that the run built has the same content as in r12 (and so r11), since
the constraints changed only in comments. ``--record`` wrote
``runs/signoff.csv`` byte for byte as committed. The sign-off figures differ
from r12 only in the RTL simulation's run time and in the top's mutants,
which rose from 26 to 27 of 30:

::

   thermal_tm  mutants all 90.0 % (27 of 30), control 100 % (20 of 20)
               survivors 3, 8 and 20
   tm_port     mutants all 96.7 % (29 of 30), control 100 % (20 of 20)
               survivor 1
   thermal_tm  bench 24 of 24 items passed, RTL simulation 26.8 s
   tm_port     bench 17 of 17 items passed, RTL simulation 27.5 s

Every own check passed: scan shift of both levels, the four-state reset
check, flat timing at SS and FF in both modes, the lane table, SLVT share,
the routed floorplan, the outlines, the bump feed points and the abutted
nets. Their flat timing, clock and lane reports are byte for byte those of
r12. The layout pictures that ``make doc-images`` wrote are
byte for byte those in ``doc/images``. ``make lane-bound`` gave the figures
of run r13:

::

   best with ideal wires at SS: 0.0 ps with an ideal element
   best with routed wires at SS: -0.7 ps with an ideal element
   shared-path credit off, setup: worst slack -6.7 (port driver as at the top)
   derate 20%: 11972 values, largest difference from the 5% view 0.000 ps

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
alone. Its timing items finished 87 minutes after it started, beside the
other runs, within the patience of 5.

Hand-off
--------

``make handoff LAYOUT_COMMIT=02d6e66`` wrote 25 files, listed in
``handoff_manifest_1.1.txt``. Against the manifest of release 1.0
(``handoff_manifest.txt``), 20 files have the same size and checksum: the
GDS, databases, LEF, Liberty, netlists and SPEF of both levels, the common
SDC files and the two lane reports. The four functional and shift SDC files
differ by the three comment lines on the lane clocks' uncertainty, and the
lane table by the two lines that name the layout's commit. The lane table of
this run replaces the one in ``doc/``.
